// ============================================================================
// sram_controller.v
// ZBT SRAM controller and arbiter for ten request ports
// ============================================================================

module sram_controller (
    output [19:0]           sram_addr,
    inout  [35:0]           sram_data,
    output                  sram_clk,
    output                  sram_we_n,
    output                  sram_ce_n,
    output                  sram_adv_ld,

    input                   clk_sram,
    input                   clk_sram_shifted,
    input                   rst_power,
    input                   rst_sram,
    input                   clk_core,
    // rst_core also enters the sram domain as a request on clk_sram
    /* verilator lint_off SYNCASYNCNET */
    input                   rst_core,
    /* verilator lint_on SYNCASYNCNET */

    input  [9:0]            req_valid,
    output [9:0]            req_ready,
    input  [9:0]            req_write,
    input  [10*20-1:0]      req_addr,
    input  [10*36-1:0]      req_wdata,

    output [9:0]            rsp_valid,
    output [10*36-1:0]      rsp_data,

    output [15:0]           write_accepted_count,
    output reg              idle,
    input                   drain_request
);

    localparam PORTS      = 10;
    localparam LIST_PORT  = 8;
    localparam QUEUE      = 10;
    localparam SOURCES    = 11;
    localparam WQ_LOG2    = 2;
    localparam REQ_WIDTH  = 57;

    // ---- Core reset in the sram domain -------------------------------------
    // A core reset drops the reads in flight and the requests held in the
    // head registers, and restarts the accepted-write count. Accepted writes
    // stay queued and reach the SRAM. The core reset is taken on clk_sram
    // edges, so a head register never meets it in mid-load.
    wire rst_core_sram;
    wire rst_tag = rst_sram | rst_core_sram;

    reset_gate core_reset_at_sram (
        .clk         (clk_sram),
        .rst_power   (rst_power),
        .rst_request (rst_core),
        .rst_out     (rst_core_sram)
    );

    // ---- Reset tree --------------------------------------------------------
    // Each group of sram-domain flops takes its reset from a copy of its own,
    // which the placer puts beside the group. A single net to every group
    // spanned the die and its route took most of the clk_sram period. A copy
    // asserts with its source and releases one clk_sram edge after it. That
    // is still ahead of the first word out of a port FIFO, whose sram end
    // releases two edges after the same source and then waits for the core
    // end. The copies are kept, because synthesis merges identical flops back
    // into one net.
    localparam COPY_TAGS    = PORTS;
    localparam COPY_FANOUT  = PORTS + 1;
    localparam COPY_ARBITER = PORTS + 2;
    localparam COPY_QUEUE   = PORTS + 3;
    localparam COPY_PINS    = PORTS + 4;
    localparam COPY_QUIET   = PORTS + 5;
    localparam COPIES       = PORTS + 6;

    wire [COPIES-1:0] reset_copy;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : reset_tree
            wire source = copy < COPY_ARBITER ? rst_tag : rst_sram;
            reg  copy_q;

            (* keep *)
            always @(posedge clk_sram or posedge source)
                if (source)
                    copy_q <= 1'b1;
                else
                    copy_q <= 1'b0;

            assign reset_copy[copy] = copy_q;
        end
    endgenerate

    wire [PORTS-1:0] port_rst    = reset_copy[PORTS-1:0];
    wire             tags_rst    = reset_copy[COPY_TAGS];
    wire             fanout_rst  = reset_copy[COPY_FANOUT];
    wire             arbiter_rst = reset_copy[COPY_ARBITER];
    wire             queue_rst   = reset_copy[COPY_QUEUE];
    wire             pins_rst    = reset_copy[COPY_PINS];
    wire             quiet_rst   = reset_copy[COPY_QUIET];

    // ---- Port FIFOs --------------------------------------------------------
    wire [PORTS-1:0]         fifo_valid;
    wire [PORTS-1:0]         fifo_take;
    wire [REQ_WIDTH-1:0]     fifo_data  [0:PORTS-1];
    wire [5:0]               fifo_count_unused [0:PORTS-1];
    wire [4:0]               req_fill   [0:PORTS-1];
    wire [PORTS-1:0]         rsp_write;
    wire [PORTS*36-1:0]      rsp_write_data;
    wire [4:0]               rsp_fill   [0:PORTS-1];
    wire [PORTS-1:0]         rsp_ready_unused;
    wire [5:0]               rsp_count_unused [0:PORTS-1];
    wire [PORTS-1:0]         fifo_ready;
    wire [PORTS-1:0]         request_reset_unused;
    wire [PORTS-1:0]         request_mask_unused;
    wire [PORTS-1:0]         response_reset_unused;
    wire [PORTS-1:0]         response_mask_unused;

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : ports
            async_fifo #(
                .WIDTH      (REQ_WIDTH),
                .DEPTH_LOG2 (4)
            ) request_fifo (
                .rst_power    (rst_power),
                .wr_clk       (clk_core),
                .wr_rst       (rst_core),
                .wr_valid     (req_valid[p] && !drain_request),
                .wr_ready     (fifo_ready[p]),
                .wr_data      ({req_write[p], req_addr[p*20 +: 20], req_wdata[p*36 +: 36]}),
                .wr_count     (req_fill[p]),
                .wr_logic_rst (request_reset_unused[p]),
                .rd_clk       (clk_sram),
                .rd_rst       (rst_sram),
                .rd_valid     (fifo_valid[p]),
                .rd_ready     (fifo_take[p]),
                .rd_data      (fifo_data[p]),
                .rd_count     (fifo_count_unused[p]),
                .rd_mask      (request_mask_unused[p])
            );

            // An engine's response FIFO keeps its words in flip-flops, so the
            // word that the engine compares leaves a flip-flop and not a block
            // RAM (doc/sram.rst section 3.3). Four places hold the four reads
            // an engine can have outstanding, because a response is written
            // at least a round trip after its read left the engine, and by
            // then the read pointer of every word taken before that read has
            // reached the sram side. The list and host ports keep block RAMs
            // of 16 words.
            if (p < LIST_PORT) begin : engine_response
                wire [2:0] fill;
                wire [3:0] count_unused;

                async_fifo #(
                    .WIDTH      (36),
                    .DEPTH_LOG2 (2),
                    .FLOPS      (1)
                ) response_fifo (
                    .rst_power    (rst_power),
                    .wr_clk       (clk_sram),
                    .wr_rst       (rst_sram),
                    .wr_valid     (rsp_write[p]),
                    .wr_ready     (rsp_ready_unused[p]),
                    .wr_data      (rsp_write_data[p*36 +: 36]),
                    .wr_count     (fill),
                    .wr_logic_rst (response_reset_unused[p]),
                    .rd_clk       (clk_core),
                    .rd_rst       (rst_core),
                    .rd_valid     (rsp_valid[p]),
                    .rd_ready     (1'b1),
                    .rd_data      (rsp_data[p*36 +: 36]),
                    .rd_count     (count_unused),
                    .rd_mask      (response_mask_unused[p])
                );

                assign rsp_fill[p]         = {2'b0, fill};
                assign rsp_count_unused[p] = {2'b0, count_unused};
            end else begin : port_response
                async_fifo #(
                    .WIDTH      (36),
                    .DEPTH_LOG2 (4)
                ) response_fifo (
                    .rst_power    (rst_power),
                    .wr_clk       (clk_sram),
                    .wr_rst       (rst_sram),
                    .wr_valid     (rsp_write[p]),
                    .wr_ready     (rsp_ready_unused[p]),
                    .wr_data      (rsp_write_data[p*36 +: 36]),
                    .wr_count     (rsp_fill[p]),
                    .wr_logic_rst (response_reset_unused[p]),
                    .rd_clk       (clk_core),
                    .rd_rst       (rst_core),
                    .rd_valid     (rsp_valid[p]),
                    .rd_ready     (1'b1),
                    .rd_data      (rsp_data[p*36 +: 36]),
                    .rd_count     (rsp_count_unused[p]),
                    .rd_mask      (response_mask_unused[p])
                );
            end

            assign req_ready[p] = fifo_ready[p] && !drain_request;
        end
    endgenerate

    // ---- Request view ------------------------------------------------------
    // A word leaving a port FIFO passes two arrival registers, the first
    // beside the FIFO block RAM and the second beside the arbiter, and then
    // enters a two-word head queue. Every flag the arbiter reads is therefore
    // a flop next to it, and the block RAM output, with its 4.1 ns
    // clock-to-out, and the route across the die each have a clock of their
    // own. The four registers form one queue whose room flag is registered,
    // so it assumes no head word leaves while a taken word is on its way,
    // which four places cover at one access per clock for a single busy
    // port. Port 8 writes leave the head for the write queue without
    // arbitration, so they are never a request. The write queue is source
    // 10.
    wire [SOURCES-1:0] grant;
    wire               hold;
    wire [PORTS-1:0]   available;
    wire [PORTS-1:0]   consumed;
    wire [SOURCES-1:0] taken;
    wire [SOURCES-1:0] base;
    wire [SOURCES-1:0] extra;
    wire [SOURCES-1:0] block;
    wire [SOURCES-1:0] read_ready;
    wire [SOURCES-1:0] write_ready;

    wire [PORTS-1:0]     fetch_valid;
    reg  [REQ_WIDTH-1:0] fetch_word  [0:PORTS-1];
    wire [PORTS-1:0]     arrive_valid;
    reg  [REQ_WIDTH-1:0] arrive_word [0:PORTS-1];
    wire [PORTS-1:0]     head_valid;
    reg  [REQ_WIDTH-1:0] head_word   [0:PORTS-1];
    wire [PORTS-1:0]     spare_valid;
    reg  [REQ_WIDTH-1:0] spare_word  [0:PORTS-1];
    wire [PORTS-1:0]     room;

    // A port 8 write waits while a read is held in the slot, because that
    // read compares its address with the write queue only as it leaves, and
    // it may be a port 8 read that this write follows.
    wire        queue_in_ready;
    wire        list_is_write = head_word[LIST_PORT][56];
    wire        list_load     = head_valid[LIST_PORT] && list_is_write && queue_in_ready && !hold;

    wire        queue_head_valid;
    wire [19:0] queue_head_addr;
    wire [35:0] queue_head_data;
    wire        queue_several;
    wire        queue_lone;
    wire        queue_urgent;
    wire        queue_empty;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : source
            if (p == LIST_PORT) begin : list
                assign available[p]   = head_valid[p] && !list_is_write;
                assign consumed[p]    = (grant[p] && available[p] && !hold) || list_load;
                assign read_ready[p]  = available[p];
                assign write_ready[p] = 1'b0;
            end else begin : plain
                assign available[p]   = head_valid[p];
                assign consumed[p]    = grant[p] && available[p] && !hold;
                assign read_ready[p]  = head_valid[p] && !head_word[p][56];
                assign write_ready[p] = head_valid[p] && head_word[p][56];
            end

            assign taken[p]     = grant[p] && available[p] && !hold;
            assign fifo_take[p] = fifo_valid[p] && room[p];

            // Each word moves on when the place after it is free after this
            // cycle, and into the head when that is empty. The first arrival
            // register moves on only into room that was free before this
            // cycle's pop, because its load enable then comes from flops alone
            // and not from the grant. That costs a cycle only when a full queue
            // starts to drain. The second arrival register loads whenever it
            // is free, and its valid flag says whether the word is a request.
            wire arrive_free  = !arrive_valid[p] || !head_valid[p] || !spare_valid[p];
            wire arrive_moves = arrive_valid[p] && (!head_valid[p] || !spare_valid[p] || consumed[p]);
            wire fetch_moves  = fetch_valid[p] && arrive_free;
            wire head_next    = (!head_valid[p] || consumed[p]) ? spare_valid[p] || arrive_valid[p] : 1'b1;
            wire spare_next   = head_valid[p] &&
                                (consumed[p] ? spare_valid[p] && arrive_valid[p] :
                                               spare_valid[p] || arrive_valid[p]);
            wire arrive_next  = fetch_moves || (arrive_valid[p] && !arrive_moves);
            wire fetch_next   = fifo_take[p] || (fetch_valid[p] && !fetch_moves);

            // Flags under the port's own reset copy
            reg fetch_q;
            reg arrive_q;
            reg head_q;
            reg spare_q;
            reg room_q;

            always @(posedge clk_sram or posedge port_rst[p])
                if (port_rst[p]) begin
                    fetch_q  <= 1'b0;
                    arrive_q <= 1'b0;
                    head_q   <= 1'b0;
                    spare_q  <= 1'b0;
                    room_q   <= 1'b0;
                end else begin
                    fetch_q  <= fetch_next;
                    arrive_q <= arrive_next;
                    head_q   <= head_next;
                    spare_q  <= spare_next;
                    room_q   <= !(fetch_next && arrive_next && head_next && spare_next);
                end

            assign fetch_valid[p]  = fetch_q;
            assign arrive_valid[p] = arrive_q;
            assign head_valid[p]   = head_q;
            assign spare_valid[p]  = spare_q;
            assign room[p]         = room_q;

            always @(posedge clk_sram) begin
                if (fifo_take[p])
                    fetch_word[p] <= fifo_data[p];
                if (arrive_free)
                    arrive_word[p] <= fetch_word[p];
                if (!head_valid[p] || consumed[p])
                    head_word[p] <= spare_valid[p] ? spare_word[p] : arrive_word[p];
                if (!spare_valid[p] || consumed[p])
                    spare_word[p] <= arrive_word[p];
            end
        end
    endgenerate

    assign taken[QUEUE]       = grant[QUEUE] && queue_head_valid && !hold;
    assign read_ready[QUEUE]  = 1'b0;
    assign write_ready[QUEUE] = queue_head_valid;

    // ---- Candidates --------------------------------------------------------
    sram_candidates #(
        .PORTS          (PORTS),
        .LIST_PORT      (LIST_PORT)
    ) candidates (
        .head_valid     (head_valid),
        .spare_valid    (spare_valid),
        .arrive_valid   (arrive_valid),
        .list_write     ({head_word[LIST_PORT][56], spare_word[LIST_PORT][56], arrive_word[LIST_PORT][56]}),
        .grant          (grant),
        .hold           (hold),
        .queue_in_ready (queue_in_ready),
        .queue_several  (queue_several),
        .queue_lone     (queue_lone),
        .base           (base),
        .extra          (extra),
        .block          (block)
    );

    // ---- Arbiter -----------------------------------------------------------
    // The queue goes ahead of every port once it is half full.
    sram_arbiter #(
        .SOURCES (SOURCES)
    ) arbiter (
        .clk     (clk_sram),
        .rst     (arbiter_rst),
        .base    (base),
        .extra   (extra),
        .block   (block),
        .urgent  (queue_urgent),
        .hold    (hold),
        .grant   (grant)
    );

    // ---- Request multiplexer -----------------------------------------------
    // The slot takes the access only when the pins are not holding it, so
    // the read and write flags here leave the hold out. Each pair of sources
    // is one kept LUT level, because ABC otherwise maps the one-hot OR into
    // a chain five LUTs deep.
    localparam OFFER = 60;
    localparam PAIRS = (SOURCES + 1) / 2;

    wire [OFFER-1:0] offer [0:SOURCES-1];
    reg  [OFFER-1:0] issue_offer;
    integer          pair;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : offers
            localparam [3:0] PORT = p;

            assign offer[p] = {OFFER{grant[p]}} & {PORT, head_word[p][55:0]};
        end
    endgenerate

    assign offer[QUEUE] = {OFFER{grant[QUEUE]}} & {LIST_PORT[3:0], queue_head_addr, queue_head_data};

    (* keep *) wire [OFFER-1:0] pair_offer [0:PAIRS-1];

    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : pairs
            if (2 * p + 1 < SOURCES) begin : both
                assign pair_offer[p] = offer[2*p] | offer[2*p+1];
            end else begin : single
                assign pair_offer[p] = offer[2*p];
            end
        end
    endgenerate

    always @(*) begin
        issue_offer = {OFFER{1'b0}};
        for (pair = 0; pair < PAIRS; pair = pair + 1)
            issue_offer = issue_offer | pair_offer[pair];
    end

    wire [3:0]  issue_port  = issue_offer[59:56];
    wire [19:0] issue_addr  = issue_offer[55:36];
    wire [35:0] issue_wdata = issue_offer[35:0];
    wire issue_read  = |(grant & read_ready);
    wire issue_write = |(grant & write_ready);
    wire issue_valid = |taken;

    // ---- Write queue -------------------------------------------------------
    wire        lookup_valid;
    wire [19:0] lookup_addr;
    wire        queue_hit;
    wire [35:0] queue_data;

    sram_write_queue #(
        .DEPTH_LOG2      (WQ_LOG2)
    ) write_queue (
        .clk             (clk_sram),
        .rst             (queue_rst),
        .in_valid        (head_valid[LIST_PORT] && list_is_write && !hold),
        .in_ready        (queue_in_ready),
        .in_addr         (head_word[LIST_PORT][55:36]),
        .in_data         (head_word[LIST_PORT][35:0]),
        .head_valid      (queue_head_valid),
        .head_addr       (queue_head_addr),
        .head_data       (queue_head_data),
        .head_pop        (taken[QUEUE]),
        .several         (queue_several),
        .lone            (queue_lone),
        .urgent          (queue_urgent),
        .lookup_valid    (lookup_valid),
        .lookup_addr     (lookup_addr),
        .forward_hit     (queue_hit),
        .forward_data    (queue_data),
        .empty           (queue_empty)
    );

    // ---- Pins and read path ------------------------------------------------
    wire        pipe_rsp_valid;
    wire [3:0]  pipe_rsp_port;
    wire [35:0] pipe_rsp_data;
    wire        pins_busy;

    sram_pins pins (
        .clk          (clk_sram),
        .clk_shifted  (clk_sram_shifted),
        .rst          (pins_rst),
        .rst_tag      (tags_rst),
        .issue_read   (issue_read),
        .issue_write  (issue_write),
        .issue_addr   (issue_addr),
        .issue_wdata  (issue_wdata),
        .issue_port   (issue_port),
        .hold         (hold),
        .lookup_valid (lookup_valid),
        .lookup_addr  (lookup_addr),
        .queue_hit    (queue_hit),
        .queue_data   (queue_data),
        .rsp_valid    (pipe_rsp_valid),
        .rsp_port     (pipe_rsp_port),
        .rsp_data     (pipe_rsp_data),
        .busy         (pins_busy),
        .sram_addr    (sram_addr),
        .sram_data    (sram_data),
        .sram_clk     (sram_clk),
        .sram_we_n    (sram_we_n),
        .sram_ce_n    (sram_ce_n),
        .sram_adv_ld  (sram_adv_ld)
    );

    wire fanout_busy;

    sram_fanout #(
        .PORTS      (PORTS)
    ) fanout (
        .clk        (clk_sram),
        .rst        (fanout_rst),
        .rsp_valid  (pipe_rsp_valid),
        .rsp_port   (pipe_rsp_port),
        .rsp_data   (pipe_rsp_data),
        .port_valid (rsp_write),
        .port_data  (rsp_write_data),
        .busy       (fanout_busy)
    );

    // ---- Accepted-write count ----------------------------------------------
    // Counted when a port 8 write enters the write queue. The sram end is
    // cleared by a core reset only, so an sram reset keeps the count. The core
    // end is registered after its Gray decode: the count then reaches the
    // commit buffer one core clock later, which only keeps a word forwarded
    // from the buffer for one more clock, and the decode leaves the forward
    // look-up path.
    wire [15:0] accepted_count_unused;

    gray_count_sync #(
        .WIDTH      (16),
        .REGISTERED (1)
    ) accepted_count (
        .src_clk   (clk_sram),
        .src_rst   (rst_core_sram),
        .src_inc   (list_load),
        .src_count (accepted_count_unused),
        .dst_clk   (clk_core),
        .dst_rst   (rst_core),
        .dst_count (write_accepted_count)
    );

    // ---- Quiet in the sram domain ------------------------------------------
    // A request FIFO needs no term here, because its write end in the core
    // counts a word until the read pointer has come back, and by then the
    // word sits in a head register. A response FIFO counts as busy until its
    // read pointer has come back, so a response cannot be on its way to the
    // core when quiet rises. Its count is registered once first, because it
    // comes from long pointer arithmetic, and the idle hold in the core
    // domain covers that cycle.
    reg [5*PORTS-1:0] rsp_fill_held;
    reg               sram_quiet;
    integer           port;

    always @(posedge clk_sram or posedge quiet_rst)
        if (quiet_rst) begin
            rsp_fill_held <= {5*PORTS{1'b1}};
            sram_quiet    <= 1'b0;
        end else begin
            for (port = 0; port < PORTS; port = port + 1)
                rsp_fill_held[5*port +: 5] <= rsp_fill[port];
            sram_quiet <= rsp_fill_held == {5*PORTS{1'b0}} && queue_empty && !pins_busy &&
                          !fanout_busy && !issue_valid && !(|head_valid) && !(|spare_valid) &&
                          !(|arrive_valid) && !(|fetch_valid);
        end

    // ---- Idle in the core domain -------------------------------------------
    // The quiet level and the FIFO pointers cross on separate synchronizers
    // that can resolve a cycle apart, so idle needs all conditions to hold
    // for IDLE_HOLD cycles in a row.
    localparam IDLE_HOLD = 4;

    wire       quiet_at_core;
    reg        core_empty;
    reg [2:0]  idle_run;
    integer    lane;

    sync_bit quiet_sync (
        .clk      (clk_core),
        .rst      (rst_core),
        .data_in  (sram_quiet),
        .data_out (quiet_at_core)
    );

    always @(*) begin
        core_empty = quiet_at_core;
        for (lane = 0; lane < PORTS; lane = lane + 1)
            core_empty = core_empty && req_fill[lane] == 5'd0 && !rsp_valid[lane];
    end

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            idle_run <= 3'd0;
            idle     <= 1'b0;
        end else begin
            if (!core_empty)
                idle_run <= 3'd0;
            else if (idle_run != IDLE_HOLD)
                idle_run <= idle_run + 1'b1;
            idle <= core_empty && idle_run == IDLE_HOLD;
        end

endmodule

// ---- Arbiter candidates -------------------------------------------------------
// A source is expected to hold a request in the next cycle when base is set,
// or extra without block. This ignores the hold, because a held cycle keeps its
// grant. Each term is one LUT from flops, and the level is kept so that
// synthesis of the whole design cannot fold it into the head queue logic.
// It sits in this file with its only user, so the file lists need no entry.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module sram_candidates #(
    parameter PORTS     = 10,
    parameter LIST_PORT = 8
) (
    input  [PORTS-1:0]      head_valid,
    input  [PORTS-1:0]      spare_valid,
    input  [PORTS-1:0]      arrive_valid,
    input  [2:0]            list_write,
    input  [PORTS:0]        grant,
    input                   hold,
    input                   queue_in_ready,
    input                   queue_several,
    input                   queue_lone,
    output [PORTS:0]        base,
    output [PORTS:0]        extra,
    output [PORTS:0]        block
);

    wire head_write   = list_write[2];
    wire spare_write  = list_write[1];
    wire arrive_write = list_write[0];

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : ports
            // For port 8, base is a read at the head that stays, block a write
            // at the head that stays, and extra a read behind the head.
            if (port == LIST_PORT) begin : list
                assign base[port]  = head_valid[port] && !head_write && !grant[port];
                assign extra[port] = spare_valid[port] ? !spare_write : arrive_valid[port] && !arrive_write;
                assign block[port] = head_valid[port] && head_write && !(queue_in_ready && !hold);
            end else begin : plain
                assign base[port]  = spare_valid[port] || arrive_valid[port] || (head_valid[port] && !grant[port]);
                assign extra[port] = 1'b0;
                assign block[port] = 1'b0;
            end
        end
    endgenerate

    // The write queue asks for the pins when it holds two writes or more, or
    // one that has waited out its lone time and does not leave. A port 8
    // write entering the queue does not make it a candidate in advance, so
    // that a first write waits for a second one; several then follows the
    // count with the same one-cycle lag as the grant, and an urgent queue
    // keeps its grant, so a run drains the queue.
    wire queue_held     = queue_several || (queue_lone && !(grant[PORTS] && !hold));

    assign base[PORTS]  = queue_held;
    assign extra[PORTS] = 1'b0;
    assign block[PORTS] = 1'b0;

endmodule
/* verilator lint_on DECLFILENAME */
