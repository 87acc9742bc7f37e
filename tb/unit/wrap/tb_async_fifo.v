// ============================================================================
// tb_async_fifo.v
// Dual-clock FIFO under random traffic and one-side resets
// ============================================================================

`timescale 1ns/1ps

module tb_async_fifo;

    parameter real WR_HALF    = 3.7;
    parameter real RD_HALF    = 5.3;
    parameter      ITEMS      = 20000;
    parameter      SEED       = 1;
    parameter      DEPTH_LOG2 = 4;
    parameter      FLOPS      = 0;

    localparam WIDTH = 36;

    reg                     wr_clk = 1'b0;
    reg                     rd_clk = 1'b0;
    reg                     power_on = 1'b1;
    reg                     wr_rst = 1'b1;
    reg                     rd_rst = 1'b1;
    reg                     wr_valid = 1'b0;
    wire                    wr_ready;
    reg  [WIDTH-1:0]        wr_data = 0;
    wire [DEPTH_LOG2:0]     wr_count;
    wire                    rd_valid;
    reg                     rd_ready = 1'b0;
    wire [WIDTH-1:0]        rd_data;
    wire [DEPTH_LOG2+1:0]   rd_count;
    wire                    rd_mask;

    always #(WR_HALF) wr_clk = ~wr_clk;
    always #(RD_HALF) rd_clk = ~rd_clk;

    async_fifo #(
        .WIDTH      (WIDTH),
        .DEPTH_LOG2 (DEPTH_LOG2),
        .FLOPS      (FLOPS)
    ) dut (
        .rst_power  (power_on),
        .wr_clk     (wr_clk),
        .wr_rst     (wr_rst),
        .wr_valid   (wr_valid),
        .wr_ready   (wr_ready),
        .wr_data    (wr_data),
        .wr_count   (wr_count),
        .rd_clk     (rd_clk),
        .rd_rst     (rd_rst),
        .rd_valid   (rd_valid),
        .rd_ready   (rd_ready),
        .rd_data    (rd_data),
        .rd_count   (rd_count),
        .rd_mask    (rd_mask)
    );

    // ---- Random source -----------------------------------------------------
    reg [63:0] wr_state = 64'h2545F4914F6CDD1D ^ SEED;
    reg [63:0] rd_state = 64'h9E3779B97F4A7C15 ^ (SEED * 7);

    function [63:0] advance;
        input [63:0] value;
        reg   [63:0] next;
        begin
            next    = value ^ (value << 13);
            next    = next ^ (next >> 7);
            advance = next ^ (next << 17);
        end
    endfunction

    // ---- Writer ------------------------------------------------------------
    integer write_seq     = 0;
    integer expected_next = 0;
    integer received      = 0;
    integer errors        = 0;
    integer full_seen     = 0;
    integer writing       = 1;
    integer hold_errors   = 0;
    integer count_errors  = 0;
    integer most_stored   = 0;

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            if (dut.rd_logic_rst) begin
                hold_errors = hold_errors + 1;
                $display("write accepted while the read side is in reset at %t", $realtime);
            end
            write_seq = write_seq + 1;
        end
        if (!wr_ready && !wr_rst && !dut.wr_logic_rst && dut.wr_active)
            full_seen = full_seen + 1;

        // The write side must fill the whole memory and refuse only when full.
        if (!dut.wr_logic_rst && wr_count > most_stored)
            most_stored = wr_count;
        if (!dut.wr_logic_rst && (wr_count > (1 << DEPTH_LOG2) ||
                                  (dut.wr_active && !wr_ready && wr_count != (1 << DEPTH_LOG2)))) begin
            count_errors = count_errors + 1;
            if (count_errors <= 5)
                $display("wr_count %0d with wr_ready %b at %t", wr_count, wr_ready, $realtime);
        end
    end

    always @(negedge wr_clk) begin
        wr_state = advance(wr_state);
        wr_valid <= writing && (wr_state[2:0] < 3'd5);
        wr_data  <= {4'hA, write_seq[31:0]};
    end

    // ---- Reader ------------------------------------------------------------
    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (dut.wr_logic_rst) begin
                hold_errors = hold_errors + 1;
                $display("read accepted while the write side is in reset at %t", $realtime);
            end
            if (rd_data !== {4'hA, expected_next[31:0]}) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("read %h, expected sequence %0d at %t", rd_data, expected_next, $realtime);
            end
            expected_next = expected_next + 1;
            received      = received + 1;
        end
        if (rd_count > (1 << DEPTH_LOG2) + 1) begin
            count_errors = count_errors + 1;
            $display("rd_count %0d above the depth at %t", rd_count, $realtime);
        end
        if (rd_valid && rd_count == 0) begin
            errors = errors + 1;
            $display("rd_valid with rd_count zero at %t", $realtime);
        end
    end

    // Stalls of 64 read cycles make the FIFO fill whatever the clock ratio.
    integer stall = 0;

    always @(negedge rd_clk) begin
        rd_state = advance(rd_state);
        if (stall > 0)
            stall = stall - 1;
        else if (rd_state[15:8] == 8'd0)
            stall = 64;
        rd_ready <= ((rd_state[1:0] != 2'd0) && stall == 0) || !writing;
    end

    // ---- Ports held during reset -------------------------------------------
    // A request reaches the ends a few clocks late, so the ports are held
    // from the read end's mask and the write end's reset on.
    always @(posedge wr_clk)
        if (dut.wr_logic_rst && wr_ready) begin
            hold_errors = hold_errors + 1;
            $display("write port not held in reset at %t", $realtime);
        end

    always @(posedge rd_clk)
        if (rd_mask && rd_valid) begin
            hold_errors = hold_errors + 1;
            $display("read port not held while masked at %t", $realtime);
        end

    // ---- Resets ------------------------------------------------------------
    // A reset of either side flushes the FIFO when the write end clears, so
    // the reader next expects the first item written after that.
    integer flushes = 0;

    always @(posedge dut.wr_logic_rst)
        if (!power_on) begin
            expected_next = write_seq;
            flushes       = flushes + 1;
        end

    task pulse_reset;
        input integer which;
        begin
            #(0.37);
            if (which == 0)
                wr_rst = 1'b1;
            else
                rd_rst = 1'b1;
            #(40.0 * (WR_HALF + RD_HALF));
            if (which == 0)
                wr_rst = 1'b0;
            else
                rd_rst = 1'b0;
        end
    endtask

    integer first_after_reset;

    initial begin
        #(3.0 * (WR_HALF + RD_HALF));
        power_on = 1'b0;
        #(17.0 * (WR_HALF + RD_HALF));
        wr_rst = 1'b0;
        #(7.0 * RD_HALF);
        rd_rst = 1'b0;

        wait (write_seq >= ITEMS / 3);
        pulse_reset(0);
        first_after_reset = write_seq;
        wait (write_seq >= 2 * ITEMS / 3);
        pulse_reset(1);
        wait (write_seq >= ITEMS);
        writing = 0;

        #(200.0 * (WR_HALF + RD_HALF));

        $display("tb_async_fifo WR_HALF=%0.2f RD_HALF=%0.2f: %0d written, %0d read, %0d full cycles, %0d stored at most",
                 WR_HALF, RD_HALF, write_seq, received, full_seen, most_stored);
        if (errors == 0 && hold_errors == 0 && count_errors == 0 && expected_next == write_seq &&
            most_stored == (1 << DEPTH_LOG2) &&
            received > ITEMS / 2 && full_seen > 0 && first_after_reset > 0 && flushes == 2) begin
            $display("tb_async_fifo PASS");
        end else begin
            $display("tb_async_fifo FAIL: %0d data errors, %0d hold errors, %0d count errors, %0d items not read, %0d flushes",
                     errors, hold_errors, count_errors, write_seq - expected_next, flushes);
            $fatal(1, "tb_async_fifo failed");
        end
        $finish;
    end

    // ---- Watchdog ----------------------------------------------------------
    initial begin
        #(20000.0 * 1000.0);
        $display("tb_async_fifo FAIL: no finish within 20000 us");
        $fatal(1, "tb_async_fifo timed out");
    end

endmodule
