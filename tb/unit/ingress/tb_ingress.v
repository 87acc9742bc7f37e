// ============================================================================
// tb_ingress.v
// Ingress link testbench with a bit-level header generator
// ============================================================================

`timescale 1ns/1ps

module tb_ingress;

    // ---- Settings ----------------------------------------------------------
    parameter integer PPM          = 150;
    parameter integer DWELL        = 32;
    parameter integer HEADERS      = 4200;
    parameter integer STATUS_DELAY = 25;
    parameter integer SEED         = 1;
    parameter integer SHORT        = 0;

    localparam real BIT_NOMINAL = 1000.0 / 600.0;
    localparam real CORE_PERIOD = 20.0;
    localparam real JITTER      = 0.100;
    localparam [31:0] SEQUENCE  = 32'hF8A16C35;
    localparam [5:0]  LAG       = STATUS_DELAY;

    real bit_period;

    // ---- Clocks and resets -------------------------------------------------
    reg        clk_core = 1'b0;
    reg        rst_core = 1'b1;
    reg        rst_rx   = 1'b1;
    reg        rx_reset_request   = 1'b1;
    reg        core_reset_request = 1'b1;
    wire       clk_rx;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // Power-on level, raised just after time zero and dropped while the
    // domain resets are still held.
    reg rst_power = 1'b0;

    initial begin
        #0.5;
        rst_power = 1'b1;
        #20.0;
        rst_power = 1'b0;
    end

    // rst_rx is asserted at once and released on clk_rx, and a lost rx clock
    // asserts it too, as the reset controller does.
    wire rx_reset_cause = rx_reset_request || rx_clock_lost;

    always @(posedge clk_rx or posedge rx_reset_cause)
        if (rx_reset_cause)
            rst_rx <= 1'b1;
        else
            rst_rx <= 1'b0;

    // ---- Device ------------------------------------------------------------
    reg  [7:0]   rx_data_p = 8'd0;
    reg          rx_clk_p  = 1'b0;
    reg          hdr_rd_en   = 1'b0;
    reg  [2:0]   hdr_rd_row  = 3'd0;
    reg          hdr_release = 1'b0;
    reg  [7:0]   link_epoch  = 8'd0;
    reg  [7:0]   far_epoch   = 8'd0;
    wire         hdr_available;
    wire [63:0]  hdr_rd_data;
    wire [255:0] queue_credit;
    wire [7:0]   queue_credit_epoch;
    wire         queue_credit_update;
    wire         rx_trained;
    wire         resend_request;
    wire [31:0]  accepted_count;
    wire [31:0]  header_credit;
    wire [15:0]  crc_errors;
    wire [15:0]  frame_errors;
    wire [15:0]  sequence_errors;
    wire [15:0]  retrains;
    wire         rx_clock_lost;

    // ---- Tx clock for the event acknowledgement ----------------------------
    reg          clk_tx = 1'b0;
    reg          rst_tx = 1'b1;
    wire         event_ack_valid;
    wire [15:0]  event_ack_seq;
    wire         event_ack_resend;

    always #(3.3333) clk_tx = ~clk_tx;
    initial begin
        #500;
        @(posedge clk_tx);
        rst_tx <= 1'b0;
    end

    ingress_link #(
        .DWELL               (DWELL)
    ) dut (
        .rx_data_p           (rx_data_p),
        .rx_clk_p            (rx_clk_p),
        .rst_power           (rst_power),
        .clk_rx              (clk_rx),
        .rst_rx              (rst_rx),
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .hdr_available       (hdr_available),
        .hdr_rd_en           (hdr_rd_en),
        .hdr_rd_row          (hdr_rd_row),
        .hdr_rd_data         (hdr_rd_data),
        .hdr_release         (hdr_release),
        .queue_credit        (queue_credit),
        .queue_credit_epoch  (queue_credit_epoch),
        .queue_credit_update (queue_credit_update),
        .rx_trained          (rx_trained),
        .resend_request      (resend_request),
        .accepted_count      (accepted_count),
        .header_credit       (header_credit),
        .link_epoch          (link_epoch),
        .crc_errors          (crc_errors),
        .frame_errors        (frame_errors),
        .sequence_errors     (sequence_errors),
        .retrains            (retrains),
        .rx_clock_lost       (rx_clock_lost),
        .clk_tx              (clk_tx),
        .rst_tx              (rst_tx),
        .event_ack_valid     (event_ack_valid),
        .event_ack_seq       (event_ack_seq),
        .event_ack_resend    (event_ack_resend)
    );

    // ---- Failure reporting -------------------------------------------------
    integer errors = 0;

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            $display("FAIL %t: %0s", $time, message);
            $fflush;
            if (errors > 20) begin
                $display("RESULT FAIL (%0d errors)", errors);
                $finish;
            end
        end
    endtask

    // ---- Event acknowledgement check ---------------------------------------
    // Every acknowledgement comes from a good credit frame, whole and in
    // frame order, and never from the damaged one.
    integer acks_seen = 0;
    integer ack_last  = -1;
    integer ack_index;

    always @(posedge clk_tx)
        if (event_ack_valid) begin
            acks_seen = acks_seen + 1;
            ack_index = event_ack_seq;
            if (event_ack_resend !== event_ack_seq[0])
                fail("acknowledgement and resend request from different frames");
            if (ack_index == bad_credit_plant)
                fail("acknowledgement taken from a damaged credit frame");
            if (ack_index >= credit_frames || ack_index < ack_last)
                fail("acknowledgement out of frame order");
            ack_last = ack_index;
        end

    // ---- Frame contents ----------------------------------------------------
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

    function [31:0] header_word;
        input integer number;
        input integer index;
        reg [31:0] mix;
        begin
            mix = number * 32'h9E3779B1 + index * 32'h85EBCA77;
            mix = mix ^ (mix >> 15);
            mix = mix * 32'h2C1B3C6D;
            header_word = (index == 1) ? number : mix ^ (mix >> 13);
        end
    endfunction

    // ---- Status seen by the generator --------------------------------------
    // The generator sees the link status through the egress status frame,
    // modelled as a fixed delay in core clocks.
    reg  [65:0] status_line [0:63];
    reg  [5:0]  status_write = 6'd0;
    wire [65:0] status_view  = status_line[status_write - LAG];
    wire        view_trained = status_view[65];
    wire        view_resend  = status_view[64];
    wire [31:0] view_accepted = status_view[63:32];
    wire [31:0] view_credit   = status_view[31:0];
    reg  [7:0]  epoch_line [0:63];
    wire [7:0]  view_epoch = epoch_line[status_write - LAG];
    integer     fill;

    initial
        for (fill = 0; fill < 64; fill = fill + 1) begin
            status_line[fill] = 66'd0;
            epoch_line[fill]  = 8'd0;
        end

    always @(posedge clk_core) begin
        status_line[status_write] <= {rx_trained, resend_request, accepted_count, header_credit};
        epoch_line[status_write]  <= far_epoch;
        status_write              <= status_write + 6'd1;
    end

    // ---- Generator state ---------------------------------------------------
    localparam integer RING = 64;

    reg  [31:0] slot_word [0:RING-1];
    integer     slot;

    reg  [31:0] frame [0:31];
    integer     frame_length = 0;
    integer     frame_position = 0;
    integer     frame_kind = 0;
    integer     frame_header = 0;

    integer     reader_done = 0;
    integer     next_header = 0;
    integer     epoch_base = 0;
    reg  [7:0]  generator_epoch = 8'd0;
    reg         generator_training = 1'b1;
    integer     holdoff = 0;
    integer     credit_timer = 0;
    reg         credit_pending = 1'b0;
    reg         control_pending = 1'b0;
    reg         generator_pause = 1'b0;
    reg         clock_stopped = 1'b0;

    // planted faults
    integer     crc_plant [0:3];
    reg  [3:0]  crc_plant_done = 4'd0;
    integer     gap_plant = -1;
    reg         gap_done = 1'b0;
    integer     bad_credit_plant = -1;
    reg         frame_error_plant = 1'b0;

    // credit frames
    reg  [15:0] credit_count [0:15];
    reg  [7:0]  credit_epoch = 8'd0;
    reg  [263:0] credit_log [0:4095];
    integer     credit_sent = 0;
    integer     credit_frames = 0;
    integer     sent_headers = 0;
    integer     go_backs = 0;

    function [263:0] credit_image;
        input integer unused;
        integer q;
        reg [263:0] image;
        begin
            image = {credit_epoch, 256'd0};
            for (q = 0; q < 16; q = q + 1)
                image[16*q +: 16] = credit_count[q];
            credit_image = image;
        end
    endfunction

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
            frame[length + 1] = corrupt ? crc ^ 32'h00010000 : crc;
            frame_length   = length + 2;
            frame_position = 0;
            frame_kind     = kind;
        end
    endtask

    task start_credit_frame;
        integer q;
        reg corrupt;
        begin
            corrupt = credit_frames == bad_credit_plant;
            for (q = 0; q < 16; q = q + 1)
                credit_count[q] = credit_count[q] + ($urandom % 4);
            // The acknowledgement field carries the frame's own index, and the
            // resend request its lowest bit.
            frame[1] = {credit_epoch, 7'd0, credit_frames[0], credit_frames[15:0]};
            for (q = 0; q < 8; q = q + 1)
                frame[q + 2] = corrupt ? {credit_count[2*q] ^ 16'h8000, credit_count[2*q+1] ^ 16'h8000} :
                                         {credit_count[2*q], credit_count[2*q+1]};
            build_frame(4'd2, 8'd9, 16'd0, corrupt);
            if (!corrupt) begin
                credit_log[credit_sent] = credit_image(0);
                credit_sent = credit_sent + 1;
            end
            credit_frames = credit_frames + 1;
        end
    endtask

    task start_header_frame;
        input integer number;
        integer i;
        reg corrupt;
        begin
            corrupt = 1'b0;
            for (i = 0; i < 4; i = i + 1)
                if (crc_plant[i] == number && !crc_plant_done[i]) begin
                    corrupt = 1'b1;
                    crc_plant_done[i] = 1'b1;
                end
            for (i = 0; i < 16; i = i + 1)
                frame[i + 1] = header_word(number, i);
            build_frame(4'd1, 8'd16, number - epoch_base, 1'b0);

            // a line error in the payload, after the CRC was computed
            if (corrupt)
                frame[6] = frame[6] ^ 32'h00000400;
            frame_header = number;
            sent_headers = sent_headers + 1;
        end
    endtask

    // One word per rx clock of the far end
    task next_word;
        output [31:0] word;
        reg [31:0] credit_left;
        begin
            if (holdoff > 0)
                holdoff = holdoff - 1;
            if (credit_timer > 0)
                credit_timer = credit_timer - 1;

            if (view_epoch != generator_epoch) begin
                generator_epoch = view_epoch;
                epoch_base      = reader_done;
                next_header     = reader_done;
                control_pending = 1'b1;
                holdoff         = 300;
            end

            if (!view_trained) begin
                generator_training = 1'b1;
                frame_length       = 0;
                word = {8{SEQUENCE[31 - 4*(slot % 8) -: 4]}};
            end else begin
                if (generator_training) begin
                    generator_training = 1'b0;
                    next_header        = epoch_base + view_accepted;
                    credit_pending     = 1'b1;
                    control_pending    = 1'b1;
                    holdoff            = 300;
                end
                if (frame_position >= frame_length) begin
                    credit_left = view_credit - (next_header - epoch_base);
                    if (view_resend && holdoff == 0) begin
                        next_header = epoch_base + view_accepted;
                        holdoff     = 300;
                        go_backs    = go_backs + 1;
                    end
                    frame_length = 0;
                    if (control_pending) begin
                        frame[1] = {generator_epoch, 24'd0};
                        build_frame(4'd3, 8'd1, 16'd0, 1'b0);
                        control_pending = 1'b0;
                    end else if (credit_pending || credit_timer == 0) begin
                        start_credit_frame;
                        credit_pending = 1'b0;
                        credit_timer   = 400;
                    end else if (frame_error_plant) begin
                        frame[0]          = {4'hF, 4'h7, 8'd0, 16'd0};
                        frame_length      = 1;
                        frame_position    = 0;
                        frame_kind        = 7;
                        frame_error_plant = 1'b0;
                    end else if (!generator_pause && next_header < HEADERS &&
                                 credit_left != 0 && !credit_left[31]) begin
                        if (next_header == gap_plant && !gap_done) begin
                            gap_done    = 1'b1;
                            next_header = next_header + 1;
                        end
                        start_header_frame(next_header);
                        next_header = next_header + 1;
                    end
                end
                if (frame_position < frame_length) begin
                    word           = frame[frame_position];
                    frame_position = frame_position + 1;
                end else begin
                    word = 32'd0;
                end
            end
        end
    endtask

    // ---- Bit-level transmitter ---------------------------------------------
    // Lane l carries word bits [4l+3:4l], the highest first. Each lane has a
    // fixed skew of whole rx clocks, whole bits and picoseconds, and every
    // data edge is moved by random jitter.
    real lane_skew [0:7];
    real origin;
    integer lane_index;

    initial begin
        bit_period = BIT_NOMINAL * (1.0 - PPM * 1.0e-6);
        origin     = 100.0;
        lane_skew[0] = 20.0 + 0.000;
        lane_skew[1] = 20.0 + 0.310 +  2 * 4 * BIT_NOMINAL + 0 * BIT_NOMINAL;
        lane_skew[2] = 20.0 + 0.120 + -2 * 4 * BIT_NOMINAL + 3 * BIT_NOMINAL;
        lane_skew[3] = 20.0 + 0.450 +  1 * 4 * BIT_NOMINAL + 1 * BIT_NOMINAL;
        lane_skew[4] = 20.0 + 0.080 + -2 * 4 * BIT_NOMINAL + 0 * BIT_NOMINAL;
        lane_skew[5] = 20.0 + 0.270 +  0 * 4 * BIT_NOMINAL + 2 * BIT_NOMINAL;
        lane_skew[6] = 20.0 + 0.390 +  2 * 4 * BIT_NOMINAL + 2 * BIT_NOMINAL;
        lane_skew[7] = 20.0 + 0.190 + -1 * 4 * BIT_NOMINAL + 1 * BIT_NOMINAL;
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
            crc_plant[lane_index] = -1;
        for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1)
            credit_count[lane_index] = 16'd0;
    end

    initial begin : slots
        realtime due;
        reg [31:0] word;
        #1;
        for (slot = 0; ; slot = slot + 1) begin
            due = origin + slot * 4.0 * bit_period;
            if (due > $realtime)
                #(due - $realtime);
            next_word(word);
            slot_word[slot % RING] = word;
        end
    end

    initial begin : clock_out
        integer edge_number;
        realtime due;
        #1;
        for (edge_number = 0; ; edge_number = edge_number + 1) begin
            due = origin + 10.0 + edge_number * bit_period;
            if (due > $realtime)
                #(due - $realtime);
            if (!clock_stopped)
                rx_clk_p = edge_number % 2 == 0;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            initial begin : serial
                integer bit_number;
                integer jitter;
                realtime due;
                reg [31:0] word;
                #1;
                for (bit_number = 0; ; bit_number = bit_number + 1) begin
                    jitter = $urandom % 2001;
                    due = origin + 10.0 + lane_skew[lane] + bit_number * bit_period +
                          JITTER * (jitter - 1000) / 1000.0;
                    if (due > $realtime)
                        #(due - $realtime);
                    word = slot_word[(bit_number / 4) % RING];
                    if (!clock_stopped)
                        rx_data_p[lane] = word[4*lane + 3 - bit_number % 4];
                end
            end
        end
    endgenerate

    // ---- Core-side reader --------------------------------------------------
    // Reads all eight rows of the oldest header with random gaps, checks the
    // header number and contents, then releases it.
    integer reader_row = 0;
    integer reader_checked = 0;
    integer reader_wait = 0;
    integer stall_percent = 30;
    reg     reader_hold = 1'b0;
    reg     reader_busy = 1'b0;
    integer hammer = 0;
    reg     release_sent = 1'b0;
    reg     issued_1 = 1'b0;
    reg     issued_2 = 1'b0;
    reg [2:0] row_1 = 3'd0;
    reg [2:0] row_2 = 3'd0;
    reg     header_bad = 1'b0;
    integer max_used = 0;

    always @(posedge clk_core) begin
        hdr_rd_en   <= 1'b0;
        hdr_release <= 1'b0;
        issued_2    <= issued_1;
        row_2       <= row_1;
        issued_1    <= 1'b0;

        // a release is taken only while a header is available
        if (release_sent) begin
            release_sent <= 1'b0;
            if (hdr_available)
                reader_done = reader_done + 1;
        end

        if (issued_2) begin
            if (hdr_rd_data[31:0]  !== header_word(reader_done, 2*row_2) ||
                hdr_rd_data[63:32] !== header_word(reader_done, 2*row_2 + 1))
                header_bad = 1'b1;
            reader_checked = reader_checked + 1;
        end

        if (rst_core) begin
            reader_busy  <= 1'b0;
            release_sent <= 1'b0;
            reader_row  = 0;
            reader_wait = 0;
        end else if (reader_wait > 0) begin
            reader_wait = reader_wait - 1;
        end else if (!reader_busy) begin
            if (hdr_available && !reader_hold && ($urandom % 100) >= stall_percent) begin
                reader_busy    <= 1'b1;
                reader_row     = 0;
                reader_checked = 0;
                header_bad     = 1'b0;
            end
        end else if (!hdr_available) begin
            // the bridge was reset under the reader
            reader_busy <= 1'b0;
            reader_row  = 0;
        end else if (reader_row < 8) begin
            if (($urandom % 100) >= stall_percent) begin
                hdr_rd_en  <= 1'b1;
                hdr_rd_row <= reader_row[2:0];
                issued_1   <= 1'b1;
                row_1      <= reader_row[2:0];
                reader_row = reader_row + 1;
            end
        end else if (reader_checked == 8 && !issued_1 && !issued_2) begin
            if (header_bad)
                fail("header contents or order wrong");
            hdr_release  <= 1'b1;
            release_sent <= 1'b1;
            reader_busy  <= 1'b0;
            reader_wait  = 2;
        end

        // an access in the first cycle after rst_core, and accesses while the
        // bridge is held after rst_rx, must be ignored
        rst_core <= core_reset_request;
        if (rst_core && !core_reset_request) begin
            hdr_rd_en   <= 1'b1;
            hdr_release <= 1'b1;
        end
        if (hammer > 0) begin
            hammer = hammer - 1;
            if (!hdr_available && !reader_busy)
                hdr_release <= 1'b1;
        end

        if (accepted_count - (header_credit - 32'd512) > max_used)
            max_used = accepted_count - (header_credit - 32'd512);
        if (!rst_core && accepted_count - (header_credit - 32'd512) > 32'd512)
            fail("more than 512 headers held in the bridge");
    end

    // ---- Credit checker ----------------------------------------------------
    // Every update must show one good credit frame, never older than the one
    // before it and never a frame whose CRC was bad.
    integer credit_seen = -1;
    integer credit_updates = 0;
    integer search;
    reg     credit_found;

    always @(posedge clk_core)
        if (queue_credit_update) begin
            credit_updates = credit_updates + 1;
            credit_found   = 1'b0;
            for (search = (credit_seen < 0) ? 0 : credit_seen; search < credit_sent; search = search + 1)
                if (!credit_found && credit_log[search] == {queue_credit_epoch, queue_credit}) begin
                    credit_found = 1'b1;
                    credit_seen  = search;
                end
            if (!credit_found)
                fail("queue credit update matches no good credit frame in order");
        end

    // ---- Link monitor ------------------------------------------------------
    // Lane settings at each training and the time of every CRC error, for
    // the log.
    integer crc_seen = 0;

    always @(posedge clk_rx) begin
        if (dut.train.trained_pulse)
            $display("%t: lane taps %0d %0d %0d %0d %0d %0d %0d %0d, skews %0d %0d %0d %0d %0d %0d %0d %0d",
                     $time, dut.train.target[0], dut.train.target[1], dut.train.target[2],
                     dut.train.target[3], dut.train.target[4], dut.train.target[5],
                     dut.train.target[6], dut.train.target[7], dut.train.skew[0], dut.train.skew[1],
                     dut.train.skew[2], dut.train.skew[3], dut.train.skew[4], dut.train.skew[5],
                     dut.train.skew[6], dut.train.skew[7]);
        if (dut.deframer.crc_error && crc_seen < 12) begin
            crc_seen = crc_seen + 1;
            $display("%t: CRC error, frame type %0d", $time, dut.deframer.verdict_type);
        end
    end

    // ---- Scenario helpers --------------------------------------------------
    task wait_core;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                @(posedge clk_core);
        end
    endtask

    task wait_trained;
        input integer limit_us;
        integer i;
        begin
            for (i = 0; i < limit_us * 50 && !rx_trained; i = i + 1)
                @(posedge clk_core);
            if (!rx_trained)
                fail("link did not train");
        end
    endtask

    task wait_delivered;
        input integer count;
        input integer limit_us;
        integer i;
        begin
            for (i = 0; i < limit_us * 50 && reader_done < count; i = i + 1)
                @(posedge clk_core);
            if (reader_done < count)
                fail("headers not delivered in time");
        end
    endtask

    // The good credit frame that was latest when the check began must be
    // delivered within 8 us.
    task check_credit_current;
        integer target;
        integer i;
        begin
            target = credit_sent - 1;
            for (i = 0; i < 400 && credit_seen < target; i = i + 1)
                @(posedge clk_core);
            if (credit_seen < target)
                fail("latest good credit frame not delivered");
        end
    endtask

    task wait_mid_frame;
        input integer kind;
        realtime start;
        begin
            @(posedge clk_core);
            start = $realtime;
            while (!(frame_kind == kind && frame_position > 3 && frame_position < frame_length - 3) &&
                   $realtime < start + 100000.0)
                #0.5;
            if ($realtime >= start + 100000.0)
                fail("no frame of the wanted kind within 100 us");
        end
    endtask

    // ---- Scenario ----------------------------------------------------------
    reg [15:0]  crc_before;
    reg [15:0]  sequence_before;
    reg [15:0]  frame_before;
    reg [15:0]  retrains_before;
    reg [255:0] credit_before;
    reg [31:0]  accepted_before;
    reg [31:0]  release_credit;
    integer     done_before;
    integer     lost_seen;
    integer     seed_value;

    initial begin
        seed_value = SEED;
        if ($urandom(seed_value) == 0) ;
        $timeformat(-9, 1, " ns", 12);
        crc_plant[0] = 17;
        crc_plant[1] = 18;
        crc_plant[2] = 95;
        gap_plant    = 140;
        $display("tb_ingress: ppm %0d, dwell %0d, %0d headers", PPM, DWELL, HEADERS);

        // power-up: both domains in reset
        wait_core(20);
        rx_reset_request = 1'b0;
        wait_core(10);
        core_reset_request = 1'b0;

        // training
        wait_trained(400);
        $display("%t: trained", $time);
        if (crc_errors != 16'd0 || frame_errors != 16'd0 || sequence_errors != 16'd0)
            fail("link counters not zero after training");
        wait_core(200);

        // short run: a few headers through the trained link
        if (SHORT != 0) begin
            wait_delivered(40, 100);
            check_credit_current;
            $display("headers %0d, sent %0d, credit frames %0d, updates %0d",
                     reader_done, sent_headers, credit_frames, credit_updates);
            $display("counters: crc %0d, frame %0d, sequence %0d, retrains %0d",
                     crc_errors, frame_errors, sequence_errors, retrains);
            $display("event acknowledgements at the tx clock %0d", acks_seen);
            if (acks_seen == 0)
                fail("no event acknowledgement reached the tx clock");
            if (errors == 0)
                $display("RESULT PASS");
            else
                $display("RESULT FAIL (%0d errors)", errors);
            $finish;
        end

        // headers and credits with planted errors; the counters start from
        // zero because nothing reached the deframer before training
        bad_credit_plant = credit_frames + 3;
        crc_before      = 16'd0;
        sequence_before = 16'd0;
        frame_before    = 16'd0;
        wait_delivered(60, 200);
        frame_error_plant = 1'b1;
        wait_delivered(400, 400);
        check_credit_current;
        if (crc_errors - crc_before != 16'd4)
            fail("crc_errors did not count exactly the four planted CRC errors");
        if (frame_errors - frame_before != 16'd1)
            fail("frame_errors did not count exactly the planted frame word");
        if (sequence_errors == sequence_before)
            fail("the sequence gap was not counted");
        $display("%t: errors counted: crc %0d, frame %0d, sequence %0d, go-backs %0d",
                 $time, crc_errors - crc_before, frame_errors - frame_before,
                 sequence_errors - sequence_before, go_backs);

        // full bridge: the generator must stop at the header credit
        reader_hold = 1'b1;
        wait_core(5000);
        if (accepted_count - (header_credit - 32'd512) != 32'd512)
            fail("bridge did not fill to 512 headers");
        sequence_before = sequence_errors;
        release_credit  = header_credit;
        wait_core(2000);
        if (sequence_errors != sequence_before)
            fail("headers dropped while the bridge was full");
        $display("%t: bridge full, accepted %0d, credit %0d", $time, accepted_count, header_credit);
        reader_hold = 1'b0;
        wait_delivered(reader_done + 600, 400);

        // clock stop in the middle of a header frame
        retrains_before = retrains;
        wait_mid_frame(1);
        clock_stopped = 1'b1;
        $display("%t: clock stopped in header %0d, word %0d", $time, frame_header, frame_position);
        lost_seen = 0;
        repeat (200) begin
            @(posedge clk_core);
            if (rx_clock_lost && !lost_seen) begin
                lost_seen     = 1;
                credit_before = queue_credit;
            end
        end
        if (!lost_seen)
            fail("rx_clock_lost not raised within 4 us");
        if (rx_trained)
            fail("rx_trained still set without an rx clock");
        if (queue_credit != credit_before)
            fail("queue credits changed across the clock stop");
        done_before = reader_done;
        wait_core(100);
        clock_stopped = 1'b0;
        wait_core(200);
        if (rx_clock_lost)
            fail("rx_clock_lost still set after the clock returned");
        if (queue_credit != credit_before)
            fail("queue credits lost on the clock return");
        wait_trained(400);
        wait_core(100);
        if (retrains != retrains_before + 16'd1)
            fail("retrains did not count the retraining");
        wait_delivered(reader_done + 300, 400);
        check_credit_current;
        $display("%t: retrained after the clock stop, retrains %0d", $time, retrains);

        // clock stop in a credit frame with the bridge full
        reader_hold = 1'b1;
        wait_core(5000);
        if (accepted_count - (header_credit - 32'd512) != 32'd512)
            fail("bridge did not fill before the credit clock stop");
        wait_mid_frame(2);
        clock_stopped = 1'b1;
        wait_core(300);
        clock_stopped = 1'b0;
        wait_trained(400);
        check_credit_current;
        if (accepted_count - (header_credit - 32'd512) != 32'd512)
            fail("headers in the bridge lost over the clock stop");
        $display("%t: credits taken with the bridge full after a clock stop", $time);
        reader_hold = 1'b0;
        wait_delivered(reader_done + 600, 400);

        // rx reset alone in mid traffic: the reader goes on, and every
        // committed header stays in the bridge
        wait_mid_frame(1);
        accepted_before = accepted_count;
        done_before     = reader_done;
        rx_reset_request = 1'b1;
        wait_core(17);
        rx_reset_request = 1'b0;
        wait_core(4);
        if (accepted_count < accepted_before)
            fail("accepted count lost headers over rst_rx");
        if (rx_trained)
            fail("rx_trained still set after rst_rx");
        if (!hdr_available)
            fail("bridge port closed by rst_rx");
        wait_core(200);
        if (reader_done == done_before)
            fail("the reader stopped during the rx reset");
        $display("%t: rst_rx, accepted %0d kept, %0d headers read while retraining",
                 $time, accepted_before, reader_done - done_before);
        wait_trained(400);
        wait_delivered(reader_done + 300, 400);
        check_credit_current;

        // core reset alone in mid traffic. The new link epoch is set during
        // the reset, but the generator learns it 3 us late, so it first
        // resends from header 0 of the old epoch, and none of those may be
        // taken.
        wait_mid_frame(1);
        core_reset_request = 1'b1;
        wait_core(5);
        link_epoch <= link_epoch + 8'd1;
        core_reset_request = 1'b0;
        wait_core(6);
        if (accepted_count != 32'd0 || header_credit != 32'd512)
            fail("counts not cleared by rst_core");
        if (!rx_trained)
            fail("rst_core retrained the link");
        done_before     = reader_done;
        sequence_before = sequence_errors;
        wait_core(150);
        if (accepted_count != 32'd0 || reader_done != done_before)
            fail("a header of the old epoch was taken after rst_core");
        if (sequence_errors == sequence_before)
            fail("old-epoch headers after rst_core were not counted");
        far_epoch = link_epoch;
        $display("%t: rst_core, %0d old-epoch headers dropped, epoch %0d, restart at header %0d",
                 $time, sequence_errors - sequence_before, link_epoch, reader_done);
        wait_delivered(HEADERS, 2000);
        check_credit_current;

        // end of run
        wait_core(200);
        if (reader_done != HEADERS)
            fail("wrong number of headers delivered");
        $display("headers %0d, sent %0d, go-backs %0d, credit frames %0d, updates %0d, max in bridge %0d",
                 reader_done, sent_headers, go_backs, credit_frames, credit_updates, max_used);
        $display("counters: crc %0d, frame %0d, sequence %0d, retrains %0d",
                 crc_errors, frame_errors, sequence_errors, retrains);
        $display("event acknowledgements at the tx clock %0d", acks_seen);
        if (acks_seen == 0)
            fail("no event acknowledgement reached the tx clock");
        if (errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL (%0d errors)", errors);
        $finish;
    end

    initial
        forever begin
            #10000;
            $display("%t: progress, %0d headers delivered, trained %0d", $time, reader_done, rx_trained);
            $fflush;
        end

    real limit_ns;

    initial begin
        if (!$value$plusargs("limit_ns=%f", limit_ns))
            limit_ns = 20000000.0;
        #(limit_ns);
        fail("time limit");
        $display("RESULT FAIL (time limit)");
        $finish;
    end

endmodule
