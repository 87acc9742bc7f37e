// ============================================================================
// host_bridge.v
// USB FIFO host bridge, registers and trace
// ============================================================================

module host_bridge #(
    parameter TRACE_DEPTH = 7680
) (
    input               rst_power,

    // ---- USB FIFO pins ---------------------------------------------------------
    input               clk_usb,
    input               rst_usb,
    input               usb_held,
    inout  [7:0]        usb_data,
    input               usb_rxf_n,
    input               usb_txe_n,
    output              usb_rd_n,
    output              usb_wr_n,
    output              usb_oe_n,
    output              usb_siwu_n,

    // ---- Core clock and resets -------------------------------------------------
    input               clk_core,
    input               rst_core,
    input               rst_registers,

    // ---- Unit register window 0x0100 to 0x0FFF ---------------------------------
    output              reg_valid,
    input               reg_ready,
    output              reg_write,
    output [15:0]       reg_addr,
    output [31:0]       reg_wdata,
    input               reg_rdata_valid,
    input  [31:0]       reg_rdata,

    // ---- Binding registers 0x1000 to 0x13FF ------------------------------------
    output              binding_reg_valid,
    input               binding_reg_ready,
    output              binding_reg_write,
    output [15:0]       binding_reg_addr,
    output [31:0]       binding_reg_wdata,
    input               binding_reg_rdata_valid,
    input  [31:0]       binding_reg_rdata,

    // ---- Core registers 0x0030 to 0x003F and 0x2000 to 0x27FF ------------------
    output              core_reg_valid,
    input               core_reg_ready,
    output              core_reg_write,
    output [15:0]       core_reg_addr,
    output [31:0]       core_reg_wdata,
    input               core_reg_rdata_valid,
    input  [31:0]       core_reg_rdata,

    // ---- SRAM port 9 -----------------------------------------------------------
    output              req_valid,
    input               req_ready,
    output              req_write,
    output [19:0]       req_addr,
    output [35:0]       req_wdata,
    input               rsp_valid,
    input  [35:0]       rsp_data,

    // ---- List edits to the parser ----------------------------------------------
    output              edit_valid,
    input               edit_ready,
    input               edit_pending,
    output [2:0]        edit_kind,
    output [8:0]        edit_handler,
    output [17:0]       edit_entry,
    output [107:0]      edit_payload,

    // ---- Trace records ---------------------------------------------------------
    input               trace_valid,
    input  [63:0]       trace_data,

    // ---- Resets ----------------------------------------------------------------
    output [4:0]        reset_request,
    input  [4:0]        reset_busy,

    // ---- Link state from the ingress -------------------------------------------
    input               rx_trained,
    input               resend_request,
    input               rx_clock_lost,
    input  [15:0]       crc_errors,
    input  [15:0]       frame_errors,
    input  [15:0]       sequence_errors,
    input  [15:0]       retrains,
    input  [31:0]       accepted_count,
    input  [31:0]       header_credit,

    // ---- Settings --------------------------------------------------------------
    output [26:0]       default_binding,
    output [7:0]        link_epoch,
    output [7:0]        credit_epoch
);

    localparam CMD_DEPTH_LOG2 = 11;
    localparam RSP_DEPTH_LOG2 = 11;

    // ---- Crossing resets -------------------------------------------------------
    // The framer and the decoder see the crossing ends themselves, so that
    // they drop a cut command in the clock in which the FIFO end changes.
    // The usb side asks with the controller's usb hold as well as rst_usb, so
    // the core end masks within a few core clocks of a PLL C lock loss even
    // when clk_usb has stopped.
    wire usb_side_rst = rst_usb | usb_held;
    wire cmd_wr_logic_rst;
    wire cmd_rd_mask;
    wire rsp_wr_logic_rst;
    wire rsp_rd_mask;
    wire crossing_rst_usb  = cmd_wr_logic_rst | rsp_rd_mask;
    wire crossing_rst_core = cmd_rd_mask | rsp_wr_logic_rst;

    // ---- USB side --------------------------------------------------------------
    wire                    cmd_wr_valid;
    wire                    cmd_wr_ready;
    wire [8:0]              cmd_wr_data;
    wire [CMD_DEPTH_LOG2:0] cmd_wr_count;
    wire                    rsp_rd_valid;
    wire                    rsp_rd_ready;
    wire [7:0]              rsp_rd_data;

    host_usb #(
        .CMD_DEPTH_LOG2 (CMD_DEPTH_LOG2)
    ) usb (
        .clk_usb        (clk_usb),
        .rst_usb        (rst_usb),
        .crossing_rst   (crossing_rst_usb),
        .usb_data       (usb_data),
        .usb_rxf_n      (usb_rxf_n),
        .usb_txe_n      (usb_txe_n),
        .usb_rd_n       (usb_rd_n),
        .usb_wr_n       (usb_wr_n),
        .usb_oe_n       (usb_oe_n),
        .usb_siwu_n     (usb_siwu_n),
        .cmd_valid      (cmd_wr_valid),
        .cmd_ready      (cmd_wr_ready),
        .cmd_data       (cmd_wr_data),
        .cmd_count      (cmd_wr_count),
        .rsp_valid      (rsp_rd_valid),
        .rsp_ready      (rsp_rd_ready),
        .rsp_data       (rsp_rd_data)
    );

    // ---- Crossings ---------------------------------------------------------------
    wire       cmd_rd_valid;
    wire       cmd_rd_ready;
    wire [8:0] cmd_rd_data;
    wire       rsp_wr_valid;
    wire       rsp_wr_ready;
    wire [7:0] rsp_wr_data;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [CMD_DEPTH_LOG2+1:0] cmd_rd_count;
    wire [RSP_DEPTH_LOG2:0]   rsp_wr_count;
    wire [RSP_DEPTH_LOG2+1:0] rsp_rd_count;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(
        .WIDTH        (9),
        .DEPTH_LOG2   (CMD_DEPTH_LOG2)
    ) command_crossing (
        .rst_power    (rst_power),
        .wr_clk       (clk_usb),
        .wr_rst       (usb_side_rst),
        .wr_valid     (cmd_wr_valid),
        .wr_ready     (cmd_wr_ready),
        .wr_data      (cmd_wr_data),
        .wr_count     (cmd_wr_count),
        .wr_logic_rst (cmd_wr_logic_rst),
        .rd_clk       (clk_core),
        .rd_rst       (rst_core),
        .rd_valid     (cmd_rd_valid),
        .rd_ready     (cmd_rd_ready),
        .rd_data      (cmd_rd_data),
        .rd_count     (cmd_rd_count),
        .rd_mask      (cmd_rd_mask)
    );

    async_fifo #(
        .WIDTH        (8),
        .DEPTH_LOG2   (RSP_DEPTH_LOG2)
    ) response_crossing (
        .rst_power    (rst_power),
        .wr_clk       (clk_core),
        .wr_rst       (rst_core),
        .wr_valid     (rsp_wr_valid),
        .wr_ready     (rsp_wr_ready),
        .wr_data      (rsp_wr_data),
        .wr_count     (rsp_wr_count),
        .wr_logic_rst (rsp_wr_logic_rst),
        .rd_clk       (clk_usb),
        .rd_rst       (usb_side_rst),
        .rd_valid     (rsp_rd_valid),
        .rd_ready     (rsp_rd_ready),
        .rd_data      (rsp_rd_data),
        .rd_count     (rsp_rd_count),
        .rd_mask      (rsp_rd_mask)
    );

    // ---- Command decoder ---------------------------------------------------------
    wire        bus_valid;
    wire        bus_ready;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_rdata_valid;
    wire [31:0] bus_rdata;
    wire        trace_read_valid;
    wire        trace_read_ready;
    wire        trace_read_data_valid;
    wire [63:0] trace_read_data;
    wire        unknown_opcode;
    wire        command_aborted;
    wire        command_done;
    wire        register_timeout;

    host_decoder decoder (
        .clk_core              (clk_core),
        .rst_core              (rst_core),
        .crossing_rst          (crossing_rst_core),
        .cmd_valid             (cmd_rd_valid),
        .cmd_ready             (cmd_rd_ready),
        .cmd_data              (cmd_rd_data),
        .rsp_valid             (rsp_wr_valid),
        .rsp_ready             (rsp_wr_ready),
        .rsp_data              (rsp_wr_data),
        .bus_valid             (bus_valid),
        .bus_ready             (bus_ready),
        .bus_write             (bus_write),
        .bus_addr              (bus_addr),
        .bus_wdata             (bus_wdata),
        .bus_rdata_valid       (bus_rdata_valid),
        .bus_rdata             (bus_rdata),
        .sram_req_valid        (req_valid),
        .sram_req_ready        (req_ready),
        .sram_req_write        (req_write),
        .sram_req_addr         (req_addr),
        .sram_req_wdata        (req_wdata),
        .sram_rsp_valid        (rsp_valid),
        .sram_rsp_data         (rsp_data),
        .edit_valid            (edit_valid),
        .edit_ready            (edit_ready),
        .edit_pending          (edit_pending),
        .edit_kind             (edit_kind),
        .edit_handler          (edit_handler),
        .edit_entry            (edit_entry),
        .edit_payload          (edit_payload),
        .trace_read_valid      (trace_read_valid),
        .trace_read_ready      (trace_read_ready),
        .trace_read_data_valid (trace_read_data_valid),
        .trace_read_data       (trace_read_data),
        .unknown_opcode        (unknown_opcode),
        .command_aborted       (command_aborted),
        .command_done          (command_done),
        .register_timeout      (register_timeout)
    );

    // ---- Registers -----------------------------------------------------------------
    wire        trace_reg_valid;
    wire        trace_reg_ready;
    wire        trace_reg_write;
    wire [3:0]  trace_reg_addr;
    wire [31:0] trace_reg_wdata;
    wire        trace_reg_rdata_valid;
    wire [31:0] trace_reg_rdata;
    wire        trace_armed;
    wire        trace_capturing;
    wire        trace_done;

    dm_registers registers (
        .clk_core                (clk_core),
        .rst_core                (rst_core),
        .rst_registers           (rst_registers),
        .bus_valid               (bus_valid),
        .bus_ready               (bus_ready),
        .bus_write               (bus_write),
        .bus_addr                (bus_addr),
        .bus_wdata               (bus_wdata),
        .bus_rdata_valid         (bus_rdata_valid),
        .bus_rdata               (bus_rdata),
        .reg_valid               (reg_valid),
        .reg_ready               (reg_ready),
        .reg_write               (reg_write),
        .reg_addr                (reg_addr),
        .reg_wdata               (reg_wdata),
        .reg_rdata_valid         (reg_rdata_valid),
        .reg_rdata               (reg_rdata),
        .binding_reg_valid       (binding_reg_valid),
        .binding_reg_ready       (binding_reg_ready),
        .binding_reg_write       (binding_reg_write),
        .binding_reg_addr        (binding_reg_addr),
        .binding_reg_wdata       (binding_reg_wdata),
        .binding_reg_rdata_valid (binding_reg_rdata_valid),
        .binding_reg_rdata       (binding_reg_rdata),
        .core_reg_valid          (core_reg_valid),
        .core_reg_ready          (core_reg_ready),
        .core_reg_write          (core_reg_write),
        .core_reg_addr           (core_reg_addr),
        .core_reg_wdata          (core_reg_wdata),
        .core_reg_rdata_valid    (core_reg_rdata_valid),
        .core_reg_rdata          (core_reg_rdata),
        .trace_reg_valid         (trace_reg_valid),
        .trace_reg_ready         (trace_reg_ready),
        .trace_reg_write         (trace_reg_write),
        .trace_reg_addr          (trace_reg_addr),
        .trace_reg_wdata         (trace_reg_wdata),
        .trace_reg_rdata_valid   (trace_reg_rdata_valid),
        .trace_reg_rdata         (trace_reg_rdata),
        .trace_armed             (trace_armed),
        .trace_capturing         (trace_capturing),
        .trace_done              (trace_done),
        .rx_trained              (rx_trained),
        .resend_request          (resend_request),
        .rx_clock_lost           (rx_clock_lost),
        .reset_busy              (reset_busy),
        .crc_errors              (crc_errors),
        .frame_errors            (frame_errors),
        .sequence_errors         (sequence_errors),
        .retrains                (retrains),
        .accepted_count          (accepted_count),
        .header_credit           (header_credit),
        .unknown_opcode          (unknown_opcode),
        .command_aborted         (command_aborted),
        .command_done            (command_done),
        .register_timeout        (register_timeout),
        .default_binding         (default_binding),
        .link_epoch              (link_epoch),
        .credit_epoch            (credit_epoch),
        .reset_request           (reset_request)
    );

    // ---- Trace -------------------------------------------------------------------
    dm_trace #(
        .DEPTH           (TRACE_DEPTH)
    ) trace (
        .clk_core        (clk_core),
        .rst_registers   (rst_registers),
        .trace_valid     (trace_valid),
        .trace_data      (trace_data),
        .reg_valid       (trace_reg_valid),
        .reg_ready       (trace_reg_ready),
        .reg_write       (trace_reg_write),
        .reg_addr        (trace_reg_addr),
        .reg_wdata       (trace_reg_wdata),
        .reg_rdata_valid (trace_reg_rdata_valid),
        .reg_rdata       (trace_reg_rdata),
        .read_valid      (trace_read_valid),
        .read_ready      (trace_read_ready),
        .read_data_valid (trace_read_data_valid),
        .read_data       (trace_read_data),
        .armed           (trace_armed),
        .capturing       (trace_capturing),
        .done            (trace_done)
    );

endmodule
