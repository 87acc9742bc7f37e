# ============================================================================
# model_helpers.py
# Hand-coded formats, list builders and a list oracle
# ============================================================================

from collections import namedtuple

MASK32       = 0xFFFFFFFF
BINDING_BASE = 0x80000

HIT      = 0x01
UNLINKED = 0x02
LIMIT    = 0x04
DISABLED = 0x08
RANGE    = 0x10
TRIGGER  = 0x20

KIND_HEADER  = 0
KIND_APPEND  = 1
KIND_REARM   = 2
KIND_REMOVE  = 3
KIND_HANDLER = 4

REG_DEFAULT_BINDING = 0x0010
REG_COUNTER         = 0x1000
REG_BUFFER          = 0x1200
REG_TRIGGER         = 0x1400
REG_THRESHOLD       = 0x1401


# ---- Formats written from the specification tables -------------------------

def entry_words(valid=1, use_once=0, match=0, ignore=0, next=0):
    word0 = valid << 35 | use_once << 34 | (ignore >> 16) << 24 | match
    word1 = use_once << 34 | (ignore & 0xFFFF) << 18 | next
    return word0, word1


def binding_word(counter=0, queue=0, buffer=0, managed=0):
    return counter << 27 | queue << 23 | buffer << 14 | managed << 9


def default_binding(counter=0, queue=0, buffer=0, managed=0):
    return binding_word(counter, queue, buffer, managed) >> 9


def handler_row(enable=1, head=0, tail=0, limit=255, counter=0, queue=0, buffer=0,
                managed=0):
    return (enable << 71 | head << 53 | tail << 35 | limit << 27 | counter << 18
            | queue << 14 | buffer << 5 | managed)


def row_fields(row):
    return {
        "enable":  row >> 71 & 1,
        "head":    row >> 53 & 0x3FFFF,
        "tail":    row >> 35 & 0x3FFFF,
        "limit":   row >> 27 & 0xFF,
        "counter": row >> 18 & 0x1FF,
        "queue":   row >> 14 & 0xF,
        "buffer":  row >> 5 & 0x1FF,
        "managed": row & 1,
    }


def trigger_word(armed=1, counter=0, queue=0):
    return armed << 31 | queue << 16 | counter


def header_words(type=1, handler=0, match=0, source=0, length=0, offset=0, payload=None,
                 flags=0):
    words = [type << 24 | flags << 16 | handler, match, source << 16 | length, offset]
    return words + list(payload if payload is not None else [0] * 12)


def event_words(type=0, status=0, handler=0, number=0, queue=0, entry=0, count=0,
                target=0, source=0, length=0, match=0, counter=0, buffer=0):
    return [
        type << 24 | status << 16 | handler,
        number,
        queue << 28 | entry,
        count,
        target,
        source << 16 | length,
        match,
        counter << 23 | buffer << 14,
    ]


def event_fields(words):
    return {
        "type":      words[0] >> 24,
        "status":    words[0] >> 16 & 0xFF,
        "handler":   words[0] & 0xFFFF,
        "number":    words[1],
        "queue":     words[2] >> 28,
        "reserved2": words[2] >> 18 & 0x3FF,
        "entry":     words[2] & 0x3FFFF,
        "count":     words[3],
        "target":    words[4],
        "source":    words[5] >> 16,
        "length":    words[5] & 0xFFFF,
        "reserved6": words[6] >> 24,
        "match":     words[6] & 0xFFFFFF,
        "counter":   words[7] >> 23,
        "buffer":    words[7] >> 14 & 0x1FF,
        "reserved7": words[7] & 0x3FFF,
    }


def decision_fields(decision):
    if hasattr(decision, "seq"):
        return (decision.seq, decision.kind, decision.handler, decision.entry,
                decision.flags)
    return tuple(decision)


# ---- List builders and readers ---------------------------------------------

Entry = namedtuple("Entry", "number match ignore use_once valid counter queue buffer managed",
                   defaults=(0, 0, 1, 0, 0, 0, 0))


def load_list(matcher, handler, entries, **row):
    """Write a chained list straight into SRAM and install its row by handler write."""
    for index, item in enumerate(entries):
        following = entries[index + 1].number if index + 1 < len(entries) else 0
        word0, word1 = entry_words(item.valid, item.use_once, item.match, item.ignore,
                                   following)
        matcher.sram_write(2 * item.number, word0)
        matcher.sram_write(2 * item.number + 1, word1)
        matcher.sram_write(BINDING_BASE + item.number,
                           binding_word(item.counter, item.queue, item.buffer, item.managed))
    head = entries[0].number if entries else 0
    tail = entries[-1].number if entries else 0
    return matcher.handler_write(handler, handler_row(head=head, tail=tail, **row))


def next_of(matcher, number):
    return matcher.sram_read(2 * number + 1) & 0x3FFFF


def sram_list(matcher, handler, bound=4096):
    """Entries of a list, followed through the SRAM next pointers."""
    numbers = []
    current = row_fields(matcher.handlers[handler])["head"]
    while current and len(numbers) < bound:
        numbers.append(current)
        current = next_of(matcher, current)
    return numbers


def list_state(matcher, handler):
    fields = row_fields(matcher.handlers[handler])
    return fields["head"], fields["tail"], sram_list(matcher, handler)


# ---- Oracle ----------------------------------------------------------------

class ListOracle:
    """Sequential matcher written from the specification, for differential runs."""

    def __init__(self):
        self.sram     = {}
        self.rows     = [0] * 512
        self.counters = [0] * 512
        self.buffers  = [0] * 512
        self.default  = 0
        self.seq      = 0
        self.number   = 0
        self.linked   = set()

    def word(self, addr):
        return self.sram.get(addr, 0)

    def set_next(self, number, value):
        self.sram[2 * number + 1] = self.word(2 * number + 1) & ~0x3FFFF | value

    def set_row(self, handler, head=None, tail=None):
        row = self.rows[handler]
        if head is not None:
            row = row & ~(0x3FFFF << 53) | head << 53
        if tail is not None:
            row = row & ~(0x3FFFF << 35) | tail << 35
        self.rows[handler] = row

    def reg_write(self, addr, data):
        if addr == REG_DEFAULT_BINDING:
            self.default = data & 0x7FFFFFF
        elif REG_COUNTER <= addr < REG_COUNTER + 512:
            self.counters[addr - REG_COUNTER] = data & MASK32
        elif REG_BUFFER <= addr < REG_BUFFER + 512:
            self.buffers[addr - REG_BUFFER] = data & MASK32

    def decision(self, kind, handler, entry, flags):
        record = (self.seq, kind, handler, entry, flags)
        self.seq += 1
        return record

    # ---- Headers
    def header(self, words):
        header_type = words[0] >> 24
        handler   = words[0] & 0xFFFF
        match     = words[1] & 0xFFFFFF
        source    = words[2] >> 16
        length    = words[2] & 0xFFFF
        offset    = words[3]
        status    = 0
        entry     = 0
        binding   = None

        if handler >= 512:
            status = RANGE
            binding = self.default << 9
        elif not self.rows[handler] >> 71 & 1:
            status = DISABLED
            binding = self.default << 9
        else:
            fields   = row_fields(self.rows[handler])
            previous = 0
            current  = fields["head"]
            compared = 0
            while current:
                if compared == fields["limit"]:
                    status |= LIMIT
                    break
                word0 = self.word(2 * current)
                word1 = self.word(2 * current + 1)
                compared += 1
                ignore = (word0 >> 24 & 0xFF) << 16 | (word1 >> 18 & 0xFFFF)
                if word0 >> 35 & 1 and (match ^ word0) & 0xFFFFFF & ~ignore == 0:
                    status |= HIT
                    entry = current
                    binding = self.word(BINDING_BASE + current)
                    if word0 >> 34 & 1:
                        self.unlink(handler, previous, current, word1 & 0x3FFFF)
                        status |= UNLINKED
                    break
                previous = current
                current = word1 & 0x3FFFF
            if binding is None:
                binding = (fields["counter"] << 18 | fields["queue"] << 14
                           | fields["buffer"] << 5 | fields["managed"]) << 9

        counter = binding >> 27 & 0x1FF
        queue   = binding >> 23 & 0xF
        buffer  = binding >> 14 & 0x1FF
        managed = binding >> 9 & 1
        self.counters[counter] = (self.counters[counter] + 1) & MASK32
        if managed:
            target = self.buffers[buffer]
            self.buffers[buffer] = (self.buffers[buffer] + length) & MASK32
        else:
            target = (self.buffers[buffer] + offset) & MASK32

        event = event_words(header_type, status, handler, self.number, queue, entry,
                            self.counters[counter], target, source, length, match,
                            counter, buffer)
        self.number = (self.number + 1) & MASK32
        return event, queue, self.decision(KIND_HEADER, handler, entry, status)

    # ---- List edits
    def unlink(self, handler, previous, current, following):
        if previous:
            self.set_next(previous, following)
        else:
            self.set_row(handler, head=following)
        if row_fields(self.rows[handler])["tail"] == current:
            self.set_row(handler, tail=previous)
        self.linked.discard(current)

    def link(self, handler, number):
        tail = row_fields(self.rows[handler])["tail"]
        if tail:
            self.set_next(tail, number)
        else:
            self.set_row(handler, head=number)
        self.set_row(handler, tail=number)
        self.linked.add(number)

    def append(self, handler, number, word0, word1, binding):
        assert number not in self.linked
        self.sram[2 * number] = word0
        self.sram[2 * number + 1] = word1 & ~0x3FFFF
        self.sram[BINDING_BASE + number] = binding
        self.link(handler, number)
        return self.decision(KIND_APPEND, handler, number, None)

    def rearm(self, handler, number):
        assert number not in self.linked
        self.set_next(number, 0)
        self.link(handler, number)
        return self.decision(KIND_REARM, handler, number, None)

    def remove(self, handler, number):
        fields   = row_fields(self.rows[handler])
        previous = 0
        current  = fields["head"]
        position = 0
        while current and position < fields["limit"]:
            following = self.word(2 * current + 1) & 0x3FFFF
            if current == number:
                self.unlink(handler, previous, current, following)
                return self.decision(KIND_REMOVE, handler, number, 1)
            previous = current
            current = following
            position += 1
        return self.decision(KIND_REMOVE, handler, 0, 0)

    def handler_write(self, handler, row):
        self.rows[handler] = row
        return self.decision(KIND_HANDLER, handler, None, None)

    def walk(self, handler, bound=4096):
        numbers = []
        current = row_fields(self.rows[handler])["head"]
        while current and len(numbers) < bound:
            numbers.append(current)
            current = self.word(2 * current + 1) & 0x3FFFF
        return numbers
