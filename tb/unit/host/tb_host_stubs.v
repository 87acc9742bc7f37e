// ============================================================================
// tb_host_stubs.v
// Register and SRAM port stubs for the host testbench
// ============================================================================

`timescale 1ns/1ps

// ---- Register target ----------------------------------------------------------
module tb_reg_stub #(
    parameter [15:0] BASE  = 16'h1000,
    parameter        SIZE  = 1024,
    parameter [15:0] BASE2 = 16'h0000,
    parameter        SIZE2 = 0,
    parameter [63:0] SEED  = 64'd1
) (
    input               clk,
    input               rst,
    input               valid,
    output              ready,
    input               write,
    input  [15:0]       addr,
    input  [31:0]       wdata,
    output reg          rdata_valid,
    output reg [31:0]   rdata
);

    reg  [31:0] mem [0:SIZE+SIZE2-1];
    reg  [63:0] rng;
    reg  [31:0] answer_data  [0:3];
    reg  [2:0]  answer_delay [0:3];
    integer     answer_head;
    integer     answer_tail;
    integer     writes;
    integer     reads;
    integer     bad;
    integer     index;

    // Failure modes set by the testbench: mute_ready never takes a request,
    // mute_answer takes reads and never answers them, and hold_answer keeps
    // the answers of taken reads until it is cleared, which makes them late.
    // Reads are answered in order, and a read taken while an earlier one is
    // still unanswered is queued behind it, as a pipelined target would do.
    reg         ready_q;
    reg         mute_ready  = 1'b0;
    reg         mute_answer = 1'b0;
    reg         hold_answer = 1'b0;
    integer     dropped     = 0;

    assign ready = ready_q && !mute_ready;

    function in_first;
        input [15:0] address;
        in_first = (address >= BASE) && (address < BASE + SIZE);
    endfunction

    function in_second;
        input [15:0] address;
        in_second = (SIZE2 != 0) && (address >= BASE2) && (address < BASE2 + SIZE2);
    endfunction

    function integer slot;
        input [15:0] address;
        slot = in_first(address) ? (address - BASE) : (SIZE + address - BASE2);
    endfunction

    // Initial contents follow the address, so a read of an untouched word
    // has a known value.
    function [31:0] initial_word;
        input [15:0] address;
        initial_word = 32'hA5C30000 ^ ({16'd0, address} * 32'h9E3779B1);
    endfunction

    initial begin
        for (index = 0; index < SIZE; index = index + 1)
            mem[index] = initial_word(BASE + index[15:0]);
        for (index = 0; index < SIZE2; index = index + 1)
            mem[SIZE + index] = initial_word(BASE2 + index[15:0]);
        writes = 0;
        reads  = 0;
        bad    = 0;
        rng    = 64'h2545F4914F6CDD1D ^ SEED;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            ready_q     <= 1'b0;
            rdata_valid <= 1'b0;
            rdata       <= 32'd0;
            answer_head = 0;
            answer_tail = 0;
        end else begin
            rng         <= rng ^ (rng << 13) ^ (rng >> 7) ^ (rng << 17);
            ready_q     <= (rng[3:0] > 4'd4);
            rdata_valid <= 1'b0;
            // The oldest read is answered first, before a read of this clock
            // is queued, so an answer comes no sooner than the clock after next.
            if (answer_head != answer_tail && !hold_answer) begin
                if (answer_delay[answer_head % 4] == 3'd0) begin
                    rdata_valid <= 1'b1;
                    rdata       <= answer_data[answer_head % 4];
                    answer_head = answer_head + 1;
                end else begin
                    answer_delay[answer_head % 4] = answer_delay[answer_head % 4] - 3'd1;
                end
            end
            if (valid && ready) begin
                if (!in_first(addr) && !in_second(addr)) begin
                    $display("FAIL stub %h saw address %h", BASE, addr);
                    bad = bad + 1;
                end else if (write) begin
                    mem[slot(addr)] <= wdata;
                    writes = writes + 1;
                end else if (mute_answer) begin
                    dropped = dropped + 1;
                end else begin
                    if (answer_head != answer_tail) begin
                        $display("FAIL stub %h saw a second read outstanding at %0t", BASE, $time);
                        bad = bad + 1;
                    end
                    if (answer_tail - answer_head < 4) begin
                        answer_data[answer_tail % 4]  = mem[slot(addr)];
                        answer_delay[answer_tail % 4] = {1'b0, rng[9:8]};
                        answer_tail = answer_tail + 1;
                    end
                    reads = reads + 1;
                end
            end
        end

endmodule

// ---- SRAM request port ----------------------------------------------------------
module tb_sram_stub #(
    parameter [63:0] SEED = 64'd7
) (
    input               clk,
    input               rst,
    input               req_valid,
    output reg          req_ready,
    input               req_write,
    input  [19:0]       req_addr,
    input  [35:0]       req_wdata,
    output reg          rsp_valid,
    output reg [35:0]   rsp_data
);

    reg  [35:0] mem [0:(1<<20)-1];
    reg  [35:0] queue_data [0:15];
    reg  [7:0]  queue_due  [0:15];
    reg  [63:0] rng;
    reg  [7:0]  now;
    integer     head;
    integer     tail;
    integer     writes;
    integer     reads;
    integer     index;

    function [35:0] initial_word;
        input [19:0] address;
        initial_word = {16'h5A5A ^ address[19:4], address} ^ 36'h123456789;
    endfunction

    initial begin
        for (index = 0; index < (1 << 20); index = index + 1)
            mem[index] = initial_word(index[19:0]);
        head   = 0;
        tail   = 0;
        writes = 0;
        reads  = 0;
        rng    = 64'h9E3779B97F4A7C15 ^ SEED;
    end

    // Reads are answered in order after 3 to 18 cycles.
    always @(posedge clk or posedge rst)
        if (rst) begin
            req_ready <= 1'b0;
            rsp_valid <= 1'b0;
            rsp_data  <= 36'd0;
            now       <= 8'd0;
            head = 0;
            tail = 0;
        end else begin
            rng       <= rng ^ (rng << 13) ^ (rng >> 7) ^ (rng << 17);
            now       <= now + 8'd1;
            req_ready <= (rng[3:0] > 4'd5);
            rsp_valid <= 1'b0;
            if (req_valid && req_ready) begin
                if (req_write) begin
                    mem[req_addr] <= req_wdata;
                    writes = writes + 1;
                end else begin
                    queue_data[tail % 16] = mem[req_addr];
                    queue_due[tail % 16]  = now + 8'd3 + {4'd0, rng[11:8]};
                    tail  = tail + 1;
                    reads = reads + 1;
                end
            end
            if (head != tail && queue_due[head % 16] == now) begin
                rsp_valid <= 1'b1;
                rsp_data  <= queue_data[head % 16];
                head = head + 1;
            end else if (head != tail && (queue_due[head % 16] - now) > 8'd40) begin
                queue_due[head % 16] = now + 8'd1;
            end
        end

endmodule
