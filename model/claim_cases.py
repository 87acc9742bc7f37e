# ============================================================================
# claim_cases.py
# Top-level cases aimed at the claim rules
# ============================================================================

import argparse
import os
import random
import shutil
import sys

from . import gen
from .formats import REG_BUFFER_BASE, REG_COUNTER_BASE, pack_handler

CLASS_POOL   = 0x0A0
CLASS_OTHER  = 0x0B0
CLASS_THIRD  = 0x0C0
CLASS_MARKER = 0x0F0

# Marker headers run on their own handler, so that AFTER lines can time an edit
# between two headers of a spaced pair.
MARKER_HANDLER = 3

# In a spaced pair the claimer's walk is held for 60 us and the skipper comes
# 40 us behind it, so both are in flight together. The edit is sent 50 us after
# the event of the marker 40 us ahead of the claimer, which puts it between them.
SPACING_NS  = 40000
HOLD_CLOCKS = 3000
EDIT_WAIT   = 3000

# The host pause of claim_hot_backlog, in USB clocks of 16.7 ns
BACKLOG_WAIT = 1500


# ---- Building blocks -------------------------------------------------------

def writer_for(out_dir, name, seed):
    return gen.CaseWriter(out_dir, seed, "python3 -m model.claim_cases %s" % name)


def class_entry(writer, class_id, use_once):
    return gen.Entry(writer.allocate(), 1, use_once, class_id << gen.ID_SHIFT
                     | gen.random_low(writer.rng), gen.LOW_MASK, gen.random_binding(writer.rng))


def pool(writer, count, class_id=CLASS_POOL):
    return [class_entry(writer, class_id, 1) for _ in range(count)]


def catch_all(writer, class_id=CLASS_POOL):
    return class_entry(writer, class_id, 0)


def class_header(writer, handler, class_id):
    return writer.header(handler, class_id << gen.ID_SHIFT | writer.rng.getrandbits(12))


def line_rate(writer):
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", 0)


def spaced_pairs(writer):
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("burst", 1, SPACING_NS)


def marker_list(writer):
    marker = catch_all(writer, CLASS_MARKER)
    writer.load_list(MARKER_HANDLER, [marker], 1, 255, (12, 6, 12, 0))


def edit_after(writer, header):
    writer.after(header)
    writer.wait(EDIT_WAIT)


# The ingress link first carries a header about 80 us after reset, and the far
# end times its bursts from GO, so GO is held back until the link is up.
def late_go(writer):
    writer.wait(4400)
    writer.go()


def write_tb(out_dir, lines):
    with open(os.path.join(out_dir, "tb.txt"), "w") as stream:
        stream.write("# tb.txt, testbench stimulus that far.txt has no key for, "
                     "written by python3 -m model.claim_cases\n")
        stream.write("\n".join(lines) + "\n")


def sequence_of_next_edit(writer):
    return writer.edit_count + writer.header_count


# ---- Hot bursts ------------------------------------------------------------

def case_claim_hot_head(out_dir):
    writer  = writer_for(out_dir, "claim_hot_head", 51)
    entries = pool(writer, 8)
    last    = catch_all(writer)
    writer.load_list(1, entries + [last], 1, 255, (9, 3, 9, 0))
    writer.go()
    for _ in range(10):
        class_header(writer, 1, CLASS_POOL)
    line_rate(writer)
    return writer, (
        "Claims on the head: handler 1 holds eight use-once entries and a persistent entry "
        "Z at the tail, all of one class, and ten headers of that class are sent back to "
        "back at line rate (120 ns apart, against about 500 ns per walk). Headers 0 to 7 "
        "take the use-once entries in order, each while it is the head, so every unlink "
        "writes the head and every walk but the first must skip the claims of the headers ahead of it "
        "(specification, section 7.8, rule 1). Headers 8 and 9 skip every use-once entry "
        "and hit Z. Without claims the same timing makes the later walks read unlinked "
        "entries and be resumed or repeated, which the run record of the claim cases "
        "shows. Expected: every result equals the model and the list ends as Z.")


def case_claim_hot_front(out_dir):
    writer  = writer_for(out_dir, "claim_hot_front", 52)
    front   = gen.persistent(writer, 3, 0x001)
    entries = pool(writer, 16)
    writer.load_list(1, front + entries, 1, 255, (9, 3, 9, 0))
    writer.go()
    for _ in range(17):
        class_header(writer, 1, CLASS_POOL)
    line_rate(writer)
    return writer, (
        "Hot burst behind persistent entries: handler 1 holds three persistent entries of "
        "other classes and sixteen use-once entries of one class, and seventeen headers of "
        "that class are sent back to back at line rate. Each of the first sixteen hits the "
        "first live use-once entry after three compares, so every unlink writes the next "
        "pointer of the third persistent entry, the predecessor of every walk. A skipping "
        "walk keeps that predecessor, and the records that cover its skips wrote its next "
        "pointer, so they must not repeat it (specification, section 7.8, covering records, "
        "and section 7.3, rule 5). Header 15 unlinks the tail, and header 16 finds no live "
        "use-once entry and ends as a no-match. Without claims the walks collide and are "
        "resumed or repeated (run record of the claim cases). Expected: every result "
        "equals the model and the list ends as the three persistent entries.")


def case_claim_hot_long(out_dir):
    writer  = writer_for(out_dir, "claim_hot_long", 53)
    front   = gen.persistent(writer, 6, 0x001)
    entries = pool(writer, 30)
    last    = catch_all(writer)
    writer.load_list(1, front + entries + [last], 1, 255, (9, 3, 9, 0))
    writer.go()
    for _ in range(32):
        class_header(writer, 1, CLASS_POOL)
    line_rate(writer)
    return writer, (
        "Long hot burst: handler 1 holds six persistent entries of other classes, thirty "
        "use-once entries of one class and a persistent entry Z of that class, and "
        "thirty-two headers of the class are sent back to back at line rate. Each walk "
        "compares seven entries, about 1.3 us against 120 ns between headers, so up to "
        "eight walks are in flight at once, every slot of the 16-slot reorder buffer is "
        "used twice while claims are held and committed, and a walk can skip claims of "
        "items up to 15 ahead of it (specification, section 7.8, rule 1). Headers 30 and "
        "31 hit Z. Without claims the walks collide and are resumed or repeated (run "
        "record of the claim cases). Expected: every result equals the model and the "
        "list ends as the six persistent entries and Z.")


# ---- Mixed lists and walk limits ---------------------------------------------

def case_claim_mixed(out_dir):
    writer = writer_for(out_dir, "claim_mixed", 54)
    first  = pool(writer, 2)
    other  = catch_all(writer, CLASS_OTHER)
    second = pool(writer, 2)
    third  = catch_all(writer, CLASS_THIRD)
    rest   = pool(writer, 3)
    miss   = gen.persistent(writer, 1, 0x001)[0]
    last   = catch_all(writer)
    writer.load_list(1, first + [other] + second + [third] + rest + [miss, last], 1, 255,
                     (9, 3, 9, 0))
    writer.go()
    for name in "AABACAABAACAA":
        class_header(writer, 1, {"A": CLASS_POOL, "B": CLASS_OTHER, "C": CLASS_THIRD}[name])
    line_rate(writer)
    return writer, (
        "Persistent and use-once entries mixed: handler 1 holds use-once entries U1 and U2, "
        "persistent B, U3, U4, persistent C, U5 to U7, a persistent miss and a persistent "
        "entry Z of the use-once class. Thirteen headers of classes A, A, B, A, C, A, A, B, "
        "A, A, C, A, A are sent back to back at line rate. Class-A headers take the first "
        "live use-once entry, so they skip several claims per walk with reads of B and C "
        "between them, and their predecessor is the last entry read, not the last entry "
        "passed. Class-B and class-C headers skip the claims ahead of their persistent hit "
        "and publish none (specification, section 7.8). The last two class-A headers hit "
        "Z. Without claims the walks collide and are resumed or repeated (run record of "
        "the claim cases). Expected: every result equals the model.")


def case_claim_limit(out_dir):
    writer  = writer_for(out_dir, "claim_limit", 55)
    miss    = gen.persistent(writer, 1, 0x001)[0]
    entries = pool(writer, 6)
    last    = catch_all(writer)
    writer.load_list(1, [miss] + entries + [last], 1, 2, (9, 3, 9, 0))
    writer.go()
    for name in "AAABAAAAB":
        class_header(writer, 1, CLASS_POOL if name == "A" else CLASS_OTHER)
    line_rate(writer)
    return writer, (
        "Walk limit with skipped claims: handler 1 has a walk limit of 2 and holds a "
        "persistent miss M, use-once entries U1 to U6 and a persistent entry T of their "
        "class. Nine headers of classes A, A, A, B, A, A, A, A, B are sent back to back at "
        "line rate, class B naming no entry. Each class-A hit is the second compare (M, "
        "then the first live use-once entry), so a walk that counted its skipped claims "
        "would end at the limit. Header 3 compares M and U4 and ends at the limit, header 7 "
        "hits T, and header 8 compares M and T and ends at the end of the list without the "
        "limit flag. Skips do not count against the limit (specification, section 7.8, "
        "rule 1). Without claims the walks collide and are resumed or repeated with their "
        "count less one (run record of the claim cases). Expected: every result equals "
        "the model.")


# ---- Repairs around claims ---------------------------------------------------

def case_claim_unhonoured(out_dir):
    writer  = writer_for(out_dir, "claim_unhonoured", 56)
    miss    = gen.persistent(writer, 1, 0x001)[0]
    entries = pool(writer, 6)
    last    = catch_all(writer)
    writer.load_list(1, [miss] + entries + [last], 1, 255, (9, 3, 9, 0))
    remove = sequence_of_next_edit(writer)
    writer.remove(1, entries[0].number)
    writer.go()
    for _ in range(6):
        class_header(writer, 1, CLASS_POOL)
    line_rate(writer)
    write_tb(out_dir, ["hold_item %d 5000" % remove])
    return writer, (
        "Skipped claim that is not honoured: handler 1 holds a persistent miss P, use-once "
        "entries U1 to U6 and a persistent entry Z of their class. The host removes U1 "
        "before GO (item %d), and the walk of the remove is held for 5,000 core clocks "
        "(tb.txt hold_item), so six headers sent back to back at line rate are dispatched "
        "behind it and read U1 before the remove commits. Header 0 claims U1 and is "
        "resumed at commit, because the remove unlinked its hit, which withdraws the "
        "claim. Header 1 skipped that claim, whose record is then not honoured, so it must "
        "be repeated, and so on down the burst (specification, section 7.8, covering "
        "records). Without claims every header reads U1 and is resumed or repeated (run "
        "record of the claim cases). Expected: U1 is hit by no header, headers 0 to 4 take "
        "U2 to U6, header 5 hits Z, and every result equals the model." % remove)


def case_claim_remove_pred(out_dir):
    writer  = writer_for(out_dir, "claim_remove_pred", 57)
    marker_list(writer)
    miss    = gen.persistent(writer, 1, 0x001)[0]
    entries = pool(writer, 3)
    last    = catch_all(writer)
    writer.load_list(1, [miss] + entries + [last], 1, 255, (9, 3, 9, 0))
    late_go(writer)
    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 1, CLASS_POOL)
    edit_after(writer, 0)
    remove = sequence_of_next_edit(writer)
    writer.remove(1, miss.number)
    class_header(writer, 1, CLASS_POOL)
    class_header(writer, 1, CLASS_POOL)
    class_header(writer, 1, CLASS_POOL)
    spaced_pairs(writer)
    writer.setting("hold_walk", 1, HOLD_CLOCKS)
    write_tb(out_dir, [trace_arm(0, RECORD_DECISION, remove, kind=KIND_REMOVE)])
    return writer, (
        "Remove of the shared predecessor between claimer and skipper: handler 1 holds a "
        "persistent miss P, use-once entries U1 to U3 and a persistent entry Z of their "
        "class, and handler 3 a marker entry. Headers are spaced by 40 us. Header 0 is the "
        "marker, header 1 hits U1 and its walk is held for 3,000 core clocks (hold_walk), "
        "and 50 us after the marker's event the host removes P, so the remove is sequenced "
        "between header 1 and header 2 while header 1 is still in flight. Header 2 reads P, "
        "skips header 1's claim on U1 and hits U2 with P as its predecessor. At its commit "
        "the remove's record unlinked P, and the covering record of header 1 wrote P's next "
        "pointer, so rule 4 of section 7.3 must commit with the head as predecessor and the "
        "covering record must not count as a record with writer P (specification, section "
        "7.8). Without claims header 2 reads U1 and is repeated (run record of the claim "
        "cases). GO waits until the ingress link is up. The deep trace is armed after the "
        "marker's event and triggers on the decision of the remove as item %d, so the "
        "trace class fails if the remove is sequenced elsewhere. Expected: header 3 hits "
        "U3, header 4 hits Z, and the list ends as Z." % remove)


def case_claim_remove_skip(out_dir):
    writer = writer_for(out_dir, "claim_remove_skip", 62)
    marker_list(writer)
    front   = gen.persistent(writer, 1, 0x001)[0]
    claimed = pool(writer, 2)
    last    = catch_all(writer)
    writer.load_list(1, [front] + claimed + [last], 1, 2, (9, 3, 9, 0))
    other_front = gen.persistent(writer, 1, 0x002)[0]
    entries     = pool(writer, 3)
    other_last  = catch_all(writer)
    writer.load_list(2, [other_front] + entries + [other_last], 1, 2, (10, 4, 10, 0))
    late_go(writer)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 1, CLASS_POOL)
    edit_after(writer, 0)
    remove = sequence_of_next_edit(writer)
    writer.remove(1, claimed[0].number)
    class_header(writer, 1, CLASS_POOL)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 2, CLASS_POOL)
    class_header(writer, 2, CLASS_POOL)
    writer.after(3)
    writer.wait(2 * EDIT_WAIT)
    writer.remove(2, entries[2].number)
    class_header(writer, 2, CLASS_POOL)
    spaced_pairs(writer)
    writer.setting("hold_walk", 1, HOLD_CLOCKS)
    writer.setting("hold_walk", 4, 5000)
    write_tb(out_dir, [trace_arm(0, RECORD_DECISION, remove, kind=KIND_REMOVE)])
    return writer, (
        "Removes that meet claims, with a walk limit of 2 on both lists: handler 1 holds a "
        "persistent miss F, use-once entries X and Y and a persistent entry T of their "
        "class, handler 2 a persistent miss G, use-once entries U1 to U3 and a persistent "
        "entry S of their class, and handler 3 a marker entry. Headers are spaced by 40 us. "
        "Header 1 hits X with its walk held for 3,000 core clocks, and 50 us after the "
        "marker's event (header 0) the host removes X, so the remove is sequenced between "
        "header 1 and header 2. The remove must skip header 1's claim on X and find nothing "
        "within the limit, and header 2 must skip the same claim and hit Y as its second "
        "compare. On handler 2, header 4 hits U1 with its walk held for 5,000 core clocks "
        "and header 5 hits U2, and 100 us after the second marker's event (header 3) the "
        "host removes U3. The remove skips both claims and finds U3 as its second entry "
        "with G as its predecessor, which it would miss if the skips counted against the "
        "limit. Header 6, which reads U3 behind the remove, must be resumed with its count "
        "less one and hit S (specification, section 7.8, rule 1, which holds for every "
        "walk, and section 7.5). Without claims the walks behind the held headers read the "
        "claimed entries and are resumed or repeated (run record of the claim cases). "
        "GO waits until the ingress link is up. The deep trace is armed after the first "
        "marker's event and triggers on the decision of the first remove as item %d, so "
        "the trace class fails if that remove is sequenced elsewhere. Expected: every "
        "result equals the model." % remove)


def case_claim_tail_link(out_dir):
    writer = writer_for(out_dir, "claim_tail_link", 58)
    marker_list(writer)
    front  = gen.persistent(writer, 1, 0x001)[0]
    tail   = pool(writer, 1)[0]
    spare  = pool(writer, 1)[0]
    writer.load_list(1, [front, tail], 1, 255, (9, 3, 9, 0))
    writer.write_entry(spare, 0)
    other_front = gen.persistent(writer, 1, 0x002)[0]
    other_tail  = pool(writer, 1)[0]
    appended    = pool(writer, 1)[0]
    writer.load_list(2, [other_front, other_tail], 1, 255, (10, 4, 10, 0))
    late_go(writer)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 1, CLASS_POOL)
    edit_after(writer, 0)
    writer.rearm(1, spare.number)
    skipper = sequence_of_next_edit(writer)
    class_header(writer, 1, CLASS_POOL)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 2, CLASS_POOL)
    edit_after(writer, 3)
    writer.append(2, appended)
    class_header(writer, 2, CLASS_POOL)

    class_header(writer, 1, CLASS_POOL)
    class_header(writer, 2, CLASS_POOL)
    spaced_pairs(writer)
    writer.setting("hold_walk", 1, HOLD_CLOCKS)
    writer.setting("hold_walk", 4, HOLD_CLOCKS)
    write_tb(out_dir, [trace_arm(0, RECORD_REPEAT, skipper, REASON_LIST)])
    return writer, (
        "Claimed tail and a link behind it: handler 1 holds a persistent miss P and a "
        "use-once tail X, handler 2 a persistent miss Q and a use-once tail W, and handler "
        "3 a marker entry. Headers are spaced by 40 us. Header 1 hits X and its walk is "
        "held for 3,000 core clocks (hold_walk); 50 us after the marker's event (header 0) "
        "the host re-arms spare entry Y on handler 1, so the re-arm is dispatched with tail "
        "X between header 1 and header 2 and writes P's next pointer once header 1 has "
        "moved the tail to P. Header 2 skips header 1's claim on X, whose next pointer is "
        "0, and ends its walk, so the re-arm's link record must repeat it. Headers 3 to 5 "
        "do the same on handler 2 with an append of a new entry V. Headers 6 and 7 then "
        "find no entry (specification, section 7.8, and section 7.3, re-arm and append). "
        "Without claims headers 2 and 5 read the tail and are resumed (run record of the "
        "claim cases). GO waits until the ingress link is up. The deep trace is armed "
        "after the first marker's event and triggers on the repeat of header 2 (item %d) "
        "with reason 3, so the trace class fails if that repeat never comes. Expected: "
        "header 2 hits Y and header 5 hits V, both lists end as their persistent entry, "
        "and every result equals the model." % skipper)


def case_claim_handler_write(out_dir):
    writer = writer_for(out_dir, "claim_handler_write", 59)
    marker_list(writer)
    miss    = gen.persistent(writer, 1, 0x001)[0]
    entries = pool(writer, 3)
    writer.load_list(1, [miss] + entries, 1, 255, (9, 3, 9, 0))
    other_miss = gen.persistent(writer, 1, 0x002)[0]
    old        = pool(writer, 2)
    writer.load_list(4, [other_miss] + old, 1, 255, (10, 4, 10, 0))
    fresh      = pool(writer, 1)[0]
    persistent = catch_all(writer)
    writer.write_entry(fresh, persistent.number)
    writer.write_entry(persistent, 0)
    late_go(writer)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 1, CLASS_POOL)
    edit_after(writer, 0)
    writer.handler_write(1, pack_handler(1, miss.number, entries[-1].number, 1, 13, 7, 13, 1))
    skipper = sequence_of_next_edit(writer)
    class_header(writer, 1, CLASS_POOL)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 4, CLASS_POOL)
    edit_after(writer, 3)
    writer.handler_write(4, pack_handler(1, fresh.number, persistent.number, 255, 14, 8, 14,
                                         0))
    class_header(writer, 4, CLASS_POOL)

    class_header(writer, 4, CLASS_POOL)
    class_header(writer, 1, CLASS_POOL)
    spaced_pairs(writer)
    writer.setting("hold_walk", 1, HOLD_CLOCKS)
    writer.setting("hold_walk", 4, HOLD_CLOCKS)
    write_tb(out_dir, [trace_arm(0, RECORD_REPEAT, skipper)])
    return writer, (
        "Handler write between claimer and skipper: handler 1 holds a persistent miss P and "
        "use-once entries U1 to U3, handler 4 a persistent miss and use-once entries V1 and "
        "V2, and handler 3 a marker entry. Headers are spaced by 40 us. Header 1 hits U1 "
        "with its walk held for 3,000 core clocks (hold_walk), and 50 us after the "
        "marker's event (header 0) the host writes handler 1's row with the same head and "
        "tail, a walk limit of 1 and a new no-match binding, so header 2, which skips "
        "header 1's claim on U1 and would hit U2, must instead end at the limit after P "
        "with the new binding. Headers 3 to 5 do the same on handler 4, whose new row names "
        "a fresh list of use-once F and persistent G, so header 5 must hit F instead of V2. "
        "The counted handler write must repeat the skipping walk whatever its covering "
        "records (specification, section 7.8). Section 7.3 of the specification states "
        "this only for a no-match walk, and the sequencer datasheet, section 4.3, rule 5a, "
        "for a hit walk. Without claims headers 2 and 5 read "
        "the old list and are repeated (run record of the claim cases). GO waits until the "
        "ingress link is up. The deep trace is armed after the first marker's event and "
        "triggers on the repeat of header 2 (item %d), so the trace class fails if that "
        "repeat never comes. Expected: header 6 hits G, header 7 ends at the limit, and "
        "every result equals the model." % skipper)


def case_claim_rearm_hot(out_dir):
    writer  = writer_for(out_dir, "claim_rearm_hot", 63)
    front   = gen.persistent(writer, 3, 0x001)
    entries = pool(writer, 16)
    writer.load_list(1, front + entries, 1, 255, (9, 3, 9, 0))
    writer.auto_rearm = True
    writer.go()
    for name in "AAAABAAAABAAAABAAAAB" * 2:
        class_header(writer, 1, CLASS_POOL if name == "A" else CLASS_OTHER)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("burst", 20, 100000)
    writer.setting("hold_walk", 1, 300)
    return writer, (
        "Re-arm of claimed entries in a hot burst: handler 1 holds three persistent misses "
        "and sixteen use-once entries of one class, and two bursts of 20 headers are sent "
        "at line rate 100 us apart, each with sixteen headers of the use-once class and "
        "four of a class that no entry has, which walk the whole list. The host re-arms "
        "every unlinked entry at the tail as soon as it has the event that unlinked it. "
        "The walk of header 1, dispatched before header 0 commits the unlink of U1, is held "
        "for 300 core clocks, so the re-arm of U1 must wait at the parser until header 1 "
        "has committed (specification, section 7.6). The wait keeps U1 off the list while "
        "a walk that could skip its committed claim is in flight (section 7.8, last "
        "paragraph). The second burst takes the re-armed entries in the same order. The "
        "run record of the claim cases gives the resumes, repeats and reuse-hold cycles "
        "seen without claims. Expected: every result equals the model in the dispatch "
        "order of the run.")


def case_claim_hot_repair(out_dir):
    writer  = writer_for(out_dir, "claim_hot_repair", 64)
    front   = gen.persistent(writer, 3, 0x001)
    entries = pool(writer, 256)
    writer.load_list(1, front + entries, 1, 255, (9, 3, 9, 0))
    writer.auto_rearm = True
    writer.go()
    for number in range(2000):
        class_header(writer, 1, CLASS_POOL)
        if number == 500:
            writer.remove(1, front[2].number)
    line_rate(writer)
    writer.expect((1000, 1990), [("window_repeat_share", "<=", 0.01),
                                 ("window_resume_share", "<=", 0.01)])
    return writer, (
        "Hot stream after a repair: handler 1 holds three persistent misses P1 to P3 ahead "
        "of 256 use-once entries of one class, 2,000 headers of that class are sent at line "
        "rate, and the host re-arms every unlinked entry at the tail after its event. After "
        "the event of header 500 the host removes P3, the predecessor of every walk, so the "
        "first walk that read P3 behind the remove is repeated (specification, section 7.3, "
        "rule 4) and withdraws a claim that the younger walks skipped. Those walks are "
        "repeated in turn, and a new walk must not skip their claims, or every later header "
        "is repeated for as long as the stream keeps the reorder buffer full (section 7.8). "
        "Expected: every result equals the model in the dispatch order of the run, and from "
        "event 1,000 on at most 1% of the headers are repeated or resumed.")


def case_claim_hot_backlog(out_dir):
    writer  = writer_for(out_dir, "claim_hot_backlog", 65)
    front   = gen.persistent(writer, 3, 0x001)
    entries = pool(writer, 128)
    writer.load_list(1, front + entries, 1, 255, (9, 3, 9, 0))
    writer.auto_rearm = True
    writer.go()
    for number in range(3000):
        class_header(writer, 1, CLASS_POOL)
        if number == 600:
            writer.wait(BACKLOG_WAIT)
    line_rate(writer)
    writer.expect((1500, 2990), [("window_repeat_share", "<=", 0.01),
                                 ("window_resume_share", "<=", 0.01)])
    return writer, (
        "Re-arm backlog on a hot list: handler 1 holds three persistent misses ahead of "
        "128 use-once entries of one class, 3,000 headers of that class are sent at line "
        "rate, and the host re-arms every unlinked entry at the tail after its event. "
        "After the re-arm that follows header 600 the host pauses for %d USB clocks "
        "(about 25 us), so about 100 headers are dispatched without their re-arms and "
        "the list keeps only a few live entries. The parser must then take the waiting "
        "re-arms ahead of headers until the backlog is gone. Taken one for one with "
        "headers, the backlog would last to the end of the run, and walks would keep "
        "meeting entries re-armed after their start and be repeated (specification, "
        "section 7.3, rule 1). Expected: every result equals the model in the dispatch "
        "order of the run, and from event 1,500 on at most 1%% of the headers are "
        "repeated or resumed." % BACKLOG_WAIT)


# ---- Core reset with claims outstanding ---------------------------------------

RESET_AT_NS = 40000


def hot_list(writer, count):
    front   = gen.persistent(writer, 2, 0x001)
    entries = pool(writer, count)
    writer.load_list(1, front + entries, 1, 255, (9, 3, 9, 0))


def case_claim_reset_core(out_dir):
    writer = writer_for(out_dir, "claim_reset_core", 60)
    hot_list(writer, 160)
    writer.go()

    # The host starts the second phase only from a script line, so it waits
    # through the reset instead of ending its script at GO.
    writer.wait(12000)
    for _ in range(160):
        class_header(writer, 1, CLASS_POOL)
    line_rate(writer)
    writer.setting("reset", "core", RESET_AT_NS)
    readme = (
        "Core reset with claims outstanding, in two phases. Phase one sends 160 headers of "
        "one class back to back at line rate to handler 1, whose list holds two persistent "
        "entries and 160 use-once entries of that class, and the host resets the core "
        "domain %d ns after GO, while the burst is walking and claims are held and "
        "committed. Its events must be, queue by queue, a prefix of the model's. Phase two "
        "(after/) reloads every table, writes the same entries and handler 1's list again "
        "and sends 40 such headers, so a claim or committed claim that survived the reset "
        "would make a walk skip a live entry (specification, section 7.8, and section 9). "
        "Expected: the second phase equals the model in full." % RESET_AT_NS)

    after  = os.path.join(out_dir, "after")
    second = writer_for(after, "claim_reset_core", 61)
    second.comment("reload of every table after the core reset")
    for index in range(512):
        second.reg(REG_COUNTER_BASE + index, 0)
        second.reg(REG_BUFFER_BASE + index, 0)
    for handler in range(512):
        second.handler_write(handler, 0)
    hot_list(second, 40)
    second.go()
    for _ in range(40):
        class_header(second, 1, CLASS_POOL)
    line_rate(second)
    second.finish(
        "Second phase of claim_reset_core: after the core reset the host writes every "
        "counter, buffer and handler row to 0, writes handler 1's list of two persistent "
        "and 40 use-once entries with the entry numbers of phase one, and sends 40 headers "
        "of the use-once class back to back at line rate. Expected: header k hits the k-th "
        "use-once entry and every result equals the model.")
    return writer, readme


# ---- Coverage of the rarer claim paths ------------------------------------------

# Trace records of the stale check, as a deep trace trigger matches them: type in
# bits 63:61 (3 resume, 4 repeat), reason in bits 23:16, sequence number in 15:0.
RECORD_RESUME = 3
RECORD_REPEAT = 4
REASON_LIST   = 3
REASON_TAIL   = 6
REASON_HIT    = 4
REASON_CLAIM  = 7
TRIGGER_PRE   = 64

# Decision records carry the item's kind in bits 60:58 (3 remove).
RECORD_DECISION = 0
KIND_REMOVE     = 3


def trigger_on(record_type, seq, reason=None, kind=None):
    match = record_type << 61 | (seq & 0xFFFF)
    mask  = 7 << 61 | 0xFFFF
    if reason is not None:
        match |= reason << 16
        mask  |= 0xFF << 16
    if kind is not None:
        match |= kind << 58
        mask  |= 7 << 58
    return match, mask


def trace_arm(header, record_type, seq, reason=None, kind=None):
    match, mask = trigger_on(record_type, seq, reason, kind)
    return "trace_arm %d %d %016x %016x" % (header, TRIGGER_PRE, match, mask)


def spaced_by(writer, spacing_ns):
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("burst", 1, spacing_ns)


def single_lists(writer, first_handler, count):
    for index in range(count):
        writer.load_list(first_handler + index, pool(writer, 1), 1, 255, (9, 3, 9, 0))


def case_claim_rearm_log_full(out_dir):
    writer = writer_for(out_dir, "claim_rearm_log_full", 64)
    marker_list(writer)
    front = gen.persistent(writer, 1, 0x001)[0]
    tail  = pool(writer, 1)[0]
    spare = pool(writer, 1)[0]
    writer.load_list(1, [front, tail], 1, 255, (9, 3, 9, 0))
    writer.write_entry(spare, 0)
    single_lists(writer, 4, 15)
    late_go(writer)

    for _ in range(15):
        class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    writer.after(14)
    writer.wait(1200)
    remove = sequence_of_next_edit(writer)
    writer.remove(1, tail.number)
    for handler in range(4, 19):
        class_header(writer, handler, CLASS_POOL)
    writer.wait(1800)
    rearm = sequence_of_next_edit(writer)
    writer.rearm(1, spare.number)
    class_header(writer, 1, CLASS_POOL)

    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("burst", 15, 40000)
    write_tb(out_dir, ["hold_item %d 4000" % remove,
                       trace_arm(14, RECORD_REPEAT, rearm, REASON_TAIL)])
    return writer, (
        "Re-arm behind a full reorder buffer (review row C1): handler 1 holds a persistent "
        "miss P and a use-once tail T, handlers 4 to 18 one use-once entry each, and handler "
        "3 a marker entry. Fifteen markers are sent first. 20 us after the last marker's "
        "event the host removes T (item %d), whose walk is held for 4,000 core clocks "
        "(tb.txt hold_item). Fifteen headers, one to each of handlers 4 to 18, are sent "
        "40 us after GO, and 30 us after the remove the host re-arms spare entry Y on "
        "handler 1 (item %d). The re-arm reads handler 1's row, with tail T, while the "
        "remove and the fifteen headers fill the sixteen reorder-buffer slots, so sixteen "
        "list records count against it and the oldest of them is the remove's, which "
        "moved the tail to P. That is the most that can count against any item, and the "
        "sixteen-record log still holds them all, so the re-arm must be repeated for its "
        "moved tail (specification, section 7.3) and link Y behind P. A log one record "
        "shorter would have lost the remove's record, and the re-arm must then be repeated "
        "as uncovered (section 7.2) rather than link behind T. The deep trace is armed "
        "after the last marker's event and triggers on the re-arm's repeat with reason 6, "
        "so the trace class fails if that repeat never comes. A last header, sent 80 us "
        "after GO, hits Y. Expected: every result equals the model and handler 1's list "
        "ends as P, Y." % (remove, rearm))


def case_claim_skip_uncovered(out_dir):
    writer = writer_for(out_dir, "claim_skip_uncovered", 65)
    marker_list(writer)
    writer.load_list(5, [catch_all(writer)], 1, 255, (11, 5, 11, 0))
    claimed = pool(writer, 2)
    last    = catch_all(writer)
    writer.load_list(1, claimed + [last], 1, 255, (9, 3, 9, 0))
    late_go(writer)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 5, CLASS_POOL)
    edit_after(writer, 0)
    writer.remove(1, claimed[1].number)
    class_header(writer, 1, CLASS_POOL)
    skipper = sequence_of_next_edit(writer)
    class_header(writer, 1, CLASS_POOL)

    spaced_pairs(writer)
    writer.setting("hold_walk", 1, 5000)
    write_tb(out_dir, [trace_arm(0, RECORD_REPEAT, skipper, REASON_CLAIM)])
    return writer, (
        "Skip that is not covered: handler 1 holds use-once entries X and Y and a "
        "persistent entry Z, all of one class, handler 5 one persistent entry, and handler "
        "3 a marker entry. Headers are spaced by 40 us. Header 1 goes to handler 5 and its "
        "walk is held for 5,000 core clocks, so nothing behind it commits until 140 us "
        "after GO. 50 us after the marker's event the host removes Y, which is sequenced "
        "after header 1 and finds Y at once. Header 2 hits X and claims it with next "
        "pointer Y, and header 3 skips that claim and hits Y. At commit the remove has "
        "written X's next pointer to Z, so header 2 unlinks X with a next pointer other "
        "than the claimed one and its record is not honoured. Header 3 (item %d) skipped "
        "a claim that no honoured record covers and must be repeated with reason 7 "
        "(specification, section 7.8) to hit Z. The deep trace is armed after the "
        "marker's event and triggers on that repeat. Expected: every result equals the "
        "model." % skipper)


def case_claim_two_claims(out_dir):
    writer = writer_for(out_dir, "claim_two_claims", 66)
    marker_list(writer)
    writer.load_list(5, [catch_all(writer)], 1, 255, (11, 5, 11, 0))
    front   = gen.persistent(writer, 1, 0x001)[0]
    claimed = pool(writer, 2)
    last    = catch_all(writer)
    writer.load_list(1, [front] + claimed + [last], 1, 255, (9, 3, 9, 0))
    late_go(writer)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    writer.after(0)
    writer.wait(1500)
    remove = sequence_of_next_edit(writer)
    writer.remove(1, front.number)
    class_header(writer, 5, CLASS_POOL)
    class_header(writer, 1, CLASS_POOL)
    passer = sequence_of_next_edit(writer)
    class_header(writer, 1, CLASS_POOL)
    class_header(writer, 1, CLASS_POOL)

    spaced_by(writer, 60000)
    writer.setting("hold_walk", 1, 11000)
    writer.setting("hold_walk", 2, 4500)
    write_tb(out_dir, ["hold_item %d 6000" % remove,
                       trace_arm(0, RECORD_RESUME, passer)])
    return writer, (
        "Two claims on one entry: handler 1 holds a persistent miss P, use-once entries X "
        "and Y and a persistent entry Z of their class, handler 5 one persistent entry, "
        "and handler 3 a marker entry. Headers are spaced by 60 us. 25 us after the "
        "marker's event the host removes P (item %d), whose walk is held for 6,000 core "
        "clocks (tb.txt hold_item), so it commits about 150 us after GO. Header 1 goes to "
        "handler 5 and is held for 11,000 core clocks, so nothing younger commits until "
        "about 280 us. Header 2 reads the row before the remove commits and starts at P, "
        "and its walk is held for 4,500 core clocks. Header 3 (item %d) reads the row "
        "after the remove, starts at X, hits it and claims it. When header 2 is released "
        "it reads P and X, takes no notice of the younger claim, hits X and claims it "
        "too, so X carries two claims of older items when header 4 looks it up, and "
        "header 4 must wait rather than skip (specification, section 7.8, rule 2). Once "
        "header 2 commits, header 4 skips its committed claim, header 3 is resumed at Y "
        "and header 4 is resumed at Z. The deep trace is armed after the marker's event "
        "and triggers on the resume of header 3, which shows that header 3 hit X while "
        "header 2 also did. Expected: headers 2 to 4 hit X, Y and Z, and every result "
        "equals the model." % (remove, passer))


def case_claim_window_out(out_dir):
    writer = writer_for(out_dir, "claim_window_out", 67)
    marker_list(writer)
    writer.load_list(5, [catch_all(writer)], 1, 255, (11, 5, 11, 0))
    front   = gen.persistent(writer, 1, 0x001)[0]
    claimed = pool(writer, 2)
    last    = catch_all(writer)
    writer.load_list(1, [front] + claimed + [last], 1, 255, (9, 3, 9, 0))
    single_lists(writer, 6, 8)
    late_go(writer)

    class_header(writer, MARKER_HANDLER, CLASS_MARKER)
    class_header(writer, 5, CLASS_POOL)
    edit_after(writer, 0)
    writer.remove(1, front.number)
    class_header(writer, 1, CLASS_POOL)
    for handler in range(6, 14):
        class_header(writer, handler, CLASS_POOL)
    late = sequence_of_next_edit(writer)
    class_header(writer, 1, CLASS_POOL)

    spaced_pairs(writer)
    writer.setting("hold_walk", 1, 21000)
    writer.setting("hold_walk", 11, 2000)
    write_tb(out_dir, [trace_arm(0, RECORD_REPEAT, late, REASON_HIT)])
    return writer, (
        "Committed claim pushed out of the window of the eight newest: handler 1 holds a "
        "persistent miss Q, use-once entries X and Y and a persistent entry Z of their "
        "class, handlers 6 to 13 one use-once entry each, handler 5 one persistent entry, "
        "and handler 3 a marker entry. Headers are spaced by 40 us. Header 1 goes to "
        "handler 5 and is held for 21,000 core clocks, so nothing behind it commits until "
        "about 460 us after GO. 50 us after the marker's event the host removes Q. Header "
        "2 reads Q, hits X and claims it. Headers 3 to 10 hit the entries of handlers 6 to "
        "13. Header 11 (item %d) reads handler 1's row while the remove is still in "
        "flight, starts at Q and is held for 2,000 core clocks. Header 2's unlink of X is "
        "then committed and honoured, and the eight honoured unlinks behind it push its "
        "committed claim out of the window eight commits after its own, well inside the 16 "
        "for which it would otherwise stay. Released, header 11 reads Q, whose next pointer "
        "still names X, finds no claim on X, reads and hits it, and must be repeated for "
        "its hit entry (reason 4) to hit Y (specification, section 7.3, rule 1). Had it "
        "skipped X on the committed claim, it would have been repeated for its "
        "predecessor (reason 5) instead. The deep trace is armed after the marker's event "
        "and triggers on the repeat with reason 4. Expected: every result equals the "
        "model." % late)


def case_claim_ahead_stale(out_dir):
    writer  = writer_for(out_dir, "claim_ahead_stale", 24)
    choice  = random.Random(24)
    front   = gen.persistent(writer, 8, 0x001)
    entries = [class_entry(writer, CLASS_POOL if index % 2 == 0 else CLASS_OTHER, 1)
               for index in range(64)]
    writer.load_list(1, front + entries, 1, 255, (9, 3, 9, 0))
    writer.auto_rearm = True
    writer.go()
    removable = list(front)
    holds = []
    for number in range(1200):
        class_header(writer, 1, CLASS_POOL if choice.random() < 0.5 else CLASS_OTHER)
        if number % 150 == 75 and removable:
            writer.remove(1, removable.pop(choice.randrange(len(removable))).number)
        if choice.random() < 0.08:
            holds.append((number, choice.choice((60, 120, 200, 400, 800))))
    line_rate(writer)
    for number, cycles in holds:
        writer.setting("hold_walk", number, cycles)
    return writer, (
        "Reads ahead behind a repaired walk: handler 1 holds eight persistent entries ahead "
        "of 64 use-once entries of two classes in turn, and 1,200 headers of either class are "
        "sent at line rate, with the host re-arming every unlinked entry at the tail. Every "
        "150 headers a persistent entry is removed, so walks behind the remove are repaired, "
        "and about one walk in twelve is held at dispatch (hold_walk), so held walks reach "
        "the pool behind the repaired ones. A repaired walk's claim is taken but not filed, "
        "so a walk waiting behind it is answered clear after it has read ahead. Expected: no "
        "response is used for another address than the one requested for it, and every "
        "result equals the model in the dispatch order of the run.")


# ---- Command line -------------------------------------------------------------

CASES = {
    "claim_hot_head":      case_claim_hot_head,
    "claim_hot_front":     case_claim_hot_front,
    "claim_hot_long":      case_claim_hot_long,
    "claim_mixed":         case_claim_mixed,
    "claim_limit":         case_claim_limit,
    "claim_unhonoured":    case_claim_unhonoured,
    "claim_remove_pred":   case_claim_remove_pred,
    "claim_remove_skip":   case_claim_remove_skip,
    "claim_tail_link":     case_claim_tail_link,
    "claim_handler_write": case_claim_handler_write,
    "claim_rearm_hot":     case_claim_rearm_hot,
    "claim_hot_repair":    case_claim_hot_repair,
    "claim_hot_backlog":   case_claim_hot_backlog,
    "claim_reset_core":    case_claim_reset_core,
    "claim_rearm_log_full": case_claim_rearm_log_full,
    "claim_skip_uncovered": case_claim_skip_uncovered,
    "claim_two_claims":     case_claim_two_claims,
    "claim_window_out":     case_claim_window_out,
    "claim_ahead_stale":    case_claim_ahead_stale,
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.claim_cases",
                                     description="Write the claim cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default="tests/cases", help="folder of the case folders")
    args = parser.parse_args(argv)
    for name in args.names or sorted(CASES):
        if name not in CASES:
            parser.error("unknown case %s" % name)
        out_dir = os.path.join(args.out, name)
        shutil.rmtree(out_dir, ignore_errors=True)
        writer, readme = CASES[name](out_dir)
        writer.finish(readme)
        print("%s: %s" % (name, writer.summary()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
