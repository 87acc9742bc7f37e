// ============================================================================
// egress_status_crossing.v
// Link status bundle from the core to the tx clock
// ============================================================================

module egress_status_crossing (
    input               rst_power,
    input               clk_core,
    input               rst_core,
    input  [81:0]       status_core,

    input               clk_tx,
    input               full_reset_tx,
    input               epoch_enable,
    output              core_reset_tx,
    output reg [81:0]   status_tx
);

    // ---- Joint reset -------------------------------------------------------
    wire core_reset;
    wire core_active;
    wire tx_reset;
    wire tx_active;

    // The mask outputs serve FIFO read ends, not this crossing.
    /* verilator lint_off UNUSEDSIGNAL */
    wire tx_mask;
    wire mask_next;
    /* verilator lint_on UNUSEDSIGNAL */

    fifo_reset_bridge ends (
        .rst_power    (rst_power),
        .wr_clk       (clk_core),
        .wr_rst       (rst_core),
        .wr_logic_rst (core_reset),
        .wr_active    (core_active),
        .rd_clk       (clk_tx),
        .rd_rst       (1'b0),
        .rd_mask      (tx_mask),
        .rd_mask_next (mask_next),
        .rd_logic_rst (tx_reset),
        .rd_active    (tx_active)
    );

    assign core_reset_tx = tx_reset;

    // ---- Core side ---------------------------------------------------------
    // The bundle is loaded and the request toggled on the same edge, and the
    // bundle then holds until the acknowledge returns, so the tx side always
    // takes one coherent sample. A new sample is offered as soon as the last
    // one is taken, so a lost or stale sample heals within one round trip.
    reg         request;
    reg  [81:0] bundle;
    wire        acknowledge_core;

    always @(posedge clk_core or posedge core_reset)
        if (core_reset) begin
            request <= 1'b0;
            bundle  <= 82'd0;
        end else if (core_active && request == acknowledge_core) begin
            request <= ~request;
            bundle  <= status_core;
        end

    // ---- Tx side -----------------------------------------------------------
    wire request_tx;
    reg  acknowledge;
    wire take = (request_tx != acknowledge) && tx_active;

    sync_bit request_sync (
        .clk      (clk_tx),
        .rst      (tx_reset),
        .data_in  (request),
        .data_out (request_tx)
    );

    always @(posedge clk_tx or posedge tx_reset)
        if (tx_reset)
            acknowledge <= 1'b0;
        else if (take)
            acknowledge <= request_tx;

    // After a core reset alone the credit epoch field keeps its old value
    // until the events from before the reset are acknowledged, because the
    // far end restarts its queue counts on a new credit epoch. Every other
    // field is still taken, so the generator sees rx trained and the resend
    // request while the old events wait for a retrained ingress link.
    always @(posedge clk_tx or posedge full_reset_tx)
        if (full_reset_tx) begin
            status_tx <= 82'd0;
        end else if (take) begin
            status_tx[81:74] <= bundle[81:74];
            status_tx[65:0]  <= bundle[65:0];
            if (epoch_enable)
                status_tx[73:66] <= bundle[73:66];
        end

    sync_bit acknowledge_sync (
        .clk      (clk_core),
        .rst      (core_reset),
        .data_in  (acknowledge),
        .data_out (acknowledge_core)
    );

endmodule
