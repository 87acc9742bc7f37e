# ============================================================================
# test_check.py
# Checker exit codes on perfect and damaged run directories
# ============================================================================

import pathlib
import subprocess
import sys

import pytest

from model.check import run_reference
from model_helpers import (REG_BUFFER, REG_DEFAULT_BINDING, binding_word, default_binding,
                           entry_words, handler_row, header_words)

ROOT = pathlib.Path(__file__).resolve().parents[2]


# ---- Case ------------------------------------------------------------------

def write_case(case):
    case.mkdir(parents=True, exist_ok=True)
    host = [
        "# small checker case",
        f"REG {REG_DEFAULT_BINDING:04x} {default_binding(counter=50, queue=0, buffer=5):08x}",
        f"REG {REG_BUFFER + 3:04x} {0x1000:08x}",
        f"REG {REG_BUFFER + 4:04x} {0x8000:08x}",
        f"HWR 001 {handler_row(limit=8, counter=5, queue=3, buffer=2):018x}",
        f"HWR 002 {handler_row(limit=2, counter=6, queue=3, buffer=2):018x}",
    ]
    entries = [
        (1, 1, 1, 0x000111, binding_word(1, 1, 3)),
        (1, 2, 0, 0x000222, binding_word(2, 2, 4, 1)),
        (1, 3, 1, 0x000333, binding_word(3, 1, 3)),
        (2, 4, 0, 0x000444, binding_word(4, 2, 4, 1)),
        (2, 5, 0, 0x000555, binding_word(4, 1, 3)),
        (2, 6, 1, 0x000666, binding_word(7, 1, 3)),
    ]
    for handler, number, use_once, match, binding in entries:
        word0, word1 = entry_words(1, use_once, match, 0, 0)
        host.append(f"APP {handler:03x} {number:05x} {word0:09x} {word1:09x} {binding:09x}")
    host += ["GO", "AFTER 00000004", "ARM 001 00001", "REM 002 00005"]
    (case / "host.txt").write_text("\n".join(host) + "\n")

    headers = [(1, 0x111), (1, 0x222), (2, 0x444), (1, 0x333), (1, 0x999), (2, 0x555),
               (0x300, 0x111), (1, 0x222), (2, 0x666), (2, 0x444), (1, 0x111), (1, 0x222)]
    lines = []
    for number, (handler, match) in enumerate(headers):
        words = header_words(type=0x20 + number, handler=handler, match=match, source=0x100,
                             length=0x40 + number, offset=0x10 * number,
                             payload=[number] * 12)
        lines.append(" ".join(f"{word:08x}" for word in words))
    (case / "headers.hex").write_text("\n".join(lines) + "\n")
    (case / "far.txt").write_text("rate 0\n")
    return len(headers)


@pytest.fixture
def case_run(build_dir):
    case = build_dir / "case"
    run = build_dir / "run"
    count = write_case(case)
    run.mkdir()
    run_reference(str(case), str(run))
    return case, run, count


def check(case, run, *options):
    return subprocess.run([sys.executable, "-m", "model.check", *options, str(case), str(run)],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def event_lines(run):
    return [line for line in (run / "events.txt").read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def write_events(run, lines):
    (run / "events.txt").write_text("\n".join(lines) + "\n")


# ---- Perfect run -----------------------------------------------------------

def test_reference_run_passes(case_run):
    case, run, count = case_run
    for name in ("order.txt", "events.txt", "final.txt"):
        assert (run / name).is_file(), name
    assert len(event_lines(run)) == count
    result = check(case, run)
    assert result.returncode == 0, result.stdout + result.stderr


def test_reference_events_follow_spec(case_run):
    case, run, count = case_run
    events = [[int(field, 16) for field in line.split()] for line in event_lines(run)]
    by_number = {event[2]: event for event in events}
    assert sorted(by_number) == list(range(count))
    for number, event in by_number.items():
        queue, words = event[0], event[1:]
        assert len(words) == 8
        assert words[2] >> 28 == queue
        assert words[0] >> 24 == 0x20 + number
    # header 0 hits use-once entry 1, header 6 is out of range
    assert by_number[0][1] >> 16 & 0xFF == 0x03
    assert by_number[0][3] & 0x3FFFF == 1
    assert by_number[6][1] >> 16 & 0xFF == 0x10
    assert by_number[4][0] == 3


def test_reorder_across_queues_passes(case_run):
    case, run, _ = case_run
    lines = event_lines(run)
    index = next(i for i in range(len(lines) - 1) if lines[i][0] != lines[i + 1][0])
    lines[index], lines[index + 1] = lines[index + 1], lines[index]
    write_events(run, lines)
    result = check(case, run)
    assert result.returncode == 0, result.stdout + result.stderr


# ---- Damaged runs ----------------------------------------------------------

def test_flipped_event_bit(case_run):
    case, run, _ = case_run
    lines = event_lines(run)
    fields = lines[0].split()
    fields[4] = f"{int(fields[4], 16) ^ 1 << 7:08x}"
    lines[0] = " ".join(fields)
    write_events(run, lines)
    assert check(case, run).returncode == 1


@pytest.mark.parametrize("word", range(8))
def test_flipped_bit_in_every_word(case_run, word):
    case, run, _ = case_run
    lines = event_lines(run)
    fields = lines[3].split()
    fields[1 + word] = f"{int(fields[1 + word], 16) ^ 1 << 31:08x}"
    lines[3] = " ".join(fields)
    write_events(run, lines)
    assert check(case, run).returncode == 1


def test_wrong_queue_field(case_run):
    case, run, _ = case_run
    lines = event_lines(run)
    queue = int(lines[0].split()[0], 16)
    lines[0] = f"{(queue + 1) % 16:x}" + lines[0][1:]
    write_events(run, lines)
    assert check(case, run).returncode == 1


def test_missing_event(case_run):
    case, run, _ = case_run
    lines = event_lines(run)
    write_events(run, lines[:5] + lines[6:])
    assert check(case, run).returncode == 1


def test_extra_event(case_run):
    case, run, _ = case_run
    lines = event_lines(run)
    write_events(run, lines + [lines[-1]])
    assert check(case, run).returncode == 1


def test_reordered_events_on_one_queue(case_run):
    case, run, _ = case_run
    lines = event_lines(run)
    queue = lines[0].split()[0]
    later = next(i for i in range(1, len(lines)) if lines[i].split()[0] == queue)
    lines[0], lines[later] = lines[later], lines[0]
    write_events(run, lines)
    assert check(case, run).returncode == 1


@pytest.mark.parametrize("tag", ["CNT", "BUF", "HDL", "NEXT"])
def test_wrong_final_state(case_run, tag):
    case, run, _ = case_run
    lines = (run / "final.txt").read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith(tag + " "))
    fields = lines[index].split()
    fields[-1] = format(int(fields[-1], 16) ^ 1, f"0{len(fields[-1])}x")
    lines[index] = " ".join(fields)
    (run / "final.txt").write_text("\n".join(lines) + "\n")
    assert check(case, run).returncode == 1


def test_wrong_used_counter(case_run):
    case, run, _ = case_run
    lines = (run / "final.txt").read_text().splitlines()
    index = lines.index(next(line for line in lines if line.startswith("CNT 001 ")))
    assert int(lines[index].split()[2], 16) >= 1
    lines[index] = "CNT 001 00000000"
    (run / "final.txt").write_text("\n".join(lines) + "\n")
    assert check(case, run).returncode == 1


def test_flipped_trace_flag(case_run):
    case, run, _ = case_run
    assert (run / "trace.txt").is_file()
    lines = (run / "trace.txt").read_text().splitlines()
    index = next(i for i, line in enumerate(lines)
                 if line.split() and line.split()[1] == "0" and not line.startswith("#"))
    fields = lines[index].split()
    fields[4] = f"{int(fields[4], 16) ^ 0x04:02x}"
    lines[index] = " ".join(fields)
    (run / "trace.txt").write_text("\n".join(lines) + "\n")
    assert check(case, run).returncode == 1


@pytest.mark.parametrize("name", ["events.txt", "final.txt", "order.txt"])
def test_missing_file(case_run, name):
    case, run, _ = case_run
    (run / name).unlink()
    assert check(case, run).returncode == 2


def test_missing_case_file(case_run):
    case, run, _ = case_run
    (case / "headers.hex").unlink()
    assert check(case, run).returncode == 2


def test_unparsable_event_line(case_run):
    case, run, _ = case_run
    lines = event_lines(run)
    lines[2] = "1 not-a-word"
    write_events(run, lines)
    assert check(case, run).returncode == 2


def test_truncated_final_state(case_run):
    case, run, _ = case_run
    lines = [line for line in (run / "final.txt").read_text().splitlines()
             if not line.upper().startswith("CNT 1FF ")]
    (run / "final.txt").write_text("\n".join(lines) + "\n")
    assert check(case, run).returncode in (1, 2)


# ---- Pass conditions -------------------------------------------------------

def write_expect(case, lines):
    (case / "expect.txt").write_text("\n".join(lines) + "\n")


def test_condition_met_passes(case_run):
    case, run, _ = case_run
    write_expect(case, ["window 2 10", "window_rate_per_s >= 3500000"])
    (run / "stats.txt").write_text("window_rate_per_s 3612345\n")
    result = check(case, run)
    assert result.returncode == 0, result.stdout
    assert "PASS window_rate_per_s" in result.stdout


def test_condition_missed_fails(case_run):
    case, run, _ = case_run
    write_expect(case, ["window 2 10", "window_rate_per_s >= 3500000",
                        "window_sram_words_per_header <= 22"])
    (run / "stats.txt").write_text("window_rate_per_s 1420000\n"
                                   "window_sram_words_per_header 18.5\n")
    result = check(case, run)
    assert result.returncode == 1, result.stdout
    assert "FAIL window_rate_per_s" in result.stdout
    assert "PASS window_sram_words_per_header" in result.stdout


def test_condition_without_statistic_fails(case_run):
    case, run, _ = case_run
    write_expect(case, ["window_rate_per_s >= 3500000"])
    result = check(case, run)
    assert result.returncode == 1, result.stdout
    assert "FAIL window_rate_per_s" in result.stdout


def test_condition_against_statistic(case_run):
    case, run, _ = case_run
    write_expect(case, ["reg_retries >= retries", "reg_retries <= retries"])
    (run / "stats.txt").write_text("reg_retries 5\nretries 5\n")
    assert check(case, run).returncode == 0
    (run / "stats.txt").write_text("reg_retries 6\nretries 5\n")
    result = check(case, run)
    assert result.returncode == 1, result.stdout
    assert "FAIL reg_retries" in result.stdout
    (run / "stats.txt").write_text("reg_retries 5\n")
    assert check(case, run).returncode == 1


def test_conditions_left_out_on_request(case_run):
    case, run, _ = case_run
    write_expect(case, ["window_rate_per_s >= 3500000"])
    result = check(case, run, "--no-conditions")
    assert result.returncode == 0, result.stdout
    assert "window_rate_per_s" not in result.stdout


def test_unparsed_expect_line_is_an_error(case_run):
    case, run, _ = case_run
    write_expect(case, ["window_rate_per_s > 3500000"])
    result = check(case, run)
    assert result.returncode == 2, result.stdout


# ---- Headers released after SYNC ---------------------------------------------

def released_case(build_dir, release=True):
    """The small case with header 10 held until a SYNC behind the re-arm of entry 1."""
    case = build_dir / ("released" if release else "unreleased")
    write_case(case)
    host = (case / "host.txt").read_text()
    if release:
        host += "SYNC\nWAIT 0000003c\nRELEASE 0000000a\n"
    (case / "host.txt").write_text(host)
    return case


def move_edits_after(run, header):
    """order.txt with every edit after GO moved behind the given header."""
    items = [line.split()[1:] for line in (run / "order.txt").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    first_header = next(index for index, item in enumerate(items) if item[0] == "H")
    late = [item for item in items[first_header:] if item[0] == "E"]
    rest = [item for item in items if item not in late]
    place = rest.index(["H", f"{header:08x}"]) + 1
    items = rest[:place] + late + rest[place:]
    (run / "order.txt").write_text("".join(f"{seq:08x} {kind} {number}\n"
                                           for seq, (kind, number) in enumerate(items)))


def order_line(result):
    return next(line for line in result.stdout.splitlines() if line.split()[1:2] == ["order"])


def test_release_bounds_reference_order(build_dir):
    case = released_case(build_dir)
    run = build_dir / "released_run"
    run_reference(str(case), str(run), lag=20)
    result = check(case, run)
    assert result.returncode == 0, result.stdout + result.stderr


def test_header_ahead_of_synced_edit_fails(build_dir):
    case = released_case(build_dir)
    run = build_dir / "released_run"
    run_reference(str(case), str(run))
    move_edits_after(run, 10)
    result = check(case, run)
    assert result.returncode == 1
    line = order_line(result)
    assert line.startswith("FAIL"), result.stdout
    assert "header 10 is sequenced before edit 8" in result.stdout
    assert "RELEASE line" in result.stdout


def test_late_edit_without_release_keeps_order(build_dir):
    case = released_case(build_dir, release=False)
    run = build_dir / "unreleased_run"
    run_reference(str(case), str(run))
    move_edits_after(run, 10)
    assert order_line(check(case, run)).startswith("PASS order")


def test_release_beyond_case_is_an_error(build_dir):
    case = released_case(build_dir, release=False)
    (case / "host.txt").write_text((case / "host.txt").read_text() + "SYNC\nRELEASE 00000040\n")
    run = build_dir / "unreleased_run"
    run.mkdir()
    (run / "order.txt").write_text("")
    (run / "events.txt").write_text("")
    (run / "final.txt").write_text("TRG 00000000\n")
    result = check(case, run)
    assert result.returncode == 2
    assert "RELEASE names header 64" in result.stdout
