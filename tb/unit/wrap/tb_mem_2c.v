// ============================================================================
// tb_mem_2c.v
// Dual-clock memory read latency and output register
// ============================================================================

`timescale 1ns/1ps

module tb_mem_2c;

    parameter      WIDTH           = 36;
    parameter      DEPTH           = 512;
    parameter      OUTPUT_REGISTER = 0;
    parameter      FLOPS           = 0;
    parameter real WR_HALF         = 3.1;
    parameter real RD_HALF         = 2.3;
    parameter      READS           = 6000;

    localparam ADDR   = $clog2(DEPTH);
    localparam HALF   = DEPTH / 2;
    localparam LATENT = OUTPUT_REGISTER ? 2 : 1;

    reg              wr_clk  = 1'b0;
    reg              rd_clk  = 1'b0;
    reg              wr_en   = 1'b0;
    reg  [ADDR-1:0]  wr_addr = {ADDR{1'b0}};
    reg  [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
    reg              rd_en   = 1'b0;
    reg  [ADDR-1:0]  rd_addr = {ADDR{1'b0}};
    wire [WIDTH-1:0] rd_data;

    always #(WR_HALF) wr_clk = ~wr_clk;
    always #(RD_HALF) rd_clk = ~rd_clk;

    mem_1r1w_2c #(
        .WIDTH           (WIDTH),
        .DEPTH           (DEPTH),
        .OUTPUT_REGISTER (OUTPUT_REGISTER),
        .FLOPS           (FLOPS)
    ) dut (
        .wr_clk          (wr_clk),
        .wr_en           (wr_en),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .rd_clk          (rd_clk),
        .rd_en           (rd_en),
        .rd_addr         (rd_addr),
        .rd_data         (rd_data)
    );

    // ---- Random source -----------------------------------------------------
    reg [63:0] wr_state = 64'h243F6A8885A308D3;
    reg [63:0] rd_state = 64'h13198A2E03707344;

    function [63:0] advance;
        input [63:0] value;
        reg   [63:0] next;
        begin
            next    = value ^ (value << 13);
            next    = next ^ (next >> 7);
            advance = next ^ (next << 17);
        end
    endfunction

    function [WIDTH-1:0] word_of;
        input [63:0] seed;
        integer      part;
        begin
            for (part = 0; part < WIDTH; part = part + 1)
                word_of[part] = seed[(part * 7) % 64] ^ seed[(part * 13 + 5) % 64];
        end
    endfunction

    // ---- Reference ---------------------------------------------------------
    // The writer and the reader work on opposite halves and swap after every
    // pass, so no read meets a write to its address on either clock.
    reg [WIDTH-1:0] model [0:DEPTH-1];
    integer         write_half = 0;
    integer         passes     = 0;
    integer         written    = 0;
    integer         index;

    initial
        for (index = 0; index < DEPTH; index = index + 1)
            model[index] = {WIDTH{1'b0}};

    always @(posedge wr_clk)
        if (wr_en) begin
            model[wr_addr] <= wr_data;
            written = written + 1;
        end

    // Every address is written once first, so both views start alike.
    integer filled = 0;

    always @(negedge wr_clk) begin
        wr_state = advance(wr_state);
        wr_data <= word_of(wr_state);
        if (filled < DEPTH) begin
            wr_en   <= 1'b1;
            wr_addr <= filled[ADDR-1:0];
            filled = filled + 1;
        end else begin
            wr_en   <= passes > 0 && wr_state[1:0] != 2'd0;
            wr_addr <= write_half * HALF + wr_state[40:8] % HALF;
        end
    end

    // Expected output after each rd_clk edge, LATENT edges behind the read.
    reg  [WIDTH-1:0] expect_latch = {WIDTH{1'b0}};
    reg  [WIDTH-1:0] expect_out   = {WIDTH{1'b0}};
    integer          reads        = 0;
    integer          errors       = 0;
    integer          checked      = 0;
    integer          trace;
    integer          trace_open   = 0;
    reg [8*256-1:0]  trace_path;

    initial
        if ($value$plusargs("trace=%s", trace_path)) begin
            trace      = $fopen(trace_path, "w");
            trace_open = 1;
        end

    always @(posedge rd_clk) begin
        if (LATENT == 2)
            expect_out <= expect_latch;
        if (rd_en) begin
            expect_latch <= model[rd_addr];
            if (LATENT == 1)
                expect_out <= model[rd_addr];
            reads = reads + 1;
        end
    end

    always @(negedge rd_clk) begin
        if (reads > LATENT) begin
            checked = checked + 1;
            if (rd_data !== expect_out) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("rd_data %h, expected %h at %t", rd_data, expect_out, $realtime);
            end
        end
        if (trace_open)
            $fdisplay(trace, "%h", rd_data);

        rd_state = advance(rd_state);
        rd_en   <= passes > 0 && rd_state[2:0] < 3'd3;
        rd_addr <= (1 - write_half) * HALF + rd_state[50:12] % HALF;
    end

    // ---- Passes ------------------------------------------------------------
    initial begin
        wait (filled == DEPTH);
        #(8.0 * (WR_HALF + RD_HALF));
        passes = 1;
        while (reads < READS) begin
            #(400.0 * (WR_HALF + RD_HALF));
            // Quiet gap on both clocks before the halves swap.
            passes = 0;
            #(8.0 * (WR_HALF + RD_HALF));
            write_half = 1 - write_half;
            passes = 1;
        end
        passes = 0;
        #(8.0 * (WR_HALF + RD_HALF));

        $display("tb_mem_2c WIDTH=%0d DEPTH=%0d OUTPUT_REGISTER=%0d: %0d written, %0d reads, %0d cycles checked",
                 WIDTH, DEPTH, OUTPUT_REGISTER, written, reads, checked);
        if (errors == 0 && checked > READS) begin
            $display("tb_mem_2c PASS");
        end else begin
            $display("tb_mem_2c FAIL: %0d mismatches", errors);
            $fatal(1, "tb_mem_2c failed");
        end
        if (trace_open)
            $fclose(trace);
        $finish;
    end

    // ---- Watchdog ----------------------------------------------------------
    initial begin
        #(20000.0 * 1000.0);
        $display("tb_mem_2c FAIL: no finish within 20000 us");
        $fatal(1, "tb_mem_2c timed out");
    end

endmodule
