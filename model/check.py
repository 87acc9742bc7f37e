# ============================================================================
# check.py
# Checker of testbench runs against the model
# ============================================================================

import argparse
import collections
import os
import random
import sys
import time
import traceback

from .files import (TRIGGER_FORMAT, FileError, count_headers, format_event,
                    format_trigger_record, format_words, host_entries, read_events, read_far,
                    read_final, read_headers, read_host, read_order, read_trace, write_final)
from .formats import (FLAG_HIT, FLAG_MASK, FLAG_TRIGGER, NUM_BUFFERS, NUM_COUNTERS,
                      NUM_HANDLERS, NUM_QUEUES, REG_THRESHOLD, REG_TRIGGER, TRIGGER_ARMED)
from .matcher import (TRIGGER_CLEAR, Matcher, ModelError, firing_of, format_decision,
                      trigger_event, trigger_fires, trigger_write)

EXIT_PASS  = 0
EXIT_FAIL  = 1
EXIT_ERROR = 2

SHOWN = 20

# Domains whose reset alone leaves every result of the sequential model unchanged
NEUTRAL_RESETS = ("rx", "tx", "sram")


# ---- Case and replay -------------------------------------------------------

class Case:
    def __init__(self, case_dir):
        self.dir          = case_dir
        self.headers_path = os.path.join(case_dir, "headers.hex")
        self.host         = read_host(os.path.join(case_dir, "host.txt"))
        self.far          = read_far(os.path.join(case_dir, "far.txt"))
        self.header_count = count_headers(self.headers_path)
        self.edits        = [line for line in self.host if line.edit is not None]
        self.entries      = host_entries(self.host)
        self.host_index   = {id(line): index for index, line in enumerate(self.host)}
        self.releases     = sorted((line.args[0], line.synced, line.line)
                                   for line in self.host if line.op == "RELEASE")
        for header, _, number in self.releases:
            if header >= self.header_count:
                raise FileError("%s:%d: RELEASE names header %d, beyond the case"
                                % (os.path.join(case_dir, "host.txt"), number, header))
        for key, values in self.far:
            if key == "reset" and values[0] not in NEUTRAL_RESETS:
                raise FileError("%s: a %s reset is not modelled"
                                % (os.path.join(case_dir, "far.txt"), values[0]))


class Replay:
    """Drives a matcher through a case, one sequenced item at a time.

    Trigger register writes go to a TriggerPlacement, so the matcher's own
    trigger stays disarmed and the replay adds the trigger events.
    """

    def __init__(self, case, matcher, trigger_at="latest", observed=None, absent_known=True):
        self.case        = case
        self.matcher     = matcher
        self.headers     = read_headers(case.headers_path)
        self.next_header = 0
        self.next_edit   = 0
        self.applied     = [False] * len(case.host)
        self.host_pos    = 0
        self.firings     = []

        self.trigger_lines = [index for index, line in enumerate(case.host)
                              if line.op == "REG" and line.args[0] in TRIGGER_REGISTERS]
        self.trigger_index = {index: position
                              for position, index in enumerate(self.trigger_lines)}
        writes = [(case.host[index].after, *case.host[index].args)
                  for index in self.trigger_lines]
        self.placement = TriggerPlacement(writes, trigger_at, observed, absent_known)

    def _apply(self, index):
        line = self.case.host[index]
        if self.applied[index] or line.op not in ("REG", "SRAM"):
            return
        self.applied[index] = True
        if index in self.trigger_index:
            self.placement.settle(self.trigger_index[index] + 1)
        elif line.op == "REG":
            self.matcher.reg_write(*line.args)
        else:
            self.matcher.sram_write(*line.args)

    def header(self):
        if self.next_header == 0:
            # Host writes ahead of GO were done before any header was sent
            for index, line in enumerate(self.case.host):
                if not line.pre_go:
                    break
                self._apply(index)
        words = next(self.headers, None)
        if words is None:
            raise ModelError("header %d is not in headers.hex" % self.next_header)
        self.placement.open(self.next_header)
        self.next_header += 1
        result = self.matcher.header(words)
        event  = result.event
        queue  = self.placement.header(event[1], event[7] >> 23 & 0x1FF, event[3])
        if queue is not None:
            result.events.append((queue, trigger_event(event, queue)))
            self.firings.append(firing_of(event, queue, result.decision.seq))
        return result

    def edit(self):
        if self.next_edit >= len(self.case.edits):
            raise ModelError("edit %d is not in host.txt" % self.next_edit)
        line  = self.case.edits[self.next_edit]
        index = self.case.host_index[id(line)]
        for earlier in range(self.host_pos, index):
            self._apply(earlier)
        self.host_pos = index + 1
        self.next_edit += 1
        args = line.args
        if line.op == "HWR":
            return self.matcher.handler_write(*args)
        if line.op == "APP":
            return self.matcher.append(*args)
        if line.op == "ARM":
            return self.matcher.rearm(*args)
        return self.matcher.remove(*args)

    def synced_before(self, header):
        """Edits that the host synced before it released this header or an
        earlier one, with the host.txt line of the release that needs the most."""
        needed, line = 0, None
        for released, synced, number in self.case.releases:
            if released <= header and synced > needed:
                needed, line = synced, number
        return needed, line

    def finish(self):
        for index in range(len(self.case.host)):
            self._apply(index)
        self.matcher.trigger = self.placement.states[0][0]


# ---- Trigger placement -----------------------------------------------------

TRIGGER_REGISTERS = (REG_TRIGGER, REG_THRESHOLD)


class TriggerPlacement:
    """Trigger states that the legal placements of the host's trigger writes allow.

    A TRIGGER or THRESHOLD write after GO lands between two headers, after the
    header of the host's last AFTER line and before the next edit of the host
    script is sequenced, in host order with the other trigger writes. Every
    state is (trigger, writes applied), and at a header each state may take the
    writes whose window has opened. trigger_at "latest" takes a write at the end
    of its window, "earliest" at its start, and "run" keeps every state that the
    trigger events of the run (observed, header number to queues) allow.
    """

    def __init__(self, writes, trigger_at, observed=None, absent_known=True):
        if trigger_at not in ("latest", "earliest", "run"):
            raise ValueError("trigger_at is latest, earliest or run")
        self.writes       = writes
        self.trigger_at   = trigger_at
        self.observed     = observed if observed is not None else {}
        self.absent_known = absent_known
        self.states       = [(TRIGGER_CLEAR, 0)]
        self.opened       = 0
        self.differences  = []
        self.visited      = set()

    def open(self, header):
        """Open the windows of the writes that may land before this header."""
        writes = self.writes
        while self.opened < len(writes) and writes[self.opened][0] < header:
            self.opened += 1

    def settle(self, count):
        """The first count writes have landed in every state."""
        self.opened = max(self.opened, count)
        states = []
        for trigger, applied in self.states:
            for index in range(applied, count):
                trigger = trigger_write(trigger, *self.writes[index][1:])
            states.append((trigger, max(applied, count)))
        self.states = list(dict.fromkeys(states))

    def header(self, number, counter, count):
        """Trigger queue of the event that this header fires, or None."""
        queues = self.observed.get(number)
        if len(self.states) == 1 and self.states[0][1] == self.opened:
            trigger = self.states[0][0]
            if not trigger.armed and queues is None:
                return None
        if queues is not None:
            self.visited.add(number)
            if len(queues) > 1:
                self.differences.append("header %d: %d trigger events received"
                                        % (number, len(queues)))

        candidates = []
        for trigger, applied in self.states:
            chain = [(trigger, applied)]
            for index in range(applied, self.opened):
                trigger = trigger_write(trigger, *self.writes[index][1:])
                chain.append((trigger, index + 1))
            if self.trigger_at == "latest":
                chain = chain[:1]
            elif self.trigger_at == "earliest":
                chain = chain[-1:]
            candidates += chain
        firing = [state for state in candidates if trigger_fires(state[0], counter, count)]
        quiet  = [state for state in candidates if not trigger_fires(state[0], counter, count)]

        if self.trigger_at != "run":
            chosen = firing or quiet
        elif queues is not None:
            chosen = [state for state in firing if state[0].queue in queues]
            if not chosen:
                self.differences.append(
                    "header %d: trigger event on queue %s, which no legal placement of the "
                    "trigger writes gives" % (number, ",".join("%x" % q for q in queues)))
                chosen = quiet or firing
        elif quiet:
            chosen = quiet
        else:
            if self.absent_known:
                trigger = firing[0][0]
                self.differences.append(
                    "header %d: every legal placement of the trigger writes fires here "
                    "(counter %03x reaches %08x), and no trigger event was received"
                    % (number, trigger.counter, trigger.threshold))
            chosen = firing

        fired = trigger_fires(chosen[0][0], counter, count)
        if fired:
            queue  = chosen[0][0].queue
            chosen = [(trigger._replace(armed=0), applied) for trigger, applied in chosen
                      if trigger.queue == queue]
        self.states = list(dict.fromkeys(chosen))
        return queue if fired else None

    def unvisited(self):
        """Header numbers with a received trigger event that the replay never reached."""
        return sorted(set(self.observed) - self.visited)

    def armed_values(self):
        return sorted({TRIGGER_ARMED if trigger.armed else 0 for trigger, _ in self.states})


def observed_triggers(received):
    """Queues of the received trigger events, by header number."""
    observed = {}
    for queue, text in received:
        if int(text[0:8], 16) >> 16 & FLAG_TRIGGER:
            observed.setdefault(int(text[9:17], 16), []).append(queue)
    return observed


# ---- Perfect testbench -----------------------------------------------------

def reference_order(case, lag=0, seed=None):
    """Dispatch order with every edit placed lag headers after its AFTER header."""
    rng       = random.Random(seed) if seed is not None else None
    positions = []
    previous  = 0
    for line in case.edits:
        if line.pre_go:
            position = 0
        else:
            delay    = rng.randint(0, lag) if rng else lag
            position = line.after + 1 + delay
        for released, synced, _ in case.releases:
            if line.edit < synced:
                position = min(position, released)
        position = min(max(position, previous), case.header_count)
        positions.append(position)
        previous = position

    order = []
    edit  = 0
    for header in range(case.header_count + 1):
        while edit < len(positions) and positions[edit] == header:
            order.append(("E", edit))
            edit += 1
        if header < case.header_count:
            order.append(("H", header))
    return order


def run_reference(case_dir, run_dir, lag=0, seed=None, trace=True, trigger_at="latest"):
    """Write the run files of a testbench that matches the model exactly.

    An edit after GO is placed lag headers after the header that its AFTER lines
    wait for (a random lag up to lag when seed is given), and never ahead of the
    edit before it. With a seed the events of
    different queues are also interleaved at random, keeping per-queue order.
    Trigger writes land at the end of their window, or at its start with
    trigger_at="earliest", and a trigger record follows the decision record of
    its header.
    """
    case    = Case(case_dir)
    matcher = Matcher()
    replay  = Replay(case, matcher, trigger_at)
    order   = reference_order(case, lag, seed)
    events  = []
    for kind, _ in order:
        if kind == "H":
            events += replay.header().events
        else:
            replay.edit()
    replay.finish()

    if seed is not None:
        rng     = random.Random(seed + 1)
        queues  = [collections.deque(event for event in events if event[0] == queue)
                   for queue in range(NUM_QUEUES)]
        events  = []
        pending = [queue for queue in queues if queue]
        while pending:
            queue = rng.choice(pending)
            events.append(queue.popleft())
            if not queue:
                pending.remove(queue)

    os.makedirs(run_dir, exist_ok=True)
    note = "written by model.check.run_reference (lag %d, seed %s)" % (lag, seed)
    with open(os.path.join(run_dir, "order.txt"), "w") as stream:
        stream.write("# %s\n" % note)
        for seq, (kind, number) in enumerate(order):
            stream.write("%08x %s %08x\n" % (seq, kind, number))
    with open(os.path.join(run_dir, "events.txt"), "w") as stream:
        stream.write("# %s\n" % note)
        for queue, words in events:
            stream.write(format_event(queue, words) + "\n")
    write_final(os.path.join(run_dir, "final.txt"), matcher, case.entries, note)
    if trace:
        firings = {firing.seq: firing for firing in replay.firings}
        with open(os.path.join(run_dir, "trace.txt"), "w") as stream:
            stream.write("# %s\n" % note)
            for decision in matcher.log:
                stream.write(format_decision(decision) + "\n")
                if decision.seq in firings:
                    stream.write(format_trigger_record(firings[decision.seq]) + "\n")
    with open(os.path.join(run_dir, "stats.txt"), "w") as stream:
        stream.write("# %s\n" % note)
        stream.write("headers %d\n" % case.header_count)
        stream.write("edits %d\n" % len(case.edits))
        stream.write("compared_per_header %.3f\n"
                     % (matcher.compared_total / max(case.header_count, 1)))
    return matcher


# ---- Pass conditions ---------------------------------------------------------

EXPECT_FILE = "expect.txt"
OPERATORS   = {">=": lambda have, want: have >= want, "<=": lambda have, want: have <= want}


def read_expect(case_dir):
    """Window and conditions of expect.txt, or (None, []) without the file."""
    path = os.path.join(case_dir, EXPECT_FILE)
    if not os.path.isfile(path):
        return None, []
    window, conditions = None, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "window" and len(fields) == 3:
                    window = (int(fields[1]), int(fields[2]))
                    if not 0 <= window[0] < window[1]:
                        raise ValueError
                elif len(fields) == 3 and fields[1] in OPERATORS:
                    # The value is a number or the name of another statistic
                    value = fields[2]
                    if not value[0].isalpha():
                        value = float(value)
                    conditions.append((fields[0], fields[1], value))
                else:
                    raise ValueError
            except ValueError:
                raise FileError("%s:%d: expected 'window <first> <last>' or "
                                "'<stat> >=|<= <value or stat>'" % (path, number)) from None
    return window, conditions


def read_stats(path):
    stats = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and not fields[0].startswith("#"):
                stats[fields[0]] = fields[1]
    return stats


def check_conditions(conditions, run_dir, report):
    """One result per condition, named after its statistic."""
    path  = os.path.join(run_dir, "stats.txt")
    stats = read_stats(path) if os.path.isfile(path) else {}
    for name, operator, want in conditions:
        if name not in stats:
            report.result(name, ["%s is not in %s" % (name, path)], "")
            continue
        if isinstance(want, str):
            if want not in stats:
                report.result(name, ["%s is not in %s" % (want, path)], "")
                continue
            try:
                want = float(stats[want])
            except ValueError:
                report.result(name, ["%s is %r, not a number" % (want, stats[want])], "")
                continue
        try:
            have = float(stats[name])
        except ValueError:
            report.result(name, ["%s is %r, not a number" % (name, stats[name])], "")
            continue
        if OPERATORS[operator](have, want):
            report.result(name, [], "%s, needs %s %s" % (stats[name], operator, "%g" % want))
        else:
            report.result(name, ["%s is %s, needs %s %s" % (name, stats[name], operator,
                                                           "%g" % want)], "")


# ---- Comparison ------------------------------------------------------------

class Report:
    def __init__(self, stream):
        self.stream = stream
        self.passed = 0
        self.failed = 0

    def result(self, name, differences, summary):
        if differences:
            self.failed += 1
            self.stream.write("FAIL %-9s %d difference%s\n"
                              % (name, len(differences), "" if len(differences) == 1 else "s"))
            for text in differences[:SHOWN]:
                self.stream.write("     %s\n" % text)
            if len(differences) > SHOWN:
                self.stream.write("     ... %d more\n" % (len(differences) - SHOWN))
        else:
            self.passed += 1
            self.stream.write("PASS %-9s %s\n" % (name, summary))

    def not_run(self, names, reason):
        for name in names:
            self.failed += 1
            self.stream.write("FAIL %-9s not compared (%s)\n" % (name, reason))

    def totals(self):
        self.stream.write("%d passed, %d failed\n" % (self.passed, self.failed))


def compare_events(model_events, received):
    differences = []
    expected    = [[] for _ in range(NUM_QUEUES)]
    for number, queue, text in model_events:
        expected[queue].append((number, text))
    got = [[] for _ in range(NUM_QUEUES)]
    for queue, text in received:
        got[queue].append(text)

    for queue in range(NUM_QUEUES):
        want, have = expected[queue], got[queue]
        for index in range(min(len(want), len(have))):
            number, text = want[index]
            if text != have[index]:
                words = [(i, a, b) for i, (a, b) in enumerate(zip(text.split(),
                                                                    have[index].split()))
                         if a != b]
                differences.append("queue %x event %d (header %d): %s" % (
                    queue, index, number,
                    ", ".join("w%d expected %s received %s" % word for word in words)))
        if len(want) != len(have):
            differences.append("queue %x: %d events expected, %d received"
                               % (queue, len(want), len(have)))
    return differences


def compare_table(name, model_values, final, width):
    differences = []
    for index, value in enumerate(model_values):
        if index not in final:
            differences.append("%s %03x missing" % (name, index))
        elif final[index] != value:
            differences.append("%s %03x expected %0*x received %0*x"
                               % (name, index, width, value, width, final[index]))
    for index in sorted(set(final) - set(range(len(model_values)))):
        differences.append("%s %x out of range" % (name, index))
    return differences


def compare_next(matcher, entries, final):
    differences = []
    for number in sorted(entries - set(final)):
        differences.append("NEXT %05x missing" % number)
    for number in sorted(final):
        if not 0 < number < 0x40000:
            differences.append("NEXT %05x out of range" % number)
        elif final[number] != matcher.next_of(number):
            differences.append("NEXT %05x expected %05x received %05x"
                               % (number, matcher.next_of(number), final[number]))
    return differences


def compare_trace(trace, decisions):
    differences = []
    for record in trace:
        seq = record[0]
        if seq not in decisions:
            differences.append("seq %08x: no such item" % seq)
            continue
        decision = decisions[seq]
        want = (decision.kind, decision.handler, decision.entry, decision.flags & FLAG_MASK)
        have = (record[1], record[2], record[3], record[4] & FLAG_MASK)
        if want != have:
            differences.append("seq %08x expected %s received %s"
                               % (seq, format_decision(decision), format_decision(record)))
    return differences


# A trigger record waits behind the sequencer's decision records for a few
# items at most, so a capture cut by a full buffer is not asked for the trigger
# records of its last TRACE_TAIL items.
TRACE_TAIL = 64


def trigger_bounds(trace, triggers):
    """Sequence number by which the header of each trigger record was sequenced,
    None for the end of the run."""
    return [trace[position][0] if position < len(trace) else None
            for *_, position in triggers]


def compare_trigger_records(trace, triggers, firings, headers_at, last_seq):
    """Trigger records against the model's firings; returns differences and notes."""
    differences = []
    notes       = []
    by_header   = {firing.header: firing for firing in firings}
    seen        = set()
    for record, bound in zip(triggers, trigger_bounds(trace, triggers)):
        have = TRIGGER_FORMAT % record[:5]
        if bound not in headers_at:
            differences.append("%s: precedes seq %08x, which is not in order.txt"
                               % (have, bound))
            continue
        limit  = headers_at[bound]
        number = limit - 1 - ((limit - 1 - record[0]) & 0xFFFF)
        firing = by_header.get(number)
        if number < 0 or firing is None:
            differences.append("%s: the model fires no trigger at header %d, the latest "
                               "with these low bits" % (have, number))
            continue
        if number in seen:
            differences.append("%s: second trigger record of header %d" % (have, number))
            continue
        seen.add(number)
        want = format_trigger_record(firing)
        if want != have:
            differences.append("header %d expected %s received %s" % (number, want, have))

    first_seq = trace[0][0]
    last      = trace[-1][0]
    cut       = last < last_seq
    for firing in firings:
        if firing.header in seen or not first_seq <= firing.seq <= last:
            continue
        if cut and firing.seq > last - TRACE_TAIL:
            notes.append("header %d (seq %08x) fired the trigger within %d items of the end "
                         "of the capture, and its trigger record is not asked for"
                         % (firing.header, firing.seq, TRACE_TAIL))
            continue
        differences.append("header %d (seq %08x) fired the trigger, and the trace holds no "
                           "trigger record of it" % (firing.header, firing.seq))
    return differences, notes


def check(case_dir, run_dir, stream=sys.stdout, conditions_apply=True):
    """Compare a run directory with the model; returns the exit code."""
    report = Report(stream)
    start  = time.time()
    try:
        case = Case(case_dir)
        _, conditions = read_expect(case_dir)
        if not conditions_apply:
            conditions = []
        for name in ("order.txt", "events.txt", "final.txt"):
            if not os.path.isfile(os.path.join(run_dir, name)):
                raise FileError("%s: missing" % os.path.join(run_dir, name))
        received = read_events(os.path.join(run_dir, "events.txt"))
        final    = read_final(os.path.join(run_dir, "final.txt"))
        trace_path = os.path.join(run_dir, "trace.txt")
        trace, triggers = read_trace(trace_path) if os.path.isfile(trace_path) else (None, [])
        order    = read_order(os.path.join(run_dir, "order.txt"))

        matcher      = Matcher(keep_log=False)
        replay       = Replay(case, matcher, "run", observed_triggers(received))
        traced       = {record[0] for record in trace} if trace else set()
        bounds       = set(trigger_bounds(trace, triggers)) if trace else set()
        headers_at   = {}
        decisions    = {}
        model_events = []
        order_errors = []
        notes        = []
        model_error  = None
        items        = 0

        for seq, kind, number in order:
            early = False
            if seq != items:
                order_errors.append("line %d: sequence number %08x, expected %08x"
                                    % (items + 1, seq, items))
                break
            if kind == "H":
                if number != replay.next_header:
                    order_errors.append("seq %08x: header %d, expected header %d"
                                        % (seq, number, replay.next_header))
                    break
                if number >= case.header_count:
                    order_errors.append("seq %08x: header %d is not in the case" % (seq, number))
                    break
                needed, release_line = replay.synced_before(number)
                early = replay.next_edit < needed
                if early:
                    late_edit = case.edits[replay.next_edit]
                    order_errors.append(
                        "seq %08x: header %d is sequenced before edit %d (host.txt line %d), "
                        "which the host synced before its RELEASE line %d sent the header"
                        % (seq, number, replay.next_edit, late_edit.line, release_line))
            else:
                if number != replay.next_edit:
                    order_errors.append("seq %08x: edit %d, expected edit %d"
                                        % (seq, number, replay.next_edit))
                    break
                if number >= len(case.edits):
                    order_errors.append("seq %08x: edit %d is not in the case" % (seq, number))
                    break
                line = case.edits[number]
                if line.after >= replay.next_header:
                    order_errors.append("seq %08x: edit %d (host.txt line %d) is sequenced "
                                        "before header %d, which its AFTER line waits for"
                                        % (seq, number, line.line, line.after))
                if line.pre_go and replay.next_header and len(notes) < SHOWN:
                    notes.append("edit %d precedes GO but is sequenced after header %d"
                                 % (number, replay.next_header - 1))
            try:
                if kind == "H":
                    result = replay.header()
                    for queue, words in result.events:
                        model_events.append((number, queue, format_words(words)))
                    decision = result.decision
                    if early:
                        order_errors[-1] += (
                            ", and in this order it is a hit on entry %05x (flags %02x)"
                            % (decision[3], decision[4]) if decision[4] & FLAG_HIT else
                            ", and in this order it is not a hit (flags %02x)" % decision[4])
                else:
                    decision = replay.edit()
            except ModelError as error:
                model_error = "seq %08x (%s %d): %s" % (seq, kind, number, error)
                break
            if seq in traced:
                decisions[seq] = decision
            if seq in bounds:
                headers_at[seq] = replay.next_header
            items += 1

        if model_error is None and not order_errors:
            if replay.next_header != case.header_count:
                order_errors.append("%d of %d headers dispatched"
                                    % (replay.next_header, case.header_count))
            if replay.next_edit != len(case.edits):
                order_errors.append("%d of %d edits dispatched"
                                    % (replay.next_edit, len(case.edits)))
            for header in replay.placement.unvisited():
                replay.placement.differences.append(
                    "header %d: trigger event received for a header that was never "
                    "dispatched" % header)
        replay.finish()
        headers_at[None] = replay.next_header
    except FileError as error:
        stream.write("error: %s\n" % error)
        report.failed += 1
        report.totals()
        return EXIT_ERROR

    elapsed = time.time() - start
    for text in notes:
        stream.write("note: %s\n" % text)
    report.result("order", order_errors, "%d items (%d headers, %d edits)"
                  % (items, replay.next_header, replay.next_edit))
    if model_error is not None:
        report.result("model", [model_error], "")
        report.not_run(["events", "counters", "buffers", "handlers", "next", "trigger"]
                       + (["trace"] if trace is not None else [])
                       + [condition[0] for condition in conditions], "model stopped")
        report.totals()
        return EXIT_FAIL

    queues = len({queue for queue, _ in received})
    report.result("events", compare_events(model_events, received),
                  "%d events on %d queues" % (len(received), queues))
    report.result("counters", compare_table("CNT", matcher.counters, final["CNT"], 8),
                  "%d counters" % NUM_COUNTERS)
    report.result("buffers", compare_table("BUF", matcher.buffers, final["BUF"], 8),
                  "%d buffers" % NUM_BUFFERS)
    report.result("handlers", compare_table("HDL", matcher.handlers, final["HDL"], 18),
                  "%d handler rows" % NUM_HANDLERS)
    report.result("next", compare_next(matcher, case.entries, final["NEXT"]),
                  "%d entries" % len(final["NEXT"]))

    placement   = replay.placement
    differences = list(placement.differences)
    if final["TRG"] not in placement.armed_values():
        differences.append("TRG expected %s received %08x" % (
            " or ".join("%08x" % value for value in placement.armed_values()), final["TRG"]))
    report.result("trigger", differences, "%d firings, TRG %08x"
                  % (len(replay.firings), final["TRG"]))

    if trace is not None:
        if trace:
            differences = compare_trace(trace, decisions)
            more, trace_notes = compare_trigger_records(trace, triggers, replay.firings,
                                                        headers_at, items - 1)
            differences += more
            for text in trace_notes[:SHOWN]:
                stream.write("note: %s\n" % text)
        else:
            differences = ["trace.txt holds no records"]
        report.result("trace", differences, "%d records, %d trigger records"
                      % (len(trace), len(triggers)))
    check_conditions(conditions, run_dir, report)
    stream.write("model: %d headers and %d edits in %.1f s\n"
                 % (replay.next_header, replay.next_edit, elapsed))
    report.totals()
    return EXIT_FAIL if report.failed else EXIT_PASS


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check",
                                     description="Compare a testbench run with the model.")
    parser.add_argument("case_dir")
    parser.add_argument("run_dir")
    parser.add_argument("--no-conditions", action="store_true",
                        help="leave out the pass conditions of expect.txt, for a bench "
                             "without the links that the conditions measure")
    args = parser.parse_args(argv)
    try:
        return check(args.case_dir, args.run_dir, conditions_apply=not args.no_conditions)
    except Exception:
        # A checker fault must not read as a difference of the run
        traceback.print_exc()
        print("0 passed, 1 failed")
        return EXIT_ERROR


if __name__ == "__main__":
    sys.exit(main())
