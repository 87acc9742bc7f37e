// ============================================================================
// dm_top.v
// Dispatch matcher top level
// ============================================================================

module dm_top (
    // ---- Ingress link (bank 7) ------------------------------------------------
    input  [7:0]  rx_data_p,
    input         rx_clk_p,

    // ---- Egress link (bank 2) -------------------------------------------------
    output [3:0]  tx_data_p,
    output        tx_clk_p,

    // ---- ZBT SRAM (banks 0 and 1) ---------------------------------------------
    output [19:0] sram_addr,
    inout  [35:0] sram_data,
    output        sram_clk,
    output        sram_we_n,
    output        sram_ce_n,
    output        sram_adv_ld,

    // ---- USB FIFO (bank 6) ----------------------------------------------------
    inout  [7:0]  usb_data,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n,
    input         usb_clk,

    // ---- Board (bank 3) -------------------------------------------------------
    input         ref_clk,
    input         reset_n,
    output [3:0]  status_led
);

    // ---- Board inputs ---------------------------------------------------------

    wire ref_clk_in;
    wire reset_n_in;
    wire usb_clk_in;

    io_input u_ref_clk_pad (.pad (ref_clk), .in_data (ref_clk_in));
    io_input u_reset_pad   (.pad (reset_n), .in_data (reset_n_in));
    io_input u_usb_clk_pad (.pad (usb_clk), .in_data (usb_clk_in));

    // ---- Clocks and resets ----------------------------------------------------

    wire clk_core, clk_tx_edge, clk_tx, clk_sram, clk_sram_shifted, clk_rx, clk_usb;
    wire rst_core, rst_tx, rst_sram, rst_rx, rst_usb, rst_registers;
    wire rst_power, usb_held;
    wire [4:0] reset_request;
    wire [4:0] reset_state;
    wire       rx_clock_lost;
    wire       sram_drain, sram_idle;
    wire       tx_drain;

    clock_reset u_clock_reset (
        .ref_clk          (ref_clk_in),
        .reset_n          (reset_n_in),
        .clk_core         (clk_core),
        .clk_tx_edge      (clk_tx_edge),
        .clk_tx           (clk_tx),
        .clk_sram         (clk_sram),
        .clk_sram_shifted (clk_sram_shifted),
        .clk_rx           (clk_rx),
        .clk_usb          (clk_usb),
        .usb_clk          (usb_clk_in),
        .rst_core         (rst_core),
        .rst_tx           (rst_tx),
        .rst_sram         (rst_sram),
        .rst_rx           (rst_rx),
        .rst_usb          (rst_usb),
        .rst_registers    (rst_registers),
        .rst_power        (rst_power),
        .usb_held    (usb_held),
        .reset_request    (reset_request),
        .rx_clock_lost    (rx_clock_lost),
        .sram_drain       (sram_drain),
        .sram_idle        (sram_idle),
        .tx_drain         (tx_drain),
        .reset_state      (reset_state)
    );

    // ---- Ingress link and header bridge ---------------------------------------

    wire         hdr_available, hdr_rd_en, hdr_release;
    wire [2:0]   hdr_rd_row;
    wire [63:0]  hdr_rd_data;
    wire [255:0] queue_credit;
    wire [7:0]   queue_credit_epoch;
    wire         queue_credit_update;
    wire         rx_trained, resend_request;
    wire [31:0]  accepted_count, header_credit;
    wire [15:0]  crc_errors, frame_errors, sequence_errors, retrains;
    wire [7:0]   link_epoch, credit_epoch;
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

    // ---- Host bridge, registers and trace -------------------------------------

    wire         unit_reg_valid, unit_reg_write;
    wire [15:0]  unit_reg_addr;
    wire [31:0]  unit_reg_wdata;
    wire         unit_reg_ready, unit_reg_rdata_valid;
    wire [31:0]  unit_reg_rdata;

    wire         binding_reg_valid, binding_reg_write, binding_reg_ready, binding_reg_rdata_valid;
    wire [15:0]  binding_reg_addr;
    wire [31:0]  binding_reg_wdata, binding_reg_rdata;
    wire         core_reg_valid, core_reg_write, core_reg_ready, core_reg_rdata_valid;
    wire [15:0]  core_reg_addr;
    wire [31:0]  core_reg_wdata, core_reg_rdata;

    wire         host_req_valid, host_req_ready, host_req_write, host_rsp_valid;
    wire [19:0]  host_req_addr;
    wire [35:0]  host_req_wdata, host_rsp_data;

    wire         edit_valid, edit_ready, edit_pending;
    wire [2:0]   edit_kind;
    wire [8:0]   edit_handler;
    wire [17:0]  edit_entry;
    wire [107:0] edit_payload;

    wire         trace_valid;
    wire [63:0]  trace_data;
    wire [26:0]  default_binding;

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
        .reg_valid               (unit_reg_valid),
        .reg_ready               (unit_reg_ready),
        .reg_write               (unit_reg_write),
        .reg_addr                (unit_reg_addr),
        .reg_wdata               (unit_reg_wdata),
        .reg_rdata_valid         (unit_reg_rdata_valid),
        .reg_rdata               (unit_reg_rdata),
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
        .req_valid               (host_req_valid),
        .req_ready               (host_req_ready),
        .req_write               (host_req_write),
        .req_addr                (host_req_addr),
        .req_wdata               (host_req_wdata),
        .rsp_valid               (host_rsp_valid),
        .rsp_data                (host_rsp_data),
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

    // ---- Unit register window -------------------------------------------------
    // The event-queue registers sit at 0x0100 to 0x013F. Any other address of the
    // window reads as 0 and drops writes, so a stray access always completes.

    wire eventq_selected = unit_reg_addr[15:6] == 10'h004;

    wire         eventq_reg_ready, eventq_reg_rdata_valid;
    wire [31:0]  eventq_reg_rdata;
    reg          stray_rdata_valid;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            stray_rdata_valid <= 1'b0;
        else
            stray_rdata_valid <= unit_reg_valid && !eventq_selected && !unit_reg_write;

    assign unit_reg_ready       = eventq_selected ? eventq_reg_ready : 1'b1;
    assign unit_reg_rdata_valid = eventq_reg_rdata_valid || stray_rdata_valid;
    assign unit_reg_rdata       = eventq_reg_rdata_valid ? eventq_reg_rdata : 32'd0;

    // ---- Match core -----------------------------------------------------------

    wire [8:0]     core_req_valid, core_req_ready, core_req_write, core_rsp_valid;
    wire [9*20-1:0] core_req_addr;
    wire [9*36-1:0] core_req_wdata, core_rsp_data;
    wire [15:0]    write_accepted_count;

    wire           core_event_valid, core_event_ready;
    wire [255:0]   event_data;
    wire [3:0]     event_queue;
    wire           egress_event_ready;

    // Events stop at the tx bridge while it drains for a tx reset.
    assign core_event_ready = egress_event_ready && !tx_drain;

    matcher_core u_core (
        .clk_core               (clk_core),
        .rst_core               (rst_core),
        .hdr_available          (hdr_available),
        .hdr_rd_en              (hdr_rd_en),
        .hdr_rd_row             (hdr_rd_row),
        .hdr_rd_data            (hdr_rd_data),
        .hdr_release            (hdr_release),
        .edit_valid             (edit_valid),
        .edit_ready             (edit_ready),
        .edit_pending           (edit_pending),
        .edit_kind              (edit_kind),
        .edit_handler           (edit_handler),
        .edit_entry             (edit_entry),
        .edit_payload           (edit_payload),
        .sram_req_valid         (core_req_valid),
        .sram_req_ready         (core_req_ready),
        .sram_req_write         (core_req_write),
        .sram_req_addr          (core_req_addr),
        .sram_req_wdata         (core_req_wdata),
        .sram_rsp_valid         (core_rsp_valid),
        .sram_rsp_data          (core_rsp_data),
        .write_accepted_count   (write_accepted_count),
        .event_valid            (core_event_valid),
        .event_ready            (core_event_ready),
        .event_data             (event_data),
        .event_queue            (event_queue),
        .queue_credit           (queue_credit),
        .queue_credit_epoch     (queue_credit_epoch),
        .queue_credit_update    (queue_credit_update),
        .credit_epoch           (credit_epoch),
        .default_binding        (default_binding),
        .trace_valid            (trace_valid),
        .trace_data             (trace_data),
        .core_reg_valid         (core_reg_valid),
        .core_reg_write         (core_reg_write),
        .core_reg_addr          (core_reg_addr),
        .core_reg_wdata         (core_reg_wdata),
        .core_reg_ready         (core_reg_ready),
        .core_reg_rdata_valid   (core_reg_rdata_valid),
        .core_reg_rdata         (core_reg_rdata),
        .binding_reg_valid      (binding_reg_valid),
        .binding_reg_write      (binding_reg_write),
        .binding_reg_addr       (binding_reg_addr),
        .binding_reg_wdata      (binding_reg_wdata),
        .binding_reg_ready      (binding_reg_ready),
        .binding_reg_rdata_valid(binding_reg_rdata_valid),
        .binding_reg_rdata      (binding_reg_rdata),
        .eventq_reg_valid       (unit_reg_valid && eventq_selected),
        .eventq_reg_write       (unit_reg_write),
        .eventq_reg_addr        (unit_reg_addr),
        .eventq_reg_wdata       (unit_reg_wdata),
        .eventq_reg_ready       (eventq_reg_ready),
        .eventq_reg_rdata_valid (eventq_reg_rdata_valid),
        .eventq_reg_rdata       (eventq_reg_rdata)
    );

    // ---- SRAM controller --------------------------------------------------------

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
        .req_valid            ({host_req_valid, core_req_valid}),
        .req_ready            ({host_req_ready, core_req_ready}),
        .req_write            ({host_req_write, core_req_write}),
        .req_addr             ({host_req_addr, core_req_addr}),
        .req_wdata            ({host_req_wdata, core_req_wdata}),
        .rsp_valid            ({host_rsp_valid, core_rsp_valid}),
        .rsp_data             ({host_rsp_data, core_rsp_data}),
        .write_accepted_count (write_accepted_count),
        .idle                 (sram_idle),
        .drain_request        (sram_drain)
    );

    // ---- Egress link and event bridge -------------------------------------------

    egress_link u_egress (
        .tx_data_p      (tx_data_p),
        .tx_clk_p       (tx_clk_p),
        .clk_tx_edge    (clk_tx_edge),
        .rst_power      (rst_power),
        .clk_tx         (clk_tx),
        .rst_tx         (rst_tx),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .event_valid    (core_event_valid && !tx_drain),
        .event_ready    (egress_event_ready),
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
        .bridge_empty   ()
    );

    // ---- Status LEDs ------------------------------------------------------------

    reg [24:0] heartbeat;

    always @(posedge clk_core or posedge rst_registers)
        if (rst_registers)
            heartbeat <= 25'd0;
        else
            heartbeat <= heartbeat + 25'd1;

    io_output #(
        .WIDTH (4)
    ) u_status_pads (
        .out_data ({heartbeat[24], |reset_state, resend_request, rx_trained}),
        .pad      (status_led)
    );

endmodule
