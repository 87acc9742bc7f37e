# ============================================================================
# cases.py
# Directed top-level cases built on the model generator
# ============================================================================

import argparse
import filecmp
import os
import shutil
import sys

from model import gen
from model.formats import (REG_BUFFER_BASE, REG_COUNTER_BASE, REG_TRIGGER, pack_binding,
                           pack_handler, pack_trigger)

OUT_ROOT = "tests/cases"


def options(scenario, *extra):
    parser = gen.parser_for()
    parser.set_defaults(**gen.SCENARIOS[scenario][1])
    return parser.parse_args([scenario, "unused"] + list(extra))


def writer_for(out_dir, name, seed):
    return gen.CaseWriter(out_dir, seed, "python3 tb/top/cases.py %s" % name)


# ---- Review cases B1, B2, B4 ------------------------------------------------

def case_b1_next(out_dir):
    writer = writer_for(out_dir, "b1_next", 11)
    front  = gen.persistent(writer, 1, 0x001)[0]
    first  = gen.use_once_entry(writer, 0x002)
    second = gen.use_once_entry(writer, 0x003)
    last   = gen.persistent(writer, 1, 0x004)[0]
    writer.load_list(1, [front, first, second, last], 1, 255, (9, 3, 9, 0))
    writer.go()
    writer.header(1, second.match)
    writer.header(1, first.match)
    writer.header(1, second.match)
    writer.header(1, first.match)
    writer.header(1, last.match)
    writer.header(1, front.match)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", 0)
    writer.setting("hold_walk", 0, 100)
    writer.finish(
        "B1, hit entry's own next pointer rewritten: handler 1 holds persistent P, use-once "
        "X, use-once Y and persistent Z. Header 0 names Y and header 1 names X, back to back; "
        "the walk of header 0 is held for 100 core clocks, so header 1 reads X while X.next "
        "is still Y and commits after header 0 has unlinked Y by writing X.next = Z. "
        "Expected: header 1's unlink takes the successor Z from the newer record, so Y is "
        "matched once, headers 2 and 3 find neither Y nor X, and the list ends as P, Z.")


def case_b2_reuse(out_dir):
    writer = writer_for(out_dir, "b2_reuse", 12)
    fill   = gen.persistent(writer, 30, 0x100)
    moved  = gen.persistent(writer, 1, 0x050)[0]
    last   = gen.persistent(writer, 1, 0x060)[0]
    other  = gen.persistent(writer, 1, 0x070)[0]
    writer.load_list(1, fill + [moved] + [last], 1, 255, (9, 3, 9, 0))
    writer.load_list(2, [other], 1, 255, (10, 4, 10, 0))
    again = moved._replace(match=0x051 << gen.ID_SHIFT | gen.random_low(writer.rng),
                           binding=pack_binding(401, 11, 401, 0))
    writer.go()
    for index in range(9):
        writer.header(1, fill[index % 3].match)
    writer.header(1, last.match)
    writer.after(8)
    writer.remove(1, moved.number)
    writer.append(2, again)
    for index in range(8):
        if index % 2:
            writer.header(2, again.match)
        else:
            writer.header(1, last.match if index % 4 else moved.match)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("burst", 1, 500)
    writer.setting("hold_walk", 9, 500)
    writer.finish(
        "B2, reuse of an entry number held before its sequence number: handler 1 holds 30 "
        "persistent entries, X and B. Header 9 walks to B and is held for 500 core clocks. "
        "After the event of header 8 the host removes X from handler 1 and appends it to "
        "handler 2 with new match bits and a new binding, and headers 10 to 17 keep walking "
        "both lists. Expected: the append waits at the parser until every item dispatched "
        "before the remove has committed, the headers behind it are not held, nothing hangs, "
        "and every result equals the model in the dispatch order of the run.")


def case_b4_binding(out_dir):
    writer = writer_for(out_dir, "b4_binding", 13)
    quick  = gen.persistent(writer, 1, 0x001)[0]
    fill   = gen.persistent(writer, 24, 0x200)
    target = gen.persistent(writer, 1, 0x002)[0]
    entry  = gen.persistent(writer, 1, 0x003)[0]
    writer.load_list(1, [quick, entry], 1, 255, (9, 3, 9, 0))
    writer.load_list(2, fill + [target], 1, 255, (10, 4, 10, 0))
    rebound = entry._replace(binding=pack_binding(402, 13, 402, 1))
    writer.go()
    writer.header(1, quick.match)
    writer.header(2, target.match)
    writer.header(1, entry.match)
    writer.after(0)
    writer.remove(1, entry.number)
    writer.append(1, rebound)
    writer.header(1, entry.match)
    writer.header(1, quick.match)
    writer.header(1, entry.match)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("burst", 3, 40000)
    writer.setting("hold_walk", 1, 1000)
    writer.finish(
        "B4, binding word read before commit: headers 0 to 2 arrive back to back and the "
        "walk of header 1 (25 entries on handler 2) is held for 1,000 core clocks, so "
        "header 2, a hit on persistent X of handler 1, waits to commit behind it. After the "
        "event of header 0 the host removes X and appends it again with a new counter, "
        "queue and buffer. Headers 3 to 5 follow 40 us later. Expected: header 2 takes "
        "X's old binding, headers 3 and 5 the new one, and every result equals the model.")


# ---- Domain resets ------------------------------------------------------------

def reset_case(out_dir, name, domain, seed, cooldown, at=None):
    args   = options("reset", "--headers", "300", "--handlers", "16", "--cooldown",
                     str(cooldown), "--seed", str(seed))
    writer = writer_for(out_dir, name, seed)
    gen.uniform_traffic(writer, args)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", args.rate)
    at = at if at is not None else int(args.headers * 1e9 / args.rate / 2)
    writer.setting("reset", domain, at)
    return writer, args, at


def case_reset_rx(out_dir):
    writer, args, at = reset_case(out_dir, "reset_rx", "rx", 21, 32)
    writer.finish(
        "Reset of the rx domain alone in mid-traffic: uniform traffic on 16 handlers at "
        "3.5 M headers/s with an rx reset from the host %d ns after GO. Expected: the link "
        "retrains, the generator resends from the accepted count, no header is lost or "
        "repeated, and every result equals the model." % at)


def case_reset_tx_long(out_dir):
    writer, args, at = reset_case(out_dir, "reset_tx_long", "tx", 22, 256)
    writer.finish(
        "Reset of the tx domain alone in mid-traffic, with a re-arm cool-down of 256 "
        "headers: the egress link is out for the drain, the 16-clock reset and 4,096 tx "
        "clocks of training, about 30 us or 100 headers at 3.5 M/s, and the host cannot "
        "re-arm before it has seen the events of that time. The cool-down of 32 of the "
        "reset_tx case is shorter than that outage. Reset %d ns after GO. Expected: no "
        "credited event is lost or repeated, the egress link retrains, and every result "
        "equals the model." % at)


def case_reset_tx_misaligned(out_dir):
    writer, args, at = reset_case(out_dir, "reset_tx_misaligned", "tx", 30, 256, at=36000)
    write_tb(out_dir, ["egress_misalign 30000"])
    writer.finish(
        "Tx reset while the far end cannot acknowledge: uniform traffic at 3.5 M headers/s, "
        "with a re-arm cool-down of 256 headers. From 30000 ns after GO the far end's "
        "egress receiver has lost word alignment, takes no frame and asks for its expected "
        "event until the egress link trains again, so no event is acknowledged. The host "
        "resets the tx domain %d ns after GO. Expected: the reset is taken without waiting "
        "for acknowledgements, the egress link retrains, the events are resent from the "
        "oldest unacknowledged one, none is lost or repeated, and every result equals the "
        "model (tb.txt holds the alignment loss)." % at)


def case_reset_usb(out_dir):
    writer, args, at = reset_case(out_dir, "reset_usb", "usb", 23, 32)
    writer.finish(
        "Reset of the usb domain alone in mid-traffic: uniform traffic with re-arms at "
        "3.5 M headers/s and a usb reset %d ns after GO. The host sends SYNC before the "
        "reset write and its next command while the domain is still in reset, so the "
        "command is taken as the port opens. Expected: no command is lost or repeated, and "
        "every result equals the model; the checker is given the case without the reset "
        "line, because the reset changes no result." % at)


def case_reset_core(out_dir):
    writer, args, at = reset_case(out_dir, "reset_core", "core", 24, 32, at=40000)
    writer.finish(
        "Reset of the core domain alone in mid-traffic, in two phases. Phase one is uniform "
        "traffic at 3.5 M headers/s with a core reset %d ns after GO; its received events "
        "must be, queue by queue, a prefix of the model's events in the dispatch order of "
        "the run, because the reset drops every header in the bridge and every event not "
        "yet in the event bridge. Phase two (after/) starts after the reset with the host "
        "reloading every counter, buffer and handler row, then runs as a case of its own, "
        "header numbers from 0, and is checked in full." % at)
    write_after(out_dir, "reset_core", 25)


def reload_tables(writer):
    writer.comment("reload of every table after the core reset")
    for index in range(512):
        writer.reg(REG_COUNTER_BASE + index, 0)
        writer.reg(REG_BUFFER_BASE + index, 0)
    for handler in range(512):
        writer.handler_write(handler, 0)


def write_after(out_dir, name, seed):
    after  = os.path.join(out_dir, "after")
    second = writer_for(after, name, seed)
    reload_tables(second)
    args = options("reset", "--headers", "200", "--handlers", "16", "--cooldown", "32",
                   "--seed", str(seed))
    gen.uniform_traffic(second, args)
    second.setting("ppm", 0)
    second.setting("credit_delay", 1000)
    second.setting("rate", args.rate)
    second.finish(
        "Second phase of %s: after the core reset the host writes every counter and "
        "buffer to 0 and every handler row to 0, so that the kept tables equal the model's "
        "cleared ones, then loads new lists and runs 200 headers of uniform traffic. "
        "Expected: every result equals the model." % name)


# A core reset and an ingress clock stop close together. The old events wait for
# acknowledgements that only a retrained ingress link can bring, so the link
# status must keep showing rx trained while the credit epoch is held.
def core_reset_with_stop(out_dir, name, seed, at, stop, length, order):
    writer, args, at = reset_case(out_dir, name, "core", seed, 32, at=at)
    writer.setting("clock_stop", stop, length)
    writer.finish(
        "Core reset and ingress clock stop: uniform traffic at 3.5 M headers/s, %s. "
        "Phase one is checked as a prefix of the model's events queue by queue, and "
        "phase two (after/) runs after the reset with the host reloading every table "
        "and is checked in full. Expected: the ingress link retrains after the stop, the "
        "events from before the reset are acknowledged, and phase two completes."
        % order)
    write_after(out_dir, name, seed + 1)


def case_reset_core_then_stop(out_dir):
    core_reset_with_stop(out_dir, "reset_core_then_stop", 26, 40000, 40600, 20000,
                         "a core reset 40000 ns after GO and an ingress clock stop of "
                         "20000 ns from 40600 ns, inside the hold of the credit epoch")


def case_reset_core_in_stop(out_dir):
    core_reset_with_stop(out_dir, "reset_core_in_stop", 28, 40000, 36000, 20000,
                         "an ingress clock stop of 20000 ns from 36000 ns after GO and "
                         "a core reset 40000 ns after GO, inside the stop")


# ---- Counterexamples of the protocol models --------------------------------------
# Each case follows the set-up, items and timing of its counterexample file in
# tests/cases, and writes the stimulus that far.txt cannot express to tb.txt.

CLASS_A = 0x0A0 << gen.ID_SHIFT
CLASS_B = 0x0B0 << gen.ID_SHIFT


def entry(writer, match, use_once=0, ignore=0):
    return gen.Entry(writer.allocate(), 1, use_once, match, ignore,
                     gen.random_binding(writer.rng))


def write_tb(out_dir, lines):
    with open(os.path.join(out_dir, "tb.txt"), "w") as stream:
        stream.write("# tb.txt, testbench stimulus that far.txt has no key for, "
                     "written by python3 tb/top/cases.py\n")
        stream.write("\n".join(lines) + "\n")


def link_case(out_dir, name, seed):
    writer  = writer_for(out_dir, name, seed)
    entries = gen.persistent(writer, 3, 0x001)
    writer.load_list(1, entries, 1, 255, (9, 3, 9, 0))
    writer.go()
    for item in entries:
        writer.header(1, item.match)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", 0)
    return writer


def case_murphi_link_last_header_damaged(out_dir):
    writer = link_case(out_dir, "murphi_link_last_header_damaged", 41)
    writer.finish(
        "Counterexample murphi_link_last_header_damaged.txt of the message model: headers "
        "0, 1 and 2 are sent and nothing follows; the first send of header 2 has an "
        "unknown frame type and a bad CRC (tb.txt frame_error), so the receiver cannot "
        "tell that it lost a header. Expected: the receiver sets resend request, the "
        "generator sends header 2 again, and every header completes exactly once.")
    write_tb(out_dir, ["frame_error 2"])


def case_murphi_link_unseen_retrain(out_dir):
    writer = link_case(out_dir, "murphi_link_unseen_retrain", 42)
    writer.finish(
        "Counterexample murphi_link_unseen_retrain.txt of the message model: headers 0 to "
        "2 are sent and nothing follows. The ingress clock stops for 3 us after word 8 of "
        "the first send of header 2 (tb.txt stop_in_header), and the generator, as if it "
        "had not seen the retrain, keeps its place after training instead of going back "
        "to the accepted count (tb.txt retrain_keeps_place). Expected: training ends with "
        "resend request set, the generator sends header 2 again, and header 2 completes "
        "exactly once, after headers 0 and 1.")
    write_tb(out_dir, ["stop_in_header 2 8 3000", "retrain_keeps_place 1"])


def case_murphi_rearm_stale_next(out_dir):
    writer = writer_for(out_dir, "murphi_rearm_stale_next", 43)
    first, second = entry(writer, 0x101 << gen.ID_SHIFT), entry(writer, 0x102 << gen.ID_SHIFT)
    third = entry(writer, CLASS_A)
    spare = entry(writer, 0x104 << gen.ID_SHIFT)
    writer.load_list(1, [first, second, third], 1, 2, (9, 3, 9, 0))
    writer.write_entry(spare, 0)
    writer.remove(1, second.number)
    writer.remove(1, first.number)
    writer.remove(1, third.number)
    writer.rearm(1, second.number)
    writer.go()
    writer.header(1, CLASS_A)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", 0)
    writer.finish(
        "Counterexample murphi_rearm_stale_next.txt of the commit model: handler 1 (walk "
        "limit 2) holds entries 1, 2 and 3, only entry 3 matching class a. The host "
        "removes 2, 1 and 3 and re-arms 2 back to back (items 1 to 4), then a class-a "
        "header follows (item 5). The sequencer's SRAM write port is held for 5,000 core "
        "clocks from the dispatch of item 4 (tb.txt hold_sram_port), so item 4 commits "
        "with entry 2 at the head while its write of entry 2 word 1 (next 0) waits until "
        "item 5, the first header after training, has walked. The write of item 1 is not "
        "held, because with it held the commit of item 4 waits for the port and item 5 "
        "is dispatched before that commit. Expected: item 5 compares entry 2 only and is "
        "a no-match without the limit flag; entry 3 is not hit.")
    write_tb(out_dir, ["hold_sram_port 8 4 5000"])


def case_murphi_rearm_stale_path(out_dir):
    writer = writer_for(out_dir, "murphi_rearm_stale_path", 44)
    first, second = entry(writer, 0x101 << gen.ID_SHIFT), entry(writer, 0x102 << gen.ID_SHIFT)
    third = entry(writer, CLASS_A)
    spare = entry(writer, 0x104 << gen.ID_SHIFT)
    writer.load_list(1, [first, second, third], 1, 3, (9, 3, 9, 0))
    writer.write_entry(spare, 0)
    writer.wait(1000)
    for number in (first.number, second.number, third.number):
        writer.remove(1, number)
        writer.wait(200)
    writer.rearm(1, first.number)
    writer.go()
    writer.header(1, CLASS_A)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", 0)
    writer.finish(
        "Counterexample murphi_rearm_stale_path.txt of the commit model: handler 1 (walk "
        "limit 3) holds entries 1, 2 and 3, only entry 3 matching class a. Once the set-up "
        "has reached the chip (1,000 usb clocks), the host removes 1, 2 and 3, 200 usb "
        "clocks apart so that each commits before the next, then re-arms 1 (item 4), and "
        "a class-a header follows (item 5). The sequencer's SRAM write port is held for "
        "5,000 core clocks from the dispatch of item 4 (tb.txt hold_sram_port), so entry "
        "1's new next pointer waits while item 5 walks, which the first header after "
        "training does about 45 us after item 4. "
        "Expected: item 5 compares entry 1 alone and is a no-match without the limit "
        "flag; entry 3 is not hit and no list write is made.")
    write_tb(out_dir, ["hold_sram_port 8 4 5000"])


def case_murphi_rearm_head_unlink(out_dir):
    writer = writer_for(out_dir, "murphi_rearm_head_unlink", 46)
    first, second = entry(writer, 0x101 << gen.ID_SHIFT), entry(writer, 0x102 << gen.ID_SHIFT)
    third = entry(writer, CLASS_A)
    spare = entry(writer, 0x104 << gen.ID_SHIFT)
    writer.load_list(1, [first, second, third], 1, 3, (9, 3, 9, 0))
    writer.write_entry(spare, 0)
    writer.wait(1000)
    writer.remove(1, first.number)
    writer.wait(200)
    writer.remove(1, second.number)
    writer.rearm(1, first.number)
    writer.wait(1200)
    writer.remove(1, third.number)
    writer.wait(3000)
    writer.go()
    writer.header(1, CLASS_A)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", 0)
    writer.finish(
        "Counterexample murphi_rearm_head_unlink.txt of the commit model: handler 1 (walk "
        "limit 3) holds entries 1, 2 and 3, only entry 3 matching class a. Once the set-up "
        "has reached the chip (1,000 usb clocks), the host removes 1 (item 1), waits 200 "
        "usb clocks so that it commits, removes 2 and re-arms 1 back to back (items 2 and "
        "3), waits 1,200 usb clocks, removes 3 (item 4) and sends GO 3,600 usb clocks "
        "later, so the class-a header (item 5) follows the commit of item 4. The walk of "
        "item 2 is held for 500 core clocks, so item 3 reads tail 3 before item 2 "
        "commits, and the walk of item 3 for 2,000 core clocks, so item 4 is dispatched "
        "after item 2 commits and finds entry 3 at the head before item 3 commits (tb.txt "
        "hold_item). The sequencer's SRAM write port is held for 7,500 core clocks from "
        "the dispatch of item 3 (tb.txt hold_sram_port), so neither write of item 3 is "
        "accepted before item 5 has walked. Expected: after item 4 the list is entry 1 "
        "alone, item 5 compares entry 1 and is a no-match without the limit flag, and "
        "entry 3 is not hit.")
    write_tb(out_dir, ["hold_item 2 500", "hold_item 3 2000", "hold_sram_port 8 3 7500"])


def case_murphi_rearm_tail_moved(out_dir):
    writer = writer_for(out_dir, "murphi_rearm_tail_moved", 45)
    first  = entry(writer, CLASS_A, use_once=1)
    second = entry(writer, CLASS_B, use_once=1)
    third  = entry(writer, CLASS_A, ignore=CLASS_A ^ CLASS_B)
    spare  = entry(writer, 0x104 << gen.ID_SHIFT)
    writer.load_list(1, [first, second, third], 1, 2, (9, 3, 9, 0))
    writer.write_entry(spare, 0)
    writer.go()
    writer.header(1, CLASS_A)
    writer.after(0)
    writer.remove(1, third.number)
    writer.rearm(1, first.number)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", 0)
    writer.finish(
        "Counterexample murphi_rearm_tail_moved.txt of the commit model: handler 1 (walk "
        "limit 2) holds use-once entry 1 (class a), use-once entry 2 (class b) and "
        "persistent entry 3 (classes a and b). A class-a header (item 1) unlinks entry 1; "
        "after its event the host removes entry 3 (item 2) and re-arms entry 1 (item 3) "
        "back to back, and the walk of item 2 is held for 100 core clocks (tb.txt "
        "hold_item), so item 3 is dispatched with tail 3 while item 2 still walks. "
        "Expected: the list ends as 2, 1 with tail 1, entry 2's word 1 keeps its ignore "
        "bits with next 1, and entry 3's word 1 is not written.")
    write_tb(out_dir, ["hold_item 2 100"])


# ---- Tail image from the log ---------------------------------------------------------

def case_tail_image_stale(out_dir):
    writer = writer_for(out_dir, "tail_image_stale", 47)
    first  = entry(writer, 0x0C1 << gen.ID_SHIFT, ignore=0x00F)
    behind = entry(writer, 0x0C2 << gen.ID_SHIFT)
    moved  = entry(writer, 0x0D1 << gen.ID_SHIFT, ignore=0x300)
    front  = entry(writer, 0x0D2 << gen.ID_SHIFT)
    last   = entry(writer, 0x0D3 << gen.ID_SHIFT)
    kept   = entry(writer, 0x0E1 << gen.ID_SHIFT, ignore=0x0F0)
    gone   = entry(writer, 0x0E2 << gen.ID_SHIFT, ignore=0x300)
    added  = entry(writer, 0x0E3 << gen.ID_SHIFT)
    first_new = first._replace(ignore=0x0F0)
    moved_new = moved._replace(ignore=0x0C0)
    empty_one = pack_handler(1, 0, 0, 255, 9, 3, 9, 0)

    writer.handler_write(1, empty_one)
    writer.handler_write(2, pack_handler(1, 0, 0, 255, 10, 4, 10, 0))
    writer.append(1, first)
    writer.wait(300)
    writer.handler_write(1, empty_one)
    writer.wait(300)
    writer.write_entry(first_new, 0)
    writer.handler_write(1, pack_handler(1, first.number, first.number, 255, 9, 3, 9, 0))
    writer.wait(300)
    writer.append(1, behind)

    writer.append(2, front)
    writer.append(2, moved)
    writer.wait(300)
    writer.remove(2, moved.number)
    writer.wait(300)
    writer.write_entry(moved_new, 0)
    writer.rearm(2, moved.number)
    writer.wait(300)
    writer.append(2, last)

    writer.handler_write(3, pack_handler(1, 0, 0, 255, 11, 5, 11, 0))
    writer.append(3, kept)
    writer.append(3, gone)
    writer.write_entry(added, 0)
    writer.wait(300)
    held = writer.edit_count
    writer.remove(3, gone.number)
    writer.rearm(3, added.number)

    writer.go()
    writer.header(1, first.match ^ 0x010)
    writer.header(1, behind.match)
    writer.header(2, moved.match ^ 0x100)
    writer.header(2, moved.match ^ 0x040)
    writer.header(2, last.match)
    writer.header(3, kept.match ^ 0x100)
    writer.header(3, kept.match ^ 0x010)
    writer.header(3, added.match)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("burst", 1, 2000)
    writer.finish(
        "Tail image kept from the newest link records: every edit is sent before GO, with waits of 300 usb "
        "clocks where a host SRAM write must follow the commit writes and where an edit "
        "must read the row that the edit before it left. Handler 1 gets entry "
        "A by an append (ignore bits 3:0), loses it by a handler write that empties the list, "
        "and the host rewrites A with ignore bits 7:4 and installs it as the only entry by a "
        "second handler write. The append of B behind A must take A's word 1 from the SRAM, "
        "because the handler writes end the image of A's append record. Handler 2 gets "
        "entries D and C (ignore bits 9:8) by appends, C is removed from the tail, "
        "rewritten with ignore bits 7:6 and re-armed behind D, and E is appended behind C, "
        "which must take the image of the re-arm record and not that of C's append. "
        "Handler 3 gets F (ignore bits 7:4) and G (ignore bits 9:8) by appends, and the "
        "host removes G and re-arms H back to back while the remove's walk is held for 100 "
        "core clocks (tb.txt hold_item), so the re-arm takes G's image at dispatch, finds "
        "the tail moved to F at commit and is repeated, and must then write F's word 1 from "
        "its new read. Expected: header 0 (A's match with bit 4 flipped) hits A, header 2 "
        "(C's match with bit 8 flipped) finds no entry, header 3 (bit 6 flipped) hits C, "
        "header 5 (F's match with bit 8 flipped) finds no entry, header 6 (bit 4 flipped) "
        "hits F, and the list words end as the model's.")
    write_tb(out_dir, ["hold_item %d 100" % held])


# ---- Four-state run ----------------------------------------------------------------

def case_fourstate(out_dir):
    writer = writer_for(out_dir, "fourstate", 31)
    writer.comment("every counter, buffer and handler row, since RAM is undefined at power-on")
    writer.reg(gen.REG_DEFAULT_BINDING, pack_binding(500, 15, 500, 0) >> 9)
    for index in range(512):
        writer.reg(REG_COUNTER_BASE + index, 0)
        writer.reg(REG_BUFFER_BASE + index, 0)
    for handler in range(512):
        writer.handler_write(handler, 0)
    entries = [gen.use_once_entry(writer, 0x001), gen.persistent(writer, 1, 0x002)[0],
               gen.use_once_entry(writer, 0x003)]
    writer.load_list(1, entries, 1, 255, (10, 4, 1, 0))
    writer.go()
    writer.header(1, entries[0].match)
    writer.header(1, entries[2].match)
    writer.after(0)
    writer.rearm(1, entries[0].number)
    writer.header(1, entries[1].match)
    writer.header(1, entries[0].match)
    writer.header(7, 0x123456)
    writer.header(0x0400, 0x000001)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("burst", 1, 2000)
    writer.finish(
        "Four-state run: the host writes every counter, buffer and handler row before GO, "
        "because block RAM and macro contents are undefined at power-on and the model "
        "starts from zeros, then six headers spaced by 2 us hit use-once and persistent "
        "entries, a re-armed entry, a disabled handler and an out-of-range index. Run in "
        "Icarus by run.sh fourstate. Expected: no unknown value on an output pin or a "
        "monitored handshake after reset, and every result equals the model.")


# ---- Edit stream at the USB limit ------------------------------------------------
# Re-arms are the shortest edits, 5 bytes each. The host sends them back to back,
# so the chip never runs dry and the decoder takes one every 6 core clocks
# (8.33 M edits/s), the most that the host bridge delivers. They go to two sink
# handlers that no header names, each with a ring of use-once entries. Half way
# through the re-arms of one sink, a handler write empties the other, whose
# entries are then off every list again: their last walks committed long before,
# and the next re-arm onto that sink comes half a ring later, after the handler
# write has committed, so no re-arm is sent back by it.
#
# Every header walks nine entries, one more than the rate scenarios average, so
# that the engines and the reorder buffer hold items back at the parser and an
# edit is ready at most of its slots. With eight, the unbounded precedence of
# 482bed8 still gave 3.55 M headers/s; with nine it gave 3.33 M/s.

EDIT_FLOOD_HEADERS = 1000
EDIT_FLOOD_RING    = 64
EDIT_FLOOD_ROUNDS  = 44
EDIT_FLOOD_SINKS   = (20, 21)
EDIT_FLOOD_WALK    = 9


def case_edit_usb_limit(out_dir):
    writer = writer_for(out_dir, "edit_usb_limit", 51)
    rng    = writer.rng
    gen.setup_tables(writer)
    writer.comment("header lists: handlers 1 to 8, %d persistent entries each"
                   % EDIT_FLOOD_WALK)
    lists = {}
    for handler in range(1, 9):
        lists[handler] = gen.persistent(writer, EDIT_FLOOD_WALK, 0x020 * handler)
        writer.load_list(handler, lists[handler], 1, 255,
                         (rng.randrange(512), rng.randrange(16), rng.randrange(512), 0))
    empty = pack_handler(1, 0, 0, 255, 0, 0, 0, 0)
    rings = []
    for sink in EDIT_FLOOD_SINKS:
        writer.comment("sink handler %d: a ring of %d use-once entries, none linked"
                       % (sink, EDIT_FLOOD_RING))
        ring = [gen.use_once_entry(writer, 0x400 + index) for index in range(EDIT_FLOOD_RING)]
        for item in ring:
            writer.write_entry(item, 0)
        writer.handler_write(sink, empty)
        rings.append(ring)
    writer.go()
    half = EDIT_FLOOD_RING // 2
    writer.comment("edit stream: %d rounds of %d re-arms and a handler write, back to back"
                   % (EDIT_FLOOD_ROUNDS, EDIT_FLOOD_RING))
    for round_number in range(EDIT_FLOOD_ROUNDS):
        side  = round_number % 2
        sink  = EDIT_FLOOD_SINKS[side]
        other = EDIT_FLOOD_SINKS[1 - side]
        for index, item in enumerate(rings[side]):
            if index == half:
                writer.handler_write(other, empty)
            writer.rearm(sink, item.number)
    for _ in range(EDIT_FLOOD_HEADERS):
        handler = rng.randrange(1, 9)
        writer.header(handler, lists[handler][-1].match)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", gen.OFFERED)
    first, last = EDIT_FLOOD_HEADERS // 10, EDIT_FLOOD_HEADERS * 9 // 10
    writer.expect((first, last), [("window_rate_per_s", ">=", gen.TARGET)])
    writer.finish(
        "Edit stream at the USB limit: %d headers offered at %d headers/s to handlers 1 "
        "to 8, each a persistent hit on the last of %d entries, while right after GO the "
        "host sends %d rounds of %d re-arms back to back, one round to sink handler %d "
        "and the next to sink handler %d, which no header names. Half way through each "
        "round a handler write empties the other sink, so that its ring of use-once "
        "entries can be re-armed again in the next round. A re-arm is 5 bytes, the "
        "shortest edit, so the decoder takes one every 6 core clocks, 8.33 M edits/s, the "
        "most that the host bridge delivers, and the edits outlast the headers. The walks "
        "of %d entries keep the engines and the reorder buffer close to full, so that "
        "items wait at the parser and an edit is ready at most of its slots. The parser "
        "may take an edit ahead of a waiting header only within its bound "
        "(specification, section 6). Expected: at least %d headers/s between events %d "
        "and %d, and every result equals the model in the dispatch order of the run."
        % (EDIT_FLOOD_HEADERS, gen.OFFERED, EDIT_FLOOD_WALK, EDIT_FLOOD_ROUNDS,
           EDIT_FLOOD_RING, EDIT_FLOOD_SINKS[0], EDIT_FLOOD_SINKS[1], EDIT_FLOOD_WALK,
           gen.TARGET, first, last))

CASES = {
    "fourstate":     case_fourstate,
    "murphi_link_last_header_damaged": case_murphi_link_last_header_damaged,
    "murphi_link_unseen_retrain":      case_murphi_link_unseen_retrain,
    "murphi_rearm_stale_next":         case_murphi_rearm_stale_next,
    "murphi_rearm_stale_path":         case_murphi_rearm_stale_path,
    "murphi_rearm_head_unlink":        case_murphi_rearm_head_unlink,
    "murphi_rearm_tail_moved":         case_murphi_rearm_tail_moved,
    "tail_image_stale":                case_tail_image_stale,
    "b1_next":       case_b1_next,
    "b2_reuse":      case_b2_reuse,
    "b4_binding":    case_b4_binding,
    "reset_rx":      case_reset_rx,
    "reset_tx_long": case_reset_tx_long,
    "reset_tx_misaligned": case_reset_tx_misaligned,
    "reset_usb":     case_reset_usb,
    "reset_core":    case_reset_core,
    "reset_core_then_stop": case_reset_core_then_stop,
    "reset_core_in_stop":   case_reset_core_in_stop,
    "edit_usb_limit": case_edit_usb_limit,
}


def differs(compare):
    return bool(compare.diff_files or compare.left_only or compare.right_only or
                any(differs(below) for below in compare.subdirs.values()))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the directed top-level cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--check", action="store_true",
                        help="write under build/tb/cases and compare with tests/cases")
    args  = parser.parse_args(argv)
    names = args.names or sorted(CASES)
    root  = "build/tb/cases" if args.check else OUT_ROOT
    status = 0
    for name in names:
        out_dir = os.path.join(root, name)
        shutil.rmtree(out_dir, ignore_errors=True)
        CASES[name](out_dir)
        if args.check:
            if differs(filecmp.dircmp(out_dir, os.path.join(OUT_ROOT, name))):
                print("cases.py: %s differs from tests/cases" % name)
                status = 1
        print("cases.py: wrote %s" % out_dir)
    return status


# ---- Joint core and tx reset ----------------------------------------------------
# Two reset lines at one time go out as one RESET write with bits 1 and 4 set.
# The first script ends at the core reset, less than a microsecond after the tx
# reset, so the 32-header cool-down of the core reset cases is kept and the
# egress outage falls into the table reload of the second phase.

def case_reset_core_tx(out_dir):
    name = "reset_core_tx"
    writer, args, at = reset_case(out_dir, name, "tx", 32, 32, at=40000)
    writer.setting("reset", "core", at)
    writer.finish(
        "Joint core and tx reset requested in one RESET write (bits 1 and 4) in "
        "mid-traffic: uniform traffic at 3.5 M headers/s and, %d ns after GO, the host "
        "writes both bits at once. The reset controller must take the two resets one after "
        "the other, each only after the other has been released and seen in the core "
        "domain, so that the event bridge keeps its events and the event numbers run on. "
        "The testbench fails the run if both resets are ever held together after "
        "power-on. Phase one is checked as a prefix of the model's events queue by queue. "
        "The events left in the event bridge are sent after the egress training with "
        "their old numbers, and the far end takes event numbers only in order, so one "
        "lost or restarted number stops every later event, those of phase two included. "
        "Phase two (after/) runs after the reset with the host reloading every table, is "
        "checked in full, and requires exactly one tx and one core reset release after "
        "power-on (after/expect.txt)." % at)
    write_after(out_dir, name, 33)
    with open(os.path.join(out_dir, "after", "expect.txt"), "w") as stream:
        stream.write("# expect.txt, generated by python3 tb/top/cases.py %s\n" % name)
        for key in ("reset_tx_releases", "reset_core_releases"):
            stream.write("%s >= 1\n%s <= 1\n" % (key, key))


CASES["reset_core_tx"] = case_reset_core_tx


# ---- Counter threshold trigger --------------------------------------------------
# Handlers 1 to 4 hold six persistent entries each, and every entry of a list
# counts on its handler's counter and sends on its handler's queue, so the
# increments of a counter and the events of a queue follow from the handler of
# each header. The trigger watches counter 0a5 of handler 1.

TRIGGER_LISTS = ((0x0A5, 3), (0x031, 9), (0x1C2, 5), (0x0E7, 12))
WATCHED       = TRIGGER_LISTS[0][0]

LISTS_TEXT = ("Handlers 1 to 4 each hold six persistent entries, and the entries of a "
              "list count on one counter and send on one queue (counters 0a5, 031, 1c2 "
              "and 0e7, queues 3, 9, 5 and 12). Each header names a random entry of a "
              "random handler.")


class TriggerTraffic:
    def __init__(self, writer, start):
        rng = writer.rng
        self.writer  = writer
        self.entries = {}
        writer.comment("one counter and one queue per handler")
        writer.reg(gen.REG_DEFAULT_BINDING, pack_binding(500, 15, 500, 0) >> 9)
        for handler, (counter, queue) in enumerate(TRIGGER_LISTS, 1):
            entries = [item._replace(binding=pack_binding(counter, queue, rng.randrange(512),
                                                          rng.getrandbits(1)))
                       for item in gen.persistent(writer, 6, 0x010 * handler)]
            writer.load_list(handler, entries, 1, 255, (counter, queue, 0, 0))
            self.entries[handler] = entries
        writer.reg(REG_COUNTER_BASE + WATCHED, start)

    def plan(self, count, weights=(1, 1, 1, 1)):
        return self.writer.rng.choices(sorted(self.entries), weights, k=count)

    def send(self, handlers):
        """Header numbers that fired the trigger in the earliest placement."""
        writer = self.writer
        fired  = []
        for handler in handlers:
            result = writer.header(handler, writer.rng.choice(self.entries[handler]).match)
            if len(result.events) > 1:
                fired.append(writer.header_count - 1)
        return fired

    def count(self):
        return self.writer.matcher.counters[WATCHED]


def trigger_settings(writer, burst=None):
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    if burst:
        writer.setting("burst", *burst)
    else:
        writer.setting("rate", gen.OFFERED)


# A counter write after GO keeps its place in the model only up to the next
# edit, so a handler write of the unused handler 511 follows it, sent inside
# the gap between two bursts.
#
# The burst period and the stall of queue 9 are long enough for the self-test
# top, whose sequential matcher takes about 0.57 M headers/s, so that
# run.sh selftest reaches the same gaps and the same full queue.
BURST_NS = 300000
STALL_NS = 600000

def counter_write(writer, after, value):
    writer.after(after)
    writer.reg(REG_COUNTER_BASE + WATCHED, value)
    writer.handler_write(511, 0)


def case_trigger_threshold(out_dir):
    writer  = writer_for(out_dir, "trigger_threshold", 51)
    traffic = TriggerTraffic(writer, 1000)
    writer.arm_trigger(WATCHED, 9, 1060)
    writer.go()
    fired = traffic.send(traffic.plan(600))
    trigger_settings(writer)
    writer.finish(
        "Threshold reached in ordinary traffic. %s 600 headers are offered at 3.6 M/s. "
        "Before GO the host writes counter 0a5 to 1,000 and THRESHOLD to 1,060, and arms "
        "the trigger on counter 0a5 with queue 9. Expected: header %d, the 60th of "
        "handler 1, gives its completion on queue 3 and a trigger event on queue 9 "
        "between the events of the handler 2 headers before and after it, a trigger "
        "record follows its decision record, nothing fires again, TRG reads 0, and every "
        "result equals the model." % (LISTS_TEXT, fired[0]))


def case_trigger_queue_full(out_dir):
    writer  = writer_for(out_dir, "trigger_queue_full", 52)
    traffic = TriggerTraffic(writer, 2000)
    plan    = traffic.plan(500)
    last    = [number for number, handler in enumerate(plan) if handler == 2][63]
    plan[last + 1] = 1
    writer.arm_trigger(WATCHED, 9, 2000 + plan[:last + 2].count(1))
    writer.go()
    fired = traffic.send(plan)
    trigger_settings(writer)
    writer.setting("stall", 9, 0, STALL_NS)
    writer.finish(
        "Trigger event into a queue without credit. %s 500 headers are offered at "
        "3.6 M/s, and the far end consumes no event of queue 9 for the first 600 us "
        "after GO, so it holds 64 and the queue then has no credit. The host arms the "
        "trigger before GO on counter 0a5 with queue 9 and a threshold that header %d, "
        "the first of handler 1 after the 64th of handler 2, reaches. Expected: the "
        "trigger event is the head of queue 9 without credit and is retried (the deep "
        "trace of tb.txt triggers on its retry record), the later events of handler 2 "
        "wait behind it, it is sent first when the credits return, and every result "
        "equals the model. The core's retry statistic must equal the retry records "
        "seen at the host bridge, because trigger records are not retries."
        % (LISTS_TEXT, fired[0]))
    writer.expect(None, [("reg_retries", ">=", "retries"), ("reg_retries", "<=", "retries")])
    write_tb(out_dir, ["trace_arm 0 64 4000000000200000 e000000000200000"])


# The arm reaches the binding unit in the cycle in which header 203 would
# leave stage 1, measured with a printout of the binding unit's host writes and
# moves on the RTL of 137dd40. A host access goes first, so header 203 moves a
# cycle later and fires; one usb clock more of WAIT lands the write after it.
ARM_HEADER = 203
ARM_WAIT   = 9


def case_trigger_arm_in_flight(out_dir):
    writer  = writer_for(out_dir, "trigger_arm_in_flight", 53)
    traffic = TriggerTraffic(writer, 3000)
    plan    = traffic.plan(500, (1, 0, 0, 0))
    writer.write_threshold(3000 + ARM_HEADER + 1)
    writer.go()
    traffic.send(plan[:201])
    writer.after(200)
    writer.wait(ARM_WAIT)
    writer.reg(REG_TRIGGER, pack_trigger(1, WATCHED, 9))
    traffic.send(plan[201:])
    trigger_settings(writer)
    writer.finish(
        "Arm that meets the commit reaching its threshold. %s Here all 500 headers go to "
        "handler 1, offered at 3.6 M/s, so each increments counter 0a5 from 3,000. "
        "THRESHOLD is written before GO with the value that header %d reaches. Once the "
        "event of header 200 has arrived the host waits %d usb clocks and arms the "
        "trigger on queue 9, which brings the write to the binding unit in the cycle in "
        "which header %d would leave stage 1 (measured on the RTL of 137dd40). "
        "Expected: either the write goes first and header %d fires, with TRG reading 0, "
        "or the header goes first, nothing fires and TRG reads armed. The checker accepts "
        "both, and run.sh prints the firings and TRG of the run."
        % (LISTS_TEXT, ARM_HEADER, ARM_WAIT, ARM_HEADER, ARM_HEADER))


def case_trigger_reached_at_arm(out_dir):
    writer  = writer_for(out_dir, "trigger_reached_at_arm", 54)
    traffic = TriggerTraffic(writer, 0x200)
    writer.arm_trigger(WATCHED, 9, 0x200)
    writer.go()
    plan  = traffic.plan(240)
    fired = traffic.send(plan[:120])
    counter_write(writer, 119, 0x200 - 12)
    fired += traffic.send(plan[120:])
    trigger_settings(writer, (120, BURST_NS))
    writer.finish(
        "Threshold already reached at the arm. %s Two bursts of 120 headers at line rate "
        "start 300 us apart. Before GO the host writes counter 0a5 and THRESHOLD to 0x200 "
        "and arms the trigger on queue 9, so the counter equals the threshold and moves "
        "past it in the first burst. After the event of header 119 the host writes the "
        "counter to 0x1f4, followed by a handler write of the unused handler 511, so "
        "that the model places the counter write there too. Expected: nothing fires in "
        "the first burst, header %d, the 12th of handler 1 in the second burst, fires, "
        "TRG reads 0, and every result equals the model." % (LISTS_TEXT, fired[0]))


def case_trigger_counter_write(out_dir):
    writer  = writer_for(out_dir, "trigger_counter_write", 55)
    traffic = TriggerTraffic(writer, 0x300)
    writer.arm_trigger(WATCHED, 12, 0x300 + 100)
    writer.go()
    plan  = traffic.plan(300)
    fired = traffic.send(plan[:100])
    counter_write(writer, 99, 0x300 + 100)
    fired += traffic.send(plan[100:200])
    counter_write(writer, 199, 0x300 + 100 - 6)
    fired += traffic.send(plan[200:])
    trigger_settings(writer, (100, BURST_NS))
    writer.finish(
        "Host counter writes while armed. %s Three bursts of 100 headers at line rate "
        "start 300 us apart. Before GO the host writes counter 0a5 to 0x300 and arms the "
        "trigger on it with queue 12 and a threshold of 0x364. After the first burst it "
        "writes the counter to the threshold itself, and after the second to 0x35e, each "
        "write followed by a handler write of the unused handler 511 so that the model "
        "places it there too. Expected: neither write fires, nothing fires in the second "
        "burst, header %d, the 6th of handler 1 in the third burst, fires, TRG reads 0, "
        "and every result equals the model." % (LISTS_TEXT, fired[0]))


def case_trigger_reset_core(out_dir):
    name    = "trigger_reset_core"
    writer  = writer_for(out_dir, name, 56)
    traffic = TriggerTraffic(writer, 0)
    writer.arm_trigger(WATCHED, 9, 200)
    writer.go()
    traffic.send(traffic.plan(300))
    writer.wait(6000)
    trigger_settings(writer)
    writer.setting("reset", "core", 40000)
    writer.finish(
        "Core reset with the trigger armed, in two phases. %s Before GO the host writes "
        "counter 0a5 to 0 and THRESHOLD to 200 and arms the trigger on it with queue 9. "
        "300 headers are offered at 3.6 M/s, and the host resets the core domain 40 us "
        "after GO, before the counter reaches 200, while its script waits. Phase one is "
        "checked as a prefix of the model's events queue by queue. Phase two (after/) "
        "writes THRESHOLD as the first access after the reset, reloads every table and "
        "checks that the reset has disarmed the trigger. Expected: both phases equal the "
        "model." % LISTS_TEXT)

    second  = writer_for(os.path.join(out_dir, "after"), name, 57)
    plan    = second.rng.choices((1, 2, 3, 4), (3, 1, 1, 1), k=240)
    reached = plan[:120].count(1) // 2
    second.write_threshold(reached)
    reload_tables(second)
    traffic = TriggerTraffic(second, 0)
    second.go()
    fired = traffic.send(plan[:120])
    second.after(119)
    second.arm_trigger(WATCHED, 5, traffic.count() + 20)
    fired += traffic.send(plan[120:])
    trigger_settings(second, (120, 80000))
    second.finish(
        "Second phase of %s. The host writes THRESHOLD to %d at once after the core reset, "
        "reloads every counter, buffer and handler row with 0, loads the lists of the "
        "first phase and sends two bursts of 120 headers at line rate 80 us apart, half "
        "of them to handler 1. Counter 0a5 passes %d in the first burst, which fires "
        "nothing because the reset disarmed the trigger. After the event of header 119 "
        "the host writes THRESHOLD 20 increments ahead and arms on queue 5. Expected: "
        "header %d fires, TRG reads 0, and every result equals the model."
        % (name, reached, reached, fired[0]))


def case_trigger_rearm(out_dir):
    writer  = writer_for(out_dir, "trigger_rearm", 58)
    traffic = TriggerTraffic(writer, 500)
    writer.arm_trigger(WATCHED, 9, 540)
    firings = []

    def rearm(number, result):
        if len(result.events) > 1 and not firings:
            firings.append(number)
            writer.after(number)
            writer.arm_trigger(WATCHED, 3, traffic.count() + 30)

    writer.header_hook = rearm
    writer.go()
    fired = traffic.send(traffic.plan(700, (2, 1, 1, 1)))
    trigger_settings(writer)
    writer.finish(
        "Re-arm at once after a firing. %s 700 headers are offered at 3.6 M/s, two in five "
        "to handler 1. Before GO the host writes counter 0a5 to 500 and arms the trigger "
        "on it with queue 9 and a threshold of 540. Once the completion of the firing "
        "header %d has arrived the host arms again with a threshold 30 increments ahead "
        "and queue 3, the queue of handler 1. Expected: header %d fires, the second "
        "trigger event directly follows its completion on queue 3, TRG reads 0, and every "
        "result equals the model." % (LISTS_TEXT, fired[0], fired[1]))


CASES.update({
    "trigger_threshold":      case_trigger_threshold,
    "trigger_queue_full":     case_trigger_queue_full,
    "trigger_arm_in_flight":  case_trigger_arm_in_flight,
    "trigger_reached_at_arm": case_trigger_reached_at_arm,
    "trigger_counter_write":  case_trigger_counter_write,
    "trigger_reset_core":     case_trigger_reset_core,
    "trigger_rearm":          case_trigger_rearm,
})


# ---- Re-arm held for reuse, then SYNC -------------------------------------------
# Each round takes its own handler and a use-once entry that no edit has freed
# before. The busy handler's walks cover all of its entries, about 4 us each.
SYNC_ROUNDS    = 8
SYNC_FIRST     = 1
SYNC_BUSY      = 40
SYNC_BUSY_LIST = 24
USB_CLOCKS_US  = 60
SYNC_HOLD_MIN  = 100


def case_sync_after_held_rearm(out_dir):
    writer = writer_for(out_dir, "sync_after_held_rearm", 61)
    rng    = writer.rng
    gen.setup_tables(writer)
    writer.comment("busy handler %d: %d persistent entries that no header names"
                   % (SYNC_BUSY, SYNC_BUSY_LIST))
    busy = gen.persistent(writer, SYNC_BUSY_LIST, 0x100)
    writer.load_list(SYNC_BUSY, busy, 1, 255, (rng.randrange(512), rng.randrange(16),
                                               rng.randrange(512), 0))
    writer.comment("round handlers: one use-once entry each, appended once")
    rounds = []
    for number in range(SYNC_ROUNDS):
        handler = SYNC_FIRST + number
        item    = gen.use_once_entry(writer, 0x200 + number)
        nomatch = (0x180 + number, number % 16, 0x180 + number, 0)
        writer.handler_write(handler, pack_handler(1, 0, 0, 255, *nomatch))
        writer.append(handler, item)
        rounds.append((handler, item, 1 + number % 6, number * USB_CLOCKS_US
                       // (SYNC_ROUNDS - 1)))
    writer.go()
    miss  = gen.NO_MATCH_ID << gen.ID_SHIFT
    plans = []
    for number, (handler, item, walks, delay) in enumerate(rounds):
        if number:
            writer.after(writer.header_count - 1)
            writer.release(writer.header_count)
        first = writer.header_count
        writer.header(handler, item.match)
        for _ in range(walks):
            writer.header(SYNC_BUSY, miss | gen.random_low(rng))
        writer.after(first)
        writer.rearm(handler, item.number)
        writer.sync()
        writer.wait(delay)
        writer.release(writer.header_count)
        plans.append(str(writer.header_count))
        writer.header(handler, item.match)
    writer.setting("ppm", 0)
    writer.setting("credit_delay", 1000)
    writer.setting("rate", 0)
    # Each round's re-arm must wait for its walks, or the case shows nothing
    writer.expect(None, [("reg_reuse_hold_cycles", ">=", SYNC_HOLD_MIN * SYNC_ROUNDS)])
    writer.finish(
        "Re-arm held for entry reuse, then SYNC: handlers %d to %d each hold one use-once "
        "entry X, appended before GO and never freed, and handler %d holds %d persistent "
        "entries that no header matches. In each of %d rounds a header A hits X and unlinks "
        "it, and 1 to 6 headers of handler %d follow at line rate, each walking all %d "
        "entries for about 4 us. Once the completion of A has arrived the host re-arms X "
        "and sends SYNC. The re-arm waits at the parser for the walks of handler %d, "
        "because they were dispatched before the unlink of X committed. After the answer "
        "to SYNC the host waits 60 n / %d usb clocks in round n (0 to 1 us) and releases "
        "header B, which names X again (RELEASE line). Round n has 1 + n mod 6 walks of "
        "handler %d. The answer to SYNC means that the re-arm has been "
        "taken by the parser (interface, section 1), so it holds a sequence number ahead "
        "of B. The next round starts once the completion of B has arrived. Expected: "
        "every B (headers %s) hits X and unlinks it, none takes the no-match binding of "
        "its handler, and every result equals the model in the dispatch order of the run, "
        "in which the checker fails a B sequenced ahead of its re-arm. The reuse hold "
        "statistic must reach %d core clocks, 2 us a round, so that the case cannot pass "
        "without holding the re-arms."
        % (SYNC_FIRST, SYNC_FIRST + SYNC_ROUNDS - 1, SYNC_BUSY, SYNC_BUSY_LIST,
           SYNC_ROUNDS, SYNC_BUSY, SYNC_BUSY_LIST, SYNC_BUSY, SYNC_ROUNDS - 1, SYNC_BUSY,
           ", ".join(plans[:-1]) + " and " + plans[-1], SYNC_HOLD_MIN * SYNC_ROUNDS))


CASES["sync_after_held_rearm"] = case_sync_after_held_rearm


if __name__ == "__main__":
    sys.exit(main())
