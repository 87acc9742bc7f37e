// ============================================================================
// word_egress.v
// Word-level egress PHY model for full-length runs
// ============================================================================

`timescale 1ns/1ps

// ---- Egress lanes ----------------------------------------------------------
// The framer's half-word goes to the far end one tx clock later, as through
// the gearboxes, and the pins stay low.
module egress_phy (
    input               rst_power,
    input               clk_tx_edge,
    input               clk_tx,
    input               rst_tx,
    input  [15:0]       tx_half,
    output [3:0]        tx_data_p,
    output              tx_clk_p
);

    wire lane_reset;

    reset_gate lane_reset_sync (
        .clk         (clk_tx),
        .rst_power   (rst_power),
        .rst_request (rst_tx),
        .rst_out     (lane_reset)
    );

    reg [15:0] half = 16'd0;

    always @(posedge clk_tx or posedge lane_reset)
        if (lane_reset)
            half <= 16'd0;
        else
            half <= tx_half;

    assign tx_data_p = 4'd0;
    assign tx_clk_p  = 1'b0;

endmodule
