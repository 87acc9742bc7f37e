# ============================================================================
# prepare.py
# Case directory to testbench input files
# ============================================================================

import argparse
import os
import sys

from model.check import read_expect
from model.files import FileError, count_headers, host_entries, read_far, read_host

HOST_OPS = {"REG": 1, "SRAM": 2, "HWR": 3, "APP": 4, "ARM": 5, "REM": 6, "AFTER": 7,
            "WAIT": 8, "GO": 9, "SYNC": 10, "RELEASE": 11}

# Item kinds of the parser
EDIT_KINDS = {"APP": 1, "ARM": 2, "REM": 3, "HWR": 4}

FAR_KEYS = {"ppm": 1, "credit_delay": 2, "stall": 3, "crc_error": 4, "clock_stop": 5,
            "reset": 6, "burst": 7, "rate": 8, "seq_gap": 9, "clock_stop_frame": 10,
            "hold_walk": 11, "egress_damage": 17}

# Far-end record of a header held for a host RELEASE line
RELEASE_KEY = 19

DOMAINS = {"rx": 0, "tx": 1, "sram": 2, "usb": 3, "core": 4}

# Testbench-only stimulus in an optional tb.txt, which the checker never reads
TB_KEYS = {
    "frame_error":         (12, 1),
    "stop_in_header":      (13, 3),
    "retrain_keeps_place": (14, 1),
    "hold_item":           (15, 2),
    "hold_sram_port":      (16, 3),
    "egress_misalign":     (18, 1),
}


# trace_arm <header> <pre> <match> <mask>: a deep trace trigger, armed by the
# host once the event of the header has arrived, match and mask in hex
def tb_plusargs(path):
    plusargs = {}
    if not os.path.isfile(path):
        return plusargs
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] != "trace_arm":
                continue
            if len(fields) != 5:
                raise FileError("%s:%d: trace_arm takes 4 values" % (path, number))
            try:
                plusargs["trace_arm_header"] = int(fields[1], 10)
                plusargs["trace_pre"]        = int(fields[2], 10)
                plusargs["trace_match"]      = "%016x" % int(fields[3], 16)
                plusargs["trace_mask"]       = "%016x" % int(fields[4], 16)
            except ValueError:
                raise FileError("%s:%d: trace_arm takes a decimal header and count and "
                                "a hex match and mask" % (path, number)) from None
    return plusargs


def tb_records(path):
    records = []
    if not os.path.isfile(path):
        return records
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "trace_arm":
                continue
            if fields[0] not in TB_KEYS:
                raise FileError("%s:%d: unknown testbench setting %r" % (path, number, fields[0]))
            code, count = TB_KEYS[fields[0]]
            if len(fields) - 1 != count:
                raise FileError("%s:%d: %s takes %d values" % (path, number, fields[0], count))
            try:
                values = [int(text, 10) for text in fields[1:]]
            except ValueError:
                raise FileError("%s:%d: values are decimal integers" % (path, number)) from None
            records.append([code] + values + [0] * (3 - count))
    return records

LINE_RATE = 8333333
MASK64    = (1 << 64) - 1


def far_records(settings):
    records = []
    for key, values in settings:
        if key == "reset":
            values = [DOMAINS[values[0]], values[1]]
        elif key == "clock_stop_frame":
            if values[0] != "credit":
                raise FileError("far.txt: clock_stop_frame supports only credit frames")
            values = values[1:]
        values = list(values) + [0] * (3 - len(values))
        records.append([FAR_KEYS[key]] + values)
    return records


def time_limits(headers, settings, host_bytes):
    """Run and progress time-outs in us, from the offered traffic and the far-end windows."""
    rate      = LINE_RATE
    extra_ns  = 0
    longest   = 0
    for key, values in settings:
        if key == "rate" and values[0] > 0:
            rate = values[0]
        elif key == "burst":
            count, gap = values
            extra_ns += (headers // max(count, 1) + 1) * gap
        elif key == "stall":
            extra_ns += values[2]
            longest = max(longest, values[2])
        elif key == "clock_stop":
            extra_ns += values[1]
            longest = max(longest, values[1])
        elif key == "clock_stop_frame":
            extra_ns += values[3]
            longest = max(longest, values[3])
        elif key == "reset":
            extra_ns = max(extra_ns, values[1])
    traffic_us  = headers * 1e6 / rate + extra_ns / 1000.0
    usb_us      = host_bytes / 40.0
    run_us      = int(3000 + 4 * traffic_us + 4 * usb_us)
    progress_us = int(1000 + longest / 1000.0)
    return run_us, progress_us


def host_bytes(lines):
    size = {"REG": 7, "SRAM": 9, "HWR": 12, "APP": 20, "ARM": 5, "REM": 5, "GO": 1, "SYNC": 1}
    return sum(size.get(line.op, 0) for line in lines)


def prepare(case_dir, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    headers  = count_headers(os.path.join(case_dir, "headers.hex"))
    lines    = read_host(os.path.join(case_dir, "host.txt"))
    settings = read_far(os.path.join(case_dir, "far.txt"))
    entries  = sorted(host_entries(lines))

    with open(os.path.join(out_dir, "host.mem"), "w") as stream:
        for line in lines:
            fields = [HOST_OPS[line.op]] + line.args + [0] * (5 - len(line.args))
            stream.write(" ".join("%018x" % value for value in fields) + "\n")

    edits = [EDIT_KINDS[line.op] for line in lines if line.edit is not None]
    with open(os.path.join(out_dir, "edits.mem"), "w") as stream:
        for kind in edits:
            stream.write("%x\n" % kind)

    records = far_records(settings) + tb_records(os.path.join(case_dir, "tb.txt"))
    for line in lines:
        if line.op == "RELEASE":
            if line.args[0] >= headers:
                raise FileError("host.txt:%d: RELEASE names a header beyond the case" % line.line)
            records.append([RELEASE_KEY, line.args[0], 0, 0])
    with open(os.path.join(out_dir, "far.mem"), "w") as stream:
        for record in records:
            stream.write(" ".join("%016x" % (value & MASK64) for value in record) + "\n")

    with open(os.path.join(out_dir, "entries.mem"), "w") as stream:
        for number in entries:
            stream.write("%05x\n" % number)

    run_us, progress_us = time_limits(headers, settings, host_bytes(lines))
    plusargs = {
        "case":        os.path.abspath(case_dir),
        "headers":     headers,
        "host_lines":  len(lines),
        "edits":       len(edits),
        "far_records": len(records),
        "entries":     len(entries),
        "timeout_us":  run_us,
        "progress_us": progress_us,
    }
    window, _ = read_expect(case_dir)
    if window is not None:
        if window[1] > headers:
            raise FileError("%s: window ends past the last header" % case_dir)
        plusargs["window_first"], plusargs["window_last"] = window
    plusargs.update(tb_plusargs(os.path.join(case_dir, "tb.txt")))
    with open(os.path.join(out_dir, "plusargs"), "w") as stream:
        for key, value in plusargs.items():
            stream.write("+%s=%s\n" % (key, value))
    return plusargs


def prepare_phases(case_dir, out_dir):
    """A case with an after/ directory runs it as a second phase after a core reset."""
    plusargs = prepare(case_dir, out_dir)
    after    = os.path.join(case_dir, "after")
    if os.path.isdir(after):
        second = prepare(after, os.path.join(out_dir, "after"))
        with open(os.path.join(out_dir, "plusargs"), "a") as stream:
            stream.write("+phases=2\n")
            for key in ("case", "headers", "host_lines", "edits", "far_records", "entries"):
                stream.write("+after_%s=%s\n" % (key, second[key]))
        plusargs["timeout_us"] += second["timeout_us"]
        with open(os.path.join(out_dir, "plusargs"), "a") as stream:
            stream.write("+timeout_total_us=%d\n" % plusargs["timeout_us"])
    return plusargs


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench inputs of a case.")
    parser.add_argument("case_dir")
    parser.add_argument("out_dir")
    args = parser.parse_args(argv)
    try:
        plusargs = prepare_phases(args.case_dir, args.out_dir)
    except FileError as error:
        print("prepare: %s" % error, file=sys.stderr)
        return 2
    print("prepare: %d headers, %d host lines, %d edits, time-out %d us"
          % (plusargs["headers"], plusargs["host_lines"], plusargs["edits"],
             plusargs["timeout_us"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
