// ============================================================================
// far_end.v
// Header generator and egress receiver
// ============================================================================

`timescale 1ns/1ps

`include "probes.vh"

module far_end #(
    parameter integer MAX_HEADERS = 1 << 21,
    parameter integer MAX_FAR     = 256,
    parameter integer RING        = 4096
) (
    output reg  [7:0]  rx_data_p,
    output reg         rx_clk_p,
    input       [3:0]  tx_data_p,
    input              tx_clk_p
);

    localparam real     BIT_NOMINAL   = 1000.0 / 600.0;
    localparam real     JITTER        = 0.060;
    localparam real     SAMPLE_DELAY  = 0.8333;
    localparam [31:0]   TRAINING      = 32'hF8A16C35;
    localparam integer  CAPACITY      = 64;
    localparam real     CREDIT_PERIOD = 10000.0;
    localparam real     CREDIT_RUSH   = 2000.0;
    localparam real     RESEND_GUARD  = 3000.0;
    localparam real     ACK_PERIOD    = 1000.0;
    localparam real     ASK_REPEAT    = 2000.0;

    // ---- Settings --------------------------------------------------------------
    integer    header_total;
    integer    ppm;
    real       credit_delay;
    real       rate;
    integer    burst_size;
    real       burst_period;
    reg [63:0] far_mem [0:4*MAX_FAR-1];
    integer    far_count;

    integer    crc_plant_count;
    integer    crc_plant  [0:MAX_FAR-1];
    reg        crc_done   [0:MAX_FAR-1];
    integer    gap_plant_count;
    integer    gap_plant  [0:MAX_FAR-1];
    reg        gap_done   [0:MAX_FAR-1];
    integer    stall_count;
    integer    stall_queue [0:MAX_FAR-1];
    real       stall_start [0:MAX_FAR-1];
    real       stall_end   [0:MAX_FAR-1];
    integer    stop_count;
    real       stop_start  [0:MAX_FAR-1];
    real       stop_length [0:MAX_FAR-1];
    integer    frame_error_count;
    integer    frame_error_plant [0:MAX_FAR-1];
    reg        frame_error_done  [0:MAX_FAR-1];
    integer    header_stop_count;
    integer    header_stop_header [0:MAX_FAR-1];
    integer    header_stop_word   [0:MAX_FAR-1];
    real       header_stop_length [0:MAX_FAR-1];
    reg        header_stop_done   [0:MAX_FAR-1];
    reg        keep_place;
    integer    frame_stop_count;
    real       frame_stop_start  [0:MAX_FAR-1];
    integer    frame_stop_word   [0:MAX_FAR-1];
    real       frame_stop_length [0:MAX_FAR-1];
    reg        frame_stop_done   [0:MAX_FAR-1];
    integer    damage_count;
    integer    damage_header [0:MAX_FAR-1];
    reg        damage_done   [0:MAX_FAR-1];
    integer    release_count;
    integer    release_header [0:MAX_FAR-1];
    reg        release_done   [0:MAX_FAR-1];

    real       bit_period;

    // ---- Run state shared with the harness ----------------------------------------
    reg        go;
    real       go_time;
    integer    failures;
    reg        event_seen   [0:MAX_HEADERS-1];
    reg        trigger_seen [0:MAX_HEADERS-1];
    reg  [3:0] first_queue  [0:MAX_HEADERS-1];
    integer    last_header  [0:15];
    reg        last_trigger [0:15];
    integer    events_received;
    integer    trigger_events;
    integer    errors_allowed_until_training;

    initial begin : run_state
        integer q;
        go        = 1'b0;
        go_time   = 0.0;
        failures  = 0;
        events_received = 0;
        trigger_events  = 0;
        errors_allowed_until_training = 0;
        for (q = 0; q < 16; q = q + 1) begin
            last_header[q]  = -1;
            last_trigger[q] = 1'b0;
        end
    end

    task fail;
        input [8*120-1:0] message;
        begin
            failures = failures + 1;
            $display("FAIL far_end %0t: %0s", $time, message);
        end
    endtask

    // ---- Settings from far.mem ------------------------------------------------------
    reg [8*1024-1:0] input_dir;
    integer          index;
    integer          key;
    real             misalign_at;

    initial begin
        header_total     = 0;
        ppm              = 0;
        credit_delay     = 1000.0;
        rate             = 0.0;
        burst_size       = 0;
        burst_period        = 0.0;
        crc_plant_count  = 0;
        gap_plant_count  = 0;
        stall_count      = 0;
        stop_count       = 0;
        frame_stop_count = 0;
        frame_error_count = 0;
        header_stop_count = 0;
        damage_count     = 0;
        release_count    = 0;
        misalign_at      = -1.0;
        keep_place       = 1'b0;
        far_count        = 0;
        if (!$value$plusargs("input=%s", input_dir))
            input_dir = ".";
        if (!$value$plusargs("headers=%d", header_total))
            header_total = 0;
        if (!$value$plusargs("far_records=%d", far_count))
            far_count = 0;
        if (far_count > MAX_FAR) begin
            fail("far.txt has more records than the testbench holds");
            far_count = MAX_FAR;
        end
        if (far_count > 0)
            $readmemh({input_dir, "/far.mem"}, far_mem, 0, 4 * far_count - 1);
        for (index = 0; index < far_count; index = index + 1) begin
            key = far_mem[4*index];
            case (key)
                1:  ppm = $signed(far_mem[4*index+1]);
                2:  credit_delay = far_mem[4*index+1];
                3:  begin
                        stall_queue[stall_count] = far_mem[4*index+1];
                        stall_start[stall_count] = far_mem[4*index+2];
                        stall_end[stall_count]   = far_mem[4*index+2] + far_mem[4*index+3];
                        stall_count = stall_count + 1;
                    end
                4:  begin
                        crc_plant[crc_plant_count] = far_mem[4*index+1];
                        crc_done[crc_plant_count]  = 1'b0;
                        crc_plant_count = crc_plant_count + 1;
                    end
                5:  begin
                        stop_start[stop_count]  = far_mem[4*index+1];
                        stop_length[stop_count] = far_mem[4*index+2];
                        stop_count = stop_count + 1;
                    end
                7:  begin
                        burst_size = far_mem[4*index+1];
                        burst_period  = far_mem[4*index+2];
                    end
                8:  rate = far_mem[4*index+1];
                9:  begin
                        gap_plant[gap_plant_count] = far_mem[4*index+1];
                        gap_done[gap_plant_count]  = 1'b0;
                        gap_plant_count = gap_plant_count + 1;
                    end
                12: begin
                        frame_error_plant[frame_error_count] = far_mem[4*index+1];
                        frame_error_done[frame_error_count]  = 1'b0;
                        frame_error_count = frame_error_count + 1;
                    end
                13: begin
                        header_stop_header[header_stop_count] = far_mem[4*index+1];
                        header_stop_word[header_stop_count]   = far_mem[4*index+2];
                        header_stop_length[header_stop_count] = far_mem[4*index+3];
                        header_stop_done[header_stop_count]   = 1'b0;
                        header_stop_count = header_stop_count + 1;
                    end
                14: keep_place = far_mem[4*index+1] != 0;
                18: misalign_at = far_mem[4*index+1];
                17: begin
                        damage_header[damage_count] = far_mem[4*index+1];
                        damage_done[damage_count]   = 1'b0;
                        damage_count = damage_count + 1;
                    end
                19: begin
                        release_header[release_count] = far_mem[4*index+1];
                        release_done[release_count]   = 1'b0;
                        release_count = release_count + 1;
                    end
                10: begin
                        frame_stop_start[frame_stop_count]  = far_mem[4*index+1];
                        frame_stop_word[frame_stop_count]   = far_mem[4*index+2];
                        frame_stop_length[frame_stop_count] = far_mem[4*index+3];
                        frame_stop_done[frame_stop_count]   = 1'b0;
                        frame_stop_count = frame_stop_count + 1;
                    end
                default: ;
            endcase
        end
        bit_period = BIT_NOMINAL / (1.0 + ppm * 1.0e-6);
        for (index = 0; index < header_total && index < MAX_HEADERS; index = index + 1) begin
            event_seen[index]   = 1'b0;
            trigger_seen[index] = 1'b0;
        end
        $display("far_end: %0d headers, ppm %0d, credit delay %0.0f ns, rate %0.0f/s, burst %0d period %0.0f ns",
                 header_total, ppm, credit_delay, rate, burst_size, burst_period);
    end

    // ---- Header store ---------------------------------------------------------------
    // Headers are streamed from headers.hex into a ring that covers every
    // header that may still be resent.
    reg  [31:0]      ring_word [0:16*RING-1];
    integer          loaded;
    integer          header_file;
    reg  [8*1024-1:0] case_dir;

    initial begin
        loaded = 0;
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = ".";
        header_file = $fopen({case_dir, "/headers.hex"}, "r");
        if (header_file == 0)
            fail("cannot open headers.hex");
    end

    // Comment lines are skipped a character at a time, so that their length
    // does not matter.
    task load_until;
        input integer number;
        integer found;
        integer slot;
        integer c;
        reg [31:0] w [0:15];
        begin
            while (loaded <= number && header_file != 0) begin
                c = $fgetc(header_file);
                while (c == "#" || c == " " || c == 8'h0A || c == 8'h0D || c == 8'h09) begin
                    if (c == "#")
                        while (c != 8'h0A && c != -1)
                            c = $fgetc(header_file);
                    c = $fgetc(header_file);
                end
                found = 0;
                if (c != -1) begin
                    found = $ungetc(c, header_file);
                    found = $fscanf(header_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                                    w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7],
                                    w[8], w[9], w[10], w[11], w[12], w[13], w[14], w[15]);
                end
                if (found == 16) begin
                    for (slot = 0; slot < 16; slot = slot + 1)
                        ring_word[16 * (loaded % RING) + slot] = w[slot];
                    loaded = loaded + 1;
                end else begin
                    fail("headers.hex ends early or holds a line that does not parse");
                    $fclose(header_file);
                    header_file = 0;
                end
            end
        end
    endtask

    function [31:0] header_word;
        input integer number;
        input integer word;
        header_word = ring_word[16 * (number % RING) + word];
    endfunction

    // ---- CRC ------------------------------------------------------------------------
    function [31:0] crc_step;
        input [31:0] crc;
        input [31:0] data;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 31; i >= 0; i = i - 1)
                value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
            crc_step = value;
        end
    endfunction

    // ---- Link status from the matcher ---------------------------------------------
    reg         status_valid;
    reg         status_trained;
    reg         status_resend;
    reg  [31:0] status_accepted;
    reg  [31:0] status_credit;
    reg  [7:0]  status_link_epoch;
    reg  [7:0]  status_credit_epoch;
    integer     status_frames;
    real        status_time;

    initial begin
        status_valid        = 1'b0;
        status_trained      = 1'b0;
        status_resend       = 1'b0;
        status_accepted     = 32'd0;
        status_credit       = 32'd0;
        status_link_epoch   = 8'd0;
        status_credit_epoch = 8'd0;
        status_frames       = 0;
        status_time         = 0.0;
    end

    // ---- Queue credits held by the far end -------------------------------------------
    integer    received   [0:15];
    integer    consumed   [0:15];
    integer    max_held   [0:15];
    real       due_time   [0:16*256-1];
    reg [7:0]  credit_epoch;
    integer    queue;

    initial begin
        credit_epoch = 8'd0;
        for (queue = 0; queue < 16; queue = queue + 1) begin
            received[queue] = 0;
            consumed[queue] = 0;
            max_held[queue] = 0;
        end
    end

    function in_stall;
        input integer which;
        input real    moment;
        integer s;
        begin
            in_stall = 1'b0;
            if (go)
                for (s = 0; s < stall_count; s = s + 1)
                    if (stall_queue[s] == which && moment >= go_time + stall_start[s] &&
                        moment < go_time + stall_end[s])
                        in_stall = 1'b1;
        end
    endfunction

    // Consumption: each queue consumes its oldest event once the credit delay
    // has passed and no stall window covers the queue.
    integer credit_changes;
    initial credit_changes = 0;

    always begin : consume
        integer q;
        #20;
        for (q = 0; q < 16; q = q + 1)
            while (consumed[q] < received[q] &&
                   $realtime >= due_time[16 * (consumed[q] % 256) + q] &&
                   !in_stall(q, $realtime)) begin
                consumed[q]    = consumed[q] + 1;
                credit_changes = credit_changes + 1;
            end
    end

    function [15:0] credit_count;
        input integer which;
        credit_count = CAPACITY + consumed[which];
    endfunction

    // ---- Generator state ----------------------------------------------------------------
    localparam integer SLOTS = 64;

    integer     slot_number;
    real        origin;
    reg         stop_pending;
    real        stop_at;
    real        stop_for;
    reg  [31:0] frame [0:31];
    integer     frame_length;
    integer     frame_position;
    integer     frame_kind;
    integer     frame_header;
    integer     frame_stop_target;
    integer     header_stop_target;

    integer     next_header;
    integer     sent_max;
    integer     epoch_base;
    reg  [7:0]  generator_epoch;
    reg         training;
    reg         control_pending;
    reg         credit_pending;
    real        last_credit_time;
    integer     credit_changes_sent;
    reg         guard_active;
    reg  [31:0] guard_accepted;
    real        guard_until;
    reg         clock_stopped;
    reg         pause_headers;

    reg  [15:0] expected_seq;
    reg  [15:0] acked_seq;
    reg         event_asking;
    real        last_ask_time;

    integer     sent_headers;
    integer     resent_headers;
    integer     go_backs;
    integer     credit_frames;
    integer     trainings_sent;

    initial begin
        frame_length        = 0;
        frame_position      = 0;
        frame_kind          = 0;
        frame_header        = 0;
        frame_stop_target   = -1;
        header_stop_target  = -1;
        next_header         = 0;
        sent_max            = 0;
        epoch_base          = 0;
        generator_epoch     = 8'd0;
        training            = 1'b1;
        control_pending     = 1'b0;
        credit_pending      = 1'b0;
        last_credit_time    = 0.0;
        credit_changes_sent = 0;
        guard_active        = 1'b0;
        guard_accepted      = 32'd0;
        guard_until         = 0.0;
        clock_stopped       = 1'b0;
        pause_headers       = 1'b0;
        sent_headers        = 0;
        resent_headers      = 0;
        go_backs            = 0;
        credit_frames       = 0;
        trainings_sent      = 0;
        expected_seq        = 16'd0;
        acked_seq           = 16'd0;
        event_asking        = 1'b0;
        last_ask_time       = 0.0;
    end

    task build_frame;
        input [3:0]  kind;
        input [7:0]  length;
        input [15:0] seq;
        input        corrupt;
        integer i;
        reg [31:0] crc;
        begin
            frame[0] = {4'hF, kind, length, seq};
            crc = crc_step(32'hFFFFFFFF, frame[0]);
            for (i = 1; i <= length; i = i + 1)
                crc = crc_step(crc, frame[i]);
            frame[length + 1] = corrupt ? ~crc : crc;
            frame_length      = length + 2;
            frame_position    = 0;
            frame_kind        = kind;
        end
    endtask

    task start_credit_frame;
        integer q;
        integer s;
        begin
            frame[1] = {credit_epoch, 7'd0, event_asking, expected_seq};
            acked_seq    = expected_seq;
            if (event_asking)
                last_ask_time = $realtime;
            for (q = 0; q < 8; q = q + 1)
                frame[q + 2] = {credit_count(2*q), credit_count(2*q+1)};
            build_frame(4'd2, 8'd9, 16'd0, 1'b0);
            credit_frames       = credit_frames + 1;
            last_credit_time    = $realtime;
            credit_changes_sent = credit_changes;
            frame_stop_target   = -1;
            for (s = 0; s < frame_stop_count; s = s + 1)
                if (go && !frame_stop_done[s] && frame_stop_target < 0 &&
                    $realtime >= go_time + frame_stop_start[s]) begin
                    frame_stop_target = s;
                    frame_stop_done[s] = 1'b1;
                end
        end
    endtask

    task start_header_frame;
        input integer number;
        integer i;
        reg corrupt;
        begin
            corrupt = 1'b0;
            if (number == sent_max)
                for (i = 0; i < crc_plant_count; i = i + 1)
                    if (crc_plant[i] == number && !crc_done[i]) begin
                        corrupt     = 1'b1;
                        crc_done[i] = 1'b1;
                    end
            load_until(number);
            if (number + RING < loaded)
                fail("resend reaches beyond the header ring");
            for (i = 0; i < 16; i = i + 1)
                frame[i + 1] = header_word(number, i);
            build_frame(4'd1, 8'd16, number - epoch_base, corrupt);
            frame_header = number;
            header_stop_target = -1;
            if (number == sent_max) begin
                for (i = 0; i < frame_error_count; i = i + 1)
                    if (frame_error_plant[i] == number && !frame_error_done[i]) begin
                        // An unknown frame type, so the receiver cannot tell what it lost
                        frame[0]            = {4'hF, 4'h7, frame[0][23:0]};
                        frame_error_done[i] = 1'b1;
                    end
                for (i = 0; i < header_stop_count; i = i + 1)
                    if (header_stop_header[i] == number && !header_stop_done[i]) begin
                        header_stop_target  = i;
                        header_stop_done[i] = 1'b1;
                    end
            end
            if (number < sent_max)
                resent_headers = resent_headers + 1;
            else
                sent_headers = sent_headers + 1;
        end
    endtask

    // A header is released for its first send by GO, the offered rate, the
    // burst period, which runs from burst start to burst start, and the host's
    // RELEASE line if one names it. Resends wait for nothing but credit.
    function held_for_host;
        input integer number;
        integer i;
        begin
            held_for_host = 1'b0;
            for (i = 0; i < release_count; i = i + 1)
                if (release_header[i] == number && !release_done[i])
                    held_for_host = 1'b1;
        end
    endfunction

    function released;
        input integer number;
        begin
            if (number < sent_max)
                released = 1'b1;
            else
                released = go && !held_for_host(number) &&
                           (burst_size <= 0 || $realtime >= go_time + (number / burst_size) * burst_period) &&
                           (rate <= 0.0 || $realtime >= go_time + number * 1.0e9 / rate);
        end
    endfunction

    task host_release;
        input integer number;
        integer i;
        integer found;
        begin
            found = 0;
            for (i = 0; i < release_count; i = i + 1)
                if (release_header[i] == number && !release_done[i]) begin
                    release_done[i] = 1'b1;
                    found = 1;
                end
            if (!found)
                fail("RELEASE names a header that no far.mem record holds");
        end
    endtask

    function skip_planted;
        input integer number;
        integer i;
        begin
            skip_planted = 1'b0;
            if (number == sent_max)
                for (i = 0; i < gap_plant_count; i = i + 1)
                    if (gap_plant[i] == number && !gap_done[i]) begin
                        gap_done[i]  = 1'b1;
                        skip_planted = 1'b1;
                    end
        end
    endfunction

    task first_send_done;
        input integer number;
        begin
            if (number == sent_max)
                sent_max = sent_max + 1;
        end
    endtask

    // One word per rx clock of the far end
    task next_word;
        output [31:0] word;
        reg   [31:0] credit_left;
        reg          credit_due;
        begin
            if (status_link_epoch != generator_epoch) begin
                // A core reset restarts header numbers in the new link epoch.
                generator_epoch = status_link_epoch;
                epoch_base      = next_header;
                control_pending = 1'b1;
            end
            if (status_credit_epoch != credit_epoch) begin
                credit_epoch = status_credit_epoch;
                for (queue = 0; queue < 16; queue = queue + 1) begin
                    received[queue] = 0;
                    consumed[queue] = 0;
                end
                credit_pending = 1'b1;
            end

            if (!status_trained) begin
                if (!training) begin
                    training       = 1'b1;
                    trainings_sent = trainings_sent + 1;
                end
                frame_length = 0;
                word = {8{TRAINING[31 - 4 * (slot_number % 8) -: 4]}};
            end else begin
                if (training) begin
                    // With keep_place the generator behaves as if it had missed
                    // the retrain and relies on the resend request alone.
                    training        = 1'b0;
                    control_pending = 1'b1;
                    credit_pending  = 1'b1;
                    if (!keep_place) begin
                        next_header    = epoch_base + status_accepted;
                        guard_active   = 1'b1;
                        guard_accepted = status_accepted;
                        guard_until    = $realtime + RESEND_GUARD;
                    end
                end
                if (frame_position >= frame_length) begin
                    frame_length = 0;
                    if (guard_active && (status_accepted != guard_accepted ||
                                         $realtime >= guard_until))
                        guard_active = 1'b0;
                    if (status_resend && !guard_active) begin
                        if (next_header != epoch_base + status_accepted)
                            go_backs = go_backs + 1;
                        next_header    = epoch_base + status_accepted;
                        guard_active   = 1'b1;
                        guard_accepted = status_accepted;
                        guard_until    = $realtime + RESEND_GUARD;
                    end
                    credit_due = credit_pending ||
                                 $realtime - last_credit_time >= CREDIT_PERIOD ||
                                 (credit_changes != credit_changes_sent &&
                                  $realtime - last_credit_time >= CREDIT_RUSH) ||
                                 (acked_seq != expected_seq &&
                                  $realtime - last_credit_time >= ACK_PERIOD) ||
                                 (event_asking && $realtime - last_ask_time >= ASK_REPEAT);
                    credit_left = status_credit - (next_header - epoch_base);
                    if (control_pending) begin
                        frame[1] = {generator_epoch, 24'd0};
                        build_frame(4'd3, 8'd1, 16'd0, 1'b0);
                        control_pending = 1'b0;
                    end else if (credit_due) begin
                        start_credit_frame;
                        credit_pending = 1'b0;
                    end else if (!pause_headers && next_header < header_total && credit_left != 0 &&
                                 !credit_left[31] && released(next_header)) begin
                        if (skip_planted(next_header)) begin
                            first_send_done(next_header);
                            next_header = next_header + 1;
                        end
                        credit_left = status_credit - (next_header - epoch_base);
                        if (next_header < header_total && credit_left != 0 && !credit_left[31]) begin
                            start_header_frame(next_header);
                            first_send_done(next_header);
                            next_header = next_header + 1;
                        end
                    end
                end
                if (frame_position < frame_length) begin
                    word           = frame[frame_position];
                    frame_position = frame_position + 1;
                    if (frame_kind == 2 && frame_stop_target >= 0 &&
                        frame_position == frame_stop_word[frame_stop_target] + 1) begin
                        stop_after_word(frame_stop_length[frame_stop_target]);
                        frame_stop_target = -1;
                    end
                    if (frame_kind == 1 && header_stop_target >= 0 &&
                        frame_position == header_stop_word[header_stop_target] + 1) begin
                        stop_after_word(header_stop_length[header_stop_target]);
                        header_stop_target = -1;
                    end
                end else begin
                    word = 32'd0;
                end
            end
        end
    endtask

    // ---- Bit-level transmitter --------------------------------------------------------
    // Lane l carries word bits [4l+3:4l], highest first. Every lane has a static
    // skew, two of them by a whole bit or a whole word, and every data edge
    // carries random jitter. The forwarded clock has its edges on the data
    // edges, and the receiver centres its own sampling point.
    reg  [31:0] slot_word [0:SLOTS-1];
    real        lane_skew [0:7];

    initial begin
        slot_number  = 0;
        origin       = 50.0;
        stop_pending = 1'b0;
        stop_at      = 0.0;
        stop_for     = 0.0;
        lane_skew[0] = 0.000;
        lane_skew[1] = 0.310;
        lane_skew[2] = 0.120;
        lane_skew[3] = 0.450 + BIT_NOMINAL;
        lane_skew[4] = 0.080;
        lane_skew[5] = 0.270;
        lane_skew[6] = 0.390 + 4.0 * BIT_NOMINAL;
        lane_skew[7] = 0.190;
        for (index = 0; index < SLOTS; index = index + 1)
            slot_word[index] = 32'd0;
    end

    task stop_after_word;
        input real length;
        begin
            stop_pending = 1'b1;
            stop_at      = origin + (slot_number + 1) * 4.0 * bit_period + 10.0;
            stop_for     = length;
        end
    endtask

    initial begin : slots
        real due;
        reg [31:0] word;
        #1;
        forever begin
            due = origin + slot_number * 4.0 * bit_period;
            if (due > $realtime)
                #(due - $realtime);
            next_word(word);
            slot_word[slot_number % SLOTS] = word;
            slot_number = slot_number + 1;
        end
    end

    // Clock stops from far.txt and from a cut credit frame
    initial begin : stops
        integer s;
        real    start;
        wait (go);
        for (s = 0; s < stop_count; s = s + 1) begin
            start = go_time + stop_start[s];
            if (start > $realtime)
                #(start - $realtime);
            clock_stopped = 1'b1;
            $display("far_end: %0t: ingress clock stopped for %0.0f ns", $time, stop_length[s]);
            #(stop_length[s]);
            clock_stopped = 1'b0;
        end
    end

    always @(posedge stop_pending) begin
        if (stop_at > $realtime)
            #(stop_at - $realtime);
        clock_stopped = 1'b1;
        $display("far_end: %0t: ingress clock stopped inside a frame for %0.0f ns", $time, stop_for);
        #(stop_for);
        clock_stopped = 1'b0;
        stop_pending  = 1'b0;
    end

`ifdef WORD_INGRESS
    // One word per rising edge of the word clock, in the middle of the slot
    // in which the bit-level lanes would send it, so a clock stop cuts the
    // same word and the lane models never sample a word as it changes.
    reg         word_clock;
    reg  [31:0] word_bus;

    initial begin : word_out
        integer word_number;
        real due;
        word_clock = 1'b0;
        word_bus   = 32'd0;
        rx_clk_p   = 1'b0;
        rx_data_p  = 8'd0;
        #1;
        for (word_number = 0; ; word_number = word_number + 1) begin
            due = origin + 10.0 + (4 * word_number + 2) * bit_period;
            if (due > $realtime)
                #(due - $realtime);
            if (!clock_stopped) begin
                word_bus   = slot_word[word_number % SLOTS];
                word_clock = 1'b1;
            end
            #(2.0 * bit_period);
            word_clock = 1'b0;
        end
    end
`else
    initial begin : clock_out
        integer edge_number;
        real due;
        rx_clk_p = 1'b0;
        #1;
        for (edge_number = 0; ; edge_number = edge_number + 1) begin
            due = origin + 10.0 + edge_number * bit_period;
            if (due > $realtime)
                #(due - $realtime);
            if (!clock_stopped)
                rx_clk_p = edge_number % 2 == 0;
        end
    end

    initial rx_data_p = 8'd0;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            initial begin : serial
                integer bit_number;
                integer jitter;
                real due;
                reg [31:0] word;
                #1;
                for (bit_number = 0; ; bit_number = bit_number + 1) begin
                    jitter = $urandom % 2001;
                    due = origin + 10.0 + lane_skew[lane] + bit_number * bit_period +
                          JITTER * (jitter - 1000) / 1000.0;
                    if (due > $realtime)
                        #(due - $realtime);
                    word = slot_word[(bit_number / 4) % SLOTS];
                    if (!clock_stopped)
                        rx_data_p[lane] = word[4*lane + 3 - bit_number % 4];
                end
            end
        end
    endgenerate
`endif

    // ---- Egress alignment loss --------------------------------------------------------
    // From misalign_at the egress receiver takes no frame until the link trains
    // again, and keeps asking for the expected event, as a receiver that has
    // slipped its word alignment would.
    reg egress_misaligned;
    reg in_frame;

    initial begin : misalign
        egress_misaligned = 1'b0;
        wait (go);
        if (misalign_at >= 0.0) begin
            if (go_time + misalign_at > $realtime)
                #(go_time + misalign_at - $realtime);
            egress_misaligned = 1'b1;
            $display("far_end: %0t: egress word alignment lost until the next training", $time);
        end
    end

    // ---- Egress receiver: bit sampling ---------------------------------------------
    // The sampling point sits half a bit after each forwarded clock edge, where
    // the receiver's training places it. Word alignment comes from the
    // training sequence, which ends on a whole sequence.
    localparam RX_HUNT = 0, RX_TRAIN = 1, RX_DATA = 2;

    reg  [31:0] window [0:3];
    reg  [3:0]  nibble [0:3];
    integer     nibble_bits;
    integer     rx_state;
    integer     train_pos;
    integer     train_halves;
    integer     word_phase;
    integer     egress_trainings;
    reg  [15:0] high_half;
    reg         all_match;
    integer     rx_lane;

    initial begin
        nibble_bits      = 0;
        rx_state         = RX_HUNT;
        train_pos        = 0;
        train_halves     = 0;
        word_phase       = 0;
        egress_trainings = 0;
        for (rx_lane = 0; rx_lane < 4; rx_lane = rx_lane + 1) begin
            window[rx_lane] = 32'd0;
            nibble[rx_lane] = 4'd0;
        end
    end

`ifdef WORD_EGRESS
    // Each tx clock carries four bits of every lane, oldest first.
    always @(posedge `CLK_TX) begin : word_sampling
        integer b;
        reg [15:0] half;
        half = `TX_HALF;
        for (b = 0; b < 4; b = b + 1)
            take_bits({half[15 - b], half[11 - b], half[7 - b], half[3 - b]});
    end
`else
    always @(tx_clk_p) begin
        #(SAMPLE_DELAY);
        take_bits(tx_data_p);
    end
`endif

    task take_bits;
        input [3:0] bits;
        begin
            all_match = 1'b1;
            for (rx_lane = 0; rx_lane < 4; rx_lane = rx_lane + 1) begin
                window[rx_lane] = {window[rx_lane][30:0], bits[rx_lane] === 1'b1};
                nibble[rx_lane] = {nibble[rx_lane][2:0], bits[rx_lane] === 1'b1};
                if (window[rx_lane] != TRAINING)
                    all_match = 1'b0;
            end
            nibble_bits = nibble_bits + 1;

            if (all_match && !(rx_state == RX_TRAIN && nibble_bits == 4 && train_pos == 7)) begin
                if (rx_state == RX_TRAIN)
                    fail("egress training sequence out of phase");
                rx_state     = RX_TRAIN;
                nibble_bits  = 0;
                train_pos    = 0;
                train_halves = 0;
                egress_misaligned = 1'b0;
                frame_abort;
            end else if (rx_state != RX_HUNT && nibble_bits == 4) begin
                nibble_bits = 0;
                take_half({nibble[3], nibble[2], nibble[1], nibble[0]});
            end
        end
    endtask

    task take_half;
        input [15:0] half;
        begin
            if (rx_state == RX_TRAIN) begin
                if (half == {4{TRAINING[31 - 4 * train_pos -: 4]}}) begin
                    train_pos    = (train_pos + 1) % 8;
                    train_halves = train_halves + 1;
                end else if (train_pos == 0) begin
                    rx_state   = RX_DATA;
                    word_phase = 0;
                    egress_trainings = egress_trainings + 1;
                    errors_allowed_until_training = 0;
                    $display("far_end: %0t: egress trained (%0d)", $time, egress_trainings);
                end else begin
                    fail("egress training sequence broken");
                    rx_state = RX_HUNT;
                end
            end
            if (rx_state == RX_DATA && egress_misaligned) begin
                in_frame   = 1'b0;
                word_phase = 0;
                if (!event_asking)
                    ask_resend;
            end else if (rx_state == RX_DATA) begin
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

    // ---- Egress receiver: frames -------------------------------------------------------
    reg  [3:0]  rx_type;
    integer     rx_length;
    integer     rx_count;
    reg  [15:0] rx_seq;
    reg  [31:0] rx_crc;
    reg  [31:0] payload [0:7];
    reg         loss_seen;
    integer     egress_crc_errors;
    integer     egress_frame_errors;
    integer     egress_seq_errors;
    integer     egress_damaged;
    integer     egress_duplicates;
    integer     egress_asks;
    integer     status_changes;

    initial begin
        in_frame            = 1'b0;
        loss_seen           = 1'b0;
        egress_crc_errors   = 0;
        egress_frame_errors = 0;
        egress_seq_errors   = 0;
        egress_damaged      = 0;
        egress_duplicates   = 0;
        egress_asks         = 0;
        status_changes      = 0;
    end

    // The expected event number survives a retrain of the egress link,
    // because the matcher goes back to its oldest unacknowledged event.
    task frame_abort;
        begin
            in_frame   = 1'b0;
            word_phase = 0;
            loss_seen  = 1'b1;
        end
    endtask

    // A lost event frame is asked for at once, and again every ASK_REPEAT
    // while no frame with the expected number arrives.
    task ask_resend;
        begin
            loss_seen = 1'b1;
            if (!event_asking) begin
                event_asking   = 1'b1;
                egress_asks    = egress_asks + 1;
                credit_pending = 1'b1;
            end
        end
    endtask

    // The first arrival of a planted event is taken as damaged.
    function damage_planted;
        input [31:0] number;
        integer d;
        begin
            damage_planted = 1'b0;
            for (d = 0; d < damage_count; d = d + 1)
                if (damage_header[d] == number && !damage_done[d]) begin
                    damage_done[d] = 1'b1;
                    damage_planted = 1'b1;
                end
        end
    endfunction

    // A tx reset may cut a frame between the drain and the new training.
    task link_error;
        input [8*120-1:0] message;
        begin
            if (errors_allowed_until_training)
                $display("far_end: %0t: %0s (inside a tx reset)", $time, message);
            else
                fail(message);
        end
    endtask

    task take_word;
        input [31:0] word;
        reg          damaged;
        begin
            if (!in_frame) begin
                if (word == 32'd0) begin
                end else if (word[31:28] == 4'hF &&
                             ((word[27:24] == 4'd1 && word[23:16] == 8'd8) ||
                              (word[27:24] == 4'd4 && word[23:16] == 8'd3))) begin
                    in_frame  = 1'b1;
                    rx_type   = word[27:24];
                    rx_length = word[23:16];
                    rx_seq    = word[15:0];
                    rx_count  = 0;
                    rx_crc    = crc_step(32'hFFFFFFFF, word);
                end else begin
                    egress_frame_errors = egress_frame_errors + 1;
                    link_error("egress framing error");
                    ask_resend;
                end
            end else if (rx_count < rx_length) begin
                payload[rx_count] = word;
                rx_crc   = crc_step(rx_crc, word);
                rx_count = rx_count + 1;
            end else begin
                in_frame = 1'b0;
                if (word != rx_crc) begin
                    egress_crc_errors = egress_crc_errors + 1;
                    link_error("egress CRC error");
                    ask_resend;
                end else if (rx_type == 4'd1) begin
                    damaged = 1'b0;
                    if (rx_seq == expected_seq)
                        damaged = damage_planted(payload[1]);
                    if (damaged) begin
                        egress_damaged = egress_damaged + 1;
                        $display("far_end: %0t: event frame %0d of header %0d taken as damaged",
                                 $time, rx_seq, payload[1]);
                        ask_resend;
                    end else begin
                        take_event;
                    end
                end else begin
                    take_status;
                end
            end
        end
    endtask

    integer events_file;
    reg [8*1024-1:0] output_dir;
    real    first_event_time;
    real    last_event_time;

    initial begin
        if (!$value$plusargs("out=%s", output_dir))
            output_dir = ".";
        events_file = $fopen({output_dir, "/events.txt"}, "w");
        if (events_file == 0)
            fail("cannot write events.txt");
        first_event_time = 0.0;
        last_event_time  = 0.0;
    end

    task take_event;
        begin
            if (rx_seq != expected_seq)
                take_out_of_order;
            else
                take_in_order;
        end
    endtask

    // An older number, 1 to 512 behind modulo 2^16, is a resend of an event
    // already taken. A newer one follows a lost frame, which must have been
    // seen as lost.
    task take_out_of_order;
        reg [15:0] behind;
        begin
            behind = expected_seq - rx_seq;
            if (behind <= 16'd512) begin
                egress_duplicates = egress_duplicates + 1;
            end else begin
                egress_seq_errors = egress_seq_errors + 1;
                if (!loss_seen)
                    link_error("egress event sequence gap without a lost frame");
                ask_resend;
            end
        end
    endtask

    task take_in_order;
        integer    q;
        integer    held;
        reg [31:0] number;
        begin
            expected_seq = rx_seq + 16'd1;
            event_asking = 1'b0;
            loss_seen    = 1'b0;

            q      = payload[2][31:28];
            number = payload[1];
            $fdisplay(events_file, "%x %08x %08x %08x %08x %08x %08x %08x %08x", q[3:0],
                      payload[0], payload[1], payload[2], payload[3],
                      payload[4], payload[5], payload[6], payload[7]);

            held = received[q] - consumed[q];
            if (held >= CAPACITY) begin
                $display("FAIL far_end %0t: queue %0d holds %0d events, event of header %0d is beyond credit",
                         $time, q, held, number);
                failures = failures + 1;
            end
            due_time[16 * (received[q] % 256) + q] = $realtime + credit_delay;
            received[q] = received[q] + 1;
            if (held + 1 > max_held[q])
                max_held[q] = held + 1;

            if (number >= MAX_HEADERS || number >= header_total) begin
                $display("FAIL far_end %0t: event for header %0d, which was not sent", $time, number);
                failures = failures + 1;
            end else if (payload[0][21]) begin
                take_trigger(q, number);
            end else begin
                take_completion(q, number);
            end
            last_header[q]  = number;
            last_trigger[q] = payload[0][21];
        end
    endtask

    // ---- Completions and trigger events -----------------------------------------------
    // events_received counts completions only, so the end of the run and the
    // steady windows count headers. A trigger event may arrive before its
    // completion when the two use different queues, and directly after it
    // when they share one.
    task take_completion;
        input integer    q;
        input [31:0]     number;
        begin
            if (event_seen[number]) begin
                $display("FAIL far_end %0t: second completion for header %0d", $time, number);
                failures = failures + 1;
            end else begin
                event_seen[number] = 1'b1;
                if (trigger_seen[number] && first_queue[number] == q) begin
                    $display("FAIL far_end %0t: trigger event of header %0d ahead of its completion on queue %0d",
                             $time, number, q);
                    failures = failures + 1;
                end
                first_queue[number] = q;
            end
            if (events_received == 0)
                first_event_time = $realtime;
            last_event_time = $realtime;
            events_received = events_received + 1;
        end
    endtask

    task take_trigger;
        input integer    q;
        input [31:0]     number;
        begin
            trigger_events = trigger_events + 1;
            if (trigger_seen[number]) begin
                $display("FAIL far_end %0t: second trigger event for header %0d", $time, number);
                failures = failures + 1;
            end else begin
                trigger_seen[number] = 1'b1;
                if (event_seen[number] && first_queue[number] == q &&
                    (last_header[q] != number || last_trigger[q])) begin
                    $display("FAIL far_end %0t: trigger event of header %0d not directly after its completion on queue %0d",
                             $time, number, q);
                    failures = failures + 1;
                end
                if (!event_seen[number])
                    first_queue[number] = q;
            end
        end
    endtask

    // A core reset may drop a completion whose trigger event has already left,
    // so only the last phase is checked for trigger events without one.
    task check_triggers;
        integer n;
        integer orphans;
        integer first;
        begin
            orphans = 0;
            first   = -1;
            for (n = 0; n < header_total && n < MAX_HEADERS; n = n + 1)
                if (trigger_seen[n] && !event_seen[n]) begin
                    if (orphans == 0)
                        first = n;
                    orphans = orphans + 1;
                end
            if (orphans > 0) begin
                $display("FAIL far_end %0t: %0d trigger events without their completion, the first of header %0d",
                         $time, orphans, first);
                failures = failures + 1;
            end
        end
    endtask

    task take_status;
        begin
            if (rx_seq != 16'd0)
                link_error("egress status frame sequence number is not 0");
            if (!status_valid || status_trained != payload[0][0] ||
                status_link_epoch != payload[0][31:24] || status_credit_epoch != payload[0][23:16])
                status_changes = status_changes + 1;
            status_valid        = 1'b1;
            status_trained      = payload[0][0];
            status_resend       = payload[0][8];
            status_link_epoch   = payload[0][31:24];
            status_credit_epoch = payload[0][23:16];
            status_accepted     = payload[1];
            status_credit       = payload[2];
            status_frames       = status_frames + 1;
            status_time         = $realtime;
        end
    endtask

    // ---- Second phase after a core reset --------------------------------------------------
    // The headers of the first phase stop at the reset, and the second phase
    // starts at its own GO with its own headers, numbered from 0.
    task begin_phase;
        input [8*1024-1:0] phase_case;
        input [8*1024-1:0] phase_output;
        input integer      phase_headers;
        integer n;
        begin
            if (header_file != 0)
                $fclose(header_file);
            header_file = $fopen({phase_case, "/headers.hex"}, "r");
            if (header_file == 0)
                fail("cannot open the headers.hex of the second phase");
            loaded = 0;
            $fclose(events_file);
            events_file = $fopen({phase_output, "/events.txt"}, "w");
            if (events_file == 0)
                fail("cannot write the events.txt of the second phase");
            for (n = 0; (n < header_total || n < phase_headers) && n < MAX_HEADERS; n = n + 1) begin
                event_seen[n]   = 1'b0;
                trigger_seen[n] = 1'b0;
            end
            for (n = 0; n < 16; n = n + 1) begin
                last_header[n]  = -1;
                last_trigger[n] = 1'b0;
            end
            header_total     = phase_headers;
            events_received  = 0;
            trigger_events   = 0;
            next_header      = 0;
            sent_max         = 0;
            epoch_base       = 0;
            crc_plant_count  = 0;
            gap_plant_count  = 0;
            stall_count      = 0;
            stop_count       = 0;
            frame_stop_count = 0;
            release_count    = 0;
            pause_headers    = 1'b0;
        end
    endtask

    // ---- Summary for stats.txt --------------------------------------------------------
    task summary;
        input integer handle;
        integer q;
        integer most;
        begin
            check_triggers;
            most = 0;
            for (q = 0; q < 16; q = q + 1)
                if (max_held[q] > most)
                    most = max_held[q];
            $fdisplay(handle, "far_trigger_events %0d", trigger_events);
            $fdisplay(handle, "far_headers_sent %0d", sent_headers);
            $fdisplay(handle, "far_headers_resent %0d", resent_headers);
            $fdisplay(handle, "far_go_backs %0d", go_backs);
            $fdisplay(handle, "far_credit_frames %0d", credit_frames);
            $fdisplay(handle, "far_trainings_sent %0d", trainings_sent);
            $fdisplay(handle, "far_status_frames %0d", status_frames);
            $fdisplay(handle, "egress_trainings %0d", egress_trainings);
            $fdisplay(handle, "egress_crc_errors %0d", egress_crc_errors);
            $fdisplay(handle, "egress_frame_errors %0d", egress_frame_errors);
            $fdisplay(handle, "egress_sequence_errors %0d", egress_seq_errors);
            $fdisplay(handle, "egress_damaged %0d", egress_damaged);
            $fdisplay(handle, "egress_duplicates %0d", egress_duplicates);
            $fdisplay(handle, "egress_resend_requests %0d", egress_asks);
            $fdisplay(handle, "far_max_held_per_queue %0d", most);
        end
    endtask

endmodule
