#!/usr/bin/env python3
# ============================================================================
# timing.py
# Out-of-context unit figures and stage result
# ============================================================================
"""Usage: timing.py report UNIT REPORT.json CLOCK [CLOCK ...]
       timing.py stage [SCRIPT ...]"""
import glob
import json
import os
import re
import subprocess
import sys

ROOT        = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MISSES      = os.path.join("fpga", "ooc", "misses.txt")
LOG_DIR     = os.path.join("build", "ooc")
RESOURCES   = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")
PAD_CELLS   = ("IOLOGIC", "SIOLOGIC")
EXIT_MISSED = 3
CLOCK_LINE  = re.compile(r"^timing (\S+) (\S+) +([0-9.]+) MHz against +([0-9.]+) MHz +(met|MISSED)$")


# ---- Figures of one report ------------------------------------------------------
def report(unit, path, clocks):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        print("timing %s: no report (%s)" % (unit, error))
        return 2
    used = {name: cell["used"] for name, cell in data.get("utilization", {}).items()}
    cells = ["%s %d" % (name, used.get(name, 0)) for name in RESOURCES]
    cells += ["%s %d" % (name, used[name]) for name in PAD_CELLS if used.get(name)]
    print("timing %s resources: %s" % (unit, ", ".join(cells)))

    fmax = data.get("fmax") or {}
    status = 0
    for name in clocks:
        if name not in fmax:
            print("timing %s: clock %s missing from the report" % (unit, name))
            status = 2
    for name in sorted(fmax):
        achieved, target = fmax[name]["achieved"], fmax[name]["constraint"]
        met = achieved >= target
        print("timing %s %-10s %7.2f MHz against %7.2f MHz  %s"
              % (unit, name, achieved, target, "met" if met else "MISSED"))
        if not met and status == 0:
            status = EXIT_MISSED
    return status


# ---- Listed misses ----------------------------------------------------------------
def read_misses(path):
    listed, faults = {}, []
    if not os.path.exists(path):
        return listed, ["%s: missing" % path]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                faults.append("%s:%d: no reason given (<unit> <clock> <reason>)" % (path, number))
                continue
            listed[(fields[0], fields[1])] = fields[2]
    return listed, faults


# ---- Stage ---------------------------------------------------------------------------
def run_script(script):
    """Runs one script with its output shown and kept; returns status and lines."""
    os.makedirs(LOG_DIR, exist_ok=True)
    log_path = os.path.join(LOG_DIR, os.path.basename(script) + ".log")
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", script], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            log.write(line)
            lines.append(line.rstrip("\n"))
        status = process.wait()
    return status, lines


def judge(script, status, lines, listed):
    """Result lines of one script, as (verdict, text)."""
    results = []
    clocks = [CLOCK_LINE.match(line).groups() for line in lines if CLOCK_LINE.match(line)]
    missed = [clock for clock in clocks if clock[4] == "MISSED"]
    for unit, name, achieved, target, verdict in clocks:
        figures = "%s %s %s MHz against %s MHz" % (unit, name, achieved, target)
        if verdict == "met":
            results.append(("PASS", figures))
        elif (unit, name) in listed:
            results.append(("MISS", "%s (listed: %s)" % (figures, listed[(unit, name)])))
        else:
            results.append(("FAIL", "%s, not a listed miss" % figures))
    if not clocks:
        results.append(("FAIL", "%s: no clock figures, exit %d" % (script, status)))
    elif status == 0 and missed:
        results.append(("FAIL", "%s: exit 0 with a missed clock" % script))
    elif status == EXIT_MISSED and not missed:
        results.append(("FAIL", "%s: exit %d with every clock met" % (script, status)))
    elif status not in (0, EXIT_MISSED):
        results.append(("FAIL", "%s: exit %d" % (script, status)))
    return results


def stage(scripts):
    os.chdir(ROOT)
    scripts = scripts or sorted(glob.glob(os.path.join("fpga", "ooc", "*.sh")))
    listed, faults = read_misses(MISSES)
    results = [("FAIL", fault) for fault in faults]
    for script in scripts:
        print("== %s" % script, flush=True)
        status, lines = run_script(script)
        results += judge(script, status, lines, listed)

    print("== out-of-context stage")
    for verdict, text in results:
        print("%s %s" % (verdict, text))
    seen = {(item[1].split()[0], item[1].split()[1]) for item in results if item[0] == "PASS"}
    for unit, name in sorted(set(listed) & seen):
        print("note: %s %s is listed in %s but met" % (unit, name, MISSES))
    count = {verdict: sum(1 for item in results if item[0] == verdict)
             for verdict in ("PASS", "MISS", "FAIL")}
    summary = "%d met, %d listed miss%s, %d failed" % (count["PASS"], count["MISS"],
                                                        "" if count["MISS"] == 1 else "es",
                                                        count["FAIL"])
    if count["FAIL"]:
        print("%s: out-of-context stage FAILED" % summary)
    elif count["MISS"]:
        # A listed miss is still a missed target, so the stage fails with it.
        print("%s: out-of-context stage FAILED on listed misses (%s)" % (summary, MISSES))
    else:
        print("%s: out-of-context stage passed" % summary)
    return 1 if count["FAIL"] or count["MISS"] else 0


def main(argv):
    if len(argv) >= 4 and argv[0] == "report":
        return report(argv[1], argv[2], argv[3:])
    if argv and argv[0] == "stage":
        return stage(argv[1:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
