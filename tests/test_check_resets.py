# ============================================================================
# test_check_resets.py
# Reset-domain check against small planted netlists
# ============================================================================
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_resets.py"

CLK_A, CLK_B, PIN = 2, 3, 4


# ---- Netlist builder -------------------------------------------------------

def flop(clock, data, out, reset=None, mode="ASYNC"):
    parameters = {"CEMUX": "1 ", "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "RESET"}
    if mode is not None:
        parameters["SRMODE"] = mode
    return {"type": "TRELLIS_FF", "parameters": parameters,
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "LSR": [reset if reset is not None else "0"],
                            "Q": [out]}}


def logic(kind, inputs, out):
    pins = dict(zip("ABCD", inputs))
    directions = {pin: "input" for pin in pins}
    directions["Z"] = "output"
    connections = {pin: [bit] for pin, bit in pins.items()}
    connections["Z"] = [out]
    return {"type": kind, "parameters": {}, "port_directions": directions, "connections": connections}


def write(tmp_path, cells, name="netlist.json"):
    nets = {"clk_a": [CLK_A], "clk_b": [CLK_B], "pin": [PIN]}
    for cell_name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            nets[cell_name.split("_TRELLIS_FF_Q")[0]] = cell["connections"]["Q"]
    design = {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                  "netnames": {net: {"hide_name": 0, "bits": bits} for net, bits in nets.items()},
                                  "cells": cells}}}
    path = tmp_path / name
    path.write_text(json.dumps(design))
    return path


def safe_list(tmp_path, text="# none\n"):
    path = tmp_path / "safe.txt"
    path.write_text(text)
    return path


def run(netlist, safe, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--safe", str(safe), *options, str(netlist)],
                          capture_output=True, text=True)


def crossing_reset(reset_clock, kept_reset=None):
    """A flop on reset_clock resets u_a.valid on clk_a, which feeds u_b.data."""
    return {
        "u_r.request_TRELLIS_FF_Q": flop(reset_clock, PIN, 10),
        "u_a.valid_TRELLIS_FF_Q": flop(CLK_A, PIN, 11, reset=10),
        "u_b.data_TRELLIS_FF_Q": flop(CLK_A, 11, 12, reset=kept_reset),
    }


# ---- Rule ------------------------------------------------------------------

def test_same_clock_reset_passes(tmp_path):
    result = run(write(tmp_path, crossing_reset(CLK_A)), safe_list(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_reset_from_other_clock_into_kept_register_fails(tmp_path):
    result = run(write(tmp_path, crossing_reset(CLK_B)), safe_list(tmp_path), "--list")
    assert result.returncode == 1, result.stdout
    assert "u_r.request" in result.stdout
    assert "u_a.valid -> u_b.data.DI" in result.stdout


def test_register_cleared_by_the_same_reset_passes(tmp_path):
    result = run(write(tmp_path, crossing_reset(CLK_B, kept_reset=10)), safe_list(tmp_path))
    assert result.returncode == 0, result.stdout


def test_register_with_synchronous_reset_is_not_cleared(tmp_path):
    cells = crossing_reset(CLK_B, kept_reset=10)
    cells["u_b.data_TRELLIS_FF_Q"]["parameters"]["SRMODE"] = "LSR_OVER_CE"
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 1, result.stdout


def test_absent_srmode_is_synchronous(tmp_path):
    cells = crossing_reset(CLK_B)
    cells["u_a.valid_TRELLIS_FF_Q"] = flop(CLK_A, PIN, 11, reset=10, mode=None)
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 0, result.stdout


def test_synchronous_reset_pin_is_a_fed_input(tmp_path):
    cells = crossing_reset(CLK_B)
    cells["u_b.data_TRELLIS_FF_Q"] = flop(CLK_A, PIN, 12, reset=11, mode="LSR_OVER_CE")
    result = run(write(tmp_path, cells), safe_list(tmp_path), "--list")
    assert result.returncode == 1, result.stdout
    assert "u_a.valid -> u_b.data.LSR" in result.stdout


def test_release_chain_passes_its_asynchronous_assertion_on(tmp_path):
    """Two same-clock release flops set from clk_b reset u_a.valid."""
    cells = {
        "u_r.request_TRELLIS_FF_Q": flop(CLK_B, PIN, 10),
        "u_r.chain0_TRELLIS_FF_Q": flop(CLK_A, "0", 13, reset=10),
        "u_r.chain1_TRELLIS_FF_Q": flop(CLK_A, 13, 14, reset=10),
        "u_a.valid_TRELLIS_FF_Q": flop(CLK_A, PIN, 11, reset=14),
        "u_b.data_TRELLIS_FF_Q": flop(CLK_A, 11, 12),
    }
    for chain in ("u_r.chain0_TRELLIS_FF_Q", "u_r.chain1_TRELLIS_FF_Q"):
        cells[chain]["parameters"]["REGSET"] = "SET"
    result = run(write(tmp_path, cells), safe_list(tmp_path), "--list")
    assert result.returncode == 1, result.stdout
    assert "u_r.request" in result.stdout and "u_a.valid -> u_b.data.DI" in result.stdout


def test_same_clock_reset_through_logic_and_buffer_passes(tmp_path):
    cells = crossing_reset(CLK_A)
    cells["u_a.valid_TRELLIS_FF_Q"]["connections"]["LSR"] = [16]
    cells["u_r.tree"] = {"type": "DCCA", "parameters": {},
                         "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
                         "connections": {"CLKI": [15], "CE": ["1"], "CLKO": [16]}}
    cells["u_r.merge_LUT4_Z"] = logic("LUT4", [10, "0", "0", "0"], 15)
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 0, result.stdout


def test_pin_reset_is_a_source(tmp_path):
    cells = crossing_reset(CLK_A)
    cells["u_a.valid_TRELLIS_FF_Q"]["connections"]["LSR"] = [PIN]
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 1, result.stdout
    assert "source pin" in result.stdout


# ---- Safe list -------------------------------------------------------------

def test_listed_source_passes(tmp_path):
    netlist = write(tmp_path, crossing_reset(CLK_B))
    result = run(netlist, safe_list(tmp_path, "u_r.request clk_a u_b.* asserted only while clk_a is stopped\n"))
    assert result.returncode == 0, result.stdout
    assert "1 findings" in result.stdout


def test_listed_source_for_another_register_fails(tmp_path):
    netlist = write(tmp_path, crossing_reset(CLK_B))
    result = run(netlist, safe_list(tmp_path, "u_r.request clk_a u_c.* asserted only while clk_a is stopped\n"))
    assert result.returncode == 1, result.stdout


def test_listed_source_on_another_clock_fails(tmp_path):
    netlist = write(tmp_path, crossing_reset(CLK_B))
    result = run(netlist, safe_list(tmp_path, "u_r.request clk_b * asserted only while clk_b is stopped\n"))
    assert result.returncode == 1, result.stdout


def test_safe_entry_without_reason_cannot_run(tmp_path):
    netlist = write(tmp_path, crossing_reset(CLK_B))
    result = run(netlist, safe_list(tmp_path, "u_r.request clk_a u_b.*\n"))
    assert result.returncode == 2, result.stdout
    assert "reason" in result.stdout


def test_brackets_in_a_pattern_are_literal(tmp_path):
    netlist = write(tmp_path, crossing_reset(CLK_B))
    result = run(netlist, safe_list(tmp_path, "u_r.reques[t] clk_a * a bracket is not a character class\n"))
    assert result.returncode == 1, result.stdout


# ---- Cannot run ------------------------------------------------------------

def test_missing_netlist_cannot_run(tmp_path):
    result = run(tmp_path / "absent.json", safe_list(tmp_path))
    assert result.returncode == 2, result.stdout
    assert "could not run" in result.stdout


def test_missing_safe_list_cannot_run(tmp_path):
    result = run(write(tmp_path, crossing_reset(CLK_A)), tmp_path / "absent.txt")
    assert result.returncode == 2, result.stdout


def test_unknown_cell_on_a_data_path_cannot_run(tmp_path):
    cells = crossing_reset(CLK_A)
    cells["u_b.data_TRELLIS_FF_Q"]["connections"]["DI"] = [17]
    cells["u_b.odd"] = logic("MYSTERY", [11], 17)
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 2, result.stdout
    assert "unknown cell type MYSTERY" in result.stdout


def test_known_logic_on_a_data_path_is_traced(tmp_path):
    cells = crossing_reset(CLK_B)
    cells["u_b.data_TRELLIS_FF_Q"]["connections"]["DI"] = [17]
    cells["u_b.logic_LUT4_Z"] = logic("LUT4", [11, "0", "0", "0"], 17)
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 1, result.stdout


def test_unknown_cell_on_a_reset_path_cannot_run(tmp_path):
    cells = crossing_reset(CLK_A)
    cells["u_a.valid_TRELLIS_FF_Q"]["connections"]["LSR"] = [17]
    cells["u_r.odd"] = logic("MYSTERY", [10], 17)
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 2, result.stdout


def test_clock_through_logic_cannot_run(tmp_path):
    cells = crossing_reset(CLK_A)
    cells["u_b.data_TRELLIS_FF_Q"]["connections"]["CLK"] = [18]
    cells["u_b.gate_LUT4_Z"] = logic("LUT4", [CLK_A, PIN, "0", "0"], 18)
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 2, result.stdout
    assert "passes through logic" in result.stdout


def test_clock_through_buffer_and_inverter_is_the_same_clock(tmp_path):
    cells = crossing_reset(CLK_A)
    cells["u_b.data_TRELLIS_FF_Q"]["connections"]["CLK"] = [18]
    cells["u_b.invert_LUT4_Z"] = logic("LUT4", [CLK_A, "0", "0", "0"], 18)
    result = run(write(tmp_path, cells), safe_list(tmp_path))
    assert result.returncode == 0, result.stdout


def test_netlist_without_top_cannot_run(tmp_path):
    path = tmp_path / "empty.json"
    path.write_text(json.dumps({"modules": {}}))
    result = run(path, safe_list(tmp_path))
    assert result.returncode == 2, result.stdout
