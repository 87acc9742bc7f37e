// ============================================================================
// mem_1r1w_2c.v
// Dual-clock one-read one-write memory, ASIC macro model
// ============================================================================

module mem_1r1w_2c #(
    parameter WIDTH           = 36,
    parameter DEPTH           = 512,
    parameter OUTPUT_REGISTER = 0,
    /* verilator lint_off UNUSEDPARAM */
    parameter FLOPS           = 0
    /* verilator lint_on UNUSEDPARAM */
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

    // FLOPS selects flip-flop storage in the FPGA view; the model is the same
    // either way.
    reg [WIDTH-1:0] array [0:DEPTH-1];
    reg [WIDTH-1:0] read_word;

    always @(posedge wr_clk)
        if (wr_en)
            array[wr_addr] <= wr_data;

    always @(posedge rd_clk)
        if (rd_en)
            read_word <= array[rd_addr];

    // ---- Output register ---------------------------------------------------
    // The optional stage copies the read word on every rd_clk edge, so a read
    // appears one edge later and then holds as the plain output does.
    generate
        if (OUTPUT_REGISTER) begin : registered
            reg [WIDTH-1:0] held_word;

            always @(posedge rd_clk)
                held_word <= read_word;

            assign rd_data = held_word;
        end else begin : direct
            assign rd_data = read_word;
        end
    endgenerate

endmodule
