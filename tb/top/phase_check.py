# ============================================================================
# phase_check.py
# Checker input without host resets, and the prefix check
# ============================================================================

import argparse
import os
import sys

from model.check import EXIT_ERROR, EXIT_FAIL, EXIT_PASS, Case, Replay, observed_triggers
from model.files import FileError, format_words, read_events, read_order
from model.formats import NUM_QUEUES
from model.matcher import Matcher, ModelError


def strip_resets(case_dir, out_dir, domains):
    """A copy of the case without the far.txt reset lines of the given domains."""
    os.makedirs(out_dir, exist_ok=True)
    for name in ("headers.hex", "host.txt"):
        target = os.path.join(out_dir, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(case_dir, name)), target)
    removed = 0
    with open(os.path.join(case_dir, "far.txt")) as source, \
            open(os.path.join(out_dir, "far.txt"), "w") as stream:
        for line in source:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "reset" and fields[1] in domains:
                stream.write("# %s" % line)
                removed += 1
            else:
                stream.write(line)
    return removed


def prefix_check(case_dir, run_dir, stream=sys.stdout):
    """Events of a run cut by a core reset: each queue a prefix of the model's."""
    passed = failed = 0
    try:
        case     = Case(case_dir)
        received = read_events(os.path.join(run_dir, "events.txt"))
        order    = list(read_order(os.path.join(run_dir, "order.txt")))
    except FileError as error:
        stream.write("error: %s\n0 passed, 1 failed\n" % error)
        return EXIT_ERROR

    # The reset may drop a trigger event with the rest of the queue, so a missing
    # one is not taken as a sign of where the trigger writes landed.
    replay   = Replay(case, Matcher(keep_log=False), "run", observed_triggers(received),
                      absent_known=False)
    expected = [[] for _ in range(NUM_QUEUES)]
    problems = []
    for index, (seq, kind, number) in enumerate(order):
        if seq != index:
            problems.append("order line %d: sequence number %08x" % (index + 1, seq))
            break
        try:
            if kind == "H":
                if number != replay.next_header:
                    problems.append("seq %08x: header %d out of order" % (seq, number))
                    break
                for queue, words in replay.header().events:
                    expected[queue].append(format_words(words))
            else:
                if number != replay.next_edit:
                    problems.append("seq %08x: edit %d out of order" % (seq, number))
                    break
                replay.edit()
        except ModelError as error:
            problems.append("seq %08x: %s" % (seq, error))
            break
    if problems:
        failed += 1
        stream.write("FAIL order     %s\n" % problems[0])
    else:
        passed += 1
        stream.write("PASS order     %d items before the reset (%d headers)\n"
                     % (len(order), replay.next_header))

    got = [[] for _ in range(NUM_QUEUES)]
    for queue, text in received:
        got[queue].append(text)
    differences = list(replay.placement.differences)
    for queue in range(NUM_QUEUES):
        if len(got[queue]) > len(expected[queue]):
            differences.append("queue %x: %d events received, %d dispatched"
                               % (queue, len(got[queue]), len(expected[queue])))
        for index, text in enumerate(got[queue][:len(expected[queue])]):
            if text != expected[queue][index]:
                differences.append("queue %x event %d differs from the model" % (queue, index))
                break
    if differences:
        failed += 1
        stream.write("FAIL prefix    %s\n" % "; ".join(differences[:5]))
    else:
        passed += 1
        stream.write("PASS prefix    %d events, every queue a prefix of the model's\n"
                     % len(received))
    stream.write("%d passed, %d failed\n" % (passed, failed))
    return EXIT_FAIL if failed else EXIT_PASS


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check helpers for reset cases.")
    sub    = parser.add_subparsers(dest="command", required=True)
    strip  = sub.add_parser("strip", help="copy a case without its usb and core resets")
    strip.add_argument("case_dir")
    strip.add_argument("out_dir")
    prefix = sub.add_parser("prefix", help="prefix check of a run cut by a core reset")
    prefix.add_argument("case_dir")
    prefix.add_argument("run_dir")
    args = parser.parse_args(argv)
    if args.command == "strip":
        removed = strip_resets(args.case_dir, args.out_dir, ("usb", "core"))
        print("phase_check: %d reset line%s left out" % (removed, "" if removed == 1 else "s"))
        return 0
    return prefix_check(args.case_dir, args.run_dir)


if __name__ == "__main__":
    sys.exit(main())
