# ============================================================================
# matcher.py
# Sequential bit-exact model of the dispatch matcher
# ============================================================================

from collections import namedtuple

from .formats import (BINDING_BASE, FLAG_DISABLED, FLAG_DONE, FLAG_HIT, FLAG_LIMIT,
                      FLAG_RANGE, FLAG_TRIGGER, FLAG_UNLINKED, KIND_APPEND, KIND_HANDLER,
                      KIND_HEADER, KIND_REARM, KIND_REMOVE, MASK32, MASK36, MASK72, NEXT_MASK,
                      NUM_BUFFERS, NUM_COUNTERS, NUM_ENTRIES, NUM_HANDLERS,
                      REG_BUFFER_BASE, REG_COUNTER_BASE, REG_DEFAULT_BINDING, REG_THRESHOLD,
                      REG_TRIGGER, SRAM_WORDS, TRIGGER_ARMED, unpack_trigger)

HEAD_SHIFT = 53
TAIL_SHIFT = 35
HEAD_CLEAR = ~(NEXT_MASK << HEAD_SHIFT)
TAIL_CLEAR = ~(NEXT_MASK << TAIL_SHIFT)
NEXT_CLEAR = ~NEXT_MASK

REG_HANDLER_BASE = 0x2000


INVALID = (0, -1, 0)


class ModelError(Exception):
    """A stimulus that the specification calls a host error."""


Decision = namedtuple("Decision", "seq kind handler entry flags")


class Result:
    """Events of one header as (queue, words), the completion first.

    event and queue name the completion alone.
    """

    __slots__ = ("events", "event", "queue", "decision", "compared")

    def __init__(self, events, decision, compared):
        self.events   = events
        self.queue, self.event = events[0]
        self.decision = decision
        self.compared = compared


# ---- Trigger ---------------------------------------------------------------

Trigger = namedtuple("Trigger", "armed counter queue threshold")
Firing  = namedtuple("Firing", "header seq counter queue entry flags")

TRIGGER_CLEAR = Trigger(0, 0, 0, 0)


def trigger_write(trigger, addr, data):
    if addr == REG_TRIGGER:
        fields = unpack_trigger(data)
        return Trigger(fields["armed"], fields["counter"], fields["queue"], trigger.threshold)
    if addr == REG_THRESHOLD:
        return trigger._replace(threshold=data & MASK32)
    return trigger


def trigger_fires(trigger, counter, count):
    """True when an increment of counter to count fires the trigger."""
    return bool(trigger.armed) and counter == trigger.counter and count == trigger.threshold


def trigger_event(event, queue):
    """Completion words with flag trigger set; word 2 carries the sending queue."""
    return ([event[0] | FLAG_TRIGGER << 16, event[1], (event[2] & 0x0FFFFFFF) | queue << 28]
            + event[3:])


def firing_of(event, queue, seq):
    """The trace view of the trigger event that the completion event gives."""
    return Firing(event[1], seq, event[7] >> 23 & 0x1FF, queue, event[2] & NEXT_MASK,
                  (event[0] >> 16 & 0xFF) | FLAG_TRIGGER)


def format_decision(decision):
    return "%08x %x %04x %05x %02x" % tuple(decision)


class Matcher:
    def __init__(self, keep_log=True):
        self.sram            = [0] * SRAM_WORDS
        self.handlers        = [0] * NUM_HANDLERS
        self.counters        = [0] * NUM_COUNTERS
        self.buffers         = [0] * NUM_BUFFERS
        self.default_binding = 0
        self.registers       = {}
        self.seq             = 0
        self.header_number   = 0
        self.trigger         = TRIGGER_CLEAR
        self.log             = [] if keep_log else None
        self.firings         = [] if keep_log else None

        # Walk view of every entry: (care mask, match value, next), where an
        # invalid entry gets a value that no header can produce
        self.decoded = [INVALID] * NUM_ENTRIES

        # Entries on some list. Rebuilt from SRAM and the handler rows after a
        # host write that can change list structure, kept up by edits otherwise.
        self.linked       = set()
        self.linked_valid = True

        self.compared_total = 0
        self.status_count   = [0] * 32
        self.edit_count     = [0] * 5
        self.trigger_count  = 0

    # ---- Host access -------------------------------------------------------

    def sram_write(self, addr, data):
        if not 0 <= addr < SRAM_WORDS:
            raise ModelError("SRAM address %x out of range" % addr)
        self.sram[addr] = data & MASK36
        if addr < BINDING_BASE:
            self._decode(addr >> 1)
            if addr & 1:
                self.linked_valid = False

    def sram_read(self, addr):
        if not 0 <= addr < SRAM_WORDS:
            raise ModelError("SRAM address %x out of range" % addr)
        return self.sram[addr]

    def reg_write(self, addr, data):
        data &= MASK32
        if addr == REG_DEFAULT_BINDING:
            self.default_binding = data & 0x7FFFFFF
        elif REG_COUNTER_BASE <= addr < REG_COUNTER_BASE + NUM_COUNTERS:
            self.counters[addr - REG_COUNTER_BASE] = data
        elif REG_BUFFER_BASE <= addr < REG_BUFFER_BASE + NUM_BUFFERS:
            self.buffers[addr - REG_BUFFER_BASE] = data
        elif addr in (REG_TRIGGER, REG_THRESHOLD):
            self.trigger = trigger_write(self.trigger, addr, data)
        else:
            self.registers[addr] = data

    def reg_read(self, addr):
        if addr == REG_DEFAULT_BINDING:
            return self.default_binding
        if REG_COUNTER_BASE <= addr < REG_COUNTER_BASE + NUM_COUNTERS:
            return self.counters[addr - REG_COUNTER_BASE]
        if REG_BUFFER_BASE <= addr < REG_BUFFER_BASE + NUM_BUFFERS:
            return self.buffers[addr - REG_BUFFER_BASE]
        if REG_HANDLER_BASE <= addr < REG_HANDLER_BASE + 4 * NUM_HANDLERS and addr & 3 < 3:
            row = self.handlers[(addr - REG_HANDLER_BASE) >> 2]
            return row >> 32 * (addr & 3) & MASK32
        if addr == REG_TRIGGER:
            return TRIGGER_ARMED if self.trigger.armed else 0
        if addr == REG_THRESHOLD:
            return 0
        return self.registers.get(addr, 0)

    def core_reset(self):
        """State that a core reset leaves: tables kept, trigger disarmed, numbers from 0."""
        self.trigger       = self.trigger._replace(armed=0)
        self.seq           = 0
        self.header_number = 0

    def next_of(self, number):
        return self.sram[2 * number + 1] & NEXT_MASK

    # ---- Headers -----------------------------------------------------------

    def header(self, words):
        word0    = words[0]
        handler  = word0 & 0xFFFF
        match    = words[1] & 0xFFFFFF
        status   = 0
        entry    = 0
        compared = 0
        binding  = -1

        if handler >= NUM_HANDLERS:
            status  = FLAG_RANGE
            binding = self.default_binding << 9
        else:
            row = self.handlers[handler]
            if not row >> 71:
                status  = FLAG_DISABLED
                binding = self.default_binding << 9
            else:
                decoded  = self.decoded
                limit    = row >> 27 & 0xFF
                current  = row >> HEAD_SHIFT & NEXT_MASK
                previous = 0
                while current:
                    if compared == limit:
                        status = FLAG_LIMIT
                        break
                    compared += 1
                    care, value, following = decoded[current]
                    if match & care == value:
                        status  = FLAG_HIT
                        entry   = current
                        binding = self.sram[BINDING_BASE + current]
                        if self.sram[2 * current] >> 34 & 1:
                            self._unlink(handler, previous, current, following)
                            status = FLAG_HIT | FLAG_UNLINKED
                        break
                    previous = current
                    current  = following
                if binding < 0:
                    binding = (row & 0x7FFFFFF) << 9
                if status == FLAG_LIMIT and not self.linked_valid:
                    # A walk cut by its limit may be on a cyclic list
                    self._refresh_linked()

        counter = binding >> 27 & 0x1FF
        queue   = binding >> 23 & 0xF
        buffer  = binding >> 14 & 0x1FF
        length  = words[2] & 0xFFFF
        count   = (self.counters[counter] + 1) & MASK32
        self.counters[counter] = count
        if binding >> 9 & 1:
            target = self.buffers[buffer]
            self.buffers[buffer] = (target + length) & MASK32
        else:
            target = (self.buffers[buffer] + words[3]) & MASK32

        event = [
            word0 & 0xFF00FFFF | status << 16,
            self.header_number,
            queue << 28 | entry,
            count,
            target,
            words[2] & MASK32,
            match,
            counter << 23 | buffer << 14,
        ]
        events   = [(queue, event)]
        decision = Decision(self.seq, KIND_HEADER, handler, entry, status)
        if self.trigger.armed and trigger_fires(self.trigger, counter, count):
            events.append((self.trigger.queue, trigger_event(event, self.trigger.queue)))
            if self.firings is not None:
                self.firings.append(firing_of(event, self.trigger.queue, self.seq))
            self.trigger = self.trigger._replace(armed=0)
            self.trigger_count += 1
        self.seq += 1
        self.header_number = (self.header_number + 1) & MASK32
        self.compared_total += compared
        self.status_count[status] += 1
        if self.log is not None:
            self.log.append(decision)
        return Result(events, decision, compared)

    # ---- List edits --------------------------------------------------------

    def append(self, handler, number, word0, word1, binding):
        self._check_edit(handler, number)
        self._check_free(number)
        sram = self.sram
        sram[2 * number]            = word0 & MASK36
        sram[2 * number + 1]        = word1 & MASK36 & NEXT_CLEAR
        sram[BINDING_BASE + number] = binding & MASK36
        self._decode(number)
        self._link(handler, number)
        return self._decide(KIND_APPEND, handler, number, FLAG_DONE)

    def rearm(self, handler, number):
        self._check_edit(handler, number)
        self._check_free(number)
        self._set_next(number, 0)
        self._link(handler, number)
        return self._decide(KIND_REARM, handler, number, FLAG_DONE)

    def remove(self, handler, number):
        self._check_edit(handler, number)
        row      = self.handlers[handler]
        limit    = row >> 27 & 0xFF
        current  = row >> HEAD_SHIFT & NEXT_MASK
        previous = 0
        position = 0
        while current and position < limit:
            following = self.sram[2 * current + 1] & NEXT_MASK
            if current == number:
                self._unlink(handler, previous, current, following)
                return self._decide(KIND_REMOVE, handler, number, FLAG_DONE)
            previous = current
            current  = following
            position += 1
        return self._decide(KIND_REMOVE, handler, 0, 0)

    def handler_write(self, handler, row):
        if not 0 <= handler < NUM_HANDLERS:
            raise ModelError("handler %d out of range" % handler)
        self.handlers[handler] = row & MASK72
        self.linked_valid = False
        return self._decide(KIND_HANDLER, handler, 0, FLAG_DONE)

    def list_entries(self, handler):
        numbers = []
        seen    = set()
        current = self.handlers[handler] >> HEAD_SHIFT & NEXT_MASK
        while current:
            if current in seen:
                raise ModelError("handler %d: list is cyclic at entry %d" % (handler, current))
            seen.add(current)
            numbers.append(current)
            current = self.sram[2 * current + 1] & NEXT_MASK
        return numbers

    # ---- List state --------------------------------------------------------

    def _decide(self, kind, handler, entry, flags):
        decision = Decision(self.seq, kind, handler, entry, flags)
        self.seq += 1
        self.edit_count[kind] += 1
        if self.log is not None:
            self.log.append(decision)
        return decision

    def _check_edit(self, handler, number):
        if not 0 <= handler < NUM_HANDLERS:
            raise ModelError("handler %d out of range" % handler)
        if not 0 < number < NUM_ENTRIES:
            raise ModelError("entry %d out of range" % number)

    def _check_free(self, number):
        if not self.linked_valid:
            self._refresh_linked()
        if number in self.linked:
            raise ModelError("entry %d is on a list" % number)

    def _unlink(self, handler, previous, current, following):
        row = self.handlers[handler]
        if previous:
            self._set_next(previous, following)
        else:
            row = row & HEAD_CLEAR | following << HEAD_SHIFT
        if row >> TAIL_SHIFT & NEXT_MASK == current:
            row = row & TAIL_CLEAR | previous << TAIL_SHIFT
        self.handlers[handler] = row
        self.linked.discard(current)

    def _link(self, handler, number):
        row  = self.handlers[handler]
        tail = row >> TAIL_SHIFT & NEXT_MASK
        if tail:
            self._set_next(tail, number)
        else:
            row = row & HEAD_CLEAR | number << HEAD_SHIFT
        self.handlers[handler] = row & TAIL_CLEAR | number << TAIL_SHIFT
        self.linked.add(number)

    def _set_next(self, number, following):
        addr = 2 * number + 1
        self.sram[addr] = self.sram[addr] & NEXT_CLEAR | following
        care, value, _ = self.decoded[number]
        self.decoded[number] = (care, value, following)

    def _decode(self, number):
        word0 = self.sram[2 * number]
        word1 = self.sram[2 * number + 1]
        care  = ~((word0 >> 8 & 0xFF0000) | (word1 >> 18 & 0xFFFF)) & 0xFFFFFF
        value = word0 & care if word0 >> 35 else -1
        self.decoded[number] = (care, value, word1 & NEXT_MASK)

    def _refresh_linked(self):
        linked = set()
        sram   = self.sram
        for handler, row in enumerate(self.handlers):
            current = row >> HEAD_SHIFT & NEXT_MASK
            last    = 0
            while current:
                if current in linked:
                    raise ModelError("handler %d: entry %d is reached twice (cyclic or "
                                     "shared list)" % (handler, current))
                linked.add(current)
                last    = current
                current = sram[2 * current + 1] & NEXT_MASK
            tail = row >> TAIL_SHIFT & NEXT_MASK
            if tail != last:
                raise ModelError("handler %d: tail %d is not the last entry %d"
                                 % (handler, tail, last))
        self.linked       = linked
        self.linked_valid = True
