// ============================================================================
// lint.vlt
// Lint waivers for primitive models
// ============================================================================
`verilator_config

// Primitive models are read as given, only the project's RTL is linted.
lint_off -file "/usr/local/share/yosys/*"
lint_off -file "*tb/ecp5/*"
lint_off -rule ZERODLY -file "*tb/ecp5/*"

// The block RAM array pads each row to whole tiles, so a width below the padded
// width leaves the top bits of the selected row unread.
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrap/ecp5/ebr_array.v" -match "*'selected'*"

// The event bridge emptiness flag is watched only by the testbenches since the
// tx reset stopped waiting for it.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/dm_top.v" -match "*'bridge_empty'*"

// The core and tx domain resets are also sampled on clock edges, by the tx
// reset view of the controller, the egress link and the derived tx gates.
lint_off -rule SYNCASYNCNET -file "*rtl/top/clock_reset.v" -match "*'dm_top.u_clock_reset.rst_core_local'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/dm_top.v" -match "*'dm_top.rst_tx'*"
