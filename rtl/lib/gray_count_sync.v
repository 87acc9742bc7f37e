// ============================================================================
// gray_count_sync.v
// Cumulative counter carried across clocks in Gray code
// ============================================================================

module gray_count_sync #(
    parameter WIDTH      = 8,
    parameter REGISTERED = 0
) (
    input                   src_clk,
    input                   src_rst,
    input                   src_inc,
    output [WIDTH-1:0]      src_count,

    input                   dst_clk,
    input                   dst_rst,
    output [WIDTH-1:0]      dst_count
);

    // ---- Source count ------------------------------------------------------
    // The count moves by at most one per source clock, so the registered
    // Gray word changes in one bit at a time and any sample of it is valid.
    reg [WIDTH-1:0] binary;
    reg [WIDTH-1:0] gray;

    wire [WIDTH-1:0] binary_next = binary + {{(WIDTH-1){1'b0}}, src_inc};

    always @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            binary <= {WIDTH{1'b0}};
            gray   <= {WIDTH{1'b0}};
        end else begin
            binary <= binary_next;
            gray   <= binary_next ^ (binary_next >> 1);
        end

    assign src_count = binary;

    // ---- Destination count -------------------------------------------------
    wire [WIDTH-1:0] gray_sync;

    sync_bit #(
        .WIDTH    (WIDTH)
    ) crossing (
        .clk      (dst_clk),
        .rst      (dst_rst),
        .data_in  (gray),
        .data_out (gray_sync)
    );

    wire [WIDTH-1:0] decoded;

    gray_to_binary #(
        .WIDTH    (WIDTH)
    ) decode (
        .gray     (gray_sync),
        .binary   (decoded)
    );

    // REGISTERED puts the decoded count in a register, one destination clock
    // later, so that the Gray decode chain and the route from the
    // synchronizer leave the reader's paths.
    generate
        if (REGISTERED) begin : registered
            reg [WIDTH-1:0] count_q;

            always @(posedge dst_clk or posedge dst_rst)
                if (dst_rst)
                    count_q <= {WIDTH{1'b0}};
                else
                    count_q <= decoded;

            assign dst_count = count_q;
        end else begin : direct
            assign dst_count = decoded;
        end
    endgenerate

endmodule
