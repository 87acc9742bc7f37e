# ============================================================================
# test_trigger.py
# Counter-threshold trigger rules of the model
# ============================================================================

import pytest

from model_helpers import (HIT, MASK32, REG_COUNTER, REG_THRESHOLD, REG_TRIGGER, TRIGGER,
                           UNLINKED, Entry, event_fields, header_words, load_list,
                           trigger_word)

PERSISTENT = 0x11
OTHER      = 0x22
USE_ONCE   = 0x33


@pytest.fixture
def armed(matcher):
    """Handler 5: entries on counters 7 (queue 2), 8 (queue 4) and a use-once one on 7."""
    load_list(matcher, 5, [Entry(1, PERSISTENT, counter=7, queue=2, buffer=3),
                           Entry(2, OTHER, counter=8, queue=4, buffer=3),
                           Entry(3, USE_ONCE, use_once=1, counter=7, queue=2, buffer=3)],
              counter=20, queue=6)
    return matcher


def arm(matcher, counter, queue, threshold):
    matcher.reg_write(REG_THRESHOLD, threshold)
    matcher.reg_write(REG_TRIGGER, trigger_word(1, counter, queue))


def send(matcher, match=PERSISTENT, **fields):
    return matcher.header(header_words(handler=5, match=match, **fields))


def firing_headers(matcher, count, match=PERSISTENT):
    return [number for number in range(count) if len(send(matcher, match).events) > 1]


# ---- Firing ----------------------------------------------------------------

def test_fires_when_counter_reaches_threshold(armed):
    arm(armed, 7, 9, 3)
    assert firing_headers(armed, 6) == [2]


def test_trigger_event_copies_completion(armed):
    arm(armed, 7, 9, 1)
    result = send(armed, type=0x42, source=0x1234, length=0x80, offset=0x40)
    assert len(result.events) == 2
    (first_queue, completion), (second_queue, trigger) = result.events
    assert (first_queue, second_queue) == (2, 9)
    assert result.event is completion and result.queue == 2
    assert trigger[0] == completion[0] | TRIGGER << 16
    assert trigger[1] == completion[1]
    assert trigger[2] == (completion[2] & 0x0FFFFFFF) | 9 << 28
    assert trigger[3:] == completion[3:]
    fields = event_fields(trigger)
    assert fields["status"] == HIT | TRIGGER
    assert (fields["queue"], fields["count"], fields["counter"]) == (9, 1, 7)


def test_use_once_status_kept(armed):
    arm(armed, 7, 9, 1)
    result = send(armed, USE_ONCE)
    assert event_fields(result.events[1][1])["status"] == HIT | UNLINKED | TRIGGER


def test_shared_queue_completion_first(armed):
    arm(armed, 7, 2, 1)
    result = send(armed)
    assert [queue for queue, _ in result.events] == [2, 2]
    assert event_fields(result.events[0][1])["status"] == HIT
    assert event_fields(result.events[1][1])["status"] == HIT | TRIGGER


def test_other_counter_does_not_fire(armed):
    arm(armed, 7, 9, 2)
    assert firing_headers(armed, 4, OTHER) == []
    assert armed.counters[8] == 4
    assert armed.reg_read(REG_TRIGGER) == 1 << 31


def test_firing_logged_for_the_trace(armed):
    arm(armed, 7, 9, 2)
    send(armed)
    result = send(armed)
    assert len(armed.firings) == 1
    firing = armed.firings[0]
    assert (firing.header, firing.seq) == (1, result.decision.seq)
    assert (firing.counter, firing.queue, firing.entry, firing.flags) == (7, 9, 1, HIT | TRIGGER)


# ---- Equality and wrap -----------------------------------------------------

def test_passed_threshold_waits_for_wrap(armed):
    armed.reg_write(REG_COUNTER + 7, 10)
    arm(armed, 7, 9, 10)
    assert firing_headers(armed, 5) == []
    armed.reg_write(REG_COUNTER + 7, MASK32 - 2)
    assert firing_headers(armed, 14) == [12]
    assert armed.counters[7] == 11


def test_threshold_zero_fires_on_wrap(armed):
    armed.reg_write(REG_COUNTER + 7, MASK32 - 1)
    arm(armed, 7, 9, 0)
    assert firing_headers(armed, 3) == [1]


def test_threshold_above_counter_fires_once(armed):
    armed.reg_write(REG_COUNTER + 7, 100)
    arm(armed, 7, 9, 104)
    assert firing_headers(armed, 10) == [3]


# ---- One-shot, disarm and re-arm -------------------------------------------

def test_one_shot(armed):
    arm(armed, 7, 9, 2)
    assert firing_headers(armed, 2) == [1]
    assert armed.reg_read(REG_TRIGGER) == 0
    armed.reg_write(REG_COUNTER + 7, 1)
    assert firing_headers(armed, 2) == []


def test_disarm(armed):
    arm(armed, 7, 9, 2)
    armed.reg_write(REG_TRIGGER, trigger_word(0, 7, 9))
    assert armed.reg_read(REG_TRIGGER) == 0
    assert firing_headers(armed, 4) == []


def test_rearm_after_firing(armed):
    arm(armed, 7, 9, 1)
    assert firing_headers(armed, 1) == [0]
    arm(armed, 8, 3, 2)
    assert armed.reg_read(REG_TRIGGER) == 1 << 31
    result = [send(armed, OTHER) for _ in range(3)]
    assert [len(item.events) for item in result] == [1, 2, 1]
    assert result[1].events[1][0] == 3


def test_rearm_keeps_threshold(armed):
    arm(armed, 7, 9, 1)
    assert firing_headers(armed, 1) == [0]
    armed.reg_write(REG_COUNTER + 7, 0)
    armed.reg_write(REG_TRIGGER, trigger_word(1, 7, 9))
    assert firing_headers(armed, 2) == [0]


def test_threshold_write_while_armed(armed):
    arm(armed, 7, 9, 5)
    send(armed)
    armed.reg_write(REG_THRESHOLD, 2)
    assert firing_headers(armed, 5) == [0]


def test_trigger_write_while_armed_moves_counter(armed):
    arm(armed, 7, 9, 2)
    armed.reg_write(REG_TRIGGER, trigger_word(1, 8, 9))
    assert firing_headers(armed, 3) == []
    assert firing_headers(armed, 3, OTHER) == [1]


def test_host_counter_write_never_fires(armed):
    arm(armed, 7, 9, 5)
    armed.reg_write(REG_COUNTER + 7, 5)
    assert armed.reg_read(REG_TRIGGER) == 1 << 31
    assert firing_headers(armed, 1) == []
    armed.reg_write(REG_COUNTER + 7, 3)
    assert firing_headers(armed, 3) == [1]


# ---- Registers -------------------------------------------------------------

def test_trigger_reads_armed_bit_only(armed):
    armed.reg_write(REG_TRIGGER, MASK32)
    assert armed.reg_read(REG_TRIGGER) == 1 << 31
    armed.reg_write(REG_THRESHOLD, 0x12345678)
    assert armed.reg_read(REG_THRESHOLD) == 0


def test_ignored_bits_of_trigger(armed):
    armed.reg_write(REG_THRESHOLD, 1)
    armed.reg_write(REG_TRIGGER, 0x7FF0FE00 | trigger_word(0, 7, 9))
    assert armed.reg_read(REG_TRIGGER) == 0
    armed.reg_write(REG_TRIGGER, 0x0FF0FE00 | trigger_word(1, 7, 9))
    result = send(armed)
    assert [queue for queue, _ in result.events] == [2, 9]


def test_core_reset_disarms(armed):
    arm(armed, 7, 9, 3)
    send(armed)
    armed.core_reset()
    assert armed.reg_read(REG_TRIGGER) == 0
    assert armed.counters[7] == 1
    first = send(armed)
    assert event_fields(first.event)["number"] == 0
    assert firing_headers(armed, 4) == []
