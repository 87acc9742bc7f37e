// ============================================================================
// eventq.v
// Event queues: shared pool, credits and retry
// ============================================================================

module eventq (
    input  wire          clk_core,
    input  wire          rst_core,

    // ---- Events from the binding unit -----------------------------------------
    input  wire          ev_valid,
    output wire          ev_ready,
    input  wire [255:0]  ev_data,
    input  wire [3:0]    ev_queue,

    // ---- Events to the egress bridge ------------------------------------------
    output reg           event_valid,
    input  wire          event_ready,
    output wire [255:0]  event_data,
    output reg  [3:0]    event_queue,

    // ---- Queue credits ----------------------------------------------------------
    input  wire [255:0]  queue_credit,
    input  wire [7:0]    queue_credit_epoch,
    input  wire          queue_credit_update,
    input  wire [7:0]    credit_epoch,

    // ---- Retry and trigger records -------------------------------------------------
    output wire          trace_valid,
    input  wire          trace_ready,
    output wire [63:0]   trace_data,

    // ---- Register target ------------------------------------------------------------
    input  wire          eventq_reg_valid,
    input  wire          eventq_reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    // The register block decodes bits 15:6 before it selects this target.
    input  wire [15:0]   eventq_reg_addr,
    // Writes only clear high-water marks, so the data is not used.
    input  wire [31:0]   eventq_reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire          eventq_reg_ready,
    output reg           eventq_reg_rdata_valid,
    output reg  [31:0]   eventq_reg_rdata
);

    localparam QUEUES  = 16;
    localparam RESERVE = 11'd8;
    localparam SHARED  = 10'd896;
    localparam SLOTS   = 1024;

    // ---- Port enable after reset ------------------------------------------------
    reg running;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            running <= 1'b0;
        else
            running <= 1'b1;

    // ---- Per-queue state, flattened ------------------------------------------------
    wire [QUEUES*10-1:0] head_all;
    wire [QUEUES*10-1:0] tail_all;
    wire [QUEUES*11-1:0] count_all;
    wire [QUEUES*16-1:0] credit_all;
    wire [QUEUES*16-1:0] sent_all;
    wire [QUEUES*16-1:0] retry_all;
    wire [QUEUES-1:0]    has_head;
    wire [QUEUES-1:0]    at_reserve;
    wire [QUEUES-1:0]    over_reserve;
    wire [QUEUES-1:0]    credit_ok;
    wire [QUEUES-1:0]    settled;
    wire [QUEUES-1:0]    stalled;
    wire [QUEUES-1:0]    trace_wanted;

    function [3:0] lowest;
        input [QUEUES-1:0] bits;
        integer i;
        begin
            lowest = 4'd0;
            for (i = QUEUES - 1; i >= 0; i = i - 1)
                if (bits[i])
                    lowest = i[3:0];
        end
    endfunction

    // Round-robin mask of the queues after the last one sent, kept as a mask
    // so the pick starts from a register.
    function [QUEUES-1:0] queues_above;
        input [3:0] last;
        integer i;
        begin
            for (i = 0; i < QUEUES; i = i + 1)
                queues_above[i] = i > last;
        end
    endfunction

    // ---- Admission --------------------------------------------------------------------
    // Every queue owns RESERVE slots and competes for the SHARED rest, so the
    // pool can never hold more than its 1,024 slots.
    reg  [10:0] fresh;
    reg  [9:0]  shared_used;
    wire        fresh_left   = !fresh[10];
    wire        free_valid;
    wire [9:0]  free_slot;
    wire        space_ok     = !at_reserve[ev_queue] || shared_used < SHARED;
    wire        slot_ok      = fresh_left || free_valid;

    // A trigger event waits while the record of the previous one is unread.
    reg         fire_full;
    wire        fire_record = ev_data[21];

    assign ev_ready = running && slot_ok && space_ok && !(fire_record && fire_full);

    wire        enq_fire     = ev_valid && ev_ready;
    wire [9:0]  enq_slot     = fresh_left ? fresh[9:0] : free_slot;
    wire [9:0]  enq_tail     = tail_all[ev_queue*10 +: 10];
    wire        enq_linked   = has_head[ev_queue];

    // ---- Dequeue choice ------------------------------------------------------------------
    reg  [QUEUES-1:0] above_last;
    reg         deq_pending;
    reg  [3:0]  deq_queue;
    reg  [9:0]  deq_slot;

    wire        port_free    = !event_valid || event_ready;
    wire [QUEUES-1:0] eligible     = has_head & credit_ok & settled & ~trace_wanted;
    wire [QUEUES-1:0] trace_due = trace_wanted & settled;

    wire [QUEUES-1:0] eligible_above = eligible & above_last;
    wire [3:0]  pick         = (|eligible_above) ? lowest(eligible_above) : lowest(eligible);
    wire [3:0]  trace_queue  = lowest(trace_due);

    // A refused head is read for its retry record through the pool port before
    // its queue may send again, so the record names the event that was refused.
    reg         capture;
    reg         trace_full;
    wire        trace_free   = !capture && (!trace_full || trace_ready);
    wire        trace_read   = port_free && trace_free && (|trace_due);
    wire        pick_fire    = port_free && !trace_read && (|eligible);
    wire [3:0]  read_queue   = trace_read ? trace_queue : pick;
    wire [9:0]  pick_slot    = head_all[read_queue*10 +: 10];

    // ---- Event pool ------------------------------------------------------------------------
    wire [255:0] pool_rd_data;

    mem_1r1w #(
        .WIDTH    (256),
        .DEPTH    (SLOTS),
        .BIT_MASK (0)
    ) u_pool (
        .clk      (clk_core),
        .wr_en    (enq_fire),
        .wr_addr  (enq_slot),
        .wr_data  (ev_data),
        .wr_mask  ({256{1'b1}}),
        .rd_en    (pick_fire || trace_read),
        .rd_addr  (pick_slot),
        .rd_data  (pool_rd_data)
    );

    assign event_data = pool_rd_data;

    // ---- Next pointers --------------------------------------------------------------------
    wire        link_wr_en = enq_fire && enq_linked;
    wire [9:0]  link_rd_data;
    reg         link_last_valid;
    reg  [9:0]  link_last_addr;
    reg  [9:0]  link_last_data;

    mem_1r1w #(
        .WIDTH    (10),
        .DEPTH    (SLOTS),
        .BIT_MASK (0)
    ) u_links (
        .clk      (clk_core),
        .wr_en    (link_wr_en),
        .wr_addr  (enq_tail),
        .wr_data  (enq_slot),
        .wr_mask  (10'h3FF),
        .rd_en    (pick_fire),
        .rd_addr  (pick_slot),
        .rd_data  (link_rd_data)
    );

    // An event appended behind the head in the cycle the head is sent writes
    // the pointer that the send is reading, so the new pointer is forwarded.
    always @(posedge clk_core) begin
        link_last_addr <= enq_tail;
        link_last_data <= enq_slot;
    end

    wire [9:0] deq_next = (link_last_valid && link_last_addr == deq_slot) ? link_last_data
                                                                          : link_rd_data;

    // ---- Free slots ----------------------------------------------------------------------------
    // Slots are handed out in order after a reset, and a sent slot returns
    // through this list, so a reset never needs to walk the pool.
    // The list never holds more than the pool, so it is never full.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        free_room;
    wire [11:0] free_count;
    /* verilator lint_on UNUSEDSIGNAL */

    sync_fifo #(
        .WIDTH      (10),
        .DEPTH_LOG2 (10)
    ) u_free (
        .clk        (clk_core),
        .rst        (rst_core),
        .wr_valid   (pick_fire),
        .wr_ready   (free_room),
        .wr_data    (pick_slot),
        .rd_valid   (free_valid),
        .rd_ready   (enq_fire && !fresh_left),
        .rd_data    (free_slot),
        .count      (free_count)
    );

    // ---- Credit epoch ---------------------------------------------------------------------------
    reg  [7:0] epoch_seen;
    wire       epoch_change = credit_epoch != epoch_seen;
    wire       credit_take  = queue_credit_update && queue_credit_epoch == credit_epoch;

    // ---- Trace capture -------------------------------------------------------------------------
    reg  [3:0] capture_queue;

    // ---- Queues ----------------------------------------------------------------------------------
    genvar q;
    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_queue
            reg  [9:0]  head;
            reg  [9:0]  tail;
            reg  [10:0] count;
            reg  [15:0] credit;
            reg  [15:0] sent;
            reg         room_ok;
            reg  [15:0] retries;
            reg         stalled_before;
            reg         wanted;

            wire enq    = enq_fire && ev_queue == q;
            wire deq    = pick_fire && pick == q;
            wire [15:0] room = credit - sent;
            wire start  = stalled[q] && !stalled_before;
            wire read   = trace_read && trace_queue == q;

            assign has_head[q]     = count != 11'd0;
            assign at_reserve[q]   = count >= RESERVE;
            assign over_reserve[q] = count > RESERVE;
            assign credit_ok[q]    = room_ok;
            assign settled[q]      = !(deq_pending && deq_queue == q);
            assign stalled[q]      = has_head[q] && !room_ok;
            assign trace_wanted[q] = wanted;

            assign head_all[q*10 +: 10]   = head;
            assign tail_all[q*10 +: 10]   = tail;
            assign count_all[q*11 +: 11]  = count;
            assign credit_all[q*16 +: 16] = credit;
            assign sent_all[q*16 +: 16]   = sent;
            assign retry_all[q*16 +: 16]  = retries;

            always @(posedge clk_core or posedge rst_core)
                if (rst_core) begin
                    head           <= 10'd0;
                    tail           <= 10'd0;
                    count          <= 11'd0;
                    credit         <= 16'd0;
                    sent           <= 16'd0;
                    room_ok        <= 1'b0;
                    retries        <= 16'd0;
                    stalled_before <= 1'b0;
                    wanted         <= 1'b0;
                end else begin
                    // List pointers
                    if (deq_pending && deq_queue == q)
                        head <= deq_next;
                    if (enq && !enq_linked)
                        head <= enq_slot;
                    if (enq)
                        tail <= enq_slot;
                    count <= count + {10'd0, enq} - {10'd0, deq};

                    // Credit and sent counts of this epoch
                    if (credit_take)
                        credit <= queue_credit[q*16 +: 16];
                    else if (epoch_change)
                        credit <= 16'd0;
                    if (epoch_change)
                        sent <= 16'd0;
                    else if (deq)
                        sent <= sent + 16'd1;

                    // The credit test is registered for timing. It lags the
                    // counts by one cycle, which only delays a send, because
                    // a queue is never picked twice in a row and credit only
                    // grows within an epoch.
                    room_ok <= !epoch_change && room != 16'd0 && !room[15];

                    // Stall episodes
                    stalled_before <= stalled[q];
                    if (start)
                        retries <= retries + 16'd1;
                    if (start)
                        wanted <= 1'b1;
                    else if (read)
                        wanted <= 1'b0;
                end
        end
    endgenerate

    // ---- Shared control state ---------------------------------------------------------------------
    wire        deq_same         = pick_fire && pick == ev_queue;
    wire        enq_takes_shared = enq_fire && (deq_same ? over_reserve[ev_queue] : at_reserve[ev_queue]);
    wire        deq_frees_shared = pick_fire && over_reserve[pick];

    reg  [10:0] pool_used;
    reg  [10:0] pool_high;
    reg  [9:0]  shared_high;
    reg  [31:0] accepted_total;
    reg  [31:0] sent_total;
    reg  [41:0] trace_word;
    reg  [3:0]  trace_source;

    wire reg_fire       = eventq_reg_valid && eventq_reg_ready;
    wire clear_pool     = reg_fire && eventq_reg_write && eventq_reg_addr[5:0] == 6'h30;
    wire clear_shared   = reg_fire && eventq_reg_write && eventq_reg_addr[5:0] == 6'h31;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            fresh           <= 11'd0;
            shared_used     <= 10'd0;
            above_last      <= {QUEUES{1'b1}};
            deq_pending     <= 1'b0;
            deq_queue       <= 4'd0;
            deq_slot        <= 10'd0;
            link_last_valid <= 1'b0;
            event_valid     <= 1'b0;
            event_queue     <= 4'd0;
            epoch_seen      <= 8'd0;
            capture         <= 1'b0;
            capture_queue   <= 4'd0;
            trace_full      <= 1'b0;
            fire_full       <= 1'b0;
            pool_used       <= 11'd0;
            pool_high       <= 11'd0;
            shared_high     <= 10'd0;
            accepted_total  <= 32'd0;
            sent_total      <= 32'd0;
        end else begin
            // Allocation
            if (enq_fire && fresh_left)
                fresh <= fresh + 11'd1;
            shared_used <= shared_used + {9'd0, enq_takes_shared} - {9'd0, deq_frees_shared};
            link_last_valid <= link_wr_en;

            // Send
            deq_pending <= pick_fire;
            if (pick_fire) begin
                above_last  <= queues_above(pick);
                deq_queue   <= pick;
                deq_slot    <= pick_slot;
                event_queue <= pick;
            end
            if (pick_fire)
                event_valid <= 1'b1;
            else if (event_ready)
                event_valid <= 1'b0;

            epoch_seen <= credit_epoch;

            // Retry record read
            capture <= trace_read;
            if (trace_read)
                capture_queue <= trace_queue;
            if (capture)
                trace_full <= 1'b1;
            else if (trace_ready)
                trace_full <= 1'b0;

            // Trigger record
            if (enq_fire && fire_record)
                fire_full <= 1'b1;
            else if (trace_ready && !trace_full)
                fire_full <= 1'b0;

            // Statistics
            pool_used <= pool_used + {10'd0, enq_fire} - {10'd0, pick_fire};
            if (clear_pool)
                pool_high <= pool_used;
            else if (pool_used > pool_high)
                pool_high <= pool_used;
            if (clear_shared)
                shared_high <= shared_used;
            else if (shared_used > shared_high)
                shared_high <= shared_used;
            if (enq_fire)
                accepted_total <= accepted_total + 32'd1;
            if (pick_fire)
                sent_total <= sent_total + 32'd1;
        end

    // ---- Trace output ------------------------------------------------------------------------------
    always @(posedge clk_core)
        if (capture) begin
            trace_source <= capture_queue;
            trace_word   <= {pool_rd_data[81:64], pool_rd_data[23:16], pool_rd_data[47:32]};
        end

    reg  [54:0] fire_word;

    always @(posedge clk_core)
        if (enq_fire && fire_record)
            fire_word <= {ev_data[255:247], ev_queue, ev_data[81:64], ev_data[23:16],
                          ev_data[47:32]};

    assign trace_valid = trace_full || fire_full;
    assign trace_data  = trace_full ? {3'd2, 3'd0, 12'd0, trace_source, trace_word} :
                                      {3'd5, 3'd0, 3'd0, fire_word};

    // ---- Register read ------------------------------------------------------------------------------
    assign eventq_reg_ready = running;

    wire [3:0]  reg_queue = eventq_reg_addr[3:0];
    reg  [31:0] reg_value;

    always @(*) begin
        case (eventq_reg_addr[5:4])
            2'd0: reg_value = {credit_all[reg_queue*16 +: 16], sent_all[reg_queue*16 +: 16]};
            2'd1: reg_value = {16'd0, retry_all[reg_queue*16 +: 16]};
            2'd2: reg_value = {21'd0, count_all[reg_queue*11 +: 11]};
            default:
                case (reg_queue)
                    4'd0:    reg_value = {5'd0, pool_high, 5'd0, pool_used};
                    4'd1:    reg_value = {6'd0, shared_high, 6'd0, shared_used};
                    4'd2:    reg_value = {stalled, has_head};
                    4'd3:    reg_value = accepted_total;
                    4'd4:    reg_value = sent_total;
                    default: reg_value = 32'd0;
                endcase
        endcase
    end

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            eventq_reg_rdata_valid <= 1'b0;
        else
            eventq_reg_rdata_valid <= reg_fire && !eventq_reg_write;

    always @(posedge clk_core)
        if (reg_fire && !eventq_reg_write)
            eventq_reg_rdata <= reg_value;

endmodule
