// ============================================================================
// tb_eventq.sv
// Event-queue engine against a far-end and pool model
// ============================================================================

`timescale 1ns/1ps

module tb_eventq;

    parameter SEED = 1;

    localparam MAX_EVENTS = 300000;
    localparam RING       = 2048;
    localparam FAR_SLOTS  = 64;
    localparam LAT_BOUND  = 1000;

    // ---- Clock and reset ----------------------------------------------------
    reg clk_core = 1'b0;
    reg rst_core = 1'b1;

    always #10 clk_core = ~clk_core;

    // ---- Device under test --------------------------------------------------
    reg          ev_valid = 1'b0;
    wire         ev_ready;
    reg  [255:0] ev_data = 0;
    reg  [3:0]   ev_queue = 0;

    wire         event_valid;
    reg          event_ready = 1'b0;
    wire [255:0] event_data;
    wire [3:0]   event_queue;

    reg  [255:0] queue_credit = 0;
    reg  [7:0]   queue_credit_epoch = 0;
    reg          queue_credit_update = 1'b0;
    reg  [7:0]   credit_epoch = 0;

    wire         trace_valid;
    reg          trace_ready = 1'b1;
    wire [63:0]  trace_data;

    reg          reg_valid = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_addr = 0;
    reg  [31:0]  reg_wdata = 0;
    wire         reg_ready;
    wire         reg_rdata_valid;
    wire [31:0]  reg_rdata;

    eventq dut (
        .clk_core               (clk_core),
        .rst_core               (rst_core),
        .ev_valid               (ev_valid),
        .ev_ready               (ev_ready),
        .ev_data                (ev_data),
        .ev_queue               (ev_queue),
        .event_valid            (event_valid),
        .event_ready            (event_ready),
        .event_data             (event_data),
        .event_queue            (event_queue),
        .queue_credit           (queue_credit),
        .queue_credit_epoch     (queue_credit_epoch),
        .queue_credit_update    (queue_credit_update),
        .credit_epoch           (credit_epoch),
        .trace_valid            (trace_valid),
        .trace_ready            (trace_ready),
        .trace_data             (trace_data),
        .eventq_reg_valid       (reg_valid),
        .eventq_reg_write       (reg_write),
        .eventq_reg_addr        (reg_addr),
        .eventq_reg_wdata       (reg_wdata),
        .eventq_reg_ready       (reg_ready),
        .eventq_reg_rdata_valid (reg_rdata_valid),
        .eventq_reg_rdata       (reg_rdata)
    );

    // ---- Random source ------------------------------------------------------
    reg [63:0] state = 64'h9E3779B97F4A7C15 ^ SEED;

    function [31:0] next_random;
        input dummy;
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            next_random = state[63:32];
        end
    endfunction

    function chance;
        input integer per256;
        begin
            chance = (next_random(0) & 32'hFF) < per256;
        end
    endfunction

    integer errors = 0;
    integer cycle  = 0;

    task fail;
        input [8*96-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 12)
                $display("FAIL cycle %0d: %0s", cycle, text);
        end
    endtask

    // ---- Events accepted ------------------------------------------------------
    reg [255:0] ev_store  [0:MAX_EVENTS-1];
    integer     ev_time   [0:MAX_EVENTS-1];
    integer     ev_behind [0:MAX_EVENTS-1];
    integer     next_id   = 0;

    integer ring      [0:16*RING-1];
    integer ring_head [0:15];
    integer ring_tail [0:15];

    integer accepted_q [0:15];
    integer received_q [0:15];
    integer records_q  [0:15];
    integer accepted_all = 0;
    integer received_all = 0;

    // ---- Far end ------------------------------------------------------------------
    integer far_time     [0:16*128-1];
    integer far_head     [0:15];
    integer far_held     [0:15];
    integer consumed     [0:15];
    integer epoch_recv   [0:15];
    reg     withheld     [0:15];
    integer withheld_end [0:15];
    reg [15:0] delivered [0:15];
    reg [15:0] credit_seen [0:16*8-1];
    integer    seen_next   [0:15];
    integer credit_delay = 100;
    integer frame_gap    = 0;
    integer frame_min    = 16;
    integer frame_span   = 48;
    integer lost_rate    = 64;
    integer bad_rate     = 12;
    reg [7:0] far_epoch  = 0;

    // ---- Settings ------------------------------------------------------------------
    integer produce_rate  = 0;
    integer produce_mode  = 0;
    integer fixed_queue   = 0;
    integer ready_rate    = 256;
    integer trace_rate    = 256;
    reg     latency_check = 1'b0;
    reg     strict_trace  = 1'b1;
    integer blocked_cycles = 0;
    integer blocked_run   = 0;
    integer slot_lag_cycles = 0;
    integer max_latency   = 0;
    integer pool_high     = 0;
    integer shared_high   = 0;
    integer allocations   = 0;
    integer since_release = 0;
    integer rate_acc      = 0;
    integer block_pos     = 16;
    reg [3:0] block_order [0:15];
    integer stall_records = 0;
    integer trigger_rate  = 0;

    // ---- Trigger records ------------------------------------------------------------
    reg [63:0] trigger_expect [0:63];
    integer    trigger_head     = 0;
    integer    trigger_tail     = 0;
    integer    trigger_records  = 0;
    integer    trigger_refusals = 0;
    integer    retry_first      = 0;
    reg [2:0]  record_type [0:7];
    integer    record_count = 0;

    // ---- Pool model ----------------------------------------------------------------
    integer in_pool [0:15];
    integer total_in_pool;
    integer shared_in_pool;

    task pool_state;
        integer q;
        begin
            total_in_pool  = 0;
            shared_in_pool = 0;
            for (q = 0; q < 16; q = q + 1) begin
                in_pool[q] = accepted_q[q] - received_q[q] -
                             ((event_valid && event_queue == q) ? 1 : 0);
                total_in_pool = total_in_pool + in_pool[q];
                if (in_pool[q] > 8)
                    shared_in_pool = shared_in_pool + in_pool[q] - 8;
            end
        end
    endtask

    task clear_model;
        integer q, k;
        begin
            for (q = 0; q < 16; q = q + 1) begin
                ring_head[q]  = 0;
                ring_tail[q]  = 0;
                accepted_q[q] = 0;
                received_q[q] = 0;
                records_q[q]  = 0;
                delivered[q]  = 16'd0;
                seen_next[q]  = 1;
                for (k = 0; k < 8; k = k + 1)
                    credit_seen[q*8 + k] = 16'd0;
            end
            accepted_all = 0;
            received_all = 0;
            allocations  = 0;
            trigger_head = trigger_tail;
            pool_high    = 0;
            shared_high  = 0;
        end
    endtask

    task far_restart;
        integer q;
        begin
            for (q = 0; q < 16; q = q + 1) begin
                far_head[q]   = 0;
                far_held[q]   = 0;
                consumed[q]   = 0;
                epoch_recv[q] = 0;
            end
        end
    endtask

    // ---- Producer ------------------------------------------------------------------
    task shuffle_block;
        integer i, j;
        reg [3:0] swap;
        begin
            for (i = 0; i < 16; i = i + 1)
                block_order[i] = i;
            for (i = 15; i > 0; i = i - 1) begin
                j = next_random(0) % (i + 1);
                swap = block_order[i];
                block_order[i] = block_order[j];
                block_order[j] = swap;
            end
            block_pos = 0;
        end
    endtask

    task new_event;
        reg [3:0]  queue;
        integer    word;
        reg [31:0] bits;
        begin
            bits = next_random(0);
            case (produce_mode)
                1:       queue = fixed_queue;
                2:       queue = (bits[7:0] < 96) ? bits[9:8] : bits[15:12];
                3: begin
                    if (block_pos == 16)
                        shuffle_block;
                    queue = block_order[block_pos];
                    block_pos = block_pos + 1;
                end
                default: queue = bits[3:0];
            endcase
            for (word = 0; word < 8; word = word + 1)
                ev_data[32*word +: 32] <= next_random(0);
            ev_data[63:32] <= next_id;
            ev_data[95:64] <= {queue, 10'd0, bits[31:14]};
            // Flag trigger only where trigger events are wanted
            ev_data[21]    <= 1'b0;
            if (trigger_rate > 0 && chance(trigger_rate)) begin
                ev_data[21]    <= 1'b1;
                ev_data[95:92] <= next_random(0);
            end
            ev_queue       <= queue;
            ev_valid       <= 1'b1;
        end
    endtask

    // Presents one event now and waits up to limit cycles for its acceptance.
    task offer_event;
        input [3:0]   queue;
        input         trigger;
        input integer limit;
        integer       n;
        begin
            for (n = 0; n < 8; n = n + 1)
                ev_data[32*n +: 32] = next_random(0);
            ev_data[63:32] = next_id;
            ev_data[95:92] = trigger ? next_random(0) : queue;
            ev_data[91:82] = 10'd0;
            ev_data[21]    = trigger;
            ev_queue = queue;
            ev_valid = 1'b1;
            n = 0;
            while (ev_valid && n < limit) begin
                @(posedge clk_core);
                #1;
                n = n + 1;
            end
        end
    endtask

    function produce_now;
        input dummy;
        begin
            if (produce_mode == 3) begin
                // 3.5 M events/s at 50 MHz: 7 events every 100 cycles
                rate_acc = rate_acc + 7;
                produce_now = rate_acc >= 100;
                if (produce_now)
                    rate_acc = rate_acc - 100;
            end else
                produce_now = chance(produce_rate);
        end
    endfunction

    // ---- Checks on one received event ------------------------------------------------
    task receive_event;
        integer q, id, latency;
        reg [15:0] room;
        begin
            q = event_queue;
            if (ring_head[q] == ring_tail[q]) begin
                fail("event on a queue with nothing pending");
            end else begin
                id = ring[q*RING + ring_head[q] % RING];
                ring_head[q] = ring_head[q] + 1;
                if (event_data !== ev_store[id]) begin
                    fail("event out of order, lost, duplicated or changed");
                    if (errors <= 12)
                        $display("  queue %0d expected id %0d got id %0d", q, id, event_data[63:32]);
                end
                latency = cycle - ev_time[id];
                // Only events that found their queue nearly empty and never
                // withheld are bounded, since a backlog drains at the credit rate.
                if (latency_check && !withheld[q] && withheld_end[q] < ev_time[id] &&
                    ev_behind[id] < 16) begin
                    if (latency > max_latency)
                        max_latency = latency;
                    if (latency > LAT_BOUND)
                        fail("event on a queue with credit waited too long");
                end
            end
            room = delivered[q] - epoch_recv[q][15:0];
            if (room == 16'd0 || room[15])
                fail("event sent beyond the delivered credit");
            if (far_held[q] >= FAR_SLOTS)
                fail("event sent beyond the far end's capacity");
            far_time[q*128 + (far_head[q] + far_held[q]) % 128] = cycle;
            far_held[q]   = far_held[q] + 1;
            epoch_recv[q] = epoch_recv[q] + 1;
            received_q[q] = received_q[q] + 1;
            received_all  = received_all + 1;
        end
    endtask

    // ---- Checks on one retry record ----------------------------------------------------
    task check_record;
        integer q, k, id, index, c;
        reg found, at_credit;
        begin
            q = trace_data[45:42];
            if (trace_data[63:58] !== 6'b010000 || trace_data[57:46] !== 12'd0)
                fail("retry record type, kind or queue field wrong");
            found = 1'b0;
            for (k = ring_head[q]; k < ring_tail[q] && !found; k = k + 1) begin
                id = ring[q*RING + k % RING];
                if (id[15:0] == trace_data[15:0]) begin
                    found = 1'b1;
                    // A refused head sits exactly at a credit count that the
                    // engine was given, however late its record leaves.
                    index = epoch_recv[q] + k - ring_head[q];
                    at_credit = 1'b0;
                    for (c = 0; c < 8; c = c + 1)
                        if (credit_seen[q*8 + c] == index[15:0] && c < seen_next[q])
                            at_credit = 1'b1;
                    if (!at_credit)
                        fail("retry record names an event that was not at a credit limit");
                    if (strict_trace && k != ring_head[q])
                        fail("retry record does not name the head of its queue");
                    if (trace_data[41:24] !== ev_store[id][81:64] ||
                        trace_data[23:16] !== ev_store[id][23:16])
                        fail("retry record entry or flags differ from its event");
                end
            end
            if (!found && strict_trace)
                fail("retry record names no waiting event of its queue");
            records_q[q] = records_q[q] + 1;
            stall_records = stall_records + 1;
        end
    endtask

    task check_trigger_record;
        begin
            if (trigger_head == trigger_tail)
                fail("trigger record without a trigger event");
            else begin
                if (trace_data !== trigger_expect[trigger_head % 64]) begin
                    fail("trigger record differs from its event");
                    if (errors <= 12)
                        $display("  got %h expected %h", trace_data, trigger_expect[trigger_head % 64]);
                end
                trigger_head = trigger_head + 1;
            end
            trigger_records = trigger_records + 1;
        end
    endtask

    // ---- Driver and monitor ------------------------------------------------------------
    reg     last_valid    = 1'b0;
    reg     last_transfer = 1'b0;
    reg     ready_expect;
    reg     trigger_wait;
    reg     new_presented;
    integer q;
    reg [15:0] value;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;

        if (rst_core) begin
            if (ev_ready || event_valid || trace_valid || reg_ready || reg_rdata_valid)
                fail("a port was active during reset");
            since_release = 0;
            last_valid    = 1'b0;
            last_transfer = 1'b0;
        end else begin
            since_release = since_release + 1;
            pool_state;
            if (total_in_pool > pool_high)
                pool_high = total_in_pool;
            if (shared_in_pool > shared_high)
                shared_high = shared_in_pool;

            // Admission against the reserve and shared counts
            new_presented = event_valid && (!last_valid || last_transfer);
            trigger_wait = ev_valid && ev_data[21] && trigger_head != trigger_tail;
            if (ev_valid) begin
                ready_expect = !trigger_wait && (in_pool[ev_queue] < 8 || shared_in_pool < 896);
                if (ev_ready && trigger_wait)
                    fail("trigger event accepted while the previous trigger record waits");
                else if (ev_ready && !ready_expect)
                    fail("event accepted with neither reserve nor shared space");
                if (trigger_wait)
                    trigger_refusals = trigger_refusals + 1;
                // A slot sent in the previous cycle is still on its way
                // back through the free list, which can refuse for one cycle.
                if (!ev_ready && ready_expect && since_release > 1) begin
                    if (allocations >= 1024 && 1024 - total_in_pool <= (new_presented ? 1 : 0))
                        slot_lag_cycles = slot_lag_cycles + 1;
                    else
                        fail("event refused although its queue had space");
                end
                if (!ev_ready)
                    blocked_cycles = blocked_cycles + 1;
                blocked_run = ev_ready ? 0 : blocked_run + 1;
            end
            last_valid    = event_valid;
            last_transfer = event_valid && event_ready;

            // Credit frame taken
            if (queue_credit_update && queue_credit_epoch == credit_epoch)
                for (q = 0; q < 16; q = q + 1) begin
                    if (queue_credit[16*q +: 16] != delivered[q]) begin
                        credit_seen[q*8 + seen_next[q] % 8] = queue_credit[16*q +: 16];
                        seen_next[q] = seen_next[q] + 1;
                    end
                    delivered[q] = queue_credit[16*q +: 16];
                end

            if (trace_valid && trace_ready) begin
                record_type[record_count % 8] = trace_data[63:61];
                record_count = record_count + 1;
                if (trace_data[63:61] == 3'd5)
                    check_trigger_record;
                else
                    check_record;
            end

            if (event_valid && event_ready)
                receive_event;

            // Event accepted
            if (ev_valid && ev_ready) begin
                q = ev_queue;
                if (ev_data[63:32] != next_id)
                    fail("testbench event numbering");
                ev_store[next_id] = ev_data;
                if (ev_data[21]) begin
                    trigger_expect[trigger_tail % 64] = {3'd5, 3'd0, 3'd0, ev_data[255:247], ev_queue,
                                                         ev_data[81:64], ev_data[23:16], ev_data[47:32]};
                    trigger_tail = trigger_tail + 1;
                end
                ev_time[next_id]  = cycle;
                ev_behind[next_id] = in_pool[q];
                ring[q*RING + ring_tail[q] % RING] = next_id;
                ring_tail[q]  = ring_tail[q] + 1;
                accepted_q[q] = accepted_q[q] + 1;
                accepted_all  = accepted_all + 1;
                allocations   = allocations + 1;
                next_id       = next_id + 1;
                ev_valid     <= 1'b0;
            end
            if ((!ev_valid || ev_ready) && produce_now(0))
                new_event;
        end

        // Far end consumes after its credit delay unless withheld
        for (q = 0; q < 16; q = q + 1)
            if (!withheld[q] && far_held[q] > 0 &&
                far_time[q*128 + far_head[q] % 128] + credit_delay <= cycle) begin
                far_head[q] = far_head[q] + 1;
                far_held[q] = far_held[q] - 1;
                consumed[q] = consumed[q] + 1;
            end

        // Credit frames, some lost, some of another epoch
        queue_credit_update <= 1'b0;
        if (frame_gap <= 0) begin
            frame_gap = frame_min + next_random(0) % frame_span;
            if (chance(lost_rate)) begin
                // lost on the link
            end else if (chance(bad_rate)) begin
                // An epoch that is neither the far end's nor the engine's,
                // also while the far end has not yet seen a core reset
                queue_credit_update <= 1'b1;
                queue_credit_epoch  <= credit_epoch + 8'd1;
                for (q = 0; q < 16; q = q + 1)
                    queue_credit[16*q +: 16] <= next_random(0);
            end else begin
                queue_credit_update <= 1'b1;
                queue_credit_epoch  <= far_epoch;
                for (q = 0; q < 16; q = q + 1) begin
                    value = consumed[q] + FAR_SLOTS;
                    queue_credit[16*q +: 16] <= value;
                end
            end
        end else
            frame_gap = frame_gap - 1;

        event_ready <= chance(ready_rate);
        trace_ready <= chance(trace_rate);
    end

    // ---- Hazard coverage -----------------------------------------------------------------
    // Counted inside the engine, only to show that the traffic reaches them.
    integer link_forwards  = 0;
    integer refill_empty   = 0;
    integer same_queue_gap = 0;

    always @(posedge clk_core)
        if (!rst_core) begin
            if (dut.deq_pending && dut.link_last_valid && dut.link_last_addr == dut.deq_slot)
                link_forwards = link_forwards + 1;
            if (dut.deq_pending && ev_valid && ev_ready && ev_queue == dut.deq_queue)
                refill_empty = refill_empty + 1;
            if (dut.deq_pending && dut.has_head[dut.deq_queue] && dut.credit_ok[dut.deq_queue] &&
                dut.port_free && !dut.trace_read)
                same_queue_gap = same_queue_gap + 1;
        end

    // ---- Host register access ----------------------------------------------------------
    reg [31:0] read_value;

    task reg_read;
        input [15:0] addr;
        begin
            @(negedge clk_core);
            reg_valid = 1'b1;
            reg_write = 1'b0;
            reg_addr  = addr;
            while (!reg_ready)
                @(negedge clk_core);
            @(negedge clk_core);
            reg_valid = 1'b0;
            if (!reg_rdata_valid)
                fail("register read without read data");
            read_value = reg_rdata;
        end
    endtask

    task reg_write_clear;
        input [15:0] addr;
        begin
            @(negedge clk_core);
            reg_valid = 1'b1;
            reg_write = 1'b1;
            reg_addr  = addr;
            reg_wdata = next_random(0);
            while (!reg_ready)
                @(negedge clk_core);
            @(negedge clk_core);
            reg_valid = 1'b0;
            if (reg_rdata_valid)
                fail("read data after a register write");
        end
    endtask

    task expect_reg;
        input [15:0] addr;
        input [31:0] value;
        begin
            reg_read(addr);
            if (read_value !== value) begin
                fail("register value differs");
                if (errors <= 12)
                    $display("  register %h read %h expected %h", addr, read_value, value);
            end
        end
    endtask

    // Both records wait on the trace port, and the retry record must leave first.
    task check_retry_first;
        input [8*96-1:0] text;
        integer          records_before;
        begin
            if (!trace_valid || trace_data[63:61] !== 3'd2 || trigger_head == trigger_tail)
                fail(text);
            records_before = record_count;
            @(posedge clk_core);
            #1 trace_rate = 256;
            wait_cycles(10);
            if (record_count - records_before != 2 || record_type[records_before % 8] !== 3'd2 ||
                record_type[(records_before + 1) % 8] !== 3'd5)
                fail(text);
            else
                retry_first = retry_first + 1;
        end
    endtask

    // ---- Phase helpers --------------------------------------------------------------------
    task rotate_withholds;
        input integer hold_min;
        input integer hold_span;
        input integer gap;
        integer round, count;
        begin
            for (round = 0; round < 12; round = round + 1) begin
                for (count = 0; count < 1 + next_random(0) % 3; count = count + 1)
                    withheld[next_random(0) % 16] = 1'b1;
                wait_cycles(hold_min + next_random(0) % hold_span);
                release_all;
                wait_cycles(gap);
            end
        end
    endtask

    task wait_cycles;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                @(posedge clk_core);
        end
    endtask

    task release_all;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                if (withheld[k]) begin
                    withheld[k]     = 1'b0;
                    withheld_end[k] = cycle;
                end
        end
    endtask

    task drain;
        integer limit, k, waiting;
        begin
            produce_rate = 0;
            produce_mode = 0;
            release_all;
            limit   = 0;
            waiting = 1;
            while (waiting != 0 && limit < 200000) begin
                @(posedge clk_core);
                limit   = limit + 1;
                waiting = ev_valid ? 1 : 0;
                for (k = 0; k < 16; k = k + 1)
                    waiting = waiting + (ring_tail[k] - ring_head[k]) + far_held[k];
            end
            if (limit >= 200000)
                fail("events did not drain");
            // Let the far end's latest counts reach the engine
            wait_cycles(3000);
        end
    endtask

    task quiet_check;
        integer k;
        reg [15:0] sent;
        begin
            for (k = 0; k < 16; k = k + 1) begin
                sent = epoch_recv[k];
                expect_reg(16'h0040 + k, {delivered[k], sent});
                expect_reg(16'h0050 + k, records_q[k]);
                expect_reg(16'h0060 + k, 32'd0);
            end
            expect_reg(16'h0070, pool_high << 16);
            expect_reg(16'h0071, shared_high << 16);
            expect_reg(16'h0072, 32'd0);
            expect_reg(16'h0073, accepted_all);
            expect_reg(16'h0074, received_all);
            expect_reg(16'h0075, 32'd0);
            reg_write_clear(16'h0070);
            pool_high = 0;
            reg_write_clear(16'h0071);
            shared_high = 0;
            wait_cycles(2);
            expect_reg(16'h0070, 32'd0);
            expect_reg(16'h0071, 32'd0);
        end
    endtask

    task core_reset;
        integer k;
        begin
            @(negedge clk_core);
            #3;
            rst_core = 1'b1;
            credit_epoch = credit_epoch + 8'd1;
            clear_model;
            for (k = 0; k < 16; k = k + 1)
                epoch_recv[k] = 0;
            wait_cycles(16);
            @(negedge clk_core);
            rst_core = 1'b0;
        end
    endtask

    task send_events;
        input integer count;
        integer target;
        begin
            target = accepted_all + count;
            while (accepted_all < target)
                @(posedge clk_core);
        end
    endtask

    // ---- Sequence ------------------------------------------------------------------------------
    integer k, t, stall_start, stall_q0, stall_q1, episode_base, first_refused;
    integer stall_latency;
    integer scenario_blocked, scenario_events_q01, scenario_pool_high, scenario_shared_high;

    initial begin
        for (k = 0; k < 16; k = k + 1) begin
            withheld[k]     = 1'b0;
            withheld_end[k] = -1;
        end
        clear_model;
        far_restart;

        // Reset, with a register read and an event waiting across its end
        wait_cycles(5);
        #1;
        reg_valid = 1'b1;
        reg_addr  = 16'h0073;
        @(negedge clk_core);
        rst_core = 1'b0;
        while (!reg_ready)
            @(negedge clk_core);
        @(negedge clk_core);
        reg_valid = 1'b0;
        if (!reg_rdata_valid || reg_rdata !== 32'd0)
            fail("first register read after reset");

        // Random traffic, uniform queues, strict retry records
        latency_check = 1'b1;
        produce_rate = 128; ready_rate = 200;
        send_events(20000);

        // Queues withheld in rotating windows
        produce_rate = 100; produce_mode = 2;
        rotate_withholds(2000, 6000, 1000);
        produce_mode = 0;

        // Random trace and egress back-pressure
        latency_check = 1'b0; strict_trace = 1'b0;
        trace_rate = 128; ready_rate = 128; produce_rate = 90;
        for (k = 0; k < 4; k = k + 1)
            withheld[next_random(0) % 16] = 1'b1;
        for (t = 0; t < 20; t = t + 1) begin
            ready_rate = 0;
            wait_cycles(next_random(0) % 300);
            ready_rate = 128;
            wait_cycles(400);
        end
        release_all;

        // Short withholds while the trace port is mostly busy, so credit
        // returns to queues whose retry record has not been read yet
        trace_rate = 16; ready_rate = 200; produce_rate = 180; produce_mode = 2;
        for (t = 0; t < 40; t = t + 1) begin
            for (k = 0; k < 3; k = k + 1)
                withheld[next_random(0) % 4] = 1'b1;
            wait_cycles(800 + next_random(0) % 800);
            release_all;
            wait_cycles(next_random(0) % 300);
        end
        produce_mode = 0;
        drain;
        trace_rate = 256; ready_rate = 256; strict_trace = 1'b1;
        wait_cycles(10);
        quiet_check;
        $display("random phases: %0d events, %0d retry records, longest wait on a queue with credit %0d cycles",
                 accepted_all, stall_records, max_latency);

        // Pool exhaustion: one queue takes its reserve and the whole shared part
        for (k = 0; k < 16; k = k + 1)
            withheld[k] = 1'b1;
        produce_mode = 1; fixed_queue = 3; produce_rate = 256;
        blocked_run = 0;
        while (blocked_run < 50)
            @(posedge clk_core);
        pool_state;
        if (in_pool[3] != 904 || shared_in_pool != 896)
            fail("queue 3 did not fill its reserve and the shared part exactly");
        $display("pool exhaustion: queue 3 holds %0d events, shared part %0d", in_pool[3], shared_in_pool);
        // The refused event on queue 3 is withdrawn, which only this test does.
        @(posedge clk_core);
        #1;
        ev_valid = 1'b0;
        fixed_queue = 5; blocked_run = 0;
        while (blocked_run < 50)
            @(posedge clk_core);
        pool_state;
        if (in_pool[5] != 8)
            fail("queue 5 did not get exactly its reserve");
        expect_reg(16'h0063, 904);
        expect_reg(16'h0065, 8);
        expect_reg(16'h0071, {6'd0, 10'd896, 6'd0, 10'd896});
        reg_read(16'h0072);
        if (read_value[31:16] !== 16'h0028 || read_value[15:0] !== 16'h0028)
            fail("queue state register during exhaustion");
        @(posedge clk_core);
        #1;
        ev_valid = 1'b0;
        fixed_queue = 3;
        k = accepted_q[3];
        wait_cycles(20);
        if (accepted_q[3] != k || !ev_valid)
            fail("queue 3 accepted an event into a full pool");
        drain;
        quiet_check;

        // One stall episode gives exactly one retry record naming the refused head
        withheld[7] = 1'b1;
        episode_base = records_q[7];
        first_refused = next_id + (delivered[7] - epoch_recv[7][15:0]);
        produce_mode = 1; fixed_queue = 7; produce_rate = 40;
        send_events(80);
        produce_rate = 0;
        wait_cycles(200);
        if (records_q[7] - episode_base != 1)
            fail("one stall episode did not give exactly one retry record");
        if (ring[7*RING + ring_head[7] % RING] != first_refused)
            fail("the refused head is not the first event beyond the credit");
        drain;
        quiet_check;

        // ---- Trigger events -----------------------------------------------------------------
        // Random traffic with trigger events, withholds and trace back-pressure
        strict_trace = 1'b0; trace_rate = 160; ready_rate = 200;
        produce_rate = 120; produce_mode = 2; trigger_rate = 12;
        k = trigger_records;
        rotate_withholds(1500, 3000, 800);
        trigger_rate = 0;
        drain;
        trace_rate = 256; ready_rate = 256; strict_trace = 1'b1;
        wait_cycles(10);
        if (trigger_head != trigger_tail)
            fail("trigger event without its record");
        quiet_check;
        $display("trigger random: %0d trigger records, %0d cycles a trigger event waited for the previous record",
                 trigger_records - k, trigger_refusals);
        if (trigger_records - k < 100)
            fail("random trigger phase gave fewer than 100 trigger records");

        // A second trigger event waits while the first one's record is unread
        trace_rate = 0;
        wait_cycles(2);
        #1;
        offer_event(4'd5, 1'b1, 20);
        if (ev_valid)
            fail("trigger event refused with its record register free");
        offer_event(4'd6, 1'b0, 20);
        offer_event(4'd5, 1'b0, 20);
        offer_event(4'd6, 1'b0, 20);
        if (ev_valid)
            fail("event refused behind a waiting trigger record");
        k = trigger_refusals;
        offer_event(4'd6, 1'b1, 50);
        if (!ev_valid || trigger_refusals - k < 50)
            fail("second trigger event accepted while the record waits");
        if (!trace_valid || trace_data[63:61] !== 3'd5)
            fail("waiting trigger record not presented");
        trace_rate = 256;
        offer_event(4'd6, 1'b1, 20);
        if (ev_valid)
            fail("second trigger event not accepted after the record was read");
        wait_cycles(10);
        if (trigger_head != trigger_tail)
            fail("trigger record missing");
        drain;
        quiet_check;

        // A retry record goes out before a trigger record that was made earlier
        trace_rate = 0;
        wait_cycles(2);
        #1;
        offer_event(4'd2, 1'b1, 20);
        withheld[7] = 1'b1;
        produce_mode = 1; fixed_queue = 7; produce_rate = 60;
        send_events(80);
        produce_rate = 0;
        wait_cycles(50);
        check_retry_first("retry record did not go ahead of an older trigger record");
        drain;
        quiet_check;

        // A trigger event refused for credit gets a retry record, which goes first
        withheld[8] = 1'b1;
        produce_mode = 1; fixed_queue = 8; produce_rate = 60;
        send_events(FAR_SLOTS);
        produce_rate = 0;
        k = 0;
        while (far_held[8] < FAR_SLOTS && k < 2000) begin
            @(posedge clk_core);
            k = k + 1;
        end
        trace_rate = 0;
        wait_cycles(2);
        #1;
        offer_event(4'd8, 1'b1, 20);
        wait_cycles(50);
        if (ring_head[8] + 1 != ring_tail[8])
            fail("setup: the trigger event is not the only waiting event of its queue");
        check_retry_first("retry record of a trigger event did not go first");
        drain;
        quiet_check;
        $display("trigger directed: retry record first %0d of 2, trigger records in all %0d", retry_first,
                 trigger_records);

        // Core reset in mid-traffic, then an event in the first cycle after it
        produce_mode = 0; produce_rate = 150; ready_rate = 160;
        withheld[2] = 1'b1; withheld[9] = 1'b1;
        wait_cycles(3000);
        produce_rate = 0;
        #1;
        ev_valid = 1'b1;
        ev_queue = 4'd4;
        ev_data  = {next_random(0), next_random(0), next_random(0), next_random(0), next_random(0),
                    {4'd4, 28'd0}, next_id, next_random(0) & 32'hFFDF_FFFF};
        core_reset;
        release_all;
        // The far end sees the new epoch only after a while.
        wait_cycles(300);
        far_epoch = credit_epoch;
        far_restart;
        if (accepted_all != 1)
            fail("the event waiting at the end of reset was not taken first");
        produce_rate = 150;
        send_events(5000);
        drain;
        quiet_check;

        // Full-queue scenario: 3.5 M events/s, queues 0 and 1 withheld for 2.0 ms
        latency_check = 1'b1; max_latency = 0;
        credit_delay = 50; frame_min = 20; frame_span = 40; lost_rate = 26; bad_rate = 0;
        ready_rate = 256;
        produce_mode = 3; rate_acc = 0;
        blocked_cycles = 0;
        wait_cycles(20000);
        withheld[0] = 1'b1; withheld[1] = 1'b1;
        while (far_held[0] < FAR_SLOTS || far_held[1] < FAR_SLOTS)
            @(posedge clk_core);
        stall_q0 = accepted_q[0]; stall_q1 = accepted_q[1];
        stall_start = cycle;
        wait_cycles(100000);
        pool_state;
        scenario_events_q01 = accepted_q[0] - stall_q0 + accepted_q[1] - stall_q1;
        $display("fullqueue: %0d events on queues 0 and 1 in the 2.0 ms stall, %0d of them in the pool",
                 scenario_events_q01, in_pool[0] + in_pool[1]);
        stall_latency = max_latency;
        release_all;
        wait_cycles(60000);
        scenario_blocked = blocked_cycles;
        scenario_pool_high = pool_high;
        scenario_shared_high = shared_high;
        $display("fullqueue: producer refused for %0d cycles, pool high-water %0d, shared high-water %0d, longest wait before the release %0d cycles, over the scenario %0d cycles",
                 scenario_blocked, scenario_pool_high, scenario_shared_high, stall_latency, max_latency);
        if (scenario_blocked != 0)
            fail("the rate did not hold through the two-queue stall");
        if (scenario_events_q01 < 870)
            fail("the stall did not collect the specified 875 events");
        drain;
        quiet_check;

        if (trigger_head != trigger_tail)
            fail("trigger event without its record");
        $display("events %0d, retry records %0d, trigger records %0d, refusals while a sent slot returned %0d",
                 next_id, stall_records, trigger_records, slot_lag_cycles);
        $display("hazards: pointer forwarded %0d, enqueue behind a send %0d, queue held one cycle after a send %0d",
                 link_forwards, refill_empty, same_queue_gap);
        if (errors != 0)
            $fatal(1, "FAIL tb_eventq: %0d errors", errors);
        $display("PASS tb_eventq");
        $finish;
    end

    initial begin
        #(200_000_000);
        $fatal(1, "FAIL tb_eventq: time-out");
    end

endmodule
