#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Planted-fault draws and runs against the project's checks
# ============================================================================
"""Usage:
  mutate.py draw --seed S --rtl N --flow M   add rows to the fault table
            [--region FILE:FIRST-LAST --check NAME]
                                             draw the RTL rows from those lines of FILE only
  mutate.py run [ID ...]                     plant each fault in a copy and run its check

The fault table (tests/mutations.tsv) is committed before any run. Each row names
a file, the exact text of the line that carries the fault, the operator from the
fixed list below, and the check that must catch it. A fault follows its line by
text, so a line that moves keeps its fault. A row whose line text is no longer
found is an error of the table, never a pass. Later draws only add rows.

A fault shown to be equivalent keeps its row with the reason in its status
column, is not run, and is replaced by a new draw.

A run copies the repository into build/mutants/ID, plants the fault there, runs
the check in that copy, and passes only when the check fails. The run exits 1
if any fault is missed and 2 if any row cannot be planted or checked.
"""
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
FIELDS = ["id", "file", "line", "operator", "check", "status"]
COPY = ["rtl", "tb", "fpga", "model", "scripts", "tests"]

# ---- Fault operators ----------------------------------------------------------
# Each operator returns the faulty line, or None where it does not apply.


def flip_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def swap_logic(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def negate_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match or line.strip().startswith("//"):
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def stick_register(line):
    match = re.match(r"(\s*)([A-Za-z_][\w\[\]:.]*)\s*<=\s*(.+);", line)
    if not match or match.group(3).strip() == match.group(2):
        return None
    return f"{match.group(1)}{match.group(2)} <= {match.group(2)};" + line[match.end():]


def bump_constant(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if not match:
        return None
    value = int(match.group(2)) + 1
    return line[:match.start(2)] + str(value) + line[match.end(2):]


def change_frequency(line):
    match = re.search(r"(FREQUENCY\s+PORT\s+\"\w+\"\s+)([0-9.]+)", line)
    if not match:
        return None
    return line[:match.start(2)] + str(float(match.group(2)) * 2) + line[match.end(2):]


def change_io_type(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


OPERATORS = {
    "flip_equality":    flip_equality,
    "swap_logic":       swap_logic,
    "negate_condition": negate_condition,
    "stick_register":   stick_register,
    "bump_constant":    bump_constant,
    "change_frequency": change_frequency,
    "change_io_type":   change_io_type,
}
RTL_OPERATORS  = ["flip_equality", "swap_logic", "negate_condition", "stick_register", "bump_constant"]
FLOW_OPERATORS = ["change_frequency", "change_io_type"]

# ---- Checks -------------------------------------------------------------------

CHECKS = {
    "sim":  ["bash", "-c", "for name in smoke uniform_short hot_short; do "
             "bash tb/top/run.sh tests/cases/$name || exit 1; done"],
    "pins": ["python3", "scripts/check_pins.py", "--lpf", "fpga/pins.lpf"],
    "binding": ["bash", "tb/unit/binding/run.sh"],
}
RTL_DRAW_FILES = ["rtl/core/parser.v", "rtl/core/binding.v", "rtl/core/eventq.v",
                  "rtl/ingress/ingress_deframer.v"]
FLOW_DRAW_FILES = ["fpga/pins.lpf"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")]
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted-fault table, written by scripts/mutate.py draw; rows are only added.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path, operators, first=1, last=None):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, line in enumerate(lines, 1):
        if number < first or (last is not None and number > last):
            continue
        text = line.strip()
        if not text or text.startswith("//") or text.startswith("#") or lines.count(line) != 1:
            continue
        for name in operators:
            if OPERATORS[name](line) is not None:
                found.append((text, name))
    return found


def draw(seed, rtl_count, flow_count, region=None, rtl_check="sim"):
    rows = read_table()
    generator = random.Random(seed)
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1

    def pick(files, operators, check, count, first=1, last=None):
        nonlocal next_id
        pool = [(path, text, name) for path in files
                for text, name in candidates(path, operators, first, last)]
        pool = [entry for entry in pool if entry not in taken]
        for path, text, name in generator.sample(pool, count):
            rows.append({"id": f"F{next_id:03d}", "file": path, "line": text,
                         "operator": name, "check": check, "status": ""})
            taken.add((path, text, name))
            next_id += 1

    if region:
        path, lines = region.split(":")
        first, last = (int(number) for number in lines.split("-"))
        pick([path], RTL_OPERATORS, rtl_check, rtl_count, first, last)
    else:
        pick(RTL_DRAW_FILES, RTL_OPERATORS, rtl_check, rtl_count)
    pick(FLOW_DRAW_FILES, FLOW_OPERATORS, "pins", flow_count)
    write_table(rows)
    print(f"{len(rows)} rows in {os.path.relpath(TABLE, ROOT)}")


def plant(row, folder):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in COPY:
        shutil.copytree(os.path.join(ROOT, name), os.path.join(folder, name), symlinks=True,
                        ignore=shutil.ignore_patterns("__pycache__"))
    os.makedirs(os.path.join(folder, "build"))

    path = os.path.join(folder, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == row["line"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: line found {len(hits)} times in {row['file']}")
    faulty = OPERATORS[row["operator"]](lines[hits[0]])
    if faulty is None:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply")
    lines[hits[0]] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return hits[0] + 1, faulty.strip()


def run(ids):
    rows = read_table()
    if not rows:
        print("mutate: empty fault table", file=sys.stderr)
        return 2
    if ids:
        rows = [row for row in rows if row["id"] in ids]
    equivalent = [row for row in rows if (row.get("status") or "").startswith("equivalent")]
    for row in equivalent:
        print(f"{row['id']} listed as {row['status']}")
    rows = [row for row in rows if row not in equivalent]
    if not rows:
        print("mutate: no fault to run", file=sys.stderr)
        return 2
    missed = errors = 0
    for row in rows:
        folder = os.path.join(ROOT, "build", "mutants", row["id"])
        try:
            number, faulty = plant(row, folder)
        except (RuntimeError, KeyError) as error:
            print(f"{row['id']} ERROR {error}")
            errors += 1
            continue
        log = os.path.join(ROOT, "build", "mutants", row["id"] + ".log")
        with open(log, "w") as handle:
            result = subprocess.run(CHECKS[row["check"]], cwd=folder, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=3600)
        caught = result.returncode != 0
        missed += not caught
        print(f"{row['id']} {'caught' if caught else 'MISSED'} {row['check']} "
              f"{row['file']}:{number} {row['operator']}: {faulty}")
    print(f"{len(rows) - missed - errors} passed, {missed + errors} failed")
    return 2 if errors else (1 if missed else 0)


def main(argv):
    if not argv:
        sys.exit(__doc__)
    if argv[0] == "draw":
        options = dict(zip(argv[1::2], argv[2::2]))
        if options.get("--check", "sim") not in CHECKS:
            sys.exit("mutate: unknown check %s" % options["--check"])
        draw(int(options["--seed"]), int(options["--rtl"]), int(options["--flow"]),
             options.get("--region"), options.get("--check", "sim"))
        return 0
    if argv[0] == "run":
        return run(argv[1:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
