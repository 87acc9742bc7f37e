# ============================================================================
# test_trigger_check.py
# Checker placement of trigger writes, trigger records and TRG line
# ============================================================================

import importlib.util
import io
import pathlib

import pytest

from model.check import run_reference
from model.check import check as run_check
from model_helpers import (REG_DEFAULT_BINDING, REG_THRESHOLD, REG_TRIGGER, TRIGGER,
                           binding_word, default_binding, entry_words, handler_row,
                           header_words, trigger_word)

ROOT = pathlib.Path(__file__).resolve().parents[2]

HEADERS = 100
COUNTER = 5
QUEUE   = 3
TARGET  = 9


# ---- Case ------------------------------------------------------------------

def write_case(case, before_go=(), after_go=(), headers=HEADERS):
    """Every header hits entry 1 of handler 1, so header n brings counter 5 to n + 1.

    After GO the host waits for header 3, runs after_go, waits for header 9 and
    removes entry 2 of handler 2, which closes the window of the writes.
    """
    case.mkdir(parents=True, exist_ok=True)
    word0, word1 = entry_words(1, 0, 0x000111, 0, 0)
    other0, other1 = entry_words(1, 0, 0x000222, 0, 0)
    host = [
        f"REG {REG_DEFAULT_BINDING:04x} {default_binding(counter=50, queue=0):08x}",
        f"HWR 001 {handler_row(counter=6, queue=4):018x}",
        f"HWR 002 {handler_row(counter=7, queue=4):018x}",
        f"APP 001 00001 {word0:09x} {word1:09x} {binding_word(COUNTER, QUEUE, 2):09x}",
        f"APP 002 00002 {other0:09x} {other1:09x} {binding_word(8, 4, 2):09x}",
        *before_go,
        "GO",
        "AFTER 00000003",
        *after_go,
        "AFTER 00000009",
        "REM 002 00002",
    ]
    (case / "host.txt").write_text("\n".join(host) + "\n")
    lines = []
    for number in range(headers):
        words = header_words(type=0x20, handler=1, match=0x111, length=0x40,
                             offset=number, payload=[number] * 12)
        lines.append(" ".join(f"{word:08x}" for word in words))
    (case / "headers.hex").write_text("\n".join(lines) + "\n")
    (case / "far.txt").write_text("rate 0\n")


def arm_lines(threshold, queue=TARGET, counter=COUNTER):
    return [f"REG {REG_THRESHOLD:04x} {threshold:08x}",
            f"REG {REG_TRIGGER:04x} {trigger_word(1, counter, queue):08x}"]


DISARM = [f"REG {REG_TRIGGER:04x} {trigger_word(0, COUNTER, TARGET):08x}"]


def checked(case, run):
    report = io.StringIO()
    code = run_check(str(case), str(run), report)
    return code, report.getvalue()


def reference(build_dir, name="run", **options):
    run = build_dir / name
    run_reference(str(build_dir / "case"), str(run), **options)
    return run


def lines_of(path):
    return path.read_text().splitlines()


def data_lines(path):
    return [line for line in lines_of(path) if line.strip() and not line.startswith("#")]


def trigger_events(run):
    return [line for line in data_lines(run / "events.txt")
            if int(line.split()[1], 16) >> 16 & TRIGGER]


def headers_of(events):
    return [int(line.split()[2], 16) for line in events]


def passes(case, run):
    code, report = checked(case, run)
    assert code == 0, report
    return report


def fails(case, run, name):
    code, report = checked(case, run)
    assert code == 1, report
    assert f"FAIL {name}" in report, report
    return report


# ---- Legal placements --------------------------------------------------------

def test_firing_at_earliest_header(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(5))
    run = reference(build_dir, trigger_at="earliest")
    assert headers_of(trigger_events(run)) == [4]
    passes(build_dir / "case", run)
    quiet = reference(build_dir, "quiet", trigger_at="latest")
    assert trigger_events(quiet) == []
    passes(build_dir / "case", quiet)


def test_firing_at_latest_header(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(10))
    run = reference(build_dir, trigger_at="earliest")
    assert headers_of(trigger_events(run)) == [9]
    report = passes(build_dir / "case", run)
    assert "1 firings" in report


def test_lag_widens_the_window(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(14))
    early = reference(build_dir, "early", lag=4, trigger_at="earliest")
    late  = reference(build_dir, "late", lag=4, trigger_at="latest")
    assert headers_of(trigger_events(early)) == [13]
    assert trigger_events(late) == []
    passes(build_dir / "case", early)
    passes(build_dir / "case", late)


def test_firing_after_window_in_every_placement(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(40, queue=QUEUE))
    for policy in ("earliest", "latest"):
        run = reference(build_dir, policy, trigger_at=policy, seed=3, lag=5)
        assert headers_of(trigger_events(run)) == [39]
        passes(build_dir / "case", run)


def test_pending_disarm_either_way(build_dir):
    write_case(build_dir / "case", before_go=arm_lines(7), after_go=DISARM)
    fired = reference(build_dir, "fired", trigger_at="latest")
    quiet = reference(build_dir, "quiet", trigger_at="earliest")
    assert headers_of(trigger_events(fired)) == [6]
    assert trigger_events(quiet) == []
    passes(build_dir / "case", fired)
    passes(build_dir / "case", quiet)


def test_final_state_of_either_placement(build_dir):
    # The same arm pending while the armed trigger fires at header 6: armed at
    # the end if the write landed after header 6, disarmed if before
    write_case(build_dir / "case", before_go=arm_lines(7), after_go=arm_lines(7))
    early = reference(build_dir, "early", trigger_at="earliest")
    late  = reference(build_dir, "late", trigger_at="latest")
    assert "TRG 00000000" in lines_of(early / "final.txt")
    assert "TRG 80000000" in lines_of(late / "final.txt")
    passes(build_dir / "case", early)
    passes(build_dir / "case", late)


# ---- Firings no placement explains -------------------------------------------

def add_trigger_event(run, header, queue=TARGET):
    lines = lines_of(run / "events.txt")
    index = next(i for i, line in enumerate(lines)
                 if not line.startswith("#") and int(line.split()[2], 16) == header)
    fields = lines[index].split()
    fields[0] = f"{queue:x}"
    fields[1] = f"{int(fields[1], 16) | TRIGGER << 16:08x}"
    fields[3] = f"{int(fields[3], 16) & 0x0FFFFFFF | queue << 28:08x}"
    lines.insert(index + 1, " ".join(fields))
    (run / "events.txt").write_text("\n".join(lines) + "\n")


def drop_trigger_events(run):
    lines = [line for line in lines_of(run / "events.txt")
             if line.startswith("#") or not int(line.split()[1], 16) >> 16 & TRIGGER]
    (run / "events.txt").write_text("\n".join(lines) + "\n")


def test_firing_before_window_fails(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(4))
    run = reference(build_dir, trigger_at="earliest")
    assert trigger_events(run) == []
    passes(build_dir / "case", run)
    add_trigger_event(run, 3)
    report = fails(build_dir / "case", run, "trigger")
    assert "header 3: trigger event on queue 9, which no legal placement" in report


def test_missing_required_firing_fails(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(11))
    run = reference(build_dir, trigger_at="latest")
    assert headers_of(trigger_events(run)) == [10]
    drop_trigger_events(run)
    report = fails(build_dir / "case", run, "trigger")
    assert "header 10: every legal placement of the trigger writes fires here" in report


def test_firing_on_wrong_queue_fails(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(6))
    run = reference(build_dir, trigger_at="earliest")
    drop_trigger_events(run)
    add_trigger_event(run, 5, queue=TARGET + 1)
    fails(build_dir / "case", run, "trigger")


def test_second_trigger_event_fails(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(30))
    run = reference(build_dir)
    add_trigger_event(run, 29)
    report = fails(build_dir / "case", run, "trigger")
    assert "header 29: 2 trigger events received" in report


# ---- Final TRG line ------------------------------------------------------------

def set_trg(run, text):
    lines = [line for line in lines_of(run / "final.txt") if not line.startswith("TRG")]
    (run / "final.txt").write_text("\n".join(lines + text) + "\n")


def test_trg_follows_armed_state(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(500))
    run = reference(build_dir)
    assert "TRG 80000000" in lines_of(run / "final.txt")
    passes(build_dir / "case", run)
    set_trg(run, ["TRG 00000000"])
    report = fails(build_dir / "case", run, "trigger")
    assert "TRG expected 80000000 received 00000000" in report


def test_trg_line_required(build_dir):
    write_case(build_dir / "case")
    run = reference(build_dir)
    set_trg(run, [])
    code, report = checked(build_dir / "case", run)
    assert code == 2, report
    assert "no TRG line" in report
    set_trg(run, ["TRG 00000000", "TRG 00000000"])
    assert checked(build_dir / "case", run)[0] == 2
    set_trg(run, ["TRG 0000000g"])
    assert checked(build_dir / "case", run)[0] == 2


# ---- Trigger records -------------------------------------------------------------

def trace_with_trigger(build_dir, threshold=40):
    write_case(build_dir / "case", after_go=arm_lines(threshold))
    run = reference(build_dir)
    lines = lines_of(run / "trace.txt")
    index = next(i for i, line in enumerate(lines) if line.startswith("T "))
    return run, lines, index


def write_trace(run, lines):
    (run / "trace.txt").write_text("\n".join(lines) + "\n")


def test_trigger_record_follows_its_decision(build_dir):
    run, lines, index = trace_with_trigger(build_dir)
    assert lines[index] == "T 0027 005 9 00001 21"
    report = passes(build_dir / "case", run)
    assert "1 trigger records" in report


@pytest.mark.parametrize("shift", [-1, 3])
def test_trigger_record_found_from_its_place(build_dir, shift):
    run, lines, index = trace_with_trigger(build_dir)
    record = lines.pop(index)
    lines.insert(index + shift, record)
    write_trace(run, lines)
    passes(build_dir / "case", run)


@pytest.mark.parametrize("field, value", [(1, "0026"), (2, "006"), (3, "8"), (4, "00002"),
                                          (5, "01")])
def test_wrong_trigger_record_fails(build_dir, field, value):
    run, lines, index = trace_with_trigger(build_dir)
    fields = lines[index].split()
    fields[field] = value
    lines[index] = " ".join(fields)
    write_trace(run, lines)
    fails(build_dir / "case", run, "trace")


def test_missing_trigger_record_fails(build_dir):
    run, lines, index = trace_with_trigger(build_dir)
    del lines[index]
    write_trace(run, lines)
    report = fails(build_dir / "case", run, "trace")
    assert "header 39 (seq" in report and "holds no trigger record" in report


def test_trigger_record_twice_fails(build_dir):
    run, lines, index = trace_with_trigger(build_dir)
    lines.insert(index, lines[index])
    write_trace(run, lines)
    fails(build_dir / "case", run, "trace")


def test_cut_capture_excuses_its_tail_only(build_dir):
    run, lines, index = trace_with_trigger(build_dir)
    write_trace(run, lines[:index])
    report = passes(build_dir / "case", run)
    assert "note: header 39" in report and "is not asked for" in report

    run, lines, index = trace_with_trigger(build_dir, threshold=20)
    write_trace(run, lines[:index] + lines[index + 1:index + 70])
    fails(build_dir / "case", run, "trace")


def test_unparsed_trigger_record_is_an_error(build_dir):
    run, lines, index = trace_with_trigger(build_dir)
    lines[index] = "T 0027 005 9 00001"
    write_trace(run, lines)
    assert checked(build_dir / "case", run)[0] == 2


# ---- First phase of a core-reset case ------------------------------------------

def prefix_check():
    spec = importlib.util.spec_from_file_location("phase_check",
                                                  ROOT / "tb" / "top" / "phase_check.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.prefix_check


def test_prefix_keeps_trigger_events(build_dir):
    write_case(build_dir / "case", after_go=arm_lines(12))
    run = reference(build_dir, trigger_at="earliest")
    assert headers_of(trigger_events(run)) == [11]
    check = prefix_check()
    report = io.StringIO()
    assert check(str(build_dir / "case"), str(run), report) == 0, report.getvalue()

    # A reset that drops the trigger event leaves a prefix
    drop_trigger_events(run)
    assert check(str(build_dir / "case"), str(run), io.StringIO()) == 0

    add_trigger_event(run, 2)
    report = io.StringIO()
    assert check(str(build_dir / "case"), str(run), report) == 1
    assert "header 2: trigger event on queue 9" in report.getvalue()
