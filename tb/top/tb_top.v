// ============================================================================
// tb_top.v
// Self-checking top-level testbench of dm_top
// ============================================================================

`timescale 1ns/1ps

`include "probes.vh"

module tb_top;

    parameter integer MAX_HEADERS = 1 << 21;

    // ---- Board clock and reset -----------------------------------------------------
    reg ref_clk = 1'b0;
    reg reset_n = 1'b0;

    always #20.0 ref_clk = ~ref_clk;

    initial #1000.0 reset_n = 1'b1;

`ifdef NETLIST
    reg netlist_clock = 1'b0;
    reg netlist_up    = 1'b0;

    always #10.0 netlist_clock = ~netlist_clock;

    initial #20000.0 netlist_up = 1'b1;
`endif

    // ---- Pins ----------------------------------------------------------------------------
    wire [7:0]  rx_data_p;
    wire        rx_clk_p;
    wire [3:0]  tx_data_p;
    wire        tx_clk_p;
    wire [19:0] sram_addr;
    wire [35:0] sram_data;
    wire        sram_clk;
    wire        sram_we_n;
    wire        sram_ce_n;
    wire        sram_adv_ld;
    wire [7:0]  usb_data;
    wire        usb_rxf_n;
    wire        usb_txe_n;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;
    wire        usb_siwu_n;
    wire        usb_clk;
    wire [3:0]  status_led;

    dm_top dut (
        .rx_data_p   (rx_data_p),
        .rx_clk_p    (rx_clk_p),
        .tx_data_p   (tx_data_p),
        .tx_clk_p    (tx_clk_p),
        .sram_addr   (sram_addr),
        .sram_data   (sram_data),
        .sram_clk    (sram_clk),
        .sram_we_n   (sram_we_n),
        .sram_ce_n   (sram_ce_n),
        .sram_adv_ld (sram_adv_ld),
        .usb_data    (usb_data),
        .usb_rxf_n   (usb_rxf_n),
        .usb_txe_n   (usb_txe_n),
        .usb_rd_n    (usb_rd_n),
        .usb_wr_n    (usb_wr_n),
        .usb_oe_n    (usb_oe_n),
        .usb_siwu_n  (usb_siwu_n),
        .usb_clk     (usb_clk),
        .ref_clk     (ref_clk),
        .reset_n     (reset_n),
        .status_led  (status_led)
    );

    // ---- Environment models --------------------------------------------------------------
    zbt_sram u_zbt (
        .clk    (sram_clk),
        .addr   (sram_addr),
        .data   (sram_data),
        .we_n   (sram_we_n),
        .ce_n   (sram_ce_n),
        .adv_ld (sram_adv_ld)
    );

    usb_host u_usb (
        .usb_clk    (usb_clk),
        .usb_data   (usb_data),
        .usb_rxf_n  (usb_rxf_n),
        .usb_txe_n  (usb_txe_n),
        .usb_rd_n   (usb_rd_n),
        .usb_wr_n   (usb_wr_n),
        .usb_oe_n   (usb_oe_n),
        .usb_siwu_n (usb_siwu_n)
    );

    far_end #(
        .MAX_HEADERS (MAX_HEADERS)
    ) u_far (
        .rx_data_p (rx_data_p),
        .rx_clk_p  (rx_clk_p),
        .tx_data_p (tx_data_p),
        .tx_clk_p  (tx_clk_p)
    );

    monitors u_mon ();

    // ---- Run control -----------------------------------------------------------------------
    reg  [8*1024-1:0] output_dir;
    integer           header_total;
    integer           edit_total;
    integer           timeout_us;
    integer           progress_us;
    integer           failures;
    reg               finish_request;
    integer           phases;
    integer           phase;

    initial begin
        $timeformat(-9, 0, " ns", 12);
        failures       = 0;
        finish_request = 1'b0;
        phase          = 0;
        if (!$value$plusargs("phases=%d", phases))
            phases = 1;
        if (!$value$plusargs("out=%s", output_dir))
            output_dir = ".";
        if (!$value$plusargs("headers=%d", header_total))
            header_total = 0;
        if (!$value$plusargs("edits=%d", edit_total))
            edit_total = 0;
        if (!$value$plusargs("timeout_total_us=%d", timeout_us) &&
            !$value$plusargs("timeout_us=%d", timeout_us))
            timeout_us = 5000;
        if (!$value$plusargs("progress_us=%d", progress_us))
            progress_us = 1000;
        if (header_total > MAX_HEADERS) begin
            $display("FAIL tb_top: %0d headers, the testbench holds %0d", header_total, MAX_HEADERS);
            failures = failures + 1;
            header_total = MAX_HEADERS;
        end
    end

    function integer failure_count;
        input integer unused;
        failure_count = failures + u_far.failures + u_usb.failures + u_mon.failures +
                        u_zbt.error_count;
    endfunction

    task write_stats;
        integer handle;
        begin
            handle = $fopen({output_dir, "/stats.txt"}, "w");
            $fdisplay(handle, "# stats.txt, written by tb_top");
            $fdisplay(handle, "sim_time_ns %0.0f", $realtime);
            $fdisplay(handle, "go_time_ns %0.0f", u_far.go_time);
            $fdisplay(handle, "headers %0d", header_total);
            $fdisplay(handle, "events %0d", u_far.events_received);
            if (u_far.events_received > 1 && u_far.last_event_time > u_far.first_event_time)
                $fdisplay(handle, "rate_per_s %0.0f", (u_far.events_received - 1) * 1.0e9 /
                          (u_far.last_event_time - u_far.first_event_time));
            u_mon.summary(handle);
            u_far.summary(handle);
            u_usb.summary(handle);
            $fdisplay(handle, "zbt_reads %0d", u_zbt.read_count);
            $fdisplay(handle, "zbt_writes %0d", u_zbt.write_count);
            $fdisplay(handle, "zbt_hazards %0d", u_zbt.hazard_count);
            $fdisplay(handle, "failures %0d", failure_count(0));
            $fclose(handle);
        end
    endtask

    task finish_run;
        input [8*80-1:0] reason;
        integer count;
        begin
            $fclose(u_mon.order_file);
            $fclose(u_far.events_file);
            if ($test$plusargs("dump_sram")) begin
                u_zbt.dump({output_dir, "/sram_entries.txt"}, 20'h00000, 20'h0003F);
                u_zbt.dump({output_dir, "/sram_bindings.txt"}, 20'h80000, 20'h8001F);
            end
            write_stats;
            count = failure_count(0);
            $display("tb_top: %0t: %0s", $time, reason);
            if (count == 0)
                $display("tb_top: RESULT PASS");
            else
                $display("tb_top: RESULT FAIL (%0d failures)", count);
            $finish;
        end
    endtask

    // ---- End of run ---------------------------------------------------------------------
    // The final state is read once the script is done, every event has arrived,
    // every edit has been dispatched and the SRAM controller has emptied.
    integer settle;

    initial begin : end_of_run
`ifdef NETLIST
        wait (u_usb.script_done === 1'b1 && u_far.events_received >= header_total);
        #20000.0;
`else
        wait (phase == phases - 1 && u_usb.script_done === 1'b1 &&
              u_far.events_received >= header_total &&
              u_mon.edits_seen >= edit_total && u_usb.resets_done >= u_usb.reset_count);
        settle = 0;
        while (settle < 500) begin
            @(posedge `CLK_CORE);
            settle = (`SRAM_IDLE === 1'b1) ? settle + 1 : 0;
        end
`endif
        $display("tb_top: %0t: traffic done, reading the final state", $time);
        finish_request = 1'b1;
        wait (u_usb.final_done === 1'b1);
`ifndef NETLIST
        if (u_mon.headers_seen != header_total) begin
            $display("FAIL tb_top: %0d of %0d headers dispatched", u_mon.headers_seen, header_total);
            failures = failures + 1;
        end
`endif
        finish_run("run complete");
    end

    // ---- Watchdogs ------------------------------------------------------------------------
    // A hang never passes: no progress for progress_us, the run past
    // timeout_us, or a host script that ends before the last phase has begun
    // ends the run as a failure with the state of each model. The trace status
    // polls of the host are not progress, because they go on while the design
    // stands still.
    integer progress_mark;
    integer progress_last;
    real    progress_time;

    task report_state;
        begin
            $display("tb_top: state: host line %0d of %0d, events %0d of %0d, items %0d, edits %0d of %0d",
                     u_usb.lines_done, u_usb.host_lines, u_far.events_received, header_total,
                     u_mon.items_seen, u_mon.edits_seen, edit_total);
            $display("tb_top: state: next header %0d, sent %0d, link trained %0d, accepted %0d, credit %0d, go %0d",
                     u_far.next_header, u_far.sent_max, u_far.status_trained, u_far.status_accepted,
                     u_far.status_credit, u_far.go);
        end
    endtask

    initial begin : watchdog
        progress_last = -1;
        progress_time = 0.0;
        forever begin
            #1000.0;
            progress_mark = u_far.events_received + u_mon.items_seen + u_usb.bytes_to_device +
                            u_usb.bytes_from_device - u_usb.trace_poll_bytes;
            if (progress_mark != progress_last) begin
                progress_last = progress_mark;
                progress_time = $realtime;
            end
            if (u_far.go && $realtime - progress_time > progress_us * 1000.0) begin
                $display("FAIL tb_top: %0t: no progress for %0d us", $time, progress_us);
                failures = failures + 1;
                report_state;
                finish_run("hang");
            end
            if (u_usb.script_done === 1'b1 && phase < phases - 1) begin
                $display("FAIL tb_top: %0t: host script ended in phase %0d of %0d, so the run cannot end",
                         $time, phase + 1, phases);
                failures = failures + 1;
                report_state;
                finish_run("host script ended before the last phase");
            end
            if ($realtime > timeout_us * 1000.0) begin
                $display("FAIL tb_top: %0t: run time-out of %0d us", $time, timeout_us);
                failures = failures + 1;
                report_state;
                finish_run("time-out");
            end
            if (failure_count(0) > 100) begin
                report_state;
                finish_run("too many failures");
            end
        end
    end

    integer heartbeat_ns;

    initial begin : heartbeat
        if (!$value$plusargs("heartbeat_ns=%d", heartbeat_ns))
            heartbeat_ns = 1000000;
        forever begin
            #(heartbeat_ns * 1.0);
            $display("tb_top: %0t: %0d events, %0d items, host line %0d",
                     $time, u_far.events_received, u_mon.items_seen, u_usb.lines_done);
            $fflush;
        end
    end

`ifdef TB_DEBUG
`include "tb_debug.vh"
`endif

endmodule
