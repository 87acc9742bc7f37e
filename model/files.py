# ============================================================================
# files.py
# Readers and writers of case and run files
# ============================================================================

import os
import re

from .formats import MASK32, MASK72, NEXT_MASK, NUM_ENTRIES, NUM_HANDLERS, REG_TRIGGER


class FileError(Exception):
    """A missing file or a line that does not parse."""


HEADER_LINE  = re.compile(r"\s*[0-9a-fA-F]{1,8}(?:\s+[0-9a-fA-F]{1,8}){15}\s*$")
HEADER_FAST  = re.compile(r"[0-9a-fA-F]{8}(?: [0-9a-fA-F]{8}){15}\n?$")
ORDER_LINE   = re.compile(r"\s*([0-9a-fA-F]{1,8})\s+([HEhe])\s+([0-9a-fA-F]{1,8})\s*$")
TRACE_LINE   = re.compile(r"\s*([0-9a-fA-F]{1,8})\s+([0-9a-fA-F])\s+([0-9a-fA-F]{1,4})"
                          r"\s+([0-9a-fA-F]{1,5})\s+([0-9a-fA-F]{1,2})\s*$")
TRIGGER_LINE = re.compile(r"\s*T\s+([0-9a-fA-F]{1,4})\s+([0-9a-fA-F]{1,3})\s+([0-9a-fA-F])"
                          r"\s+([0-9a-fA-F]{1,5})\s+([0-9a-fA-F]{1,2})\s*$")

EDIT_OPS = ("HWR", "APP", "ARM", "REM")

HOST_FIELDS = {
    "REG":     (4, 8),
    "SRAM":    (5, 9),
    "HWR":     (3, 18),
    "APP":     (3, 5, 9, 9, 9),
    "ARM":     (3, 5),
    "REM":     (3, 5),
    "AFTER":   (8,),
    "WAIT":    (8,),
    "GO":      (),
    "SYNC":    (),
    "RELEASE": (8,),
}

FAR_FIELDS = {
    "ppm":              ("int",),
    "credit_delay":     ("int",),
    "stall":            ("int", "int", "int"),
    "crc_error":        ("int",),
    "seq_gap":          ("int",),
    "clock_stop":       ("int", "int"),
    "clock_stop_frame": ("word", "int", "int", "int"),
    "reset":            ("word", "int"),
    "burst":            ("int", "int"),
    "rate":             ("int",),
    "hold_walk":        ("int", "int"),
    "egress_damage":    ("int",),
}

RESET_DOMAINS = ("rx", "tx", "sram", "usb", "core")


# ---- Line reading ----------------------------------------------------------

def open_text(path):
    if not os.path.isfile(path):
        raise FileError("%s: missing" % path)
    return open(path, "r", encoding="ascii", errors="replace")


def records(path):
    """(line number, fields) of every line that is neither blank nor a comment."""
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields:
                yield number, fields


def hex_field(path, number, text, digits):
    if len(text) > digits:
        raise FileError("%s:%d: field %r is wider than %d hex digits" % (path, number, text,
                                                                         digits))
    try:
        return int(text, 16)
    except ValueError:
        raise FileError("%s:%d: %r is not hex" % (path, number, text)) from None


# ---- Case inputs -----------------------------------------------------------

def read_headers(path):
    """Yield words 0 to 3 of every header, the only words that the matcher reads.

    Every line is checked to hold 16 hex words.
    """
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if HEADER_FAST.match(line):
                yield [int(line[0:8], 16), int(line[9:17], 16), int(line[18:26], 16),
                       int(line[27:35], 16)]
                continue
            if line.startswith("#") or not line.strip():
                continue
            if not HEADER_LINE.match(line):
                raise FileError("%s:%d: a header line is 16 words of 8 hex digits"
                                % (path, number))
            yield [int(word, 16) for word in line.split()[:4]]


def count_headers(path):
    count = 0
    with open_text(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                count += 1
    return count


class HostLine:
    __slots__ = ("op", "args", "line", "edit", "pre_go", "after", "synced")

    def __init__(self, op, args, line):
        self.op     = op
        self.args   = args
        self.line   = line
        self.edit   = None
        self.pre_go = True
        self.after  = -1
        self.synced = 0


def read_host(path):
    """Host script lines, with edit numbers and the AFTER bound of every line.

    A RELEASE line also gets the number of edits that the last SYNC or GO ahead
    of it waited for, all of which precede its header in the dispatch order.
    """
    lines  = []
    edits  = 0
    pre_go = True
    after  = -1
    synced = 0
    for number, fields in records(path):
        op = fields[0].upper()
        if op not in HOST_FIELDS:
            raise FileError("%s:%d: unknown host command %r" % (path, number, fields[0]))
        widths = HOST_FIELDS[op]
        if len(fields) - 1 != len(widths):
            raise FileError("%s:%d: %s takes %d fields" % (path, number, op, len(widths)))
        args = [hex_field(path, number, text, width)
                for text, width in zip(fields[1:], widths)]
        item = HostLine(op, args, number)
        item.pre_go = pre_go
        item.after  = after
        item.synced = synced
        if op == "GO":
            if not pre_go:
                raise FileError("%s:%d: second GO" % (path, number))
            pre_go = False
            synced = edits
        elif op == "SYNC":
            synced = edits
        elif op == "AFTER":
            after = max(after, args[0])
        elif op in EDIT_OPS:
            handler = args[0]
            if handler >= NUM_HANDLERS:
                raise FileError("%s:%d: handler %x out of range" % (path, number, handler))
            if op != "HWR" and not 0 < args[1] < NUM_ENTRIES:
                raise FileError("%s:%d: entry %x out of range" % (path, number, args[1]))
            item.edit = edits
            edits += 1
        lines.append(item)
    return lines


def host_entries(lines):
    """Entry numbers that a host script writes, links or names."""
    entries = set()
    for item in lines:
        if item.op == "SRAM" and item.args[0] < 0x80000:
            entries.add(item.args[0] >> 1)
        elif item.op in ("APP", "ARM", "REM"):
            entries.add(item.args[1])
        elif item.op == "HWR":
            entries.add(item.args[1] >> 53 & NEXT_MASK)
            entries.add(item.args[1] >> 35 & NEXT_MASK)
    entries.discard(0)
    return entries


def read_far(path):
    settings = []
    for number, fields in records(path):
        key = fields[0]
        if key not in FAR_FIELDS:
            raise FileError("%s:%d: unknown far-end setting %r" % (path, number, key))
        kinds = FAR_FIELDS[key]
        if len(fields) - 1 != len(kinds):
            raise FileError("%s:%d: %s takes %d values" % (path, number, key, len(kinds)))
        values = []
        for text, kind in zip(fields[1:], kinds):
            if kind == "int":
                try:
                    values.append(int(text, 10))
                except ValueError:
                    raise FileError("%s:%d: %r is not a decimal integer"
                                    % (path, number, text)) from None
            else:
                values.append(text)
        if key == "reset" and values[0] not in RESET_DOMAINS:
            raise FileError("%s:%d: unknown domain %r" % (path, number, values[0]))
        settings.append((key, values))
    return settings


# ---- Run outputs -----------------------------------------------------------

def read_order(path):
    """Yield (seq, kind, number) with kind 'H' or 'E'."""
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            found = ORDER_LINE.match(line)
            if found:
                yield (int(found.group(1), 16), found.group(2).upper(),
                       int(found.group(3), 16))
            elif not line.startswith("#") and line.strip():
                raise FileError("%s:%d: expected '<seq> H|E <number>'" % (path, number))


EVENT_LINE = re.compile(r"\s*([0-9a-fA-F])((?:\s+[0-9a-fA-F]{8}){8})\s*$")


def read_events(path):
    """Received events as (queue, text) in receive order, text being the 8 words."""
    events = []
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            found = EVENT_LINE.match(line)
            if not found:
                raise FileError("%s:%d: expected a queue digit and 8 words of 8 hex digits"
                                % (path, number))
            events.append((int(found.group(1), 16), " ".join(found.group(2).split()).lower()))
    return events


FINAL_FIELDS = {
    "CNT":  (3, 8),
    "BUF":  (3, 8),
    "HDL":  (3, 18),
    "NEXT": (5, 5),
}


def read_final(path):
    """Final state as {tag: {key: value}}, and TRIGGER as state["TRG"]."""
    state = {tag: {} for tag in FINAL_FIELDS}
    state["TRG"] = None
    for number, fields in records(path):
        tag = fields[0].upper()
        if tag == "TRG" and len(fields) == 2:
            if state["TRG"] is not None:
                raise FileError("%s:%d: TRG given twice" % (path, number))
            state["TRG"] = hex_field(path, number, fields[1], 8)
            continue
        if tag not in FINAL_FIELDS or len(fields) != 3:
            raise FileError("%s:%d: expected CNT, BUF, HDL or NEXT with 2 fields, or TRG "
                            "with 1" % (path, number))
        key, value = (hex_field(path, number, text, width)
                      for text, width in zip(fields[1:], FINAL_FIELDS[tag]))
        if key in state[tag]:
            raise FileError("%s:%d: %s %x given twice" % (path, number, tag, key))
        state[tag][key] = value
    if state["TRG"] is None:
        raise FileError("%s: no TRG line" % path)
    return state


def read_trace(path):
    """Decision records, and trigger records as (header16, counter, queue, entry,
    flags, position), position being the number of decision records before it."""
    trace    = []
    triggers = []
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            found = TRACE_LINE.match(line)
            if found:
                trace.append(tuple(int(field, 16) for field in found.groups()))
                continue
            found = TRIGGER_LINE.match(line)
            if found:
                triggers.append(tuple(int(field, 16) for field in found.groups())
                                + (len(trace),))
            elif not line.startswith("#") and line.strip():
                raise FileError("%s:%d: expected '<seq> <kind> <handler> <entry> <flags>' "
                                "or 'T <header> <counter> <queue> <entry> <flags>'"
                                % (path, number))
    return trace, triggers


# ---- Writers ---------------------------------------------------------------

def format_header(words):
    return "%08x %08x %08x %08x %08x %08x %08x %08x %08x %08x %08x %08x %08x %08x %08x %08x" \
        % tuple(words)


def format_words(words):
    return "%08x %08x %08x %08x %08x %08x %08x %08x" % tuple(words)


def format_event(queue, words):
    return "%x %s" % (queue, format_words(words))


TRIGGER_FORMAT = "T %04x %03x %x %05x %02x"


def format_trigger_record(firing):
    return TRIGGER_FORMAT % (firing.header & 0xFFFF, firing.counter, firing.queue, firing.entry,
                             firing.flags)


def format_host(op, *args):
    widths = HOST_FIELDS[op]
    return " ".join([op] + ["%0*x" % (width, value) for width, value in zip(widths, args)])


def write_final(path, matcher, entries, comment=None):
    with open(path, "w") as stream:
        if comment:
            stream.write("# %s\n" % comment)
        for index, value in enumerate(matcher.counters):
            stream.write("CNT %03x %08x\n" % (index, value & MASK32))
        for index, value in enumerate(matcher.buffers):
            stream.write("BUF %03x %08x\n" % (index, value & MASK32))
        for index, row in enumerate(matcher.handlers):
            stream.write("HDL %03x %018x\n" % (index, row & MASK72))
        for number in sorted(entries):
            stream.write("NEXT %05x %05x\n" % (number, matcher.next_of(number)))
        stream.write("TRG %08x\n" % matcher.reg_read(REG_TRIGGER))

