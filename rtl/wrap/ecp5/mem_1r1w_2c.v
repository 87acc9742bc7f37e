// ============================================================================
// mem_1r1w_2c.v
// Dual-clock one-read one-write memory, ECP5 view
// ============================================================================

module mem_1r1w_2c #(
    parameter WIDTH           = 36,
    parameter DEPTH           = 512,
    parameter OUTPUT_REGISTER = 0,
    parameter FLOPS           = 0
) (
    input                           wr_clk,
    input                           wr_en,
    input  [$clog2(DEPTH)-1:0]      wr_addr,
    input  [WIDTH-1:0]              wr_data,

    input                           rd_clk,
    input                           rd_en,
    input  [$clog2(DEPTH)-1:0]      rd_addr,
    output [WIDTH-1:0]              rd_data
);

    // ---- Block RAM or flip-flops -------------------------------------------
    // A small memory may keep its words in flip-flops instead of a block RAM.
    // The read word is then a flip-flop loaded through a multiplexer, with the
    // same timing in clocks as the block RAM's own read register, but with the
    // clock-to-out of a flip-flop and not the 4.1 ns of a block RAM output.
    // Between two clocks, every path from a stored word to the read word is a
    // flip-flop to flip-flop crossing that nextpnr times and reports.
    generate
        if (FLOPS) begin : flops
            (* ram_style = "logic" *) reg [WIDTH-1:0] array [0:DEPTH-1];
            reg [WIDTH-1:0] read_word;

            always @(posedge wr_clk)
                if (wr_en)
                    array[wr_addr] <= wr_data;

            always @(posedge rd_clk)
                if (rd_en)
                    read_word <= array[rd_addr];

            if (OUTPUT_REGISTER) begin : registered
                reg [WIDTH-1:0] held_word;

                always @(posedge rd_clk)
                    held_word <= read_word;

                assign rd_data = held_word;
            end else begin : direct
                assign rd_data = read_word;
            end
        end else begin : block
            ebr_array #(
                .WIDTH           (WIDTH),
                .DEPTH           (DEPTH),
                .OUTPUT_REGISTER (OUTPUT_REGISTER)
            ) ram (
                .wr_clk  (wr_clk),
                .wr_en   (wr_en),
                .wr_addr (wr_addr),
                .wr_data (wr_data),
                .rd_clk  (rd_clk),
                .rd_en   (rd_en),
                .rd_addr (rd_addr),
                .rd_data (rd_data)
            );
        end
    endgenerate

endmodule
