// ============================================================================
// fifo_reset_bridge.v
// Ordered four-phase reset of both ends of a crossing
// ============================================================================

module fifo_reset_bridge (
    input       rst_power,

    input       wr_clk,
    input       wr_rst,
    output      wr_logic_rst,
    output      wr_active,

    input       rd_clk,
    input       rd_rst,
    output      rd_mask,
    output      rd_mask_next,
    output      rd_logic_rst,
    output      rd_active
);

    // ---- Read end ----------------------------------------------------------
    // Run, mask, clear, run. The write end clears only once the read end is
    // masked, and the read end clears only once it has seen the write end in
    // reset, so no running end ever samples a pointer jump of the other.
    wire wr_request_rd;
    wire rd_request_rd;
    wire ack_rd;
    reg  mask_q;
    reg  clear_q;
    reg  cleared;

    sync_bit #(
        .WIDTH       (3),
        .RESET_VALUE (3'b111)
    ) rd_sync (
        .clk         (rd_clk),
        .rst         (rst_power),
        .data_in     ({wr_rst, rd_rst, wr_logic_rst}),
        .data_out    ({wr_request_rd, rd_request_rd, ack_rd})
    );

    wire req_rd = wr_request_rd | rd_request_rd;

    // Mask is entered only with the acknowledge low, so the acknowledge that
    // moves mask on to clear belongs to this round. clear_q drives the read
    // end's resets, and cleared is its copy for the state decode.
    always @(posedge rd_clk or posedge rst_power)
        if (rst_power) begin
            mask_q  <= 1'b1;
            clear_q <= 1'b1;
            cleared <= 1'b1;
        end else if (!mask_q) begin
            if (req_rd && !ack_rd)
                mask_q <= 1'b1;
        end else if (!cleared) begin
            if (ack_rd) begin
                clear_q <= 1'b1;
                cleared <= 1'b1;
            end
        end else if (!req_rd && ack_rd) begin
            mask_q  <= 1'b0;
            clear_q <= 1'b0;
            cleared <= 1'b0;
        end

    assign rd_mask      = mask_q;
    assign rd_mask_next = mask_q ? !(cleared && !req_rd && ack_rd) : (req_rd && !ack_rd);
    assign rd_logic_rst = clear_q;
    assign rd_active    = !mask_q && !ack_rd;

    // ---- Write end ---------------------------------------------------------
    wire mask_at_wr;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) wr_sync (
        .clk         (wr_clk),
        .rst         (rst_power),
        .data_in     (mask_q),
        .data_out    (mask_at_wr)
    );

    assign wr_logic_rst = mask_at_wr;
    assign wr_active    = !mask_at_wr;

endmodule
