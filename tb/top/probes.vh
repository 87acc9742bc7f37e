// ============================================================================
// probes.vh
// Design signals that the top-level testbench observes
// ============================================================================

`ifndef PROBES_VH
`define PROBES_VH

`define DUT              tb_top.dut

// ---- Clocks and domain resets ----------------------------------------------
// A synthesized netlist keeps no hierarchy, so it is run with NETLIST defined:
// the testbench then keeps its own clock and a fixed start-up time, and the
// dispatch order comes from the trace read back over the host bridge.
`ifdef NETLIST
`define CLK_CORE         tb_top.netlist_clock
`define RST_CORE         (!tb_top.netlist_up)
`define RST_RX           (!tb_top.netlist_up)
`define RST_TX           (!tb_top.netlist_up)
`define RST_SRAM         (!tb_top.netlist_up)
`define RST_USB          (!tb_top.netlist_up)
`define CMD_USB_END_RST  (!tb_top.netlist_up)
`else
`define CLOCK_RESET      `DUT.u_clock_reset
`define CLK_CORE         `CLOCK_RESET.clk_core
`define CLK_SRAM         `CLOCK_RESET.clk_sram
`define RST_CORE         `CLOCK_RESET.rst_core
`define RST_RX           `CLOCK_RESET.rst_rx
`define RST_TX           `CLOCK_RESET.rst_tx
`define RST_SRAM         `CLOCK_RESET.rst_sram
`define RST_USB          `CLOCK_RESET.rst_usb
`define SRAM_DRAIN       `CLOCK_RESET.sram_drain
`define TX_DRAIN         `CLOCK_RESET.tx_drain
`define CMD_USB_END_RST  `DUT.u_host.cmd_wr_logic_rst
`endif

// ---- Parser item handshake -------------------------------------------------
`define PARSER           `DUT.u_core.u_parser
`define ITEM_VALID       `PARSER.item_valid
`define ITEM_READY       `PARSER.item_ready
`define ITEM_SEQ         `PARSER.item_seq
`define ITEM_KIND        `PARSER.item_kind
`define ITEM_HEADER      `PARSER.item_header
`define ITEM_TYPE        `PARSER.item_type
`define ITEM_HANDLER     `PARSER.item_handler
`define ITEM_MATCH       `PARSER.item_match
`define ITEM_SOURCE      `PARSER.item_source
`define ITEM_LENGTH      `PARSER.item_length
`define ITEM_OFFSET      `PARSER.item_offset
`define PARSER_STATE     `PARSER.state
`define SEQUENCER        `DUT.u_core.u_sequencer
`define COMMIT_VALID     `SEQUENCER.commit_valid

// ---- Header bridge (ingress) -----------------------------------------------
`define INGRESS          `DUT.u_ingress
`define ACCEPTED_COUNT   `INGRESS.accepted_count
`define HEADER_CREDIT    `INGRESS.header_credit

// ---- SRAM controller request ports (0 to 7 engines, 8 sequencer, 9 host) ---
`define SRAM_CTRL        `DUT.u_sram
`define SRAM_REQ_VALID   `SRAM_CTRL.req_valid
`define SRAM_REQ_READY   `SRAM_CTRL.req_ready
`define SRAM_REQ_WRITE   `SRAM_CTRL.req_write
`define SRAM_RSP_VALID   `SRAM_CTRL.rsp_valid
`define SRAM_RSP_WRITE   `SRAM_CTRL.rsp_write
`define SRAM_RSP_ROOM    `SRAM_CTRL.rsp_ready_unused
`define SRAM_IDLE        `SRAM_CTRL.idle

// ---- Event port into the egress bridge ---------------------------------------
`define EGRESS           `DUT.u_egress
`define EVENT_VALID      `EGRESS.event_valid
`define EVENT_READY      `EGRESS.event_ready

// ---- Word-level link of full-length runs ------------------------------------
// With WORD_INGRESS and WORD_EGRESS the PHY models of word_ingress.v and word_egress.v stand in
// for the lanes, and the far end exchanges words with them here.
`define FAR_WORD_CLOCK   tb_top.u_far.word_clock
`define FAR_WORD         tb_top.u_far.word_bus
`define CLK_TX           `EGRESS.clk_tx
`define TX_HALF          `EGRESS.phy.half

// ---- Trace records into the host bridge -------------------------------------
`define HOST             `DUT.u_host
`define TRACE_VALID      `HOST.trace_valid
`define TRACE_DATA       `HOST.trace_data

// ---- Engine dispatch, for the hold_walk hook -------------------------------
// ENGINE_START(i) is high in the cycle that engine i takes a walk, and
// ENGINE_SEQ(i) is its item's sequence number. SRAM_HOLD_VALID(i) and
// SRAM_HOLD_READY(i) are the nets between engine i and its controller port,
// forced low together to hold the walk.
`ifndef NETLIST
`ifndef REF_TOP
`define ENGINE_PROBES
`endif
`endif
`define ENGINE(i)          `DUT.u_core.g_engine[i].u_engine
`define ENGINE_START(i)    (`ENGINE(i).item_valid && `ENGINE(i).item_ready)
`define ENGINE_SEQ(i)      `ENGINE(i).item_seq
`define SRAM_HOLD_VALID(i) `DUT.core_req_valid[i]
`define SRAM_HOLD_READY(i) `DUT.core_req_ready[i]
`define SRAM_PORT_VALID(i) `DUT.core_req_valid[i]
`define SRAM_PORT_READY(i) `DUT.core_req_ready[i]

`endif
