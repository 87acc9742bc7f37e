#!/usr/bin/env python3
# ============================================================================
# check_resets.py
# Asynchronous reset sources of same-clock register pairs
# ============================================================================
"""Usage: check_resets.py [--safe LIST] [--list] [NETLIST]

A register whose asynchronous reset can assert at a time that no edge of its
own clock controls must not feed, on that clock, a register that the same
assertion does not clear. Each finding names the asynchronous source, the
cleared register and the register it feeds. Findings covered by the safe list
are counted, the rest fail.

Exit 0 when every finding is listed as safe, 1 when one is not, 2 when the
check cannot run (no netlist, no top module, a cell type it does not know on a
traced path, a flop whose clock cannot be traced, a safe list line without a
reason).
"""
import argparse
import collections
import json
import re
import sys
import threading
from pathlib import Path

ROOT         = Path(__file__).resolve().parents[1]
NETLIST      = ROOT / "build" / "synth" / "dm_top.json"
SAFE_LIST    = ROOT / "fpga" / "reset_safe.txt"

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
# Outputs of these cells are sources of their own: pads, PLL lock and clocks,
# block RAM and gearbox data, delay flags.
SOURCES       = {"TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DP16KD", "IDDRX2F",
                 "IDDRX1F", "ODDRX2F", "ODDRX1F", "DELAYF", "DELAYG"}
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_IO"}
DATA_PINS     = ("DI", "M", "CE")
# Retiming through ABC renames some flops after the logic they drive. Such a
# flop is shown with the RTL line of its register.
GENERATED     = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21)_")


class CheckError(Exception):
    """The check cannot run on this input."""


# ---- Netlist ---------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except OSError as error:
            raise CheckError(f"cannot read netlist: {error}")
        except ValueError as error:
            raise CheckError(f"{path}: not a JSON netlist ({error})")
        tops = [module for module in design.get("modules", {}).values()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected exactly one top module")
        top = tops[0]
        self.cells = top.get("cells", {})

        # Kept hierarchy levels made only of logic count as logic
        self.combinational = set(COMBINATIONAL)
        for name, module in design["modules"].items():
            inner = {cell["type"] for cell in module.get("cells", {}).values()}
            if module is not top and inner and inner <= COMBINATIONAL:
                self.combinational.add(name)

        self.aliases = collections.defaultdict(list)
        for name, net in top.get("netnames", {}).items():
            bits = net["bits"]
            offset = int(net.get("offset", 0))
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index + offset}]"
                self.aliases[bit].append((net.get("hide_name", 0), label))

        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)

        self.flops = sorted(name for name, cell in self.cells.items() if cell["type"] == "TRELLIS_FF")

    def names(self, bit):
        return [label for hidden, label in self.aliases.get(bit, []) if not hidden] or \
               [label for _, label in self.aliases.get(bit, [])]

    def flop_name(self, cell_name):
        """Register name of a flop, from the net its cell was named after."""
        names = self.names(self.cells[cell_name]["connections"]["Q"][0])
        base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        label = next((name for name in names if re.sub(r"\[\d+\]$", "", name) == base), None)
        if label is None:
            label = min(names, key=lambda name: (len(name), name)) if names else cell_name
        if GENERATED.search(label):
            label += "@" + self.location(cell_name)
        return label

    def location(self, cell_name):
        """RTL file and line of a cell, from its first src entry."""
        source = self.cells[cell_name].get("attributes", {}).get("src", "").split("|")[0]
        match = re.match(r"(?:.*/)?([^/:]+):(\d+)", source)
        return f"{match.group(1)}:{match.group(2)}" if match else "unknown"


def instance(name):
    """Hierarchical instance of a register name, ignoring dots inside brackets,
    with the RTL file of a generated name."""
    name, _, location = name.partition("@")
    parts = re.split(r"\.(?![^\[]*\])", name)
    prefix = ".".join(parts[:-1]) if len(parts) > 1 else "(top)"
    return f"{prefix} ({location.split(':')[0]})" if location else prefix


# ---- Clocks ----------------------------------------------------------------
# A flop's clock is the cell output that its clock net comes from, through
# clock buffers and single-input LUTs (inverters and buffers).

def clock_of(netlist, cell_name, memo):
    bit = netlist.cells[cell_name]["connections"].get("CLK", [None])[0]
    start = bit
    for _ in range(64):
        if bit in memo:
            break
        if not isinstance(bit, int):
            raise CheckError(f"{netlist.flop_name(cell_name)} has a constant clock")
        if bit not in netlist.driver:
            names = netlist.names(bit)
            memo[bit] = "port " + (min(names, key=len) if names else str(bit))
            break
        driver, pin = netlist.driver[bit]
        cell = netlist.cells[driver]
        if cell["type"] == "DCCA":
            bit = cell["connections"]["CLKI"][0]
        elif cell["type"] == "LUT4":
            inputs = [b for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] == "input" for b in bits if isinstance(b, int)]
            if len(inputs) != 1:
                raise CheckError(f"clock of {netlist.flop_name(cell_name)} passes through logic ({driver})")
            bit = inputs[0]
        elif cell["type"] in CLOCK_SOURCES:
            memo[bit] = f"{driver}.{pin}"
            break
        else:
            raise CheckError(f"clock of {netlist.flop_name(cell_name)} comes from a {cell['type']} ({driver})")
    else:
        raise CheckError(f"clock of {netlist.flop_name(cell_name)} cannot be traced")
    memo[start] = memo[bit]
    return memo[bit]


# ---- Reset sources ---------------------------------------------------------

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        clock_memo = {}
        self.clock = {name: clock_of(netlist, name, clock_memo) for name in netlist.flops}

        # Clock names from the shortest name of any flop clock net
        self.clock_name = {}
        for name in netlist.flops:
            names = netlist.names(netlist.cells[name]["connections"]["CLK"][0])
            best = min(names, key=lambda label: (len(label), label)) if names else self.clock[name]
            current = self.clock_name.get(self.clock[name])
            if current is None or (len(best), best) < (len(current), current):
                self.clock_name[self.clock[name]] = best

        self.source_names = {}
        self.source_memo = {}
        self.reach_memo = {}
        self.reset_sources = {}
        for name in netlist.flops:
            reset = self.async_reset(name)
            if reset is not None:
                self.reset_sources[name] = self.sources(reset, self.clock[name])

    def async_reset(self, name):
        cell = self.netlist.cells[name]
        bit = cell["connections"].get("LSR", ["0"])[0]
        if cell["parameters"].get("SRMODE", "LSR_OVER_CE") != "ASYNC" or not isinstance(bit, int):
            return None
        return bit

    def source(self, key, label, aliases):
        self.source_names[key] = (label, tuple(aliases))
        return frozenset([key])

    def sources(self, bit, clock):
        """Asynchronous sources of a reset net for flops on clock."""
        if not isinstance(bit, int):
            return frozenset()
        key = (bit, clock)
        if key in self.source_memo:
            return self.source_memo[key]
        self.source_memo[key] = frozenset()
        netlist = self.netlist
        if bit not in netlist.driver:
            names = netlist.names(bit)
            label = min(names, key=len) if names else f"net {bit}"
            found = self.source(("net", bit), label, names)
        else:
            name, pin = netlist.driver[bit]
            cell = netlist.cells[name]
            kind = cell["type"]
            if kind in netlist.combinational or kind == "DCCA":
                found = frozenset()
                for input_pin, bits in cell["connections"].items():
                    if cell["port_directions"][input_pin] == "input":
                        for input_bit in bits:
                            found |= self.sources(input_bit, clock)
            elif kind == "TRELLIS_FF":
                # A same-clock flop changes on its own clock through its data
                # input, so only its own asynchronous reset is passed on.
                if self.clock[name] == clock:
                    reset = self.async_reset(name)
                    found = self.sources(reset, clock) if reset is not None else frozenset()
                else:
                    found = self.source(("flop", name), netlist.flop_name(name), netlist.names(bit))
            elif kind in SOURCES:
                label = f"{name}.{pin}"
                if kind == "TRELLIS_IO":
                    pads = netlist.names(cell["connections"]["B"][0])
                    label = min(pads, key=len) if pads else label
                found = self.source(("cell", name, pin), label, [label] + netlist.names(bit))
            else:
                raise CheckError(f"unknown cell type {kind} ({name}) on a reset path")
        self.source_memo[key] = found
        return found

    def reaching(self, bit):
        """Flops with an asynchronous reset whose output reaches bit through logic."""
        if not isinstance(bit, int) or bit not in self.netlist.driver:
            return frozenset()
        if bit in self.reach_memo:
            return self.reach_memo[bit]
        self.reach_memo[bit] = frozenset()
        name, _ = self.netlist.driver[bit]
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind in self.netlist.combinational or kind == "DCCA":
            found = frozenset()
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for input_bit in bits:
                        found |= self.reaching(input_bit)
        elif kind == "TRELLIS_FF":
            found = frozenset([name]) if name in self.reset_sources else frozenset()
        elif kind in SOURCES:
            found = frozenset()
        else:
            raise CheckError(f"unknown cell type {kind} ({name}) on a data path")
        self.reach_memo[bit] = found
        return found

    def findings(self):
        """(source, cleared flop, fed flop, pin) for every unshared source."""
        result = []
        for target in self.netlist.flops:
            cell = self.netlist.cells[target]
            pins = list(DATA_PINS)
            if self.async_reset(target) is None:
                pins.append("LSR")
            kept = self.reset_sources.get(target, frozenset())
            for pin in pins:
                for bit in cell["connections"].get(pin, []):
                    for origin in self.reaching(bit):
                        if origin == target or self.clock[origin] != self.clock[target]:
                            continue
                        for source in self.reset_sources[origin] - kept:
                            result.append((source, origin, target, pin))
        return result


# ---- Safe list -------------------------------------------------------------
# Each line: source pattern, clock pattern, register pattern, reason. A pattern
# takes * for any run of characters and matches any name of the net. The
# register pattern applies to the register that the source does not clear.

def pattern(text):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in text) + r"\Z")


def read_safe_list(path):
    entries = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read safe list: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or not fields[3].strip():
            raise CheckError(f"{path}:{number}: needs a source, a clock, a register and a reason")
        source, clock, register, reason = fields
        entries.append({"line": number, "source": source, "clock": clock, "register": register,
                        "match": (pattern(source), pattern(clock), pattern(register)),
                        "reason": reason.strip(), "count": 0})
    return entries


def covering(entries, source_names, clock, register_names):
    for entry in entries:
        source_pattern, clock_pattern, register_pattern = entry["match"]
        if (any(source_pattern.match(name) for name in source_names)
                and clock_pattern.match(clock)
                and any(register_pattern.match(name) for name in register_names)):
            return entry
    return None


# ---- Report ----------------------------------------------------------------

def run(args):
    try:
        netlist = Netlist(args.netlist)
        entries = read_safe_list(args.safe)
        design = Design(netlist)
        findings = design.findings()
    except CheckError as error:
        print(f"check_resets: {error}")
        print("FAIL (check could not run)")
        return 2

    flop_names = {}

    def flop_name(name):
        if name not in flop_names:
            flop_names[name] = netlist.flop_name(name)
        return flop_names[name]

    def register_names(name):
        return [flop_name(name)] + netlist.names(netlist.cells[name]["connections"]["Q"][0])

    # Clocks and sources
    print(f"== {args.netlist}")
    clocks = collections.Counter(design.clock.values())
    print(f"{'clock':<16} {'flops':>6} {'async reset':>12}  source")
    for clock, count in sorted(clocks.items(), key=lambda item: design.clock_name[item[0]]):
        with_reset = sum(1 for name in design.reset_sources if design.clock[name] == clock)
        print(f"{design.clock_name[clock]:<16} {count:>6} {with_reset:>12}  {clock}")

    # Findings against the safe list
    groups = collections.defaultdict(lambda: [set(), set(), set()])
    pairs_by_source = collections.defaultdict(set)
    cache = {}
    for source, origin, target, pin in findings:
        clock = design.clock_name[design.clock[target]]
        key = (source, clock, target)
        if key not in cache:
            label, aliases = design.source_names[source]
            cache[key] = covering(entries, (label,) + aliases, clock, register_names(target))
        entry = cache[key]
        pairs_by_source[source].add((origin, target))
        if entry is not None:
            entry["count"] += 1
            continue
        group = groups[(design.source_names[source][0], clock,
                        instance(flop_name(origin)), instance(flop_name(target)))]
        group[0].add(origin)
        group[1].add(target)
        group[2].add(pin)

    print(f"\n{len(findings)} findings from {len(pairs_by_source)} asynchronous sources")
    print("\nlisted as safe")
    for entry in entries:
        state = f"{entry['count']:>8} findings" if entry["count"] else "  unused"
        print(f"  line {entry['line']:<3} {entry['source']:<36} {entry['clock']:<10} "
              f"{entry['register']:<12} {state}")

    if groups:
        print("\nnot listed, by source and clock")
        print(f"  {'source':<72} {'clock':<10} {'cleared':>8} {'fed':>6}")
        totals = collections.defaultdict(lambda: [set(), set()])
        for (source, clock, _, _), (origins, targets, _) in groups.items():
            totals[(source, clock)][0].update(origins)
            totals[(source, clock)][1].update(targets)
        for (source, clock), (origins, targets) in sorted(totals.items()):
            print(f"  {source:<72} {clock:<10} {len(origins):>8} {len(targets):>6}")

        print("\nnot listed, by source, clock, cleared instance and fed instance")
        current = None
        for (source, clock, origin, target), (origins, targets, pins) in sorted(groups.items()):
            if (source, clock) != current:
                current = (source, clock)
                print(f"\n  source {source}, on {clock}")
            print(f"    {origin:<40} -> {target:<40} {len(origins):>4} cleared, {len(targets):>4} fed "
                  f"({'/'.join(sorted(pins))})")
            print(f"        e.g. {flop_name(min(origins))} -> {flop_name(min(targets))}")

    if args.list:
        print("\nevery unlisted finding")
        for source, origin, target, pin in sorted(findings):
            clock = design.clock_name[design.clock[target]]
            if cache[(source, clock, target)] is None:
                print(f"  {design.source_names[source][0]:<36} {clock:<10} "
                      f"{flop_name(origin)} -> {flop_name(target)}.{pin}")

    if groups:
        unlisted = sum(1 for key in cache if cache[key] is None)
        print(f"\nFAIL {unlisted} pairs of source and fed register, in {len(groups)} groups, not listed as safe")
        return 1
    print("\nPASS")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default=str(NETLIST))
    parser.add_argument("--safe", default=str(SAFE_LIST), help="safe list")
    parser.add_argument("--list", action="store_true", help="print every unlisted finding")
    args = parser.parse_args(argv)

    # The traces recurse along logic paths, which a deep carry chain makes long.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=lambda: status.append(run(args)))
    worker.start()
    worker.join()
    if not status:
        print("FAIL (check could not run)")
        return 2
    return status[0]


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
