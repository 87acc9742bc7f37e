// ============================================================================
// sram_write_queue.v
// Sequencer write queue with read forwarding
// ============================================================================

module sram_write_queue #(
    parameter DEPTH_LOG2 = 2
) (
    input                       clk,
    input                       rst,

    input                       in_valid,
    output                      in_ready,
    input  [19:0]               in_addr,
    input  [35:0]               in_data,

    output                      head_valid,
    output [19:0]               head_addr,
    output [35:0]               head_data,
    input                       head_pop,
    output reg                  several,
    output reg                  lone,
    output reg                  urgent,

    input                       lookup_valid,
    input  [19:0]               lookup_addr,
    output                      forward_hit,
    output [35:0]               forward_data,

    output                      empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PTR   = DEPTH_LOG2 + 1;

    // ---- Entries -----------------------------------------------------------
    // A write is accepted at the end of the cycle in which in_valid and
    // in_ready are both high. Entries leave in order, one per pop.
    reg  [DEPTH-1:0]    entry_valid;
    reg  [20*DEPTH-1:0] entry_addr;
    reg  [36*DEPTH-1:0] entry_data;
    reg  [PTR-1:0]      head;
    reg  [PTR-1:0]      tail;

    // The count is held in a register beside the pointers, and room is
    // in_ready held in a register. A slot freed by a pop is not counted as
    // free until one cycle later, which keeps a matched entry intact until the
    // read lookup takes its data two cycles after the compare, and leaves room
    // independent of the pop.
    // The fill flags for the arbiter are registered from the next count,
    // because the arbiter's candidate term must be one LUT from flops.
    // A write alone in the queue waits until it has been alone for LONE_WAIT
    // cycles (lone) before it asks for the pins, so that a second write can
    // join it: every change of direction on the pins costs a dead cycle
    // (doc/sram.rst section 3.4), and a run of writes pays two in all. The
    // age counts cycles with one write in the queue, whichever write it is.
    localparam LONE_WAIT = 15;
    reg  [3:0]            lone_age;
    reg                   room;
    reg  [PTR-1:0]        count;
    wire [DEPTH_LOG2-1:0] head_slot = head[DEPTH_LOG2-1:0];
    wire [DEPTH_LOG2-1:0] tail_slot = tail[DEPTH_LOG2-1:0];
    wire                  push      = in_valid && room;
    wire [PTR-1:0]        filled    = count + {{(PTR-1){1'b0}}, push};
    wire [PTR-1:0]        remaining = filled - {{(PTR-1){1'b0}}, head_pop};
    wire [3:0]            lone_next = remaining != 1         ? 4'd0 :
                                      count != 1             ? 4'd1 :
                                      lone_age == LONE_WAIT  ? lone_age :
                                                               lone_age + 4'd1;

    assign in_ready = room;

    always @(posedge clk or posedge rst)
        if (rst) begin
            head    <= {PTR{1'b0}};
            tail    <= {PTR{1'b0}};
            count   <= {PTR{1'b0}};
            room    <= 1'b1;
            several <= 1'b0;
            lone    <= 1'b0;
            lone_age <= 4'd0;
            urgent  <= 1'b0;
        end else begin
            if (head_pop)
                head <= head + 1'b1;
            if (push)
                tail <= tail + 1'b1;
            count   <= remaining;
            room    <= filled < DEPTH;
            several <= remaining > 1;
            lone    <= lone_next == LONE_WAIT;
            lone_age <= lone_next;
            urgent  <= remaining >= DEPTH / 2;
        end

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entries
            localparam [DEPTH_LOG2-1:0] SLOT = slot;

            wire fill = push && tail_slot == SLOT;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    entry_valid[slot]         <= 1'b0;
                    entry_addr[20*slot +: 20] <= 20'd0;
                    entry_data[36*slot +: 36] <= 36'd0;
                end else begin
                    if (fill)
                        entry_valid[slot] <= 1'b1;
                    else if (head_pop && head_slot == SLOT)
                        entry_valid[slot] <= 1'b0;
                    if (fill) begin
                        entry_addr[20*slot +: 20] <= in_addr;
                        entry_data[36*slot +: 36] <= in_data;
                    end
                end
        end
    endgenerate

    // ---- Head --------------------------------------------------------------
    reg [19:0] head_addr_mux;
    reg [35:0] head_data_mux;
    integer    index;

    always @(*) begin
        head_addr_mux = 20'd0;
        head_data_mux = 36'd0;
        for (index = 0; index < DEPTH; index = index + 1)
            if (head_slot == index[DEPTH_LOG2-1:0]) begin
                head_addr_mux = head_addr_mux | entry_addr[20*index +: 20];
                head_data_mux = head_data_mux | entry_data[36*index +: 36];
            end
    end

    assign head_valid = count != {PTR{1'b0}};
    assign head_addr  = head_addr_mux;
    assign head_data  = head_data_mux;

    assign empty      = count == 0;

    // ---- Read lookup -------------------------------------------------------
    // The address is compared in the lookup cycle, the newest matching entry
    // is picked in the next cycle by its place behind the head as it stood at
    // the compare, and its data is taken in the cycle after. A write pushed
    // after the compare is not among the matches, so a read never sees a
    // write that entered behind it.
    // The lookup flag is registered beside the compare rather than in it, so
    // the address compare starts from flops only.
    reg [DEPTH-1:0]      match;
    reg                  match_valid;
    reg [DEPTH_LOG2-1:0] match_head;
    reg [DEPTH-1:0]      newest;
    integer              rank;

    reg [DEPTH_LOG2-1:0] position;
    reg [DEPTH-1:0]      pick;
    integer              age;

    always @(*) begin
        pick = {DEPTH{1'b0}};
        for (age = 0; age < DEPTH; age = age + 1) begin
            position = match_head + age[DEPTH_LOG2-1:0];
            if (match_valid && match[position]) begin
                pick           = {DEPTH{1'b0}};
                pick[position] = 1'b1;
            end
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            match       <= {DEPTH{1'b0}};
            match_valid <= 1'b0;
            match_head  <= {DEPTH_LOG2{1'b0}};
            newest      <= {DEPTH{1'b0}};
        end else begin
            for (rank = 0; rank < DEPTH; rank = rank + 1)
                match[rank] <= entry_valid[rank] && entry_addr[20*rank +: 20] == lookup_addr;
            match_valid <= lookup_valid;
            match_head  <= head_slot;
            newest      <= pick;
        end

    reg [35:0] newest_data;
    integer    choice;

    always @(*) begin
        newest_data = 36'd0;
        for (choice = 0; choice < DEPTH; choice = choice + 1)
            if (newest[choice])
                newest_data = newest_data | entry_data[36*choice +: 36];
    end

    assign forward_hit  = |newest;
    assign forward_data = newest_data;

endmodule
