// ============================================================================
// usb_host.v
// FT232H FIFO chip and host software model
// ============================================================================

`timescale 1ns/1ps

`include "probes.vh"

module usb_host #(
    parameter integer MAX_FAR   = 256,
    parameter integer MAX_ENTRY = 1 << 18
) (
    output reg         usb_clk,
    inout      [7:0]   usb_data,
    output reg         usb_rxf_n,
    output reg         usb_txe_n,
    input              usb_rd_n,
    input              usb_wr_n,
    input              usb_oe_n,
    input              usb_siwu_n
);

    localparam real    HALF_USB   = 1000.0 / 120.0;
    localparam real    T_OUT      = 4.0;
    localparam integer QUEUE      = 1 << 16;
    localparam integer RESPONSE_WAIT = 2000000;

    localparam [19:0]  SPARE_ADDR  = 20'hFFFFF;
    localparam [35:0]  SPARE_VALUE = 36'h5A5C3A96F;

    integer failures;
    initial failures = 0;

    task fail;
        input [8*120-1:0] message;
        begin
            failures = failures + 1;
            $display("FAIL usb_host %0t: %0s", $time, message);
        end
    endtask

    // ---- FT232H chip ----------------------------------------------------------------
    // Outputs change T_OUT after the clock rise. The device's pins are sampled
    // 1 ns before the rise, and a byte moves on every rise at which the chip
    // sees RD# low with RXF# low, or WR# low with TXE# low.
    reg  [7:0] rx_queue [0:QUEUE-1];
    reg  [7:0] tx_queue [0:QUEUE-1];
    integer    rx_head, rx_tail, tx_head, tx_tail;
    reg  [7:0] chip_data;
    reg        chip_drive;
    reg        seen_rd_n, seen_wr_n, seen_oe_n, last_oe_n;
    reg  [7:0] seen_data;
    integer    usb_cycles;
    integer    bytes_to_device;
    integer    bytes_from_device;
    integer    trace_poll_bytes;
    reg        trace_polling;
    reg        device_ready;

    assign usb_data = chip_drive ? chip_data : 8'bzzzzzzzz;

    initial begin
        rx_head = 0; rx_tail = 0; tx_head = 0; tx_tail = 0;
        usb_clk    = 1'b0;
        usb_rxf_n  = 1'b1;
        usb_txe_n  = 1'b1;
        chip_data  = 8'd0;
        chip_drive = 1'b0;
        last_oe_n  = 1'b1;
        usb_cycles = 0;
        bytes_to_device   = 0;
        bytes_from_device = 0;
        trace_poll_bytes  = 0;
        trace_polling     = 1'b0;
        device_ready      = 1'b0;
        forever begin
            #(HALF_USB - 1.0);
            seen_rd_n = usb_rd_n;
            seen_wr_n = usb_wr_n;
            seen_oe_n = usb_oe_n;
            seen_data = usb_data;
            #1.0;
            usb_clk    = 1'b1;
            usb_cycles = usb_cycles + 1;

`ifndef NETLIST
            if (`RST_USB === 1'b1 && (!seen_rd_n || !seen_wr_n))
                fail("RD# or WR# low while the usb domain is in reset");
`endif
            if (device_ready) begin
                if (!seen_rd_n && seen_oe_n)
                    fail("RD# low with OE# high");
                if (!seen_wr_n && !seen_oe_n)
                    fail("WR# low while OE# is low");
                if (usb_siwu_n !== 1'b1)
                    fail("SIWU# not high");
            end
            if (!seen_rd_n && !usb_rxf_n) begin
                rx_head = rx_head + 1;
                bytes_to_device = bytes_to_device + 1;
                if (trace_polling)
                    trace_poll_bytes = trace_poll_bytes + 1;
            end
            if (!seen_wr_n && !usb_txe_n) begin
                if (^seen_data === 1'bx)
                    fail("unknown byte written by the device");
                tx_queue[tx_tail % QUEUE] = seen_data;
                tx_tail = tx_tail + 1;
                bytes_from_device = bytes_from_device + 1;
                if (trace_polling)
                    trace_poll_bytes = trace_poll_bytes + 1;
            end
            last_oe_n = seen_oe_n;

            #(T_OUT);
            usb_rxf_n  = (rx_head == rx_tail);
            usb_txe_n  = (tx_tail - tx_head >= QUEUE - 16);
            chip_data  = rx_queue[rx_head % QUEUE];
            chip_drive = !usb_oe_n;
            #(HALF_USB - T_OUT);
            usb_clk = 1'b0;
        end
    end

    // ---- Host software: bytes -------------------------------------------------------
    task send_byte;
        input [7:0] value;
        begin
            while (rx_tail - rx_head >= QUEUE - 1)
                @(posedge usb_clk);
            rx_queue[rx_tail % QUEUE] = value;
            rx_tail = rx_tail + 1;
        end
    endtask

    task send_bytes;
        input [127:0] value;
        input integer count;
        integer i;
        begin
            for (i = count - 1; i >= 0; i = i - 1)
                send_byte(value[8*i +: 8]);
        end
    endtask

    task receive_byte;
        output [7:0] value;
        integer waited;
        begin
            waited = 0;
            while (tx_head == tx_tail && waited < RESPONSE_WAIT) begin
                @(posedge usb_clk);
                waited = waited + 1;
            end
            if (tx_head == tx_tail) begin
                fail("response byte timed out");
                value = 8'h00;
            end else begin
                value   = tx_queue[tx_head % QUEUE];
                tx_head = tx_head + 1;
            end
        end
    endtask

    task expect_byte;
        input [7:0] expected;
        reg   [7:0] value;
        begin
            receive_byte(value);
            if (value !== expected) begin
                $display("FAIL usb_host %0t: response byte %02h, expected %02h", $time, value, expected);
                failures = failures + 1;
            end
        end
    endtask

    // ---- Host software: commands ------------------------------------------------------
    task command_reg_write;
        input [15:0] addr;
        input [31:0] data;
        send_bytes({8'h01, addr, data}, 7);
    endtask

    task command_reg_read;
        input [15:0] addr;
        send_bytes({8'h02, addr}, 3);
    endtask

    task receive_reg;
        output [31:0] data;
        reg    [7:0]  value;
        integer       i;
        begin
            expect_byte(8'h82);
            for (i = 0; i < 4; i = i + 1) begin
                receive_byte(value);
                data = {data[23:0], value};
            end
        end
    endtask

    task command_sram_write;
        input [19:0] addr;
        input [35:0] data;
        send_bytes({8'h03, 4'd0, addr, 4'd0, data}, 9);
    endtask

    task sync;
        begin
            send_byte(8'h30);
            expect_byte(8'hB0);
        end
    endtask

    task read_register;
        input  [15:0] addr;
        output [31:0] data;
        begin
            command_reg_read(addr);
            receive_reg(data);
        end
    endtask

    // ---- Script and settings ------------------------------------------------------------
    reg  [8*1024-1:0] input_dir;
    reg  [8*1024-1:0] output_dir;
    integer           host_lines;
    integer           far_count;
    integer           entry_count;
    integer           header_total;
    integer           host_file;
    reg  [71:0]       field [0:5];
    reg  [63:0]       far_mem [0:4*MAX_FAR-1];
    reg  [17:0]       entry_list [0:MAX_ENTRY-1];

    integer           reset_count;
    reg  [4:0]        reset_mask   [0:MAX_FAR-1];
    real              reset_time   [0:MAX_FAR-1];
    reg               reset_done   [0:MAX_FAR-1];

    reg               script_done;
    reg               final_done;
    integer           phases;
    reg               switch_now;
    reg  [8*1024-1:0] after_case;
    integer           after_headers;
    integer           after_host_lines;
    integer           after_edits;
    integer           after_entries;
    integer           lines_done;
    integer           edits_sent;
    integer           index;
    integer           other;
    integer           joined;

    initial begin
        script_done = 1'b0;
        final_done  = 1'b0;
        switch_now  = 1'b0;
        if (!$value$plusargs("phases=%d", phases))
            phases = 1;
        lines_done  = 0;
        edits_sent  = 0;
        reset_count = 0;
        if (!$value$plusargs("input=%s", input_dir))
            input_dir = ".";
        if (!$value$plusargs("out=%s", output_dir))
            output_dir = ".";
        if (!$value$plusargs("host_lines=%d", host_lines))
            host_lines = 0;
        if (!$value$plusargs("far_records=%d", far_count))
            far_count = 0;
        if (!$value$plusargs("entries=%d", entry_count))
            entry_count = 0;
        if (!$value$plusargs("headers=%d", header_total))
            header_total = 0;
        if (far_count > MAX_FAR)
            far_count = MAX_FAR;
        if (far_count > 0)
            $readmemh({input_dir, "/far.mem"}, far_mem, 0, 4 * far_count - 1);
        // Resets due at the same time go out in one RESET write.
        for (index = 0; index < far_count; index = index + 1)
            if (far_mem[4*index] == 6) begin
                joined = 0;
                for (other = 0; other < reset_count; other = other + 1)
                    if (reset_time[other] == far_mem[4*index+2]) begin
                        reset_mask[other] = reset_mask[other] | (5'd1 << far_mem[4*index+1]);
                        joined = 1;
                    end
                if (!joined) begin
                    reset_mask[reset_count] = 5'd1 << far_mem[4*index+1];
                    reset_time[reset_count] = far_mem[4*index+2];
                    reset_done[reset_count] = 1'b0;
                    reset_count = reset_count + 1;
                end
            end
        if (entry_count > MAX_ENTRY) begin
            fail("more entries than the testbench holds");
            entry_count = MAX_ENTRY;
        end
        if (entry_count > 0)
            $readmemh({input_dir, "/entries.mem"}, entry_list, 0, entry_count - 1);
        host_file = $fopen({input_dir, "/host.mem"}, "r");
        if (host_file == 0)
            fail("cannot open host.mem");
    end

    // ---- Domain resets from the host ---------------------------------------------------
    integer resets_done;
    initial resets_done = 0;

    function reset_level;
        input integer domain;
        case (domain)
            0: reset_level = `RST_RX;
            1: reset_level = `RST_TX;
            2: reset_level = `RST_SRAM;
            3: reset_level = `RST_USB;
            default: reset_level = `RST_CORE;
        endcase
    endfunction

    task wait_reset_edge;
        input integer domain;
        input         level;
        integer       waited;
        reg           seen;
        begin
            waited = 0;
            seen   = !level;
            while (seen != level && waited < 100000) begin
                @(posedge usb_clk);
                waited = waited + 1;
                seen   = reset_level(domain);
            end
            if (seen != level)
                fail("domain reset edge not seen within 1.6 ms");
        end
    endtask

    // ---- Reset entries after power-on -----------------------------------------------------
    // Counted on the core clock, because the host looks at the levels only
    // between its own commands and could miss a whole reset of one domain
    // while it waits on another. The core and tx edges are printed. The two
    // resets must never be held together after power-on, even on a joint
    // request, or the event bridge is cleared and the event numbers restart.
    integer   reset_entries [0:4];
    reg [4:0] reset_last;
    reg       overlap_seen;
    integer   watched;

    initial begin
        reset_last   = 5'd0;
        overlap_seen = 1'b0;
        for (watched = 0; watched < 5; watched = watched + 1)
            reset_entries[watched] = 0;
    end

    always @(posedge `CLK_CORE)
        if (device_ready) begin
            for (watched = 0; watched < 5; watched = watched + 1) begin
                if (reset_level(watched) === 1'b1 && !reset_last[watched])
                    reset_entries[watched] = reset_entries[watched] + 1;
                if ((watched == 1 || watched == 4) &&
                    (reset_level(watched) === 1'b1) != reset_last[watched])
                    $display("usb_host: %0t: %0s reset %0s", $time, watched == 4 ? "core" : "tx",
                             reset_last[watched] ? "released" : "asserted");
                reset_last[watched] = reset_level(watched) === 1'b1;
            end
            if (reset_last[4] && reset_last[1] && !overlap_seen)
                fail("core and tx resets held together after power-on");
            overlap_seen = reset_last[4] && reset_last[1];
        end

    // next_reset <mask> <entries> <domain>: waits for the first domain of the
    // mask that is in reset or has been since the counts were taken
    task next_reset;
        input  [4:0]  mask;
        input  [159:0] entries;
        output integer domain;
        integer       waited;
        integer       d;
        begin
            waited = 0;
            domain = -1;
            while (domain < 0 && waited < 100000) begin
                @(posedge usb_clk);
                waited = waited + 1;
                for (d = 4; d >= 0; d = d - 1)
                    if (mask[d] && (reset_level(d) || reset_entries[d] != entries[32*d +: 32]))
                        domain = d;
            end
            if (domain < 0)
                fail("domain reset edge not seen within 1.6 ms");
        end
    endtask

    task wait_command_end_reset;
        integer waited;
        begin
            waited = 0;
            while (!`CMD_USB_END_RST && waited < 1000) begin
                @(posedge usb_clk);
                waited = waited + 1;
            end
            if (!`CMD_USB_END_RST)
                fail("usb end of the command crossing not in reset within 1000 usb clocks");
        end
    endtask

    task domain_reset;
        input [4:0] mask;
        reg   [7:0]  value;
        reg   [35:0] data;
        reg   [4:0]  left;
        reg   [159:0] entries;
        integer      domain;
        integer      i;
        begin
            $display("usb_host: %0t: reset of domains %b (core, usb, sram, tx, rx)", $time, mask);
            sync;
            if (mask[1])
                tb_top.u_far.errors_allowed_until_training = 1;
            for (i = 0; i < 5; i = i + 1)
                entries[32*i +: 32] = reset_entries[i];
            command_reg_write(16'h0002, {27'd0, mask});
            left = mask;
            while (left != 5'd0) begin
                next_reset(left, entries, domain);
                if (domain < 0) begin
                    left = 5'd0;
                end else begin
                    $display("usb_host: %0t: domain %0d in reset", $time, domain);
                    if (domain >= 3) begin
                        // Bytes sent behind the reset write would be cut by the reset, so
                        // the next command is queued only once the reset is asserted. It
                        // then waits in the chip and is taken when the port opens. A core
                        // reset reaches the usb end of the command crossing a few clocks
                        // after rst_core, and bytes written before that are flushed.
                        if (domain == 4)
                            wait_command_end_reset;
                        if (domain == 4 && phases == 2 && tb_top.phase == 0) begin
                            tb_top.u_far.pause_headers = 1'b1;
                            tb_top.u_mon.begin_phase({input_dir, "/after"}, {output_dir, "/after"},
                                                     after_edits, after_headers);
                            switch_now = 1'b1;
                        end
                        sync;
                    end else if (domain == 2) begin
                        // Port 9 waits through the drain and the reset with this read.
                        send_bytes({8'h04, 4'd0, SPARE_ADDR}, 4);
                        expect_byte(8'h84);
                        for (i = 0; i < 5; i = i + 1) begin
                            receive_byte(value);
                            data = {data[27:0], value};
                        end
                        if (data !== SPARE_VALUE)
                            fail("spare SRAM word read across the sram reset is wrong");
                    end
                    wait_reset_edge(domain, 1'b0);
                    left[domain] = 1'b0;
                    $display("usb_host: %0t: domain %0d out of reset", $time, domain);
                end
            end
            resets_done = resets_done + 1;
        end
    endtask

    task service_resets;
        integer r;
        begin
            if (tb_top.u_far.go)
                for (r = 0; r < reset_count; r = r + 1)
                    if (!reset_done[r] && $realtime >= tb_top.u_far.go_time + reset_time[r]) begin
                        reset_done[r] = 1'b1;
                        domain_reset(reset_mask[r]);
                    end
        end
    endtask

    // ---- Second phase after a core reset -------------------------------------------------
    // The rest of the first script is dropped, and the second phase's script
    // runs from its first line, with its own outputs under after/.
    initial begin
        if (!$value$plusargs("after_case=%s", after_case))
            after_case = ".";
        if (!$value$plusargs("after_headers=%d", after_headers))
            after_headers = 0;
        if (!$value$plusargs("after_host_lines=%d", after_host_lines))
            after_host_lines = 0;
        if (!$value$plusargs("after_edits=%d", after_edits))
            after_edits = 0;
        if (!$value$plusargs("after_entries=%d", after_entries))
            after_entries = 0;
    end

    task begin_second_phase;
        begin
            switch_now = 1'b0;
            $fclose(host_file);
            input_dir  = {input_dir, "/after"};
            output_dir = {output_dir, "/after"};
            host_file  = $fopen({input_dir, "/host.mem"}, "r");
            if (host_file == 0)
                fail("cannot open the host.mem of the second phase");
            host_lines   = after_host_lines;
            header_total = after_headers;
            entry_count  = after_entries;
            if (entry_count > 0)
                $readmemh({input_dir, "/entries.mem"}, entry_list, 0, entry_count - 1);
            lines_done  = 0;
            edits_sent  = 0;
            reset_count = 0;
            resets_done = 0;
            tb_top.u_far.go     = 1'b0;
            tb_top.header_total = after_headers;
            tb_top.edit_total   = after_edits;
            tb_top.output_dir   = output_dir;
            tb_top.phase        = 1;
            command_reg_write(16'h0040, 32'd1);
            $display("usb_host: %0t: second phase after the core reset", $time);
        end
    endtask

    // ---- Deep trace trigger ----------------------------------------------------------------
    // With +trace_arm_header=n the capture is armed once the event of header n
    // has arrived, with TRACE_MATCH, TRACE_MASK and TRACE_PRE from plusargs, in
    // place of the capture from the start. Once the capture is done, or once
    // the host stops it at the end of a run too short to fill the buffer, the
    // items sequenced so far are read, which bounds the sequence numbers of
    // the stored records for read_trace.
    //
    // A status read waits for its response behind every queued command and
    // holds up the script meanwhile, so the status is polled only every 200 us.
    // Widening stays exact while the count is read within 65,536 items of the
    // first stored record, and a capture of 7,680 records plus 200 us at about
    // 7 M items/s stays below 10,000.
    localparam real TRACE_POLL = 200000.0;

    integer    trace_arm_header;
    reg [63:0] trace_match;
    reg [63:0] trace_mask;
    integer    trace_pre;
    integer    trace_state;
    real       trace_poll_time;
    real       trace_armed_time;
    reg [31:0] trace_items_done;
    reg [31:0] trace_status;
    reg [31:0] trace_trigger;
    integer    trace_polls;
    real       trace_poll_wait;

    initial begin
        trace_state      = 0;
        trace_polls      = 0;
        trace_poll_wait  = 0.0;
        trace_poll_time  = 0.0;
        trace_armed_time = 0.0;
        trace_items_done = 32'd0;
        trace_trigger    = 32'd0;
        if (!$value$plusargs("trace_arm_header=%d", trace_arm_header))
            trace_arm_header = -1;
        if (!$value$plusargs("trace_match=%h", trace_match))
            trace_match = 64'd0;
        if (!$value$plusargs("trace_mask=%h", trace_mask))
            trace_mask = 64'd0;
        if (!$value$plusargs("trace_pre=%d", trace_pre))
            trace_pre = 0;
    end

    task trace_service;
        reg [31:0] headers_done;
        reg [31:0] edits_done;
        begin
            if (trace_arm_header >= 0 && trace_state == 0 && tb_top.phase == 0 &&
                trace_arm_header < header_total && tb_top.u_far.event_seen[trace_arm_header]) begin
                command_reg_write(16'h0042, trace_pre);
                command_reg_write(16'h0048, trace_match[31:0]);
                command_reg_write(16'h0049, trace_match[63:32]);
                command_reg_write(16'h004A, trace_mask[31:0]);
                command_reg_write(16'h004B, trace_mask[63:32]);
                command_reg_write(16'h0040, 32'd5);
                trace_state      = 1;
                trace_armed_time = $realtime;
                trace_poll_time  = $realtime;
                $display("usb_host: %0t: trace armed after the event of header %0d", $time,
                         trace_arm_header);
            end else if (trace_state == 1 && $realtime - trace_poll_time >= TRACE_POLL) begin
                trace_poll_time = $realtime;
                trace_polling   = 1'b1;
                read_register(16'h0041, trace_status);
                trace_polling   = 1'b0;
                trace_polls     = trace_polls + 1;
                trace_poll_wait = trace_poll_wait + ($realtime - trace_poll_time);
                if (trace_status[2]) begin
                    read_register(16'h0030, headers_done);
                    read_register(16'h0031, edits_done);
                    read_register(16'h0045, trace_trigger);
                    trace_items_done = headers_done + edits_done;
                    trace_state      = 2;
                    $display("usb_host: %0t: trace done, %0d items sequenced", $time,
                             trace_items_done);
                end
            end
        end
    endtask

    // ---- Script ----------------------------------------------------------------------------
    task run_line;
        input [3:0]  op;
        integer      count;
        reg   [31:0] number;
        begin
            case (op)
                1: command_reg_write(field[1][15:0], field[2][31:0]);
                2: command_sram_write(field[1][19:0], field[2][35:0]);
                3: begin
                       send_bytes({8'h13, 7'd0, field[1][8:0], field[2][71:64]}, 4);
                       send_bytes(field[2][63:0], 8);
                       edits_sent = edits_sent + 1;
                   end
                4: begin
                       send_bytes({8'h10, 5'd0, field[1][8:0], field[2][17:0]}, 5);
                       send_bytes({4'd0, field[3][35:0], 4'd0, field[4][35:0]}, 10);
                       send_bytes({4'd0, field[5][35:0]}, 5);
                       edits_sent = edits_sent + 1;
                   end
                5, 6: begin
                       send_bytes({(op == 5) ? 8'h11 : 8'h12, 5'd0, field[1][8:0], field[2][17:0]}, 5);
                       edits_sent = edits_sent + 1;
                   end
                7: begin
                       number = field[1][31:0];
                       if (number >= header_total)
                           fail("AFTER names a header beyond the case");
                       else
                           while (!tb_top.u_far.event_seen[number] && !switch_now) begin
                               @(posedge usb_clk);
                               service_resets;
                           end
                   end
                8: for (count = 0; count < field[1] && !switch_now; count = count + 1) begin
                       @(posedge usb_clk);
                       service_resets;
                   end
                9: begin
                       sync;
                       if (tb_top.phase == 1)
                           tb_top.u_far.begin_phase(after_case, {output_dir}, header_total);
                       tb_top.u_far.go_time = $realtime;
                       tb_top.u_far.go      = 1'b1;
                       $display("usb_host: %0t: GO", $time);
                   end
                10: begin
                       sync;
                       $display("usb_host: %0t: SYNC answered", $time);
                   end
                11: begin
                       tb_top.u_far.host_release(field[1][31:0]);
                       $display("usb_host: %0t: header %0d released", $time, field[1][31:0]);
                   end
                default: fail("unknown host.mem operation");
            endcase
        end
    endtask

    initial begin : script
        integer found;
        integer line;
        wait (`RST_USB === 1'b1);
        wait (`RST_USB === 1'b0 && `RST_CORE === 1'b0);
        repeat (200) @(posedge usb_clk);
        device_ready = 1'b1;

        // Trace capture runs from the start unless a deep trigger is set, and a
        // spare SRAM word is set for the read across an sram reset.
        if (trace_arm_header < 0)
            command_reg_write(16'h0040, 32'd1);
        command_sram_write(SPARE_ADDR, SPARE_VALUE);

        // Resets due after the last line still run, between usb clocks. A core
        // reset among them starts the second phase, whose script then runs here
        // as it does after a reset between two lines.
        line = 0;
        while (host_file != 0 &&
               (line < host_lines || (resets_done < reset_count && tb_top.u_far.go))) begin
            if (line < host_lines) begin
                found = $fscanf(host_file, "%h %h %h %h %h %h\n",
                                field[0], field[1], field[2], field[3], field[4], field[5]);
                if (found != 6) begin
                    fail("host.mem line does not parse");
                    line = host_lines;
                end else begin
                    service_resets;
                    trace_service;
                    if (!switch_now)
                        run_line(field[0][3:0]);
                    lines_done = lines_done + 1;
                    line = line + 1;
                end
            end else begin
                @(posedge usb_clk);
                service_resets;
            end
            if (switch_now) begin
                begin_second_phase;
                line = 0;
            end
        end
        script_done = 1'b1;
        $display("usb_host: %0t: host script done, %0d lines, %0d edits", $time, lines_done, edits_sent);

        while (trace_state != 2 && trace_arm_header >= 0 && !tb_top.finish_request) begin
            @(posedge usb_clk);
            trace_service;
        end

        wait (tb_top.finish_request === 1'b1);
        read_final_state;
    end

    // ---- Final state ------------------------------------------------------------------
    localparam integer CHUNK = 128;

    reg [31:0] counter_value [0:511];
    reg [31:0] buffer_value  [0:511];
    reg [31:0] handler_word  [0:1535];
    reg [31:0] register_value [0:63];
    integer    trace_records;
    integer    decision_records;
    integer    trigger_records;
    reg [31:0] trace_first_seq;
    reg [31:0] trigger_value;
    integer    order_headers;
    integer    order_edits;

    initial begin
        order_headers = 0;
        order_edits   = 0;
        trace_first_seq = 32'd0;
        trigger_records = 0;
    end

    task read_table;
        input  [15:0] base;
        input  integer count;
        input  integer which;
        integer first;
        integer i;
        reg [31:0] data;
        begin
            for (first = 0; first < count; first = first + CHUNK) begin
                for (i = first; i < first + CHUNK && i < count; i = i + 1)
                    command_reg_read(base + i);
                for (i = first; i < first + CHUNK && i < count; i = i + 1) begin
                    receive_reg(data);
                    case (which)
                        0: counter_value[i] = data;
                        1: buffer_value[i]  = data;
                        2: handler_word[i]  = data;
                        default: register_value[i] = data;
                    endcase
                end
            end
        end
    endtask

    task read_handlers;
        integer h;
        integer k;
        integer i;
        reg [31:0] data;
        begin
            for (h = 0; h < 512; h = h + CHUNK / 4) begin
                for (i = h; i < h + CHUNK / 4; i = i + 1)
                    for (k = 0; k < 3; k = k + 1)
                        command_reg_read(16'h2000 + 4 * i + k);
                for (i = h; i < h + CHUNK / 4; i = i + 1)
                    for (k = 0; k < 3; k = k + 1) begin
                        receive_reg(data);
                        handler_word[3 * i + k] = data;
                    end
            end
        end
    endtask

    task write_final;
        integer handle;
        integer i;
        reg [35:0] word1;
        begin
            handle = $fopen({output_dir, "/final.txt"}, "w");
            if (handle == 0)
                fail("cannot write final.txt");
            $fdisplay(handle, "# final.txt, read over the host bridge; NEXT from the SRAM model");
            for (i = 0; i < 512; i = i + 1)
                $fdisplay(handle, "CNT %03x %08x", i[8:0], counter_value[i]);
            for (i = 0; i < 512; i = i + 1)
                $fdisplay(handle, "BUF %03x %08x", i[8:0], buffer_value[i]);
            for (i = 0; i < 512; i = i + 1)
                $fdisplay(handle, "HDL %03x %02x%08x%08x", i[8:0], handler_word[3*i+2][7:0],
                          handler_word[3*i+1], handler_word[3*i]);
            for (i = 0; i < entry_count; i = i + 1) begin
                word1 = tb_top.u_zbt.mem[{1'b0, entry_list[i], 1'b1}];
                $fdisplay(handle, "NEXT %05x %05x", entry_list[i], word1[17:0]);
            end
            $fdisplay(handle, "TRG %08x", trigger_value);
            $fclose(handle);
        end
    endtask

    // Decision records go to trace.txt with the sequence number widened from
    // 16 bits, which is exact because records come in sequence order. A deep
    // capture holds fewer than 65,536 items, all sequenced before the count
    // read when it was done, so its first record takes the latest number
    // below that count with the same low bits. Trigger records keep their
    // place among them, because the checker finds their header from it.
    task read_trace;
        integer    handle;
        integer    first;
        integer    count;
        integer    i;
        integer    b;
        reg [7:0]  value;
        reg [63:0] record;
        reg [31:0] seq;
        reg [31:0] data;
        begin
            read_register(16'h0043, data);
            trace_records    = data;
            decision_records = 0;
            trigger_records  = 0;
            seq              = 32'hFFFFFFFF;
            handle = $fopen({output_dir, "/trace.txt"}, "w");
            if (handle == 0)
                fail("cannot write trace.txt");
            $fdisplay(handle, "# trace.txt, decision and trigger records read over the host bridge");
            if (trace_arm_header >= 0) begin
                $fdisplay(handle, "# armed after the event of header %0d, trigger record %0d, %0d items sequenced when %0s",
                          trace_arm_header, trace_trigger, trace_items_done,
                          trace_state == 3 ? "stopped" : "done");
                if (trace_state == 0)
                    fail("the deep trace was never armed");
            end
            for (first = 0; first < trace_records; first = first + CHUNK) begin
                count = trace_records - first;
                if (count > CHUNK)
                    count = CHUNK;
                send_bytes({8'h20, count[15:0]}, 3);
                expect_byte(8'hA0);
                for (i = 0; i < count; i = i + 1) begin
                    for (b = 0; b < 8; b = b + 1) begin
                        receive_byte(value);
                        record = {record[55:0], value};
                    end
                    if (record[63:61] == 3'd0) begin
                        if (decision_records > 0)
                            seq = seq + {16'd0, record[15:0] - seq[15:0]};
                        else if (trace_arm_header >= 0)
                            seq = trace_items_done - 32'd1 -
                                  {16'd0, trace_items_done[15:0] - 16'd1 - record[15:0]};
                        else
                            seq = {16'd0, record[15:0]};
                        $fdisplay(handle, "%08x %x %04x %05x %02x", seq, record[60:58],
                                  record[57:42], record[41:24], record[23:16]);
`ifdef NETLIST
                        // Records come in sequence order, so the n-th header record
                        // is header n and the n-th edit record is edit n.
                        if (record[60:58] == 3'd0) begin
                            $fdisplay(tb_top.u_mon.order_file, "%08x H %08x", seq, order_headers);
                            order_headers = order_headers + 1;
                        end else begin
                            $fdisplay(tb_top.u_mon.order_file, "%08x E %08x", seq, order_edits);
                            order_edits = order_edits + 1;
                        end
`endif
                        if (decision_records == 0)
                            trace_first_seq = seq;
                        decision_records = decision_records + 1;
                    end else if (record[63:61] == 3'd5) begin
                        $fdisplay(handle, "T %04x %03x %x %05x %02x", record[15:0],
                                  record[54:46], record[45:42], record[41:24], record[23:16]);
                        trigger_records = trigger_records + 1;
                    end
                end
            end
            $fclose(handle);
        end
    endtask

    task stop_trace;
        reg [31:0] headers_done;
        reg [31:0] edits_done;
        begin
            command_reg_write(16'h0040, 32'd2);
            read_register(16'h0041, trace_status);
            read_register(16'h0030, headers_done);
            read_register(16'h0031, edits_done);
            read_register(16'h0045, trace_trigger);
            trace_items_done = headers_done + edits_done;
            trace_state      = 3;
            $display("usb_host: %0t: trace stopped at the end of the run, %0d items sequenced",
                     $time, trace_items_done);
        end
    endtask

    task read_final_state;
        begin
            sync;
            if (trace_state == 1)
                stop_trace;
            read_table(16'h1000, 512, 0);
            read_table(16'h1200, 512, 1);
            read_handlers;
            read_table(16'h0020, 6, 3);
            for (index = 0; index < 16; index = index + 1)
                read_register(16'h0030 + index, register_value[16 + index]);
            read_register(16'h0003, register_value[32]);
            read_register(16'h0005, register_value[33]);
            read_register(16'h1400, trigger_value);
            write_final;
            read_trace;
            final_done = 1'b1;
        end
    endtask

    task summary;
        input integer handle;
        begin
            $fdisplay(handle, "usb_bytes_to_device %0d", bytes_to_device);
            $fdisplay(handle, "usb_bytes_from_device %0d", bytes_from_device);
            $fdisplay(handle, "host_lines %0d", lines_done);
            $fdisplay(handle, "host_resets %0d", resets_done);
            $fdisplay(handle, "trace_records %0d", trace_records);
            $fdisplay(handle, "trace_arm_header %0d", trace_arm_header);
            $fdisplay(handle, "trace_armed_ns %0.0f", trace_armed_time);
            $fdisplay(handle, "trace_trigger_index %0d", trace_trigger);
            $fdisplay(handle, "trace_stopped_by_host %0d", trace_state == 3);
            $fdisplay(handle, "trace_status_polls %0d", trace_polls);
            $fdisplay(handle, "trace_poll_wait_ns %0.0f", trace_poll_wait);
            $fdisplay(handle, "trace_first_seq %0d", trace_first_seq);
            $fdisplay(handle, "trace_decisions %0d", decision_records);
            $fdisplay(handle, "trace_trigger_events %0d", trigger_records);
            $fdisplay(handle, "reg_crc_errors %0d", register_value[0]);
            $fdisplay(handle, "reg_frame_errors %0d", register_value[1]);
            $fdisplay(handle, "reg_sequence_errors %0d", register_value[2]);
            $fdisplay(handle, "reg_retrains %0d", register_value[3]);
            $fdisplay(handle, "reg_accepted_count %0d", register_value[4]);
            $fdisplay(handle, "reg_header_credit %0d", register_value[5]);
            $fdisplay(handle, "reg_headers %0d", register_value[16]);
            $fdisplay(handle, "reg_edits %0d", register_value[17]);
            $fdisplay(handle, "reg_resumes %0d", register_value[18]);
            $fdisplay(handle, "reg_repeats %0d", register_value[19]);
            $fdisplay(handle, "reg_retries %0d", register_value[20]);
            $fdisplay(handle, "reg_engine_busy_cycles %0d", register_value[21]);
            $fdisplay(handle, "reg_reuse_hold_cycles %0d", register_value[22]);
            $fdisplay(handle, "reg_stale %0d", register_value[23]);
            $fdisplay(handle, "reg_log_misses %0d", register_value[24]);
            $fdisplay(handle, "reg_commit_count %0d", register_value[25]);
            $fdisplay(handle, "reg_free_overflow %0d", register_value[26]);
            $fdisplay(handle, "reg_host_errors %08x", register_value[32]);
            $fdisplay(handle, "reg_host_commands %0d", register_value[33]);
        end
    endtask

endmodule
