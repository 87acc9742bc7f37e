// ============================================================================
// tb_binding.sv
// Binding unit against reference counters, buffers and trigger
// ============================================================================

`timescale 1ns/1ps

module tb_binding;

    parameter SEED  = 1;
    parameter SCALE = 1;

    localparam MAX_ITEMS  = 200000;
    localparam MAX_WRITES = 16384;
    localparam COLD_FIRST = 500;

    localparam TRIGGER   = 16'h1400;
    localparam THRESHOLD = 16'h1401;

    // ---- Clock and reset ----------------------------------------------------
    reg clk_core = 1'b0;
    reg rst_core = 1'b1;

    always #10 clk_core = ~clk_core;

    // ---- Device under test --------------------------------------------------
    reg          commit_valid = 1'b0;
    wire         commit_ready;
    reg  [31:0]  commit_header = 0;
    reg  [7:0]   commit_type = 0;
    reg  [15:0]  commit_handler = 0;
    reg  [23:0]  commit_match = 0;
    reg  [15:0]  commit_source = 0;
    reg  [15:0]  commit_length = 0;
    reg  [31:0]  commit_offset = 0;
    reg  [7:0]   commit_flags = 0;
    reg  [17:0]  commit_entry = 0;
    reg  [35:0]  commit_binding = 0;

    wire         ev_valid;
    reg          ev_ready = 1'b0;
    wire [255:0] ev_data;
    wire [3:0]   ev_queue;

    reg          reg_valid = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_addr = 0;
    reg  [31:0]  reg_wdata = 0;
    wire         reg_ready;
    wire         reg_rdata_valid;
    wire [31:0]  reg_rdata;

    binding dut (
        .clk_core                (clk_core),
        .rst_core                (rst_core),
        .commit_valid            (commit_valid),
        .commit_ready            (commit_ready),
        .commit_header           (commit_header),
        .commit_type             (commit_type),
        .commit_handler          (commit_handler),
        .commit_match            (commit_match),
        .commit_source           (commit_source),
        .commit_length           (commit_length),
        .commit_offset           (commit_offset),
        .commit_flags            (commit_flags),
        .commit_entry            (commit_entry),
        .commit_binding          (commit_binding),
        .ev_valid                (ev_valid),
        .ev_ready                (ev_ready),
        .ev_data                 (ev_data),
        .ev_queue                (ev_queue),
        .binding_reg_valid       (reg_valid),
        .binding_reg_write       (reg_write),
        .binding_reg_addr        (reg_addr),
        .binding_reg_wdata       (reg_wdata),
        .binding_reg_ready       (reg_ready),
        .binding_reg_rdata_valid (reg_rdata_valid),
        .binding_reg_rdata       (reg_rdata)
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

    // ---- Reference tables ---------------------------------------------------
    reg [31:0] ref_count  [0:511];
    reg [31:0] ref_buffer [0:511];
    reg [8:0]  hot_counter [0:7];
    reg [8:0]  hot_buffer  [0:7];

    // ---- Reference trigger --------------------------------------------------
    reg        trig_armed     = 1'b0;
    reg [8:0]  trig_counter   = 9'd0;
    reg [3:0]  trig_queue     = 4'd0;
    reg [31:0] trig_threshold = 32'd0;

    reg         trigger_due = 1'b0;
    reg [255:0] trigger_event;
    reg [3:0]   trigger_event_queue;
    reg [3:0]   last_trigger_queue = 4'd0;

    // ---- Accepted items -----------------------------------------------------
    reg [31:0] it_header  [0:MAX_ITEMS-1];
    reg [7:0]  it_type    [0:MAX_ITEMS-1];
    reg [15:0] it_handler [0:MAX_ITEMS-1];
    reg [23:0] it_match   [0:MAX_ITEMS-1];
    reg [15:0] it_source  [0:MAX_ITEMS-1];
    reg [15:0] it_length  [0:MAX_ITEMS-1];
    reg [31:0] it_offset  [0:MAX_ITEMS-1];
    reg [7:0]  it_flags   [0:MAX_ITEMS-1];
    reg [17:0] it_entry   [0:MAX_ITEMS-1];
    reg [35:0] it_binding [0:MAX_ITEMS-1];

    integer accepted = 0;
    integer emitted  = 0;
    integer wraps    = 0;
    integer managed_items = 0;
    integer counter_repeats = 0;
    integer buffer_repeats  = 0;
    integer last_fire_cycle = -10;

    // ---- Trigger counts -----------------------------------------------------
    integer fires          = 0;
    integer trigger_events = 0;
    integer fires_mark     = 0;
    integer trigger_writes = 0;
    integer trigger_reads  = 0;
    integer trigger_held   = 0;
    integer firing_held    = 0;

    // ---- Host writes not yet placed in the item order ------------------------
    // A write lands after every item that has reached the event register when
    // it is granted and before the item in stage 1 (boundary = items ahead).
    reg        hw_buffer   [0:MAX_WRITES-1];
    reg [8:0]  hw_index    [0:MAX_WRITES-1];
    reg [31:0] hw_value    [0:MAX_WRITES-1];
    integer    hw_boundary [0:MAX_WRITES-1];
    reg        hw_pending  [0:MAX_WRITES-1];
    integer    hw_count    = 0;
    integer    hw_first    = 0;
    integer    hw_applied_early = 0;

    reg        tw_threshold [0:MAX_WRITES-1];
    reg [31:0] tw_value     [0:MAX_WRITES-1];
    integer    tw_boundary  [0:MAX_WRITES-1];
    integer    tw_count     = 0;
    integer    tw_first     = 0;
    integer    tw_in_stage1 = 0;

    integer errors = 0;
    integer cycle  = 0;

    task fail;
        input [8*96-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("FAIL cycle %0d: %0s", cycle, text);
        end
    endtask

    // Applies the table writes that must precede item number item.
    task place_writes;
        input        buffer_table;
        input [8:0]  index;
        input integer item;
        integer w;
        begin
            for (w = hw_first; w < hw_count; w = w + 1)
                if (hw_pending[w] && hw_buffer[w] == buffer_table && hw_index[w] == index &&
                    hw_boundary[w] <= item) begin
                    if (buffer_table)
                        ref_buffer[index] = hw_value[w];
                    else
                        ref_count[index] = hw_value[w];
                    hw_pending[w] = 1'b0;
                end
        end
    endtask

    task apply_all_writes;
        integer w;
        begin
            for (w = hw_first; w < hw_count; w = w + 1)
                if (hw_pending[w]) begin
                    if (hw_buffer[w])
                        ref_buffer[hw_index[w]] = hw_value[w];
                    else
                        ref_count[hw_index[w]] = hw_value[w];
                    hw_pending[w] = 1'b0;
                end
            hw_first = hw_count;
        end
    endtask

    task place_trigger_writes;
        input integer item;
        begin
            while (tw_first < tw_count && tw_boundary[tw_first] <= item) begin
                if (tw_threshold[tw_first])
                    trig_threshold = tw_value[tw_first];
                else begin
                    trig_armed   = tw_value[tw_first][31];
                    trig_queue   = tw_value[tw_first][19:16];
                    trig_counter = tw_value[tw_first][8:0];
                end
                tw_first = tw_first + 1;
            end
        end
    endtask

    // ---- Reference event ----------------------------------------------------
    task apply_item;
        input integer item;
        input         check;
        reg [8:0]     counter, buffer;
        reg [3:0]     queue;
        reg           managed, fire;
        reg [31:0]    count, target, buffer_old;
        reg [255:0]   expected_event;
        begin
            counter = it_binding[item][35:27];
            queue   = it_binding[item][26:23];
            buffer  = it_binding[item][22:14];
            managed = it_binding[item][9];

            place_writes(1'b0, counter, item);
            count = ref_count[counter] + 32'd1;
            ref_count[counter] = count;

            place_writes(1'b1, buffer, item);
            buffer_old = ref_buffer[buffer];
            target     = managed ? buffer_old : buffer_old + it_offset[item];
            if (managed)
                ref_buffer[buffer] = buffer_old + {16'd0, it_length[item]};
            if (check && count == 32'd0)
                wraps = wraps + 1;
            if (check && managed)
                managed_items = managed_items + 1;

            expected_event = {
                counter, buffer, 14'd0,
                8'd0, it_match[item],
                it_source[item], it_length[item],
                target,
                count,
                queue, 10'd0, it_entry[item],
                it_header[item],
                it_type[item], it_flags[item], it_handler[item]
            };

            // Trigger compare on the value after the increment
            place_trigger_writes(item);
            fire = trig_armed && counter == trig_counter && count == trig_threshold;
            if (fire) begin
                trig_armed = 1'b0;
                if (check) begin
                    trigger_due         = 1'b1;
                    trigger_event       = expected_event | (256'd1 << 21);
                    trigger_event_queue = trig_queue;
                    fires               = fires + 1;
                end
            end

            if (check) begin
                if (ev_data !== expected_event || ev_queue !== queue) begin
                    fail("event differs from the reference");
                    if (errors <= 10)
                        $display("  item %0d queue %h/%h\n  got    %h\n  expect %h",
                                 item, ev_queue, queue, ev_data, expected_event);
                end
            end
        end
    endtask

    // ---- Stimulus settings ----------------------------------------------------
    integer commit_rate    = 0;
    integer ready_rate     = 256;
    integer host_rate      = 0;
    integer hot_share      = 192;
    integer hot_size       = 8;
    integer host_hot_share = 0;
    integer host_trigger_share = 0;
    integer forced_counter = -1;
    integer items_to_send  = 0;
    reg     host_enable    = 1'b0;

    // ---- Host reads awaiting data ---------------------------------------------
    reg [31:0] rd_expect  [0:63];
    reg [31:0] rd_mask    [0:63];
    integer    rd_head    = 0;
    integer    rd_tail    = 0;
    integer    reads_checked = 0;
    reg [31:0] last_read_data = 32'd0;

    // ---- Items and host requests ----------------------------------------------
    task drive_item;
        input [8:0] counter;
        input [8:0] buffer;
        reg [31:0]  bits;
        begin
            commit_header  <= next_random(0);
            commit_type    <= next_random(0);
            commit_handler <= next_random(0);
            commit_match   <= next_random(0);
            commit_source  <= next_random(0);
            commit_length  <= next_random(0);
            commit_offset  <= next_random(0);
            // Flag trigger is never set in a completion.
            commit_flags   <= next_random(0) & 32'hDF;
            commit_entry   <= next_random(0);
            bits            = next_random(0);
            commit_binding <= {counter, bits[3:0], buffer, bits[8:4], bits[17:9]};
            commit_valid   <= 1'b1;
        end
    endtask

    task new_item;
        reg [8:0]  counter, buffer;
        reg [31:0] bits;
        begin
            bits = next_random(0);
            if ((bits & 32'hFF) < hot_share) begin
                counter = hot_counter[(bits >> 8) % hot_size];
                buffer  = hot_buffer[(bits >> 12) % hot_size];
            end else begin
                counter = (bits >> 8) % COLD_FIRST;
                buffer  = (bits >> 20) % COLD_FIRST;
            end
            if (forced_counter >= 0)
                counter = forced_counter;
            drive_item(counter, buffer);
        end
    endtask

    task new_trigger_request;
        reg [31:0] bits, junk;
        begin
            bits = next_random(0);
            junk = next_random(0);
            reg_valid <= 1'b1;
            reg_write <= 1'b1;
            case (bits[1:0])
                2'd0: begin
                    reg_addr  <= THRESHOLD;
                    reg_wdata <= ref_count[trig_counter] + bits[5:2];
                end
                2'd1: begin
                    reg_write <= 1'b0;
                    reg_addr  <= bits[2] ? THRESHOLD : TRIGGER;
                end
                default: begin
                    reg_addr  <= TRIGGER;
                    reg_wdata <= {bits[1:0] == 2'd3 && bits[3:2] == 2'd0 ? 1'b0 : 1'b1, junk[30:20],
                                  bits[15:12], junk[15:9], hot_counter[bits[10:8] % hot_size]};
                end
            endcase
        end
    endtask

    task new_host_request;
        reg [31:0] bits;
        reg        buffer_table;
        reg [8:0]  index;
        begin
            bits = next_random(0);
            buffer_table = bits[0];
            if ((bits[15:8]) < host_hot_share)
                index = buffer_table ? hot_buffer[bits[18:16] % hot_size]
                                     : hot_counter[bits[18:16] % hot_size];
            else
                index = COLD_FIRST + bits[27:20] % (512 - COLD_FIRST);
            if (host_trigger_share > 0 && chance(host_trigger_share))
                new_trigger_request;
            else begin
                reg_valid <= 1'b1;
                reg_write <= bits[1];
                reg_addr  <= {6'b000100, buffer_table, index};
                reg_wdata <= next_random(0);
            end
        end
    endtask

    // ---- Driver and monitor -----------------------------------------------------
    integer first_accept  = -1;
    integer last_accept   = -1;
    integer release_cycle = -1;
    integer last_boundary = 0;
    integer left_items;
    reg     saw_ready_in_reset = 1'b0;
    reg         held_valid = 1'b0;
    reg         event_waited;
    reg [255:0] held_data;
    reg [3:0]   held_queue;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;

        if (rst_core) begin
            if (commit_ready || reg_ready || ev_valid || reg_rdata_valid)
                saw_ready_in_reset <= 1'b1;
            held_valid = 1'b0;
        end else begin
            // Items that have reached the event register
            left_items = emitted + ((ev_valid && !trigger_due) ? 1 : 0);

            if (cycle == release_cycle && (commit_ready || reg_ready))
                fail("a port was ready in the first cycle after reset");

            // A held event stays as it is
            event_waited = held_valid;
            if (held_valid && (!ev_valid || ev_data !== held_data || ev_queue !== held_queue))
                fail("event changed or withdrawn while ev_ready was low");
            held_valid = ev_valid && !ev_ready;
            held_data  = ev_data;
            held_queue = ev_queue;
            if (ev_valid && !ev_ready && trigger_due)
                trigger_held = trigger_held + 1;

            // Commit accepted
            if (commit_valid && commit_ready) begin
                it_header[accepted]  = commit_header;
                it_type[accepted]    = commit_type;
                it_handler[accepted] = commit_handler;
                it_match[accepted]   = commit_match;
                it_source[accepted]  = commit_source;
                it_length[accepted]  = commit_length;
                it_offset[accepted]  = commit_offset;
                it_flags[accepted]   = commit_flags;
                it_entry[accepted]   = commit_entry;
                it_binding[accepted] = commit_binding;
                if (accepted > 0 && last_fire_cycle == cycle - 1) begin
                    if (it_binding[accepted - 1][35:27] == commit_binding[35:27])
                        counter_repeats = counter_repeats + 1;
                    if (it_binding[accepted - 1][22:14] == commit_binding[22:14] &&
                        it_binding[accepted - 1][9])
                        buffer_repeats = buffer_repeats + 1;
                end
                last_fire_cycle      = cycle;
                accepted             = accepted + 1;
                items_to_send        = items_to_send - 1;
                if (first_accept < 0)
                    first_accept = cycle;
                last_accept = cycle;
                commit_valid <= 1'b0;
            end
            if ((!commit_valid || commit_ready) && items_to_send > 0 && chance(commit_rate))
                new_item;

            // Event out, a due trigger event first
            if (ev_valid && ev_ready) begin
                if (trigger_due) begin
                    if (ev_data !== trigger_event || ev_queue !== trigger_event_queue) begin
                        fail("trigger event missing or differs from the reference");
                        if (errors <= 10)
                            $display("  after item %0d queue %h/%h\n  got    %h\n  expect %h",
                                     emitted - 1, ev_queue, trigger_event_queue, ev_data,
                                     trigger_event);
                    end
                    trigger_due        = 1'b0;
                    trigger_events     = trigger_events + 1;
                    last_trigger_queue = ev_queue;
                end else if (emitted >= accepted)
                    fail("event without an accepted item");
                else begin
                    apply_item(emitted, 1'b1);
                    if (trigger_due && event_waited)
                        firing_held = firing_held + 1;
                    emitted = emitted + 1;
                end
            end
            ev_ready <= chance(ready_rate);

            // Host request granted
            if (reg_valid && reg_ready) begin
                if (left_items > accepted || left_items < accepted - 1)
                    fail("stage 1 holds more than one item");
                last_boundary = left_items;
                if (hw_count >= MAX_WRITES || tw_count >= MAX_WRITES)
                    fail("host write log full");
                else if (reg_write && reg_addr[10]) begin
                    tw_threshold[tw_count] = reg_addr[0];
                    tw_value[tw_count]     = reg_wdata;
                    tw_boundary[tw_count]  = left_items;
                    tw_count               = tw_count + 1;
                    trigger_writes         = trigger_writes + 1;
                    if (left_items < accepted)
                        tw_in_stage1 = tw_in_stage1 + 1;
                end else if (reg_write) begin
                    hw_buffer[hw_count]   = reg_addr[9];
                    hw_index[hw_count]    = reg_addr[8:0];
                    hw_value[hw_count]    = reg_wdata;
                    hw_boundary[hw_count] = left_items;
                    hw_pending[hw_count]  = 1'b1;
                    hw_count              = hw_count + 1;
                    if (!reg_addr[9] && left_items < accepted &&
                        it_binding[accepted - 1][35:27] == reg_addr[8:0])
                        hw_applied_early = hw_applied_early + 1;
                    if (reg_addr[8:0] >= COLD_FIRST)
                        apply_all_cold;
                end else if (reg_addr[10]) begin
                    // The armed bit is exact only once every item is out.
                    rd_mask[rd_tail % 64] = 32'h7FFF_FFFF;
                    if (accepted == emitted && !trigger_due) begin
                        place_trigger_writes(accepted);
                        rd_mask[rd_tail % 64] = 32'hFFFF_FFFF;
                    end
                    if (reg_addr[0]) begin
                        rd_mask[rd_tail % 64]   = 32'hFFFF_FFFF;
                        rd_expect[rd_tail % 64] = 32'd0;
                    end else
                        rd_expect[rd_tail % 64] = {trig_armed, 31'd0};
                    rd_tail       = rd_tail + 1;
                    trigger_reads = trigger_reads + 1;
                end else begin
                    rd_mask[rd_tail % 64] = (reg_addr[8:0] >= COLD_FIRST || accepted == emitted) ?
                                            32'hFFFF_FFFF : 32'd0;
                    if (reg_addr[8:0] >= COLD_FIRST)
                        apply_all_cold;
                    else if (accepted == emitted)
                        apply_all_writes;
                    rd_expect[rd_tail % 64] = reg_addr[9] ? ref_buffer[reg_addr[8:0]]
                                                         : ref_count[reg_addr[8:0]];
                    rd_tail = rd_tail + 1;
                end
                reg_valid <= 1'b0;
            end
            if ((!reg_valid || reg_ready) && host_enable && chance(host_rate))
                new_host_request;

            // Host read data
            if (reg_rdata_valid) begin
                if (rd_head == rd_tail)
                    fail("read data without a read");
                else begin
                    if ((reg_rdata & rd_mask[rd_head % 64]) !==
                        (rd_expect[rd_head % 64] & rd_mask[rd_head % 64])) begin
                        fail("register read differs");
                        if (errors <= 10)
                            $display("  got %h expect %h mask %h", reg_rdata, rd_expect[rd_head % 64],
                                     rd_mask[rd_head % 64]);
                    end
                    last_read_data = reg_rdata;
                    reads_checked  = reads_checked + 1;
                    rd_head        = rd_head + 1;
                end
            end
        end
    end

    // Cold indices never appear in items, so their writes take effect at once.
    task apply_all_cold;
        integer w;
        begin
            for (w = hw_first; w < hw_count; w = w + 1)
                if (hw_pending[w] && hw_index[w] >= COLD_FIRST) begin
                    if (hw_buffer[w])
                        ref_buffer[hw_index[w]] = hw_value[w];
                    else
                        ref_count[hw_index[w]] = hw_value[w];
                    hw_pending[w] = 1'b0;
                end
        end
    endtask

    // ---- Phase helpers ---------------------------------------------------------
    task wait_cycles;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                @(posedge clk_core);
        end
    endtask

    task send_items;
        input integer count;
        integer limit;
        begin
            items_to_send = count;
            limit         = 0;
            while ((items_to_send > 0 || commit_valid || emitted != accepted || trigger_due) &&
                   limit < 100 * count + 1000) begin
                @(posedge clk_core);
                limit = limit + 1;
            end
            if (limit >= 100 * count + 1000)
                fail("traffic did not drain");
        end
    endtask

    // Drives a host request now and returns one step after its grant.
    task host_now;
        input        write;
        input [15:0] addr;
        input [31:0] data;
        begin
            reg_valid = 1'b1;
            reg_write = write;
            reg_addr  = addr;
            reg_wdata = data;
            while (reg_valid)
                @(posedge clk_core);
            #1;
        end
    endtask

    task host_access;
        input        write;
        input [15:0] addr;
        input [31:0] data;
        begin
            @(posedge clk_core);
            #1;
            host_now(write, addr, data);
        end
    endtask

    task read_all_tables;
        integer index;
        begin
            apply_all_writes;
            for (index = 0; index < 512; index = index + 1) begin
                host_access(1'b0, 16'h1000 + index, 32'd0);
                host_access(1'b0, 16'h1200 + index, 32'd0);
            end
            wait_cycles(4);
            if (rd_head != rd_tail)
                fail("register reads left unanswered");
        end
    endtask

    // ---- Trigger helpers -----------------------------------------------------------
    function [31:0] trigger_word;
        input       armed;
        input [3:0] queue;
        input [8:0] counter;
        reg [31:0]  junk;
        begin
            // Bits outside the fields are ignored, so they carry noise.
            junk = next_random(0);
            trigger_word = {armed, junk[30:20], queue, junk[15:9], counter};
        end
    endfunction

    task arm;
        input [8:0]  counter;
        input [3:0]  queue;
        input [31:0] threshold;
        begin
            host_access(1'b1, THRESHOLD, threshold);
            host_access(1'b1, TRIGGER, trigger_word(1'b1, queue, counter));
        end
    endtask

    task disarm;
        begin
            host_access(1'b1, TRIGGER, trigger_word(1'b0, next_random(0), next_random(0)));
        end
    endtask

    task set_counter;
        input [8:0]  counter;
        input [31:0] value;
        begin
            host_access(1'b1, 16'h1000 + counter, value);
        end
    endtask

    task items_on;
        input [8:0]   counter;
        input integer count;
        begin
            forced_counter = counter;
            send_items(count);
            forced_counter = -1;
        end
    endtask

    task expect_fires;
        input integer    count;
        input [8*96-1:0] text;
        begin
            if (trigger_events - fires_mark != count) begin
                fail(text);
                if (errors <= 10)
                    $display("  trigger events %0d, expected %0d", trigger_events - fires_mark, count);
            end
            fires_mark = trigger_events;
        end
    endtask

    task expect_read;
        input [15:0]     addr;
        input [31:0]     value;
        input [8*96-1:0] text;
        integer          reads_before;
        begin
            reads_before = reads_checked;
            host_access(1'b0, addr, 32'd0);
            wait_cycles(4);
            if (reads_checked != reads_before + 1 || last_read_data !== value) begin
                fail(text);
                if (errors <= 10)
                    $display("  register %h read %h, expected %h", addr, last_read_data, value);
            end
        end
    endtask

    // Offers one item on a counter now and returns one step after it is accepted.
    task offer_item;
        input [8:0] counter;
        integer     limit;
        begin
            drive_item(counter, next_random(0) % COLD_FIRST);
            #1;
            limit = 0;
            while (commit_valid && limit < 1000) begin
                @(posedge clk_core);
                #1;
                limit = limit + 1;
            end
            if (limit >= 1000)
                fail("offered item not accepted");
        end
    endtask

    // Returns one step into the first cycle in which the item's completion is
    // in the event register.
    task wait_completion;
        input integer item;
        integer       limit;
        begin
            limit = 0;
            while (!(ev_valid && !ev_data[21] && ev_data[63:32] == it_header[item]) && limit < 1000) begin
                @(posedge clk_core);
                #1;
                limit = limit + 1;
            end
            if (limit >= 1000)
                fail("completion did not reach the event register");
        end
    endtask

    // Offers an item and has a host write land while the item is in stage 1,
    // or in the cycle after it left stage 1.
    task write_against_item;
        input        in_stage1;
        input [8:0]  counter;
        input [15:0] addr;
        input [31:0] data;
        integer      item;
        begin
            #1;
            offer_item(counter);
            item = accepted - 1;
            if (!in_stage1)
                wait_completion(item);
            host_now(1'b1, addr, data);
            if (last_boundary != (in_stage1 ? item : item + 1))
                fail("setup: host write did not land on the intended side of the item");
        end
    endtask

    task settle;
        begin
            send_items(0);
            wait_cycles(4);
            apply_all_writes;
            place_trigger_writes(accepted);
        end
    endtask

    // Asserts the core reset half-way into a cycle. Items that reached the
    // event register wrote their tables, and the item in stage 1 is dropped.
    task core_reset_now;
        begin
            left_items = emitted + ((ev_valid && !trigger_due) ? 1 : 0);
            rst_core = 1'b1;
            items_to_send = 0;
            while (emitted < left_items) begin
                apply_item(emitted, 1'b0);
                emitted = emitted + 1;
            end
            emitted = accepted;
            place_trigger_writes(accepted);
            trig_armed  = 1'b0;
            trigger_due = 1'b0;
        end
    endtask

    task release_reset;
        begin
            @(negedge clk_core);
            rst_core = 1'b0;
            release_cycle = cycle;
        end
    endtask

    // ---- Sequence ----------------------------------------------------------------
    integer index;
    integer throughput_items;
    integer random_fires, random_writes, random_stage1, random_reads;
    integer item_a;
    reg [8:0]  counter_x, counter_y, counter_z;
    reg [31:0] base;
    real    cycles_per_item;

    initial begin
        for (index = 0; index < 8; index = index + 1) begin
            hot_counter[index] = next_random(0) % COLD_FIRST;
            hot_buffer[index]  = next_random(0) % COLD_FIRST;
        end

        // Reset held for a while
        wait_cycles(5);
        #3 rst_core = 1'b0;
        release_cycle = cycle;
        wait_cycles(2);

        // Table preload, counters near the 2^32 wrap
        for (index = 0; index < 512; index = index + 1) begin
            host_access(1'b1, 16'h1000 + index, 32'hFFFF_FF00 | (next_random(0) & 32'hFF));
            host_access(1'b1, 16'h1200 + index, next_random(0));
        end
        read_all_tables;
        expect_read(TRIGGER, 32'd0, "trigger armed after reset");

        // Moderate random traffic
        commit_rate = 128; ready_rate = 180;
        send_items(10000 * SCALE);

        // Full rate on one counter and one buffer
        commit_rate = 256; ready_rate = 256; hot_size = 1; hot_share = 256;
        throughput_items = 2000;
        first_accept = -1;
        send_items(throughput_items);
        cycles_per_item = (last_accept - first_accept + 1) * 1.0 / throughput_items;
        $display("throughput: %0d items in %0d cycles, %0.2f cycles per item",
                 throughput_items, last_accept - first_accept + 1, cycles_per_item);
        if (cycles_per_item > 4.0)
            fail("fewer than one item per 4 cycles");

        // Full rate with the trigger armed on that counter at a value passed
        settle;
        arm(hot_counter[0], 4'd3, ref_count[hot_counter[0]]);
        first_accept = -1;
        send_items(throughput_items);
        cycles_per_item = (last_accept - first_accept + 1) * 1.0 / throughput_items;
        $display("throughput, trigger armed on the counter: %0d items in %0d cycles, %0.2f cycles per item",
                 throughput_items, last_accept - first_accept + 1, cycles_per_item);
        if (cycles_per_item > 4.0)
            fail("fewer than one item per 4 cycles with the trigger armed");
        expect_fires(0, "trigger fired on a threshold already passed at arming");
        expect_read(TRIGGER, 32'h8000_0000, "trigger not armed after items past the threshold");
        disarm;

        // Two hot counters, heavy back-pressure
        hot_size = 2; hot_share = 230; ready_rate = 70;
        send_items(10000 * SCALE);

        // Host traffic on hot and cold indices during commits
        hot_size = 4; hot_share = 200; commit_rate = 200; ready_rate = 150;
        host_rate = 40; host_hot_share = 128; host_enable = 1'b1;
        send_items(10000 * SCALE);
        host_enable = 1'b0;
        wait_cycles(8);
        read_all_tables;
        $display("host counter writes that landed ahead of an item held in stage 1: %0d",
                 hw_applied_early);

        // ---- Threshold trigger, directed ---------------------------------------------
        counter_x = 9'd17; counter_y = 9'd300; counter_z = 9'd42;
        commit_rate = 256; ready_rate = 120;
        settle;
        fires_mark = trigger_events;

        // Equality after the increment, one-shot, read-back
        set_counter(counter_x, 32'h1000_0000);
        arm(counter_x, 4'd5, 32'h1000_0003);
        expect_read(TRIGGER, 32'h8000_0000, "TRIGGER does not read back the armed bit alone");
        expect_read(THRESHOLD, 32'd0, "THRESHOLD does not read as 0 while armed");
        items_on(counter_x, 6);
        expect_fires(1, "equality after the increment did not fire exactly once");
        if (last_trigger_queue !== 4'd5)
            fail("trigger event not on the trigger queue");
        expect_read(TRIGGER, 32'd0, "trigger still armed after a firing");
        expect_read(THRESHOLD, 32'd0, "THRESHOLD does not read as 0");

        // Already reached at arming, then a host write of the counter while armed
        settle;
        arm(counter_x, 4'd6, ref_count[counter_x]);
        items_on(counter_x, 4);
        expect_fires(0, "trigger fired on a threshold reached before arming");
        base = ref_count[counter_x] + 32'd40;
        host_access(1'b1, THRESHOLD, base);
        set_counter(counter_x, base);
        items_on(counter_x, 3);
        expect_fires(0, "host write of the counter fired the trigger");
        expect_read(TRIGGER, 32'h8000_0000, "host write of the counter disarmed the trigger");
        set_counter(counter_x, base - 32'd2);
        items_on(counter_x, 4);
        expect_fires(1, "increment from a host-written value did not fire");

        // Wrap, threshold 0 and threshold 0xFFFFFFFF
        set_counter(counter_x, 32'hFFFF_FFFD);
        arm(counter_x, 4'd12, 32'd0);
        items_on(counter_x, 5);
        expect_fires(1, "threshold 0 did not fire on the wrap");
        set_counter(counter_x, 32'hFFFF_FFFC);
        arm(counter_x, 4'd1, 32'hFFFF_FFFF);
        items_on(counter_x, 6);
        expect_fires(1, "threshold 0xFFFFFFFF did not fire once");

        // Passed at arming, no fire short of a wrap
        set_counter(counter_x, 32'h2000_0010);
        arm(counter_x, 4'd7, 32'h2000_0008);
        items_on(counter_x, 20);
        expect_fires(0, "trigger fired on a threshold passed before arming");

        // THRESHOLD written while armed
        settle;
        host_access(1'b1, THRESHOLD, ref_count[counter_x] + 32'd3);
        items_on(counter_x, 5);
        expect_fires(1, "THRESHOLD written while armed did not apply");

        // TRIGGER written while armed moves counter and queue
        settle;
        arm(counter_x, 4'd1, ref_count[counter_x] + 32'd3);
        host_access(1'b1, TRIGGER, trigger_word(1'b1, 4'd9, counter_y));
        set_counter(counter_y, ref_count[counter_x] + 32'd1);
        items_on(counter_x, 5);
        expect_fires(0, "trigger fired on its old counter");
        items_on(counter_y, 3);
        expect_fires(1, "trigger did not fire on its new counter");
        if (last_trigger_queue !== 4'd9)
            fail("trigger event not on the queue of the latest TRIGGER write");

        // Disarm
        settle;
        arm(counter_x, 4'd2, ref_count[counter_x] + 32'd2);
        disarm;
        items_on(counter_x, 4);
        expect_fires(0, "disarmed trigger fired");
        expect_read(TRIGGER, 32'd0, "disarm write left the armed bit set");

        // Both events held by ev_ready, a later item behind them
        settle;
        ready_rate = 0;
        arm(counter_x, 4'd4, ref_count[counter_x] + 32'd1);
        wait_cycles(2);
        #1;
        offer_item(counter_x);
        item_a = accepted - 1;
        offer_item(counter_z);
        wait_completion(item_a);
        wait_cycles(5);
        #1 ready_rate = 256;
        @(posedge clk_core);
        #1 ready_rate = 0;
        wait_cycles(6);
        #1;
        if (!(trigger_due && ev_valid && ev_data[21]))
            fail("trigger event not held in the event register");
        ready_rate = 256;
        settle;
        expect_fires(1, "held firing did not give one trigger event");
        if (firing_held == 0 || trigger_held == 0)
            fail("firing completion or trigger event was not held by ev_ready");

        // Arm while the item waits in stage 1 behind a held event
        base = ref_count[counter_x] + 32'd1;
        host_access(1'b1, THRESHOLD, base);
        ready_rate = 0;
        wait_cycles(2);
        #1;
        offer_item(counter_z);
        offer_item(counter_x);
        wait_cycles(3);
        #1;
        host_now(1'b1, TRIGGER, trigger_word(1'b1, 4'd3, counter_x));
        if (last_boundary != accepted - 1)
            fail("setup: arm did not land with the item in stage 1");
        ready_rate = 180;
        settle;
        expect_fires(1, "item in stage 1 did not see the arm");

        // Arm in the host slot of the cycle after the accept
        settle;
        host_access(1'b1, THRESHOLD, ref_count[counter_x] + 32'd1);
        ready_rate = 256;
        wait_cycles(2);
        write_against_item(1'b1, counter_x, TRIGGER, trigger_word(1'b1, 4'd8, counter_x));
        settle;
        expect_fires(1, "item in stage 1 did not see the arm in the next cycle");

        // Disarm and THRESHOLD writes seen by the item in stage 1
        arm(counter_x, 4'd8, ref_count[counter_x] + 32'd1);
        write_against_item(1'b1, counter_x, TRIGGER, trigger_word(1'b0, 4'd8, counter_x));
        settle;
        expect_fires(0, "item in stage 1 did not see the disarm");
        arm(counter_x, 4'd8, ref_count[counter_x] + 32'd1);
        write_against_item(1'b1, counter_x, THRESHOLD, ref_count[counter_x] + 32'd2);
        settle;
        expect_fires(0, "item in stage 1 did not see the THRESHOLD write");
        disarm;

        // Writes in the cycle after the item left stage 1 come after it
        settle;
        host_access(1'b1, THRESHOLD, ref_count[counter_x] + 32'd1);
        write_against_item(1'b0, counter_x, TRIGGER, trigger_word(1'b1, 4'd10, counter_x));
        settle;
        expect_fires(0, "item that had left stage 1 saw the arm");
        expect_read(TRIGGER, 32'h8000_0000, "arm after the item left stage 1 was lost");

        settle;
        host_access(1'b1, THRESHOLD, ref_count[counter_x] + 32'd1);
        write_against_item(1'b0, counter_x, TRIGGER, trigger_word(1'b0, 4'd10, counter_x));
        settle;
        expect_fires(1, "item that had left stage 1 saw the disarm");

        arm(counter_x, 4'd11, ref_count[counter_x] + 32'd1);
        write_against_item(1'b0, counter_x, THRESHOLD, ref_count[counter_x] + 32'd2);
        settle;
        expect_fires(1, "item that had left stage 1 saw the THRESHOLD write");
        items_on(counter_x, 2);
        expect_fires(0, "trigger fired again without a new arm");

        // Re-arm at once after a firing, in its compare cycle
        settle;
        arm(counter_x, 4'd2, ref_count[counter_x] + 32'd1);
        base = ref_count[counter_x] + 32'd1;
        write_against_item(1'b0, counter_x, TRIGGER, trigger_word(1'b1, 4'd7, counter_x));
        settle;
        expect_fires(1, "firing before a re-arm was lost");
        if (last_trigger_queue !== 4'd2)
            fail("trigger event took the queue of the later re-arm");
        expect_read(TRIGGER, 32'h8000_0000, "re-arm in the compare cycle of a firing was lost");
        host_access(1'b1, THRESHOLD, base + 32'd2);
        items_on(counter_x, 3);
        expect_fires(1, "re-armed trigger did not fire");
        if (last_trigger_queue !== 4'd7)
            fail("re-armed trigger event not on its new queue");
        arm(counter_x, 4'd0, ref_count[counter_x] + 32'd1);
        items_on(counter_x, 1);
        expect_fires(1, "re-arm after a seen firing did not fire");

        // Back-to-back items on the counter around the threshold
        settle;
        ready_rate = 256;
        arm(counter_x, 4'd6, ref_count[counter_x] + 32'd4);
        items_on(counter_x, 10);
        expect_fires(1, "back-to-back items, full rate");
        ready_rate = 100;
        arm(counter_x, 4'd6, ref_count[counter_x] + 32'd5);
        items_on(counter_x, 12);
        expect_fires(1, "back-to-back items, random ev_ready");
        arm(counter_x, 4'd13, ref_count[counter_x] + 32'd3);
        hot_counter[0] = counter_x; hot_counter[1] = counter_z;
        hot_size = 2; hot_share = 256;
        send_items(24);
        expect_fires(1, "items on two counters around the threshold");
        $display("trigger directed: %0d trigger events", trigger_events);

        // ---- Threshold trigger, random host writes during traffic --------------------
        random_fires = trigger_events;
        random_writes = trigger_writes; random_stage1 = tw_in_stage1; random_reads = trigger_reads;
        hot_size = 2; hot_share = 230; commit_rate = 200; ready_rate = 150;
        host_rate = 60; host_hot_share = 128; host_trigger_share = 120; host_enable = 1'b1;
        send_items(10000 * SCALE);
        host_enable = 1'b0; host_trigger_share = 0;
        settle;
        read_all_tables;
        random_fires = trigger_events - random_fires;
        $display("trigger random: %0d trigger events, %0d trigger writes (%0d with an item in stage 1), %0d trigger reads",
                 random_fires, trigger_writes - random_writes, tw_in_stage1 - random_stage1,
                 trigger_reads - random_reads);
        if (random_fires < 50)
            fail("random trigger phase fired fewer than 50 times");
        fires_mark = trigger_events;

        // Core reset in mid-traffic with the trigger armed, then an item in the first cycle after it
        hot_size = 8; hot_share = 192; commit_rate = 256; ready_rate = 100;
        settle;
        arm(hot_counter[0], 4'd14, ref_count[hot_counter[0]] + 32'd40);
        items_to_send = 1000000;
        wait_cycles(300);
        #5;
        core_reset_now;
        #1;
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = 16'h1000 + COLD_FIRST + 3;
        wait_cycles(6);
        if (saw_ready_in_reset)
            fail("a port was ready during reset");
        release_reset;
        commit_rate = 256; ready_rate = 256;
        send_items(50);
        read_all_tables;
        expect_read(TRIGGER, 32'd0, "core reset left the trigger armed");

        // Core reset with the trigger armed and an item in stage 1, then a
        // THRESHOLD write and an item on the counter in the first cycle after it
        settle;
        fires_mark = trigger_events;
        base = ref_count[counter_x];
        arm(counter_x, 4'd5, base + 32'd2);
        ready_rate = 0;
        wait_cycles(2);
        #1;
        offer_item(counter_z);
        offer_item(counter_x);
        wait_cycles(2);
        #5;
        core_reset_now;
        #1;
        drive_item(counter_x, 9'd5);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr  = THRESHOLD;
        reg_wdata = base + 32'd1;
        wait_cycles(6);
        if (saw_ready_in_reset)
            fail("a port was ready during reset");
        ready_rate = 256;
        release_reset;
        wait_cycles(4);
        if (reg_valid || commit_valid)
            fail("access waiting across the reset was not taken");
        settle;
        expect_fires(0, "trigger armed before a core reset fired after it");
        if (ref_count[counter_x] != base + 32'd1)
            fail("item in stage 1 at the reset wrote its counter");
        expect_read(TRIGGER, 32'd0, "core reset left the trigger armed");
        arm(counter_x, 4'd5, ref_count[counter_x] + 32'd2);
        items_on(counter_x, 2);
        expect_fires(1, "trigger armed after a core reset did not fire");
        read_all_tables;

        $display("items %0d, register reads %0d, host writes %0d", accepted, reads_checked, hw_count + tw_count);
        $display("counter wraps %0d, managed items %0d, back-to-back repeats: counter %0d, managed buffer %0d",
                 wraps, managed_items, counter_repeats, buffer_repeats);
        $display("trigger events %0d, cycles with a trigger event held %0d, firing completions held %0d",
                 trigger_events, trigger_held, firing_held);
        if (fires != trigger_events)
            fail("reference firings and trigger events differ");
        if (errors != 0)
            $fatal(1, "FAIL tb_binding: %0d errors", errors);
        $display("PASS tb_binding");
        $finish;
    end

    initial begin
        #(400_000_000);
        $fatal(1, "FAIL tb_binding: time-out");
    end

endmodule
