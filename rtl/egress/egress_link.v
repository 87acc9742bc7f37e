// ============================================================================
// egress_link.v
// Egress LVDS link and event bridge
// ============================================================================

module egress_link (
    output [3:0]        tx_data_p,
    output              tx_clk_p,

    input               rst_power,
    input               clk_tx_edge,
    input               clk_tx,
    input               rst_tx,

    input               clk_core,
    input               rst_core,

    input               event_valid,
    output              event_ready,
    input  [255:0]      event_data,
    input  [3:0]        event_queue,

    input               rx_trained,
    input               resend_request,
    input  [31:0]       accepted_count,
    input  [31:0]       header_credit,
    input  [7:0]        link_epoch,
    input  [7:0]        credit_epoch,

    input               ack_valid,
    input  [15:0]       ack_seq,
    input               ack_resend,

    output              bridge_empty
);

    // ---- Resets seen across domains ----------------------------------------
    // A reset of both domains at once is the only one that clears the bridge
    // pointers. It is decided once, in the core domain, so that both ends
    // agree even when the two resets overlap only briefly. The tx reset is
    // data here and clears nothing in the core domain.
    wire tx_reset_core;
    wire full_reset_core;
    wire full_reset_tx;
    wire core_reset_tx;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) tx_reset_at_core (
        .clk         (clk_core),
        .rst         (rst_power),
        .data_in     (rst_tx),
        .data_out    (tx_reset_core)
    );

    sync_bit full_reset_at_core (
        .clk      (clk_core),
        .rst      (1'b0),
        .data_in  (rst_core && tx_reset_core),
        .data_out (full_reset_core)
    );

    // ---- Event bridge ------------------------------------------------------
    wire         head_valid;
    wire         head_more;
    wire         head_read;
    wire [259:0] head_data;
    wire [15:0]  head_seq;
    wire         head_commit;
    wire         old_events_sent;

    egress_bridge bridge (
        .rst_power       (rst_power),
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .full_reset_core (full_reset_core),
        .tx_reset_core   (tx_reset_core),
        .event_valid     (event_valid),
        .event_ready     (event_ready),
        .event_data      (event_data),
        .event_queue     (event_queue),
        .bridge_empty    (bridge_empty),
        .clk_tx          (clk_tx),
        .rst_tx          (rst_tx),
        .core_reset_tx   (core_reset_tx),
        .full_reset_tx   (full_reset_tx),
        .head_valid      (head_valid),
        .head_more       (head_more),
        .head_read       (head_read),
        .head_data       (head_data),
        .head_seq        (head_seq),
        .head_commit     (head_commit),
        .old_events_sent (old_events_sent),
        .ack_valid       (ack_valid),
        .ack_seq         (ack_seq),
        .ack_resend      (ack_resend)
    );

    // ---- Link status -------------------------------------------------------
    wire [81:0] status_tx;

    egress_status_crossing status_crossing (
        .rst_power      (rst_power),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .status_core    ({link_epoch, credit_epoch, resend_request, rx_trained,
                          accepted_count, header_credit}),
        .clk_tx         (clk_tx),
        .full_reset_tx  (full_reset_tx),
        .epoch_enable   (old_events_sent),
        .core_reset_tx  (core_reset_tx),
        .status_tx      (status_tx)
    );

    // ---- Framer and lanes --------------------------------------------------
    wire [15:0] tx_half;

    egress_framer framer (
        .clk_tx      (clk_tx),
        .rst_tx      (rst_tx),
        .head_valid  (head_valid),
        .head_more   (head_more),
        .head_read   (head_read),
        .head_data   (head_data),
        .head_seq    (head_seq),
        .head_commit (head_commit),
        .status      (status_tx),
        .tx_half     (tx_half)
    );

    egress_phy phy (
        .rst_power   (rst_power),
        .clk_tx_edge (clk_tx_edge),
        .clk_tx      (clk_tx),
        .rst_tx      (rst_tx),
        .tx_half     (tx_half),
        .tx_data_p   (tx_data_p),
        .tx_clk_p    (tx_clk_p)
    );

endmodule
