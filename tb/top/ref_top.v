// ============================================================================
// ref_top.v
// Testbench self-test top with a sequential reference core
// ============================================================================

// This dm_top takes every unit from rtl/ except the engines and the sequencer,
// which are replaced by ref_sequencer, a behavioural matcher that takes one
// item at a time. It exists so that the testbench can be shown to pass a
// correct design, and it is never synthesized.

`timescale 1ns/1ps

module dm_top (
    input   [7:0]   rx_data_p,
    input           rx_clk_p,
    output  [3:0]   tx_data_p,
    output          tx_clk_p,
    output  [19:0]  sram_addr,
    inout   [35:0]  sram_data,
    output          sram_clk,
    output          sram_we_n,
    output          sram_ce_n,
    output          sram_adv_ld,
    inout   [7:0]   usb_data,
    input           usb_rxf_n,
    input           usb_txe_n,
    output          usb_rd_n,
    output          usb_wr_n,
    output          usb_oe_n,
    output          usb_siwu_n,
    input           usb_clk,
    input           ref_clk,
    input           reset_n,
    output  [3:0]   status_led
);

    // ---- Clocks and resets ------------------------------------------------------
    wire       clk_core, clk_tx_edge, clk_tx, clk_sram, clk_sram_shifted, clk_rx, clk_usb;
    wire       rst_core, rst_tx, rst_sram, rst_rx, rst_usb;
    wire       rst_power, usb_held;
    wire [4:0] reset_request;
    wire [4:0] reset_state;
    wire       rx_clock_lost;
    wire       sram_drain, sram_idle, tx_drain, tx_bridge_empty;

    clock_reset u_clock_reset (
        .ref_clk          (ref_clk),
        .reset_n          (reset_n),
        .clk_core         (clk_core),
        .clk_tx_edge      (clk_tx_edge),
        .clk_tx           (clk_tx),
        .clk_sram         (clk_sram),
        .clk_sram_shifted (clk_sram_shifted),
        .clk_rx           (clk_rx),
        .clk_usb          (clk_usb),
        .usb_clk          (usb_clk),
        .rst_core         (rst_core),
        .rst_tx           (rst_tx),
        .rst_sram         (rst_sram),
        .rst_rx           (rst_rx),
        .rst_usb          (rst_usb),
        .rst_power        (rst_power),
        .usb_held    (usb_held),
        .reset_request    (reset_request),
        .rx_clock_lost    (rx_clock_lost),
        .sram_drain       (sram_drain),
        .sram_idle        (sram_idle),
        .tx_drain         (tx_drain),
        .reset_state      (reset_state)
    );

    wire rst_registers;

    sync_reset u_registers_reset (
        .clk     (clk_core),
        .rst_in  (!reset_n),
        .rst_out (rst_registers)
    );

    // ---- Ingress ------------------------------------------------------------------
    wire         hdr_available, hdr_rd_en, hdr_release;
    wire [2:0]   hdr_rd_row;
    wire [63:0]  hdr_rd_data;
    wire [255:0] queue_credit;
    wire [7:0]   queue_credit_epoch;
    wire         queue_credit_update;
    wire         rx_trained, resend_request;
    wire [31:0]  accepted_count, header_credit;
    wire [7:0]   link_epoch, credit_epoch;
    wire [15:0]  crc_errors, frame_errors, sequence_errors, retrains;
    wire         event_ack_valid, event_ack_resend;
    wire [15:0]  event_ack_seq;

    ingress_link u_ingress (
        .rx_data_p           (rx_data_p),
        .rx_clk_p            (rx_clk_p),
        .rst_power           (rst_power),
        .clk_rx              (clk_rx),
        .rst_rx              (rst_rx),
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .hdr_available       (hdr_available),
        .hdr_rd_en           (hdr_rd_en),
        .hdr_rd_row          (hdr_rd_row),
        .hdr_rd_data         (hdr_rd_data),
        .hdr_release         (hdr_release),
        .queue_credit        (queue_credit),
        .queue_credit_epoch  (queue_credit_epoch),
        .queue_credit_update (queue_credit_update),
        .rx_trained          (rx_trained),
        .resend_request      (resend_request),
        .accepted_count      (accepted_count),
        .header_credit       (header_credit),
        .link_epoch          (link_epoch),
        .crc_errors          (crc_errors),
        .frame_errors        (frame_errors),
        .sequence_errors     (sequence_errors),
        .retrains            (retrains),
        .rx_clock_lost       (rx_clock_lost),
        .clk_tx              (clk_tx),
        .rst_tx              (rst_tx),
        .event_ack_valid     (event_ack_valid),
        .event_ack_seq       (event_ack_seq),
        .event_ack_resend    (event_ack_resend)
    );

    // ---- Egress -------------------------------------------------------------------
    wire         event_valid, event_ready;
    wire [255:0] event_data;
    wire [3:0]   event_queue;

    egress_link u_egress (
        .tx_data_p      (tx_data_p),
        .tx_clk_p       (tx_clk_p),
        .rst_power      (rst_power),
        .clk_tx_edge    (clk_tx_edge),
        .clk_tx         (clk_tx),
        .rst_tx         (rst_tx),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .event_valid    (event_valid && !tx_drain),
        .event_ready    (event_ready),
        .event_data     (event_data),
        .event_queue    (event_queue),
        .rx_trained     (rx_trained),
        .resend_request (resend_request),
        .accepted_count (accepted_count),
        .header_credit  (header_credit),
        .link_epoch     (link_epoch),
        .credit_epoch   (credit_epoch),
        .ack_valid      (event_ack_valid),
        .ack_seq        (event_ack_seq),
        .ack_resend     (event_ack_resend),
        .bridge_empty   (tx_bridge_empty)
    );

    // ---- SRAM controller --------------------------------------------------------------
    wire [9:0]      sram_req_valid, sram_req_ready, sram_req_write, sram_rsp_valid;
    wire [10*20-1:0] sram_req_addr;
    wire [10*36-1:0] sram_req_wdata, sram_rsp_data;
    wire [15:0]     write_accepted_count;

    sram_controller u_sram (
        .sram_addr            (sram_addr),
        .sram_data            (sram_data),
        .sram_clk             (sram_clk),
        .sram_we_n            (sram_we_n),
        .sram_ce_n            (sram_ce_n),
        .sram_adv_ld          (sram_adv_ld),
        .clk_sram             (clk_sram),
        .clk_sram_shifted     (clk_sram_shifted),
        .rst_power            (rst_power),
        .rst_sram             (rst_sram),
        .clk_core             (clk_core),
        .rst_core             (rst_core),
        .req_valid            (sram_req_valid),
        .req_ready            (sram_req_ready),
        .req_write            (sram_req_write),
        .req_addr             (sram_req_addr),
        .req_wdata            (sram_req_wdata),
        .rsp_valid            (sram_rsp_valid),
        .rsp_data             (sram_rsp_data),
        .write_accepted_count (write_accepted_count),
        .idle                 (sram_idle),
        .drain_request        (sram_drain)
    );

    // ---- Host bridge ------------------------------------------------------------------
    wire         window_valid, window_write;
    wire [15:0]  window_addr;
    wire [31:0]  window_wdata;
    reg          window_rdata_valid;
    wire         binding_reg_valid, binding_reg_ready, binding_reg_write, binding_reg_rdata_valid;
    wire [15:0]  binding_reg_addr;
    wire [31:0]  binding_reg_wdata, binding_reg_rdata;
    wire         core_reg_valid, core_reg_ready, core_reg_write, core_reg_rdata_valid;
    wire [15:0]  core_reg_addr;
    wire [31:0]  core_reg_wdata, core_reg_rdata;
    wire         edit_valid, edit_ready, edit_pending;
    wire [2:0]   edit_kind;
    wire [8:0]   edit_handler;
    wire [17:0]  edit_entry;
    wire [107:0] edit_payload;
    wire         trace_valid;
    wire [63:0]  trace_data;
    wire [26:0]  default_binding;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            window_rdata_valid <= 1'b0;
        else
            window_rdata_valid <= window_valid && !window_write;

    host_bridge u_host (
        .rst_power               (rst_power),
        .clk_usb                 (clk_usb),
        .rst_usb                 (rst_usb),
        .usb_held           (usb_held),
        .usb_data                (usb_data),
        .usb_rxf_n               (usb_rxf_n),
        .usb_txe_n               (usb_txe_n),
        .usb_rd_n                (usb_rd_n),
        .usb_wr_n                (usb_wr_n),
        .usb_oe_n                (usb_oe_n),
        .usb_siwu_n              (usb_siwu_n),
        .clk_core                (clk_core),
        .rst_core                (rst_core),
        .rst_registers           (rst_registers),
        .reg_valid               (window_valid),
        .reg_ready               (1'b1),
        .reg_write               (window_write),
        .reg_addr                (window_addr),
        .reg_wdata               (window_wdata),
        .reg_rdata_valid         (window_rdata_valid),
        .reg_rdata               (32'd0),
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
        .req_valid               (sram_req_valid[9]),
        .req_ready               (sram_req_ready[9]),
        .req_write               (sram_req_write[9]),
        .req_addr                (sram_req_addr[9*20 +: 20]),
        .req_wdata               (sram_req_wdata[9*36 +: 36]),
        .rsp_valid               (sram_rsp_valid[9]),
        .rsp_data                (sram_rsp_data[9*36 +: 36]),
        .edit_valid              (edit_valid),
        .edit_ready              (edit_ready),
        .edit_pending            (edit_pending),
        .edit_kind               (edit_kind),
        .edit_handler            (edit_handler),
        .edit_entry              (edit_entry),
        .edit_payload            (edit_payload),
        .trace_valid             (trace_valid),
        .trace_data              (trace_data),
        .reset_request           (reset_request),
        .reset_busy              (reset_state),
        .rx_trained              (rx_trained),
        .resend_request          (resend_request),
        .rx_clock_lost           (rx_clock_lost),
        .crc_errors              (crc_errors),
        .frame_errors            (frame_errors),
        .sequence_errors         (sequence_errors),
        .retrains                (retrains),
        .accepted_count          (accepted_count),
        .header_credit           (header_credit),
        .default_binding         (default_binding),
        .link_epoch              (link_epoch),
        .credit_epoch            (credit_epoch)
    );

    // ---- Core ---------------------------------------------------------------------------
    ref_core u_core (
        .clk_core                (clk_core),
        .rst_core                (rst_core),
        .hdr_available           (hdr_available),
        .hdr_rd_en               (hdr_rd_en),
        .hdr_rd_row              (hdr_rd_row),
        .hdr_rd_data             (hdr_rd_data),
        .hdr_release             (hdr_release),
        .edit_valid              (edit_valid),
        .edit_ready              (edit_ready),
        .edit_pending            (edit_pending),
        .edit_kind               (edit_kind),
        .edit_handler            (edit_handler),
        .edit_entry              (edit_entry),
        .edit_payload            (edit_payload),
        .sram_req_valid          (sram_req_valid[8:0]),
        .sram_req_ready          (sram_req_ready[8:0]),
        .sram_req_write          (sram_req_write[8:0]),
        .sram_req_addr           (sram_req_addr[9*20-1:0]),
        .sram_req_wdata          (sram_req_wdata[9*36-1:0]),
        .sram_rsp_valid          (sram_rsp_valid[8:0]),
        .sram_rsp_data           (sram_rsp_data[9*36-1:0]),
        .write_accepted_count    (write_accepted_count),
        .event_valid             (event_valid),
        .event_ready             (event_ready && !tx_drain),
        .event_data              (event_data),
        .event_queue             (event_queue),
        .queue_credit            (queue_credit),
        .queue_credit_epoch      (queue_credit_epoch),
        .queue_credit_update     (queue_credit_update),
        .credit_epoch            (credit_epoch),
        .default_binding         (default_binding),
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
        .trace_valid             (trace_valid),
        .trace_data              (trace_data)
    );

    assign status_led = {rx_clock_lost, rst_core, tx_bridge_empty, rx_trained};

endmodule

// ============================================================================
// Reference core: real parser, binding and event queues around ref_sequencer
// ============================================================================

module ref_core (
    input            clk_core,
    input            rst_core,
    input            hdr_available,
    output           hdr_rd_en,
    output [2:0]     hdr_rd_row,
    input  [63:0]    hdr_rd_data,
    output           hdr_release,
    input            edit_valid,
    output           edit_ready,
    output           edit_pending,
    input  [2:0]     edit_kind,
    input  [8:0]     edit_handler,
    input  [17:0]    edit_entry,
    input  [107:0]   edit_payload,
    output [8:0]     sram_req_valid,
    input  [8:0]     sram_req_ready,
    output [8:0]     sram_req_write,
    output [9*20-1:0] sram_req_addr,
    output [9*36-1:0] sram_req_wdata,
    input  [8:0]     sram_rsp_valid,
    input  [9*36-1:0] sram_rsp_data,
    input  [15:0]    write_accepted_count,
    output           event_valid,
    input            event_ready,
    output [255:0]   event_data,
    output [3:0]     event_queue,
    input  [255:0]   queue_credit,
    input  [7:0]     queue_credit_epoch,
    input            queue_credit_update,
    input  [7:0]     credit_epoch,
    input  [26:0]    default_binding,
    input            binding_reg_valid,
    output           binding_reg_ready,
    input            binding_reg_write,
    input  [15:0]    binding_reg_addr,
    input  [31:0]    binding_reg_wdata,
    output           binding_reg_rdata_valid,
    output [31:0]    binding_reg_rdata,
    input            core_reg_valid,
    output           core_reg_ready,
    input            core_reg_write,
    input  [15:0]    core_reg_addr,
    input  [31:0]    core_reg_wdata,
    output reg       core_reg_rdata_valid,
    output reg [31:0] core_reg_rdata,
    output           trace_valid,
    output [63:0]    trace_data
);

    wire          item_valid, item_ready;
    wire [15:0]   item_seq, item_handler, item_source, item_length;
    wire [2:0]    item_kind;
    wire [31:0]   item_header, item_offset;
    wire [7:0]    item_type, item_flags;
    wire [23:0]   item_match;
    wire [71:0]   item_row;
    wire [17:0]   item_entry;
    wire [107:0]  item_payload;
    wire [15:0]   item_start_commit, item_start_accepted;
    wire [15:0]   commit_count;
    wire          free_valid;
    wire [17:0]   free_entry;
    wire          hdl_wr_en;
    wire [8:0]    hdl_wr_index;
    wire [71:0]   hdl_wr_data, hdl_wr_mask;
    wire          hdl_rd_valid, hdl_rd_ready, hdl_rd_row_valid;
    wire [8:0]    hdl_rd_index;
    wire [71:0]   hdl_rd_row;
    wire          host_hdl_valid, host_hdl_ready, host_hdl_row_valid;
    wire [71:0]   host_hdl_row;
    wire [31:0]   parser_headers, parser_edits, reuse_hold_cycles;
    wire          free_table_overflow;
    reg  [8:0]    host_hdl_index;
    reg  [1:0]    host_word;
    reg           host_pending;
    reg           host_read_wait;

    parser u_parser (
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .hdr_available       (hdr_available),
        .hdr_rd_en           (hdr_rd_en),
        .hdr_rd_row          (hdr_rd_row),
        .hdr_rd_data         (hdr_rd_data),
        .hdr_release         (hdr_release),
        .edit_valid          (edit_valid),
        .edit_ready          (edit_ready),
        .edit_pending        (edit_pending),
        .edit_kind           (edit_kind),
        .edit_handler        (edit_handler),
        .edit_entry          (edit_entry),
        .edit_payload        (edit_payload),
        .commit_count        (commit_count),
        .accepted_count      (write_accepted_count),
        .free_valid          (free_valid),
        .free_entry          (free_entry),
        .hdl_wr_en           (hdl_wr_en),
        .hdl_wr_index        (hdl_wr_index),
        .hdl_wr_data         (hdl_wr_data),
        .hdl_wr_mask         (hdl_wr_mask),
        .hdl_rd_valid        (hdl_rd_valid),
        .hdl_rd_ready        (hdl_rd_ready),
        .hdl_rd_index        (hdl_rd_index),
        .hdl_rd_row_valid    (hdl_rd_row_valid),
        .hdl_rd_row          (hdl_rd_row),
        .host_hdl_valid      (host_hdl_valid),
        .host_hdl_ready      (host_hdl_ready),
        .host_hdl_index      (host_hdl_index),
        .host_hdl_row_valid  (host_hdl_row_valid),
        .host_hdl_row        (host_hdl_row),
        .item_valid          (item_valid),
        .item_ready          (item_ready),
        .item_seq            (item_seq),
        .item_kind           (item_kind),
        .item_header         (item_header),
        .item_type           (item_type),
        .item_handler        (item_handler),
        .item_match          (item_match),
        .item_source         (item_source),
        .item_length         (item_length),
        .item_offset         (item_offset),
        .item_flags          (item_flags),
        .item_row            (item_row),
        .item_entry          (item_entry),
        .item_payload        (item_payload),
        .item_start_commit   (item_start_commit),
        .item_start_accepted (item_start_accepted),
        .header_count        (parser_headers),
        .edit_count          (parser_edits),
        .reuse_hold_cycles   (reuse_hold_cycles),
        .free_table_overflow (free_table_overflow)
    );

    // ---- Core registers: handler rows through the parser's host port ----------------

    assign host_hdl_valid = host_pending;
    assign core_reg_ready = !host_pending && !host_read_wait;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            host_pending         <= 1'b0;
            host_read_wait       <= 1'b0;
            core_reg_rdata_valid <= 1'b0;
            core_reg_rdata       <= 32'd0;
            host_hdl_index       <= 9'd0;
            host_word            <= 2'd0;
        end else begin
            core_reg_rdata_valid <= 1'b0;
            if (core_reg_valid && core_reg_ready && !core_reg_write) begin
                if (core_reg_addr[15:12] == 4'h2) begin
                    host_pending   <= 1'b1;
                    host_hdl_index <= core_reg_addr[10:2];
                    host_word      <= core_reg_addr[1:0];
                end else begin
                    core_reg_rdata_valid <= 1'b1;
                    core_reg_rdata       <= (core_reg_addr == 16'h0030) ? parser_headers :
                                            (core_reg_addr == 16'h0031) ? parser_edits : 32'd0;
                end
            end
            if (host_pending && host_hdl_ready) begin
                host_pending   <= 1'b0;
                host_read_wait <= 1'b1;
            end
            if (host_hdl_row_valid) begin
                host_read_wait       <= 1'b0;
                core_reg_rdata_valid <= 1'b1;
                core_reg_rdata       <= (host_word == 2'd0) ? host_hdl_row[31:0] :
                                        (host_word == 2'd1) ? host_hdl_row[63:32] :
                                        (host_word == 2'd2) ? {24'd0, host_hdl_row[71:64]} : 32'd0;
            end
        end

    // ---- Sequential matcher ------------------------------------------------------------
    wire          commit_valid, commit_ready;
    wire [31:0]   commit_header, commit_offset;
    wire [7:0]    commit_type, commit_flags;
    wire [15:0]   commit_handler, commit_source, commit_length;
    wire [23:0]   commit_match;
    wire [17:0]   commit_entry;
    wire [35:0]   commit_binding;
    wire          decision_valid;
    wire [63:0]   decision_data;

    ref_sequencer u_sequencer (
        .clk                  (clk_core),
        .rst                  (rst_core),
        .item_valid           (item_valid),
        .item_ready           (item_ready),
        .item_seq             (item_seq),
        .item_kind            (item_kind),
        .item_header          (item_header),
        .item_type            (item_type),
        .item_handler         (item_handler),
        .item_match           (item_match),
        .item_source          (item_source),
        .item_length          (item_length),
        .item_offset          (item_offset),
        .item_entry           (item_entry),
        .item_payload         (item_payload),
        .hdl_rd_valid         (hdl_rd_valid),
        .hdl_rd_ready         (hdl_rd_ready),
        .hdl_rd_index         (hdl_rd_index),
        .hdl_rd_row_valid     (hdl_rd_row_valid),
        .hdl_rd_row           (hdl_rd_row),
        .hdl_wr_en            (hdl_wr_en),
        .hdl_wr_index         (hdl_wr_index),
        .hdl_wr_data          (hdl_wr_data),
        .hdl_wr_mask          (hdl_wr_mask),
        .commit_count         (commit_count),
        .free_valid           (free_valid),
        .free_entry           (free_entry),
        .read_valid           (sram_req_valid[0]),
        .read_ready           (sram_req_ready[0]),
        .read_addr            (sram_req_addr[19:0]),
        .read_rsp_valid       (sram_rsp_valid[0]),
        .read_rsp_data        (sram_rsp_data[35:0]),
        .write_valid          (sram_req_valid[8]),
        .write_ready          (sram_req_ready[8]),
        .write_addr           (sram_req_addr[8*20 +: 20]),
        .write_data           (sram_req_wdata[8*36 +: 36]),
        .write_accepted_count (write_accepted_count),
        .default_binding      (default_binding),
        .commit_valid         (commit_valid),
        .commit_ready         (commit_ready),
        .commit_header        (commit_header),
        .commit_type          (commit_type),
        .commit_handler       (commit_handler),
        .commit_match         (commit_match),
        .commit_source        (commit_source),
        .commit_length        (commit_length),
        .commit_offset        (commit_offset),
        .commit_flags         (commit_flags),
        .commit_entry         (commit_entry),
        .commit_binding       (commit_binding),
        .trace_valid          (decision_valid),
        .trace_data           (decision_data)
    );

    assign sram_req_valid[7:1] = 7'd0;
    assign sram_req_write      = 9'b100000000;
    assign sram_req_addr[8*20-1:20]  = 140'd0;
    assign sram_req_wdata[8*36-1:0]  = 288'd0;

    // ---- Binding and event queues ---------------------------------------------------------
    wire          ev_valid, ev_ready;
    wire [255:0]  ev_data;
    wire [3:0]    ev_queue;
    wire          retry_valid, retry_ready;
    wire [63:0]   retry_data;
    wire          eventq_reg_ready, eventq_reg_rdata_valid;
    wire [31:0]   eventq_reg_rdata;

    binding u_binding (
        .clk_core                (clk_core),
        .rst_core                (rst_core),
        .commit_valid            (commit_valid),
        .commit_ready            (commit_ready),
        .commit_header           (commit_header),
        .commit_type             (commit_type),
        .commit_handler          (commit_handler),
        .commit_match            (commit_match),
        .commit_source           (commit_source),
        .commit_length           (commit_length),
        .commit_offset           (commit_offset),
        .commit_flags            (commit_flags),
        .commit_entry            (commit_entry),
        .commit_binding          (commit_binding),
        .ev_valid                (ev_valid),
        .ev_ready                (ev_ready),
        .ev_data                 (ev_data),
        .ev_queue                (ev_queue),
        .binding_reg_valid       (binding_reg_valid),
        .binding_reg_write       (binding_reg_write),
        .binding_reg_addr        (binding_reg_addr),
        .binding_reg_wdata       (binding_reg_wdata),
        .binding_reg_ready       (binding_reg_ready),
        .binding_reg_rdata_valid (binding_reg_rdata_valid),
        .binding_reg_rdata       (binding_reg_rdata)
    );

    eventq u_eventq (
        .clk_core               (clk_core),
        .rst_core               (rst_core),
        .ev_valid               (ev_valid),
        .ev_ready               (ev_ready),
        .ev_data                (ev_data),
        .ev_queue               (ev_queue),
        .event_valid            (event_valid),
        .event_ready            (event_ready),
        .event_data             (event_data),
        .event_queue            (event_queue),
        .queue_credit           (queue_credit),
        .queue_credit_epoch     (queue_credit_epoch),
        .queue_credit_update    (queue_credit_update),
        .credit_epoch           (credit_epoch),
        .trace_valid            (retry_valid),
        .trace_ready            (retry_ready),
        .trace_data             (retry_data),
        .eventq_reg_valid       (1'b0),
        .eventq_reg_write       (1'b0),
        .eventq_reg_addr        (16'd0),
        .eventq_reg_wdata       (32'd0),
        .eventq_reg_ready       (eventq_reg_ready),
        .eventq_reg_rdata_valid (eventq_reg_rdata_valid),
        .eventq_reg_rdata       (eventq_reg_rdata)
    );

    // Decision records never wait, so retry records take the cycles between them.
    assign retry_ready = !decision_valid;
    assign trace_valid = decision_valid || retry_valid;
    assign trace_data  = decision_valid ? decision_data : retry_data;

endmodule

// ============================================================================
// Reference sequencer: one item at a time, in sequence order
// ============================================================================

module ref_sequencer (
    input             clk,
    input             rst,
    input             item_valid,
    output reg        item_ready,
    input  [15:0]     item_seq,
    input  [2:0]      item_kind,
    input  [31:0]     item_header,
    input  [7:0]      item_type,
    input  [15:0]     item_handler,
    input  [23:0]     item_match,
    input  [15:0]     item_source,
    input  [15:0]     item_length,
    input  [31:0]     item_offset,
    input  [17:0]     item_entry,
    input  [107:0]    item_payload,
    output reg        hdl_rd_valid,
    input             hdl_rd_ready,
    output reg [8:0]  hdl_rd_index,
    input             hdl_rd_row_valid,
    input  [71:0]     hdl_rd_row,
    output reg        hdl_wr_en,
    output reg [8:0]  hdl_wr_index,
    output reg [71:0] hdl_wr_data,
    output [71:0]     hdl_wr_mask,
    output reg [15:0] commit_count,
    output reg        free_valid,
    output reg [17:0] free_entry,
    output reg        read_valid,
    input             read_ready,
    output reg [19:0] read_addr,
    input             read_rsp_valid,
    input  [35:0]     read_rsp_data,
    output            write_valid,
    input             write_ready,
    output reg [19:0] write_addr,
    output reg [35:0] write_data,
    input  [15:0]     write_accepted_count,
    input  [26:0]     default_binding,
    output reg        commit_valid,
    input             commit_ready,
    output reg [31:0] commit_header,
    output reg [7:0]  commit_type,
    output reg [15:0] commit_handler,
    output reg [23:0] commit_match,
    output reg [15:0] commit_source,
    output reg [15:0] commit_length,
    output reg [31:0] commit_offset,
    output reg [7:0]  commit_flags,
    output reg [17:0] commit_entry,
    output reg [35:0] commit_binding,
    output reg        trace_valid,
    output reg [63:0] trace_data
);

    assign hdl_wr_mask = {72{1'b1}};

    reg        write_valid_q;
    reg [15:0] writes_issued;

    assign write_valid = write_valid_q;

    initial begin
        item_ready    = 1'b0;
        hdl_rd_valid  = 1'b0;
        hdl_wr_en     = 1'b0;
        commit_count  = 16'd0;
        free_valid    = 1'b0;
        read_valid    = 1'b0;
        write_valid_q = 1'b0;
        writes_issued = 16'd0;
        commit_valid  = 1'b0;
        trace_valid   = 1'b0;
    end

    // ---- SRAM and table access ---------------------------------------------------------
    task sram_write;
        input [19:0] addr;
        input [35:0] data;
        begin
            write_valid_q <= 1'b1;
            write_addr    <= addr;
            write_data    <= data;
            @(posedge clk);
            while (!write_ready)
                @(posedge clk);
            write_valid_q <= 1'b0;
            writes_issued = writes_issued + 16'd1;
        end
    endtask

    // A read waits until every earlier write is in the controller's write
    // queue, from where it is forwarded to later reads.
    task sram_read;
        input  [19:0] addr;
        output [35:0] data;
        begin
            while (write_accepted_count != writes_issued)
                @(posedge clk);
            read_valid <= 1'b1;
            read_addr  <= addr;
            @(posedge clk);
            while (!read_ready)
                @(posedge clk);
            read_valid <= 1'b0;
            @(posedge clk);
            while (!read_rsp_valid)
                @(posedge clk);
            data = read_rsp_data;
        end
    endtask

    task read_row;
        input  [8:0]  index;
        output [71:0] row;
        begin
            hdl_rd_valid <= 1'b1;
            hdl_rd_index <= index;
            @(posedge clk);
            while (!hdl_rd_ready)
                @(posedge clk);
            hdl_rd_valid <= 1'b0;
            @(posedge clk);
            while (!hdl_rd_row_valid)
                @(posedge clk);
            row = hdl_rd_row;
        end
    endtask

    task write_row;
        input [8:0]  index;
        input [71:0] row;
        begin
            hdl_wr_en    <= 1'b1;
            hdl_wr_index <= index;
            hdl_wr_data  <= row;
            @(posedge clk);
            hdl_wr_en    <= 1'b0;
        end
    endtask

    task free_pulse;
        input [17:0] entry;
        begin
            free_valid <= 1'b1;
            free_entry <= entry;
            @(posedge clk);
            free_valid <= 1'b0;
        end
    endtask

    // ---- List operations ------------------------------------------------------------------
    reg [71:0] row;

    task unlink;
        input [17:0] previous;
        input [35:0] previous_word1;
        input [17:0] current;
        input [17:0] following;
        begin
            if (previous != 18'd0)
                sram_write({1'b0, previous, 1'b1}, {previous_word1[35:18], following});
            else
                row[70:53] = following;
            if (row[52:35] == current)
                row[52:35] = previous;
            free_pulse(current);
        end
    endtask

    task link_tail;
        input [17:0] entry;
        reg   [35:0] word1;
        begin
            if (row[52:35] == 18'd0) begin
                row[70:53] = entry;
            end else begin
                sram_read({1'b0, row[52:35], 1'b1}, word1);
                sram_write({1'b0, row[52:35], 1'b1}, {word1[35:18], entry});
            end
            row[52:35] = entry;
        end
    endtask

    // ---- Items ---------------------------------------------------------------------------------
    reg [15:0]  seq;
    reg [2:0]   kind;
    reg [31:0]  header;
    reg [7:0]   type_q;
    reg [15:0]  handler;
    reg [23:0]  match;
    reg [15:0]  source;
    reg [15:0]  length;
    reg [31:0]  offset;
    reg [17:0]  entry;
    reg [107:0] payload;

    reg [7:0]   flags;
    reg [17:0]  hit;
    reg [35:0]  binding_word;
    reg [17:0]  current;
    reg [17:0]  previous;
    reg [35:0]  previous_word1;
    reg [35:0]  word0;
    reg [35:0]  word1;
    reg [7:0]   compared;
    reg [23:0]  ignore;
    reg         walking;

    task process_header;
        begin
            flags = 8'h00;
            hit   = 18'd0;
            if (handler >= 16'd512) begin
                flags        = 8'h10;
                binding_word = {default_binding, 9'd0};
            end else begin
                read_row(handler[8:0], row);
                if (!row[71]) begin
                    flags        = 8'h08;
                    binding_word = {default_binding, 9'd0};
                end else begin
                    current        = row[70:53];
                    previous       = 18'd0;
                    previous_word1 = 36'd0;
                    compared       = 8'd0;
                    walking        = 1'b1;
                    while (walking) begin
                        if (current == 18'd0) begin
                            walking = 1'b0;
                        end else if (compared == row[34:27]) begin
                            flags   = 8'h04;
                            walking = 1'b0;
                        end else begin
                            sram_read({1'b0, current, 1'b0}, word0);
                            sram_read({1'b0, current, 1'b1}, word1);
                            compared = compared + 8'd1;
                            ignore   = {word0[31:24], word1[33:18]};
                            if (word0[35] && ((match ^ word0[23:0]) & ~ignore) == 24'd0) begin
                                hit     = current;
                                flags   = 8'h01;
                                walking = 1'b0;
                            end else begin
                                previous       = current;
                                previous_word1 = word1;
                                current        = word1[17:0];
                            end
                        end
                    end
                    if (hit != 18'd0) begin
                        sram_read(20'h80000 + hit, binding_word);
                        if (word0[34]) begin
                            unlink(previous, previous_word1, hit, word1[17:0]);
                            write_row(handler[8:0], row);
                            flags = 8'h03;
                        end
                    end else begin
                        binding_word = {row[26:0], 9'd0};
                    end
                end
            end

            commit_valid   <= 1'b1;
            commit_header  <= header;
            commit_type    <= type_q;
            commit_handler <= handler;
            commit_match   <= match;
            commit_source  <= source;
            commit_length  <= length;
            commit_offset  <= offset;
            commit_flags   <= flags;
            commit_entry   <= hit;
            commit_binding <= binding_word;
            @(posedge clk);
            while (!commit_ready)
                @(posedge clk);
            commit_valid <= 1'b0;
            decide(3'd0, handler, hit, flags);
        end
    endtask

    task process_edit;
        begin
            flags = 8'h01;
            hit   = entry;
            read_row(handler[8:0], row);
            case (kind)
                3'd1: begin
                    sram_write({1'b0, entry, 1'b0}, payload[107:72]);
                    sram_write({1'b0, entry, 1'b1}, {payload[71:54], 18'd0});
                    sram_write(20'h80000 + entry, payload[35:0]);
                    link_tail(entry);
                end
                3'd2: begin
                    sram_read({1'b0, entry, 1'b1}, word1);
                    sram_write({1'b0, entry, 1'b1}, {word1[35:18], 18'd0});
                    link_tail(entry);
                end
                3'd3: begin
                    current        = row[70:53];
                    previous       = 18'd0;
                    previous_word1 = 36'd0;
                    compared       = 8'd0;
                    flags          = 8'h00;
                    hit            = 18'd0;
                    while (current != 18'd0 && compared != row[34:27] && hit == 18'd0) begin
                        sram_read({1'b0, current, 1'b1}, word1);
                        compared = compared + 8'd1;
                        if (current == entry) begin
                            unlink(previous, previous_word1, current, word1[17:0]);
                            hit   = entry;
                            flags = 8'h01;
                        end else begin
                            previous       = current;
                            previous_word1 = word1;
                            current        = word1[17:0];
                        end
                    end
                end
                default: begin
                    row = payload[71:0];
                    hit = 18'd0;
                end
            endcase
            write_row(handler[8:0], row);
            decide(kind, handler, hit, flags);
        end
    endtask

    task decide;
        input [2:0]  record_kind;
        input [15:0] record_handler;
        input [17:0] record_entry;
        input [7:0]  record_flags;
        begin
            trace_valid  <= 1'b1;
            trace_data   <= {3'd0, record_kind, record_handler, record_entry, record_flags, seq};
            commit_count <= commit_count + 16'd1;
            @(posedge clk);
            trace_valid  <= 1'b0;
        end
    endtask

    always begin : run
        @(posedge clk);
        if (rst) begin
            item_ready <= 1'b0;
        end else if (item_ready && item_valid) begin
            item_ready <= 1'b0;
            seq     = item_seq;
            kind    = item_kind;
            header  = item_header;
            type_q  = item_type;
            handler = item_handler;
            match   = item_match;
            source  = item_source;
            length  = item_length;
            offset  = item_offset;
            entry   = item_entry;
            payload = item_payload;
            if (kind == 3'd0)
                process_header;
            else
                process_edit;
        end else begin
            item_ready <= 1'b1;
        end
    end

endmodule
