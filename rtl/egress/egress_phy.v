// ============================================================================
// egress_phy.v
// Egress data lanes and forwarded clock
// ============================================================================

module egress_phy (
    input               rst_power,
    input               clk_tx_edge,
    input               clk_tx,
    input               rst_tx,
    input  [15:0]       tx_half,
    output [3:0]        tx_data_p,
    output              tx_clk_p
);

    // ---- Gearbox reset -----------------------------------------------------
    wire lane_reset;

    reset_gate lane_reset_sync (
        .clk         (clk_tx),
        .rst_power   (rst_power),
        .rst_request (rst_tx),
        .rst_out     (lane_reset)
    );

    // ---- Data lanes --------------------------------------------------------
    // Lane l sends bits 4l+3 down to 4l, and the gearbox sends data[0] first.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            lvds_output_x2 serializer (
                .eclk (clk_tx_edge),
                .sclk (clk_tx),
                .rst  (lane_reset),
                .data ({tx_half[4*lane], tx_half[4*lane+1],
                        tx_half[4*lane+2], tx_half[4*lane+3]}),
                .pad  (tx_data_p[lane])
            );
        end
    endgenerate

    // ---- Forwarded clock ---------------------------------------------------
    // A fixed 1010 pattern on the same edge clock gives a 300 MHz clock whose
    // edges coincide with the data edges. The receiver moves its own sample
    // point to the middle of the eye in training. The gearbox is never reset,
    // so the clock keeps running through a tx reset.
    lvds_output_x2 clock_lane (
        .eclk (clk_tx_edge),
        .sclk (clk_tx),
        .rst  (1'b0),
        .data (4'b0101),
        .pad  (tx_clk_p)
    );

endmodule
