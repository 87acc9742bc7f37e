// ============================================================================
// tb_egress.v
// Egress link testbench with a bit-level receiver
// ============================================================================

`timescale 1ns/1ps

module tb_egress;

    // ---- Settings ----------------------------------------------------------
    parameter integer EVENTS         = 6000;
    parameter integer SEED           = 1;
    parameter integer STATUS_LIMIT   = 1024;
    parameter integer STATUS_LATENCY = 160;

    localparam real   EDGE_HALF    = 1.6667;
    localparam real   CORE_HALF    = 9.9970;
    localparam real   SAMPLE_DELAY = 0.8333;
    localparam [31:0] SEQUENCE     = 32'hF8A16C35;
    localparam integer TRAIN_AFTER_LOCK = 4096 - 8;

    // ---- Clocks ------------------------------------------------------------
    // clk_tx follows clk_tx_edge through a nonblocking toggle, as the edge
    // clock divider does, so a gearbox sees the word of the previous clk_tx.
    reg clk_tx_edge = 1'b0;
    reg clk_tx      = 1'b0;
    reg clk_core    = 1'b0;

    always #(EDGE_HALF) clk_tx_edge = ~clk_tx_edge;
    always @(posedge clk_tx_edge) clk_tx <= ~clk_tx;
    always #(CORE_HALF) clk_core = ~clk_core;

    // Power-on level, raised just after time zero and dropped while the
    // domain resets are still held.
    reg rst_power = 1'b0;

    initial begin
        #0.5;
        rst_power = 1'b1;
        #20.0;
        rst_power = 1'b0;
    end

    // ---- Resets ------------------------------------------------------------
    // Asserted at any time, released on the domain's own clock.
    reg  rst_tx   = 1'b1;
    reg  rst_core = 1'b1;

    // The port may still take a transfer on the first core edge after rst_tx
    // rises, because it closes from a registered copy.
    real tx_reset_since = 0.0;

    task tx_reset(input integer clocks);
        begin
            tx_reset_since = $realtime;
            rst_tx = 1'b1;
            repeat (clocks) @(posedge clk_tx);
            rst_tx <= 1'b0;
        end
    endtask

    task core_reset(input integer clocks);
        begin
            rst_core = 1'b1;
            repeat (clocks) @(posedge clk_core);
            rst_core <= 1'b0;
        end
    endtask

    // ---- Random numbers ----------------------------------------------------
    reg [31:0] random_state = 32'h1234567 ^ SEED;

    function [31:0] mix(input [31:0] value);
        reg [31:0] h;
        begin
            h   = value ^ (value >> 16);
            h   = h * 32'h85EBCA6B;
            h   = h ^ (h >> 13);
            h   = h * 32'hC2B2AE35;
            mix = h ^ (h >> 16);
        end
    endfunction

    task next_random(output [31:0] value);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            value = random_state;
        end
    endtask

    // ---- Device ------------------------------------------------------------
    reg          event_valid = 1'b0;
    reg  [255:0] event_data  = 256'd0;
    reg  [3:0]   event_queue = 4'd0;
    wire         event_ready;
    wire         bridge_empty;
    wire [3:0]   tx_data_p;
    wire         tx_clk_p;

    reg  [31:0]  status_value = 32'd0;
    wire [31:0]  status_credit = mix(status_value ^ 32'h5A5A0000);

    reg          ack_valid  = 1'b0;
    reg  [15:0]  ack_seq    = 16'd0;
    reg          ack_resend = 1'b0;

    egress_link dut (
        .tx_data_p      (tx_data_p),
        .tx_clk_p       (tx_clk_p),
        .clk_tx_edge    (clk_tx_edge),
        .rst_power      (rst_power),
        .clk_tx         (clk_tx),
        .rst_tx         (rst_tx),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .event_valid    (event_valid),
        .event_ready    (event_ready),
        .event_data     (event_data),
        .event_queue    (event_queue),
        .rx_trained     (status_value[1]),
        .resend_request (status_value[0]),
        .accepted_count (status_value),
        .header_credit  (status_credit),
        .link_epoch     (status_value[7:0] + 8'd3),
        .credit_epoch   (~status_value[7:0]),
        .ack_valid      (ack_valid),
        .ack_seq        (ack_seq),
        .ack_resend     (ack_resend),
        .bridge_empty   (bridge_empty)
    );

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    // ---- Event source ------------------------------------------------------
    // Event n carries n in word 1. Word 2 bits 31:28 hold the inverse of the
    // queue number, and the frame must carry event_queue there instead.
    // valid stays high until the transfer, even across a reset.
    reg  [259:0] expected [0:16383];
    integer      accepted  = 0;
    integer      produced  = 0;
    integer      offer     = 10;
    reg          source_on = 1'b0;

    function [255:0] make_event(input integer number);
        integer    word;
        reg [255:0] data;
        begin
            for (word = 0; word < 8; word = word + 1)
                data[32*word +: 32] = mix(number * 8 + word + SEED * 32'h10001);
            data[63:32] = number;
            data[95:92] = ~mix(number ^ 32'h00C0FFEE) & 4'hF;
            make_event = data;
        end
    endfunction

    reg [31:0] roll;

    always @(posedge clk_core) begin
        if (!rst_core && $realtime > 1000.0 && (^{event_ready, bridge_empty} === 1'bx))
            fail("unknown value on event_ready or bridge_empty");

        // A transfer needs the port open, which takes a clock after a reset.
        if (event_valid && event_ready) begin
            if (rst_core)
                fail("event accepted during core reset");
            if (rst_tx && $realtime - tx_reset_since > 2.0 * CORE_HALF + 0.01)
                fail("event accepted during tx reset");
            expected[accepted] <= {event_queue, event_data[255:96], event_queue,
                                   event_data[91:0]};
            accepted = accepted + 1;
        end

        if (!event_valid || event_ready) begin
            next_random(roll);
            if (source_on && produced < EVENTS && roll[6:0] < offer) begin
                event_valid <= 1'b1;
                event_data  <= make_event(produced);
                event_queue <= mix(produced ^ 32'h00C0FFEE) & 4'hF;
                produced     = produced + 1;
            end else begin
                event_valid <= 1'b0;
            end
        end
    end

    // ---- Status source -----------------------------------------------------
    // Every field is a function of one count, so a frame that mixes two
    // samples is seen as incoherent.
    integer    status_mode = 0;
    real       change_time [0:65535];
    initial    change_time[0] = 0.0;

    always @(posedge clk_core) begin
        next_random(roll);
        if (status_mode == 1 || (status_mode == 2 && roll[5:0] == 6'd0)) begin
            status_value             <= status_value + 1;
            change_time[status_value + 1] = $realtime;
        end
    end

    // ---- Receiver state ----------------------------------------------------
    reg         in_frame    = 1'b0;
    reg  [3:0]  frame_type;
    integer     frame_length;
    integer     frame_count;
    integer     frame_start;
    reg  [15:0] frame_seq;
    reg  [31:0] frame_crc;
    reg  [31:0] payload [0:7];

    integer     received       = 0;
    reg  [15:0] expected_seq   = 16'd0;
    reg         asking         = 1'b0;
    integer     damage_rate    = 0;
    integer     damage_event   = -1;
    integer     wraps          = 0;
    integer     wrap_damaged   = 0;
    integer     wrap_gaps      = 0;
    integer     wrap_duplicates = 0;
    integer     damage_left    = 0;
    integer     damaged        = 0;
    integer     duplicates     = 0;
    integer     gaps           = 0;
    integer     resends_asked  = 0;
    reg         loss_seen      = 1'b0;
    reg  [31:0] roll_rx;
    reg  [15:0] behind;
    integer     status_frames  = 0;
    integer     status_start   = 0;
    reg         status_armed   = 1'b0;
    integer     longest_gap    = 0;
    integer     crc_errors     = 0;
    integer     frame_errors   = 0;
    integer     idle_words     = 0;
    reg  [31:0] last_status    = 32'd0;

    real    disturbed_from  = 0.0;
    real    disturbed_until = 0.0;
    integer status_checked  = 1;
    integer lookup;
    real    longest_latency = 0.0;

    integer status_hold_value  = 32'h7FFFFFFF;
    integer status_hold_events = 0;
    reg     epoch_hold         = 1'b0;
    real    epoch_release_time = 1.0e12;

    // ---- Receiver: bit sampling --------------------------------------------
    // The sample point sits a quarter clock after each forwarded clock edge,
    // where training would have placed the input delay.
    reg  [31:0] window [0:3];
    reg  [3:0]  nibble [0:3];
    integer     nibble_bits   = 0;
    integer     lane;
    integer     train_pos     = 0;
    integer     train_halves  = 0;
    integer     halves        = 0;
    integer     word_phase    = 0;
    reg  [15:0] high_half;
    reg         all_match;

    localparam RX_HUNT = 0, RX_TRAIN = 1, RX_DATA = 2;
    integer     rx_state   = RX_HUNT;
    integer     trainings  = 0;
    reg         reset_window = 1'b1;

    always @(tx_clk_p) begin
        #(SAMPLE_DELAY);
        all_match = 1'b1;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            window[lane] = {window[lane][30:0], tx_data_p[lane] === 1'b1};
            nibble[lane] = {nibble[lane][2:0], tx_data_p[lane] === 1'b1};
            if (window[lane] != SEQUENCE)
                all_match = 1'b0;
        end
        nibble_bits = nibble_bits + 1;
        if (rx_state != RX_HUNT && (^{tx_data_p, tx_clk_p} === 1'bx))
            fail("unknown value on the lanes");

        if (all_match && !(rx_state == RX_TRAIN && nibble_bits == 4 && train_pos == 7)) begin
            // A training sequence outside training starts a new one.
            if (rx_state == RX_TRAIN)
                fail("training sequence out of phase");
            rx_state     = RX_TRAIN;
            nibble_bits  = 0;
            train_pos    = 0;
            train_halves = 0;
            trainings    = trainings + 1;
            reset_window = 1'b0;
            frame_abort();
        end else if (rx_state != RX_HUNT && nibble_bits == 4) begin
            nibble_bits = 0;
            take_half({nibble[3], nibble[2], nibble[1], nibble[0]});
        end
    end

    function [15:0] train_half(input integer position);
        reg [3:0] value;
        begin
            value      = SEQUENCE[31 - 4 * position -: 4];
            train_half = {4{value}};
        end
    endfunction

    task take_half(input [15:0] half);
        begin
            halves = halves + 1;
            if (rx_state == RX_TRAIN) begin
                if (half == train_half(train_pos)) begin
                    train_pos    = (train_pos + 1) % 8;
                    train_halves = train_halves + 1;
                end else if (train_pos == 0) begin
                    if (train_halves != TRAIN_AFTER_LOCK)
                        fail("training length is not 4096 tx clocks");
                    rx_state      = RX_DATA;
                    word_phase    = 0;
                    status_start  = halves - 1;
                    status_armed  = 1'b1;
                end else begin
                    fail("training sequence broken");
                end
            end
            if (rx_state == RX_DATA) begin
                if (word_phase == 0) begin
                    high_half  = half;
                    word_phase = 1;
                end else begin
                    word_phase = 0;
                    take_word({high_half, half});
                end
            end
        end
    endtask

    // ---- Receiver: frames --------------------------------------------------
    function [31:0] crc_step(input [31:0] crc_in, input [31:0] word);
        integer    bit_index;
        reg [31:0] crc;
        begin
            crc = crc_in;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1)
                crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ word[bit_index]) ? 32'h04C11DB7 : 32'h0);
            crc_step = crc;
        end
    endfunction

    // The expected event number survives a retrain, because the link goes
    // back to its oldest unacknowledged event.
    task frame_abort;
        begin
            in_frame     = 1'b0;
            word_phase   = 0;
            status_armed = 1'b0;
            loss_seen    = 1'b1;
        end
    endtask

    task ask_resend;
        begin
            loss_seen = 1'b1;
            if (!asking)
                resends_asked = resends_asked + 1;
            asking = 1'b1;
        end
    endtask

    task link_error(input [8*64-1:0] what);
        begin
            if (!reset_window)
                fail(what);
        end
    endtask

    task take_word(input [31:0] word);
        begin
            if (!in_frame) begin
                if (word == 32'd0) begin
                    idle_words = idle_words + 1;
                end else if (word[31:28] == 4'hF &&
                             ((word[27:24] == 4'd1 && word[23:16] == 8'd8) ||
                              (word[27:24] == 4'd4 && word[23:16] == 8'd3))) begin
                    in_frame     = 1'b1;
                    frame_type   = word[27:24];
                    frame_length = word[23:16];
                    frame_seq    = word[15:0];
                    frame_count  = 0;
                    frame_start  = halves - 2;
                    frame_crc    = crc_step(32'hFFFFFFFF, word);
                end else begin
                    frame_errors = frame_errors + 1;
                    link_error("bad frame word or idle word");
                    ask_resend;
                end
            end else if (frame_count < frame_length) begin
                payload[frame_count] = word;
                frame_crc   = crc_step(frame_crc, word);
                frame_count = frame_count + 1;
            end else begin
                in_frame = 1'b0;
                next_random(roll_rx);
                if (word != frame_crc) begin
                    crc_errors = crc_errors + 1;
                    link_error("CRC error");
                    ask_resend;
                end else if (frame_type == 4'd1 && frame_seq == expected_seq &&
                             payload[1] == damage_event && damage_left > 0) begin
                    damage_left = damage_left - 1;
                    damaged = damaged + 1;
                    ask_resend;
                end else if (frame_type == 4'd1 && roll_rx[9:0] < damage_rate) begin
                    damaged = damaged + 1;
                    ask_resend;
                end else if (frame_type == 4'd1) begin
                    take_event;
                end else begin
                    take_status;
                end
            end
        end
    endtask

    // An older number, 1 to 512 behind modulo 2^16, is a resend of an event
    // already taken, and a newer one must follow a frame seen as lost.
    task take_event;
        reg [259:0] want;
        begin
            behind = floor_value - frame_seq;
            if (floor_valid && behind != 16'd0 && behind <= 16'd512 &&
                $realtime > floor_time + FLOOR_GRACE * 4 * EDGE_HALF) begin
                stale_resends = stale_resends + 1;
                fail("event sent again from behind a resend request");
            end
            behind = expected_seq - frame_seq;
            if (frame_seq != expected_seq) begin
                if (behind <= 16'd512) begin
                    duplicates = duplicates + 1;
                end else begin
                    gaps = gaps + 1;
                    if (!loss_seen)
                        fail("event sequence gap without a lost frame");
                    ask_resend;
                end
            end else begin
                take_in_order;
            end
        end
    endtask

    task take_in_order;
        reg [259:0] want;
        begin
            if (frame_seq == 16'hFFFF)
                wraps = wraps + 1;
            expected_seq = frame_seq + 1'b1;
            asking       = 1'b0;
            loss_seen    = 1'b0;
            if (limit_timing && since_take < 0)
                since_take = 0;
            if (epoch_hold && received + 1 == status_hold_events)
                epoch_release_time = $realtime;
            want = expected[received];
            if (received >= accepted)
                fail("event received that was never accepted");
            else if ({payload[7], payload[6], payload[5], payload[4], payload[3],
                      payload[2], payload[1], payload[0]} != want[255:0]) begin
                fail("event missing, repeated, reordered or damaged");
                $display("      expected event %0d, got event %0d", received, payload[1]);
            end
            received = received + 1;
        end
    endtask

    // ---- Receiver: link status ---------------------------------------------
    task take_status;
        reg [31:0] value;
        begin
            value = payload[1];
            status_frames = status_frames + 1;
            if (frame_seq != 16'd0)
                fail("status frame sequence number is not 0");
            if (payload[2] != mix(value ^ 32'h5A5A0000) ||
                payload[0][31:24] != value[7:0] + 8'd3 ||
                payload[0][8] != value[0] || payload[0][0] != value[1] ||
                payload[0][15:9] != 7'd0 || payload[0][7:1] != 7'd0)
                fail("status fields from different samples");

            // The credit epoch may lag the other fields only after a core
            // reset, until shortly after the old events have been taken.
            if (payload[0][23:16] != ~value[7:0] &&
                !(epoch_hold && payload[0][23:16] == ~status_hold_value[7:0] &&
                  $realtime < epoch_release_time + 3000.0))
                fail("credit epoch from a different sample");
            if (value < last_status)
                fail("status went back to an older sample");
            for (lookup = last_status + 1; lookup <= value; lookup = lookup + 1)
                if (change_time[lookup] > disturbed_until &&
                    $realtime - change_time[lookup] > longest_latency)
                    longest_latency = $realtime - change_time[lookup];
            last_status = value;

            // Interval between frame starts, in tx clocks.
            if (status_armed && frame_start - status_start > STATUS_LIMIT)
                fail("status frames too far apart");
            if (status_armed && frame_start - status_start > longest_gap)
                longest_gap = frame_start - status_start;
            status_start = frame_start;
            status_armed = 1'b1;

            if (value > status_hold_value && received < status_hold_events &&
                payload[0][23:16] != ~status_hold_value[7:0])
                fail("credit epoch renewed before the old events were taken");
        end
    endtask


    // ---- Acknowledgements ----------------------------------------------------
    // The far end's next expected number and resend request, at random
    // intervals of 8 to 135 tx clocks, as the rx crossing delivers them.
    reg        acks_on  = 1'b1;
    integer    ack_wait = 0;
    reg [31:0] roll_ack;

    // Go-back floor
    // Once a resend request has named an event number, no older event may be
    // sent again. Frames already on the way are let through for FLOOR_GRACE
    // tx clocks, which covers the acknowledgement check, the frame in
    // progress and the lanes.
    localparam integer FLOOR_GRACE = 80;
    reg        floor_valid = 1'b0;
    reg [15:0] floor_value = 16'd0;
    real       floor_time  = 0.0;
    integer    stale_resends = 0;

    // Acknowledgements at the specification's limits
    // With limit_timing set, a queue credit frame goes out 150 tx clocks
    // (1 us) after the first event taken since the last one, at once when the
    // request is set, every 300 tx clocks (2 us) while it stays set, and
    // every 1,500 tx clocks (10 us) in any case. A further loss while the
    // request is set sends nothing of its own.
    reg     limit_timing   = 1'b0;
    integer since_take     = -1;
    integer since_frame    = 0;
    integer since_request  = 0;
    reg     request_sent   = 1'b0;
    reg     send_limit;

    always @(posedge clk_tx) begin
        ack_valid <= 1'b0;
        if (limit_timing) begin
            since_frame   = since_frame + 1;
            since_request = since_request + 1;
            if (since_take >= 0)
                since_take = since_take + 1;
            send_limit = 1'b0;
            if (!asking)
                request_sent = 1'b0;
            if (asking && !request_sent) begin
                send_limit    = 1'b1;
                request_sent  = 1'b1;
                since_request = 0;
            end else if (asking && since_request >= 300) begin
                send_limit    = 1'b1;
                since_request = 0;
            end else if (since_take >= 150 || since_frame >= 1500) begin
                send_limit = 1'b1;
            end
            if (send_limit && acks_on) begin
                since_frame = 0;
                since_take  = -1;
            end
        end else if (ack_wait > 0) begin
            ack_wait   = ack_wait - 1;
            send_limit = 1'b0;
        end else begin
            next_random(roll_ack);
            ack_wait   = 8 + roll_ack[6:0];
            send_limit = 1'b1;
        end

        if (send_limit && acks_on) begin
            ack_valid  <= 1'b1;
            ack_seq    <= expected_seq;
            ack_resend <= asking;
            if (asking && (!floor_valid || floor_value != expected_seq)) begin
                floor_valid = 1'b1;
                floor_value = expected_seq;
                floor_time  = $realtime;
            end
        end
    end

    // Acknowledgement loop occupancy
    // Slots from the release pointer up to the highest event sent, which the
    // bridge sizing bounds at 16 for one loss and 15 more for each further
    // loss of the same event.
    integer    loop_slots     = 0;
    integer    loop_slots_max = 0;
    reg [9:0]  loop_count;

    always @(posedge clk_tx) begin
        loop_count = dut.bridge.sent_high - dut.bridge.rd_count;
        if (limit_timing && loop_count > loop_slots_max)
            loop_slots_max = loop_count;
    end

    // ---- Status latency ----------------------------------------------------
    // Every status change must be seen at the far end within the bound,
    // unless a reset disturbs the link between the change and its deadline.
    real deadline;

    always @(posedge clk_tx) begin
        while (status_checked <= status_value &&
               change_time[status_checked] + STATUS_LATENCY * 4 * EDGE_HALF <= $realtime) begin
            deadline = change_time[status_checked] + STATUS_LATENCY * 4 * EDGE_HALF;
            if (!(deadline > disturbed_from && change_time[status_checked] < disturbed_until) &&
                last_status < status_checked)
                fail("status change not sent within the latency bound");
            status_checked = status_checked + 1;
        end
    end

    // ---- Scenario ----------------------------------------------------------
    integer step;

    task wait_received(input integer count, input integer limit_us);
        real deadline;
        begin
            deadline = $realtime + limit_us * 1000.0;
            while (received < count && $realtime < deadline)
                @(posedge clk_core);
            if (received < count)
                fail("events not received in time");
        end
    endtask

    integer mark_received;
    real    mark_time;

    task rate_mark(input integer label);
        begin
            if (label == 1)
                $display("event rate, link saturated, status quiet: %0d k events/s",
                         $rtoi((received - mark_received) / ($realtime - mark_time) * 1.0e6));
            if (label == 2)
                $display("event rate, link saturated, status changing: %0d k events/s",
                         $rtoi((received - mark_received) / ($realtime - mark_time) * 1.0e6));
            mark_received = received;
            mark_time     = $realtime;
        end
    endtask

    task wait_events(input integer count);
        begin
            while (accepted < count)
                @(posedge clk_core);
        end
    endtask

    initial begin
        $timeformat(-9, 0, " ns", 10);

        // Power-on: both domains in reset, core released first.
        #100;
        fork
            core_reset(4);
            tx_reset(16);
        join
        disturbed_until = $realtime + 4096 * 4 * EDGE_HALF + 2000.0;
        wait (rx_state == RX_DATA);
        $display("trained after power-on at %0t", $time);

        // Random traffic with stalls and random status changes.
        source_on     = 1'b1;
        offer = 10;
        status_mode   = 2;
        wait_events(1000);

        // Saturation: the bridge fills, and status must still go out. The
        // event rate is measured once the bridge is full, first with a quiet
        // status and then with a status that changes on every core clock.
        offer       = 128;
        status_mode = 0;
        wait_events(1800);
        rate_mark(0);
        wait_events(2200);
        rate_mark(1);
        status_mode = 1;
        wait_events(2300);
        rate_mark(0);
        wait_events(2700);
        rate_mark(2);
        status_mode = 2;
        offer       = 10;

        // Damaged event frames at saturation, then the acknowledgements held
        // back so that the bridge fills with sent events, with damage going on.
        damage_rate = 64;
        wait_events(2900);
        acks_on = 1'b0;
        offer   = 128;
        repeat (40000) @(posedge clk_tx);
        if (event_ready)
            fail("bridge still open with every slot unacknowledged");
        acks_on = 1'b1;
        offer   = 10;
        wait_events(3100);
        damage_rate = 0;
        $display("damage: %0d frames damaged, %0d gaps, %0d duplicates, %0d resend requests",
                 damaged, gaps, duplicates, resends_asked);

        // Tx reset after the drain, with the source still offering.
        wait (bridge_empty == 1'b1);
        @(posedge clk_core);
        reset_window    = 1'b1;
        disturbed_from  = $realtime;
        disturbed_until = $realtime + (4096 + 400) * 4 * EDGE_HALF;
        tx_reset(16);
        wait (rx_state == RX_DATA);
        $display("tx reset after drain: %0d accepted, %0d received", accepted, received);
        wait_events(3500);

        // Tx reset in the middle of an event frame: the event goes again,
        // and so does every event sent but not yet acknowledged.
        offer = 128;
        damage_rate = 32;
        wait_events(3600);
        wait (in_frame && frame_type == 4'd1 && frame_count == 3);
        reset_window    = 1'b1;
        disturbed_from  = $realtime;
        disturbed_until = $realtime + (4096 + 400) * 4 * EDGE_HALF;
        tx_reset(16);
        wait (rx_state == RX_DATA);
        $display("tx reset inside a frame: %0d accepted, %0d received", accepted, received);
        offer = 10;
        wait_events(3900);
        damage_rate = 0;
        wait_events(4300);

        // Core reset with the bridge holding events, then new status values
        // while the acknowledgements are held back. Every field but the
        // credit epoch must still follow within the latency bound, because
        // the generator needs rx trained to retrain the ingress link that
        // carries the acknowledgements.
        offer = 128;
        status_mode   = 0;
        wait (accepted - received > 300);
        repeat (400) @(posedge clk_tx);
        step                = accepted - received;
        status_hold_events  = accepted;
        status_hold_value   = status_value;
        epoch_hold          = 1'b1;
        acks_on             = 1'b0;
        disturbed_from      = $realtime;
        disturbed_until     = $realtime + 2000.0;
        core_reset(16);
        status_mode   = 1;
        $display("core reset with %0d events in the bridge", step);
        repeat (40) @(posedge clk_core);
        status_mode   = 2;
        offer = 10;
        repeat (3000) @(posedge clk_tx);
        acks_on = 1'b1;
        wait_received(status_hold_events, 200);
        $display("events from before the core reset sent at %0t", $time);

        // Saturated link with acknowledgements at the specification's limits,
        // one event lost once, then another lost twice in a row.
        offer        = 128;
        status_mode  = 0;
        limit_timing = 1'b1;
        wait_received(received + 200, 200);
        loop_slots_max = 0;
        damage_event   = received + 100;
        damage_left    = 1;
        wait_received(damage_event + 200, 200);
        loop_slots     = loop_slots_max;
        $display("limit timing, one loss: at most %0d slots sent and unacknowledged (sized 16)",
                 loop_slots);
        if (loop_slots > 16)
            fail("acknowledgement loop above its size after one loss");
        loop_slots_max = 0;
        damage_event   = received + 100;
        damage_left    = 2;
        wait_received(damage_event + 200, 200);
        loop_slots     = loop_slots_max;
        $display("limit timing, two losses: at most %0d slots sent and unacknowledged (sized 31)",
                 loop_slots);
        if (loop_slots > 31)
            fail("acknowledgement loop above its size after two losses");
        limit_timing = 1'b0;
        status_mode  = 2;
        offer        = 10;

        // Event numbers across the 2^16 wrap, in a run long enough to reach
        // it: the link saturated, and damage at one frame in 16 from 64
        // numbers before the wrap to 64 after it, so that resend requests
        // and go-backs name numbers on both sides (review row E5).
        if (EVENTS > 70000) begin
            offer = 128;
            wait (expected_seq == 16'hFFC0);
            wrap_damaged    = damaged;
            wrap_gaps       = gaps;
            wrap_duplicates = duplicates;
            damage_rate     = 64;
            wait (wraps > 0 && expected_seq == 16'h0040);
            damage_rate     = 0;
            wrap_damaged    = damaged - wrap_damaged;
            $display("wrap: %0d frames damaged from 0xFFC0 to 0x0040, %0d gaps, %0d duplicates",
                     wrap_damaged, gaps - wrap_gaps, duplicates - wrap_duplicates);
            if (wrap_damaged == 0)
                fail("no frame damaged across the event number wrap");
            offer = 10;
        end

        // Remaining traffic, then the final drain.
        wait_events(EVENTS);
        status_mode = 0;
        wait_received(EVENTS, 400);
        repeat (4000) @(posedge clk_tx);
        if (!bridge_empty)
            fail("bridge not empty at the end");

        $display("events accepted %0d, received %0d, status frames %0d, longest status gap %0d",
                 accepted, received, status_frames, longest_gap);
        $display("longest status change latency %0d tx clocks (bound %0d)",
                 $rtoi(longest_latency / (4 * EDGE_HALF)), STATUS_LATENCY);
        $display("trainings %0d, idle words %0d, CRC errors %0d, frame errors %0d (inside reset windows)",
                 trainings, idle_words, crc_errors, frame_errors);
        $display("damaged %0d, gaps %0d, duplicates %0d, resend requests %0d, stale resends %0d",
                 damaged, gaps, duplicates, resends_asked, stale_resends);
        if (damaged == 0 || duplicates == 0)
            fail("no damaged frame or no resend seen");
        if (received != EVENTS || accepted != EVENTS)
            fail("event count");
        if (EVENTS > 70000 && wraps == 0)
            fail("event numbers did not wrap");
        if (wraps > 0)
            $display("event numbers wrapped %0d times", wraps);
        if (errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #(20_000_000.0 + EVENTS * 400.0);
        fail("time-out");
        $display("RESULT FAIL time-out");
        $finish;
    end

endmodule
