// ============================================================================
// tb_sram.sv
// SRAM controller testbench against the ZBT model
// ============================================================================

`timescale 1ns/1ps

module tb_sram;

    // ---- Settings ----------------------------------------------------------
    parameter real CORE_PERIOD = 20.0;
    parameter real SRAM_PERIOD = 8.0;
    // Phase of the shifted clock and the lumped read path of the interface
    // budget (doc/sram.rst, section 4.2) at its worst corner.
    parameter real SHIFT       = 4.75;
    parameter real T_VALID     = 9.4;
    parameter real T_RELEASE   = 5.0;

    localparam PORTS    = 10;
    localparam REGIONS  = 11;
    localparam INDICES  = 16;
    localparam RING     = 32;
    // Reads a port may have open: an engine port's response FIFO holds four
    // words and the engine keeps to four reads, the list and host ports 16.
    localparam MAX_READS        = 16;
    localparam MAX_ENGINE_READS = 4;
    localparam LIST     = 8;
    localparam FIXED    = 10;

    integer run_cycles;
    integer seed;
    string  run_dir;

    // ---- Clocks ------------------------------------------------------------
    reg clk_core         = 1'b0;
    reg clk_sram         = 1'b0;
    reg clk_sram_shifted = 1'b0;

    real core_offset;

    initial begin
        core_offset = 3.1;
        if ($value$plusargs("core_offset=%f", core_offset)) ;
        #(core_offset);
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end

    always #(SRAM_PERIOD / 2.0) clk_sram = ~clk_sram;

    initial begin
        #(SHIFT);
        forever #(SRAM_PERIOD / 2.0) clk_sram_shifted = ~clk_sram_shifted;
    end

    // ---- Device ------------------------------------------------------------
    reg                 rst_sram = 1'b1;
    reg                 rst_core = 1'b1;

    // Power-on level, raised just after time zero and dropped while the
    // domain resets are still held.
    reg rst_power = 1'b0;

    initial begin
        #0.5;
        rst_power = 1'b1;
        #20.0;
        rst_power = 1'b0;
    end
    reg  [9:0]          req_valid = 10'd0;
    wire [9:0]          req_ready;
    reg  [9:0]          req_write = 10'd0;
    reg  [10*20-1:0]    req_addr  = 200'd0;
    reg  [10*36-1:0]    req_wdata = 360'd0;
    wire [9:0]          rsp_valid;
    wire [10*36-1:0]    rsp_data;
    wire [15:0]         write_accepted_count;
    wire                idle;
    reg                 drain_request = 1'b0;

    wire [19:0]         sram_addr;
    wire [35:0]         sram_data;
    wire                sram_clk;
    wire                sram_we_n;
    wire                sram_ce_n;
    wire                sram_adv_ld;

    sram_controller dut (
        .sram_addr            (sram_addr),
        .sram_data            (sram_data),
        .sram_clk             (sram_clk),
        .sram_we_n            (sram_we_n),
        .sram_ce_n            (sram_ce_n),
        .sram_adv_ld          (sram_adv_ld),
        .clk_sram             (clk_sram),
        .clk_sram_shifted     (clk_sram_shifted),
        .rst_power            (rst_power),
        .rst_sram             (rst_sram),
        .clk_core             (clk_core),
        .rst_core             (rst_core),
        .req_valid            (req_valid),
        .req_ready            (req_ready),
        .req_write            (req_write),
        .req_addr             (req_addr),
        .req_wdata            (req_wdata),
        .rsp_valid            (rsp_valid),
        .rsp_data             (rsp_data),
        .write_accepted_count (write_accepted_count),
        .idle                 (idle),
        .drain_request        (drain_request)
    );

    zbt_sram #(
        .T_VALID   (T_VALID),
        .T_RELEASE (T_RELEASE)
    ) sram (
        .clk       (sram_clk),
        .addr      (sram_addr),
        .data      (sram_data),
        .we_n      (sram_we_n),
        .ce_n      (sram_ce_n),
        .adv_ld    (sram_adv_ld)
    );

    // ---- Random numbers ----------------------------------------------------
    reg [31:0] random_state;

    function [31:0] next_random;
        input [31:0] state;
        reg   [31:0] value;
        begin
            value       = state;
            value       = value ^ (value << 13);
            value       = value ^ (value >> 17);
            value       = value ^ (value << 5);
            next_random = value;
        end
    endfunction

    function integer pick;
        input integer range;
        begin
            random_state = next_random(random_state);
            pick         = random_state[30:0] % range;
        end
    endfunction

    // ---- Test words --------------------------------------------------------
    // Region r is written only by port r (region 10 never), so each word has
    // one writer. A word carries its region, index and version, version 0
    // being the preload.
    function [19:0] address_of;
        input integer region;
        input integer index;
        reg   [11:0]  scatter;
        begin
            scatter    = (region * 16 + index) * 12'h29b;
            address_of = {region[3:0], index[3:0], scatter};
        end
    endfunction

    function [35:0] word_of;
        input integer region;
        input integer index;
        input integer version;
        begin
            word_of = {region[3:0], index[3:0], version[27:0]};
        end
    endfunction

    // ---- Checking state ----------------------------------------------------
    integer errors = 0;

    task fail;
        input string message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t ERROR %0s", $realtime, message);
        end
    endtask

    integer written  [0:REGIONS-1][0:INDICES-1];
    integer counted  [0:INDICES-1];
    integer list_log [0:65535];
    integer list_total;
    integer list_counted;
    reg [15:0] count_seen;

    integer ring_region  [0:PORTS-1][0:RING-1];
    integer ring_index   [0:PORTS-1][0:RING-1];
    integer ring_minimum [0:PORTS-1][0:RING-1];
    integer ring_exact   [0:PORTS-1][0:RING-1];
    real    ring_time    [0:PORTS-1][0:RING-1];
    integer ring_head    [0:PORTS-1];
    integer ring_tail    [0:PORTS-1];
    integer outstanding  [0:PORTS-1];

    integer pending_region  [0:PORTS-1];
    integer pending_index   [0:PORTS-1];
    integer pending_version [0:PORTS-1];

    // ---- Statistics --------------------------------------------------------
    integer reads_checked    = 0;
    integer writes_accepted  = 0;
    integer list_reads       = 0;
    integer boundary_reads   = 0;
    integer newest_returned  = 0;
    integer first_accesses   = 0;
    integer queue_forwards   = 0;
    integer turnarounds      = 0;
    integer queue_several     = 0;
    integer forward_changes  = 0;
    integer queue_holds      = 0;
    integer resets_sram      = 0;
    integer resets_core      = 0;
    real    latency_sum      = 0.0;
    real    latency_max      = 0.0;
    integer latency_count    = 0;
    real    chain_sum        = 0.0;
    real    chain_min        = 1.0e9;
    real    chain_max        = 0.0;
    integer chain_count      = 0;

    // ---- Traffic modes -----------------------------------------------------
    localparam MODE_OFF      = 0;
    localparam MODE_RANDOM   = 1;
    localparam MODE_HOLD     = 2;
    localparam MODE_FIXED    = 3;
    localparam MODE_CHAIN    = 4;
    localparam MODE_SATURATE = 5;
    localparam MODE_MIXED    = 6;

    integer mode = MODE_OFF;
    integer stall_percent = 30;

    task clear_ports;
        integer port;
        begin
            for (port = 0; port < PORTS; port = port + 1) begin
                ring_head[port]   = 0;
                ring_tail[port]   = 0;
                outstanding[port] = 0;
            end
        end
    endtask

    // Choose the next request of a port. Returns 0 for no request.
    function integer choose;
        input integer port;
        integer       roll;
        integer       region;
        integer       index;
        integer       write;
        begin
            choose = 0;
            write  = 0;
            region = 0;
            index  = 0;
            case (mode)
                MODE_RANDOM: begin
                    if (pick(100) >= stall_percent) begin
                        roll = pick(100);
                        if (port == LIST)
                            write = roll < 70;
                        else if (port == 9)
                            write = roll < 50;
                        else
                            write = roll < 10;
                        if (write) begin
                            region = port;
                            index  = (port == LIST && pick(2) == 0) ? pick(4) : pick(INDICES);
                        end else begin
                            roll  = pick(100);
                            index = pick(INDICES);
                            if (roll < 45)
                                region = LIST;
                            else if (roll < 60) begin
                                region = LIST;
                                if (list_counted > 0)
                                    index = list_log[(list_counted - 1) % 65536];
                            end else if (roll < 75)
                                region = port;
                            else if (roll < 90)
                                region = pick(PORTS);
                            else
                                region = FIXED;
                        end
                        choose = 1;
                    end
                end
                MODE_FIXED: begin
                    region = FIXED;
                    index  = port;
                    choose = 1;
                end
                MODE_CHAIN: begin
                    if (port == 0 && outstanding[0] == 0) begin
                        region = FIXED;
                        index  = pick(INDICES);
                        choose = 1;
                    end
                end
                MODE_MIXED: begin
                    // Half writes to the port's own region, so most writes
                    // have a read behind them
                    write = pick(2) == 0;
                    region = write ? port : pick(REGIONS);
                    index  = pick(INDICES);
                    choose = 1;
                end
                MODE_SATURATE: begin
                    region = pick(REGIONS);
                    index  = pick(INDICES);
                    choose = 1;
                end
                default: choose = 0;
            endcase
            // A port at its read limit waits. In the mixed mode it offers no
            // write either, so the mix stays at half writes rather than
            // filling with writes while the reads are held.
            if (choose && (!write || mode == MODE_MIXED) &&
                outstanding[port] >= (port < LIST ? MAX_ENGINE_READS : MAX_READS))
                choose = 0;
            if (choose) begin
                pending_region[port]  = region;
                pending_index[port]   = index;
                pending_version[port] = write ? written[region][index] + 1 : -1;
            end
        end
    endfunction

    // ---- Core-domain requesters and checker --------------------------------
    integer port_loop;
    integer region_now;
    integer index_now;
    integer version_now;
    integer slot_now;
    integer delta;
    reg [35:0] word_now;
    reg        hold_valid [0:PORTS-1];
    integer    drain_cycles = 0;
    integer    first_pending [0:PORTS-1];
    reg        core_reset_ending = 1'b0;

    // Requests are offered by non-blocking assignment and held until taken.
    task offer_requests;
        integer port;
        begin
            for (port = 0; port < PORTS; port = port + 1) begin
                if (!hold_valid[port] && mode != MODE_HOLD && choose(port)) begin
                    hold_valid[port] = 1'b1;
                    req_write[port] <= pending_version[port] >= 0;
                    req_addr[port*20 +: 20]  <= address_of(pending_region[port], pending_index[port]);
                    req_wdata[port*36 +: 36] <= pending_version[port] >= 0 ?
                        word_of(pending_region[port], pending_index[port], pending_version[port]) :
                        36'd0;
                end
                req_valid[port] <= hold_valid[port];
            end
        end
    endtask

    integer core_reset_clocks = 0;

    always @(posedge clk_core) begin
        if (!rst_core)
            core_reset_clocks = 0;
        if (rst_core) begin
            clear_ports;
            for (port_loop = 0; port_loop < PORTS; port_loop = port_loop + 1)
                hold_valid[port_loop] = 1'b0;
            req_valid <= 10'd0;
            count_seen   = 16'd0;
            list_total   = 0;
            list_counted = 0;
            // The request FIFOs' core ends clear once their sram ends have
            // masked, two sram and two core edges after the request, so the
            // ports may stay ready for a few core clocks of the reset.
            core_reset_clocks = core_reset_clocks + 1;
            if (req_ready != 10'd0 && core_reset_clocks > 6)
                fail("ready during core reset");
            if (core_reset_ending)
                offer_requests;
        end else begin
            // Accepted-write count
            delta = write_accepted_count - count_seen;
            if (delta < 0)
                delta = delta + 65536;
            if (delta > 32768)
                fail("accepted-write count went back");
            else if (list_counted + delta > list_total)
                fail($sformatf("accepted-write count %0d ahead of %0d writes", list_counted + delta, list_total));
            else begin
                while (delta > 0) begin
                    index_now          = list_log[list_counted % 65536];
                    counted[index_now] = counted[index_now] + 1;
                    list_counted       = list_counted + 1;
                    delta        = delta - 1;
                end
            end
            count_seen = write_accepted_count;

            if (rst_sram) begin
                if (req_ready != 10'd0)
                    fail("ready during sram reset");
                if (rsp_valid != 10'd0)
                    fail("response during sram reset");
            end

            if (drain_request && drain_cycles > 2 && idle) begin
                for (port_loop = 0; port_loop < PORTS; port_loop = port_loop + 1)
                    if (outstanding[port_loop] != 0)
                        fail($sformatf("idle with %0d reads open on port %0d", outstanding[port_loop], port_loop));
                if (list_counted != list_total)
                    fail($sformatf("idle with %0d of %0d list writes counted", list_counted, list_total));
            end
            drain_cycles = drain_request ? drain_cycles + 1 : 0;

            // Responses
            for (port_loop = 0; port_loop < PORTS; port_loop = port_loop + 1)
                if (rsp_valid[port_loop]) begin
                    if (outstanding[port_loop] == 0)
                        fail($sformatf("response on port %0d with no read open", port_loop));
                    else begin
                        slot_now    = ring_head[port_loop];
                        region_now  = ring_region[port_loop][slot_now];
                        index_now   = ring_index[port_loop][slot_now];
                        word_now    = rsp_data[port_loop*36 +: 36];
                        version_now = word_now[27:0];
                        if (word_now[35:32] != region_now[3:0] || word_now[31:28] != index_now[3:0])
                            fail($sformatf("port %0d read of %0d/%0d returned %09h", port_loop, region_now, index_now, word_now));
                        else if (ring_exact[port_loop][slot_now] >= 0 &&
                                 version_now != ring_exact[port_loop][slot_now])
                            fail($sformatf("port %0d read of own %0d/%0d returned version %0d, wrote %0d",
                                           port_loop, region_now, index_now, version_now, ring_exact[port_loop][slot_now]));
                        else if (version_now < ring_minimum[port_loop][slot_now])
                            fail($sformatf("port %0d read of %0d/%0d returned stale version %0d, counted %0d",
                                           port_loop, region_now, index_now, version_now, ring_minimum[port_loop][slot_now]));
                        else if (version_now > written[region_now][index_now])
                            fail($sformatf("port %0d read of %0d/%0d returned version %0d beyond %0d written",
                                           port_loop, region_now, index_now, version_now, written[region_now][index_now]));
                        if (region_now == LIST && version_now == written[LIST][index_now] && version_now > 0)
                            newest_returned = newest_returned + 1;
                        latency_sum   = latency_sum + ($realtime - ring_time[port_loop][slot_now]);
                        latency_count = latency_count + 1;
                        if ($realtime - ring_time[port_loop][slot_now] > latency_max)
                            latency_max = $realtime - ring_time[port_loop][slot_now];
                        if (mode == MODE_CHAIN && port_loop == 0) begin
                            chain_sum   = chain_sum + ($realtime - ring_time[port_loop][slot_now]);
                            chain_count = chain_count + 1;
                            if ($realtime - ring_time[port_loop][slot_now] < chain_min)
                                chain_min = $realtime - ring_time[port_loop][slot_now];
                            if ($realtime - ring_time[port_loop][slot_now] > chain_max)
                                chain_max = $realtime - ring_time[port_loop][slot_now];
                        end
                        reads_checked        = reads_checked + 1;
                        ring_head[port_loop] = (slot_now + 1) % RING;
                        outstanding[port_loop] = outstanding[port_loop] - 1;
                    end
                end

            // Open reads too old
            for (port_loop = 0; port_loop < PORTS; port_loop = port_loop + 1)
                if (outstanding[port_loop] != 0 &&
                    $realtime - ring_time[port_loop][ring_head[port_loop]] > 10000.0)
                    fail($sformatf("read on port %0d unanswered after 10 us", port_loop));

            // Accepted requests
            for (port_loop = 0; port_loop < PORTS; port_loop = port_loop + 1)
                if (hold_valid[port_loop] && req_ready[port_loop]) begin
                    region_now = pending_region[port_loop];
                    index_now  = pending_index[port_loop];
                    if (first_pending[port_loop]) begin
                        first_accesses          = first_accesses + 1;
                        first_pending[port_loop] = 0;
                    end
                    if (req_write[port_loop]) begin
                        written[region_now][index_now] = pending_version[port_loop];
                        writes_accepted = writes_accepted + 1;
                        if (port_loop == LIST) begin
                            list_log[list_total % 65536] = index_now;
                            list_total = list_total + 1;
                        end
                    end else begin
                        slot_now = ring_tail[port_loop];
                        ring_region[port_loop][slot_now]  = region_now;
                        ring_index[port_loop][slot_now]   = index_now;
                        ring_time[port_loop][slot_now]    = $realtime;
                        ring_exact[port_loop][slot_now]   = (region_now == port_loop) ? written[region_now][index_now] :
                                                            (region_now == FIXED)     ? 0 : -1;
                        ring_minimum[port_loop][slot_now] = (region_now == LIST) ? counted[index_now] : 0;
                        if (region_now == LIST && port_loop != LIST) begin
                            list_reads = list_reads + 1;
                            if (list_counted > 0 && index_now == list_log[(list_counted - 1) % 65536])
                                boundary_reads = boundary_reads + 1;
                        end
                        ring_tail[port_loop]   = (slot_now + 1) % RING;
                        outstanding[port_loop] = outstanding[port_loop] + 1;
                    end
                    hold_valid[port_loop] = 1'b0;
                end

            offer_requests;
        end
    end

    // ---- Sequence tasks ----------------------------------------------------
    task core_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk_core);
        end
    endtask

    task wait_idle;
        input string where;
        integer waited;
        begin
            waited = 0;
            while (!idle && waited < 2000) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            if (!idle)
                fail({"no idle ", where});
        end
    endtask

    task check_sram_exact;
        input string where;
        integer region;
        integer index;
        reg [35:0] stored;
        begin
            for (region = 0; region < REGIONS; region = region + 1)
                for (index = 0; index < INDICES; index = index + 1) begin
                    stored = sram.peek(address_of(region, index));
                    if (stored != word_of(region, index, written[region][index]))
                        fail($sformatf("%0s: SRAM %0d/%0d holds %09h, expected version %0d",
                                       where, region, index, stored, written[region][index]));
                end
        end
    endtask

    task mark_first;
        integer port;
        begin
            for (port = 0; port < PORTS; port = port + 1)
                first_pending[port] = 1;
        end
    endtask

    // ---- Sequence ----------------------------------------------------------
    // Levels released at a clock edge change 100 ps after it, so the device
    // sees them as synchronous without a race against its own flops.
    integer    file;
    integer    region_init;
    integer    index_init;
    integer    cycle;
    integer    before_idle;
    real       started;
    integer    issued_before;
    integer    issued_after;
    real       utilization;
    real       mixed_accesses;
    real       mixed_slots;
    integer    turns_before;
    integer    writes_before;
    real       mixed_writes;
    real       moderate_avg;
    real       moderate_max;
    real       moderate_load;
    integer    survivors;
    integer    port_init;
    reg [35:0] stored_word;

    initial begin
        seed       = 1;
        run_cycles = 20000;
        run_dir    = ".";
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("cycles=%d", run_cycles)) ;
        if ($value$plusargs("dir=%s", run_dir)) ;
        random_state = 32'h9e3779b9 ^ seed;
        if (random_state == 0)
            random_state = 1;

        for (region_init = 0; region_init < REGIONS; region_init = region_init + 1)
            for (index_init = 0; index_init < INDICES; index_init = index_init + 1)
                written[region_init][index_init] = 0;
        for (index_init = 0; index_init < INDICES; index_init = index_init + 1)
            counted[index_init] = 0;
        for (port_init = 0; port_init < PORTS; port_init = port_init + 1) begin
            hold_valid[port_init]    = 1'b0;
            first_pending[port_init] = 0;
        end
        clear_ports;
        list_total   = 0;
        list_counted = 0;
        count_seen   = 16'd0;

        // Preload through a hex file
        file = $fopen({run_dir, "/preload.hex"}, "w");
        for (region_init = 0; region_init < REGIONS; region_init = region_init + 1)
            for (index_init = 0; index_init < INDICES; index_init = index_init + 1)
                $fdisplay(file, "@%05h %09h", address_of(region_init, index_init),
                          word_of(region_init, index_init, 0));
        $fclose(file);
        sram.load_hex({run_dir, "/preload.hex"});

        // Power-on reset, sram released first
        #(97.3);
        @(posedge clk_sram);
        #(0.1) rst_sram = 1'b0;
        #(41.0);
        @(posedge clk_core);
        #(0.1) rst_core = 1'b0;

        // Random traffic, overloaded
        mode = MODE_RANDOM;
        core_cycles(run_cycles);

        // Sram reset after drain, in mid-traffic
        #(0.1) drain_request = 1'b1;
        mode = MODE_HOLD;
        wait_idle("before sram reset");
        check_sram_exact("drained before sram reset");
        before_idle = list_counted;
        #(3.7);
        rst_sram = 1'b1;
        resets_sram = resets_sram + 1;
        core_cycles(6);
        mode = MODE_RANDOM;
        mark_first;
        #(0.1) drain_request = 1'b0;
        @(posedge clk_sram);
        #(0.1) rst_sram = 1'b0;
        stall_percent = 80;
        latency_sum   = 0.0;
        latency_count = 0;
        latency_max   = 0.0;
        issued_before = sram.read_count + sram.write_count;
        started       = $realtime;
        if (write_accepted_count != before_idle[15:0])
            fail("sram reset changed the accepted-write count");
        core_cycles(run_cycles);

        moderate_avg  = latency_sum / latency_count;
        moderate_max  = latency_max;
        moderate_load = (sram.read_count + sram.write_count - issued_before) * SRAM_PERIOD / ($realtime - started);

        // Core reset alone, in mid-traffic without drain
        #(5.3);
        rst_core = 1'b1;
        resets_core = resets_core + 1;
        mode = MODE_OFF;
        core_cycles(5);
        mode = MODE_FIXED;
        mark_first;
        core_reset_ending = 1'b1;
        @(posedge clk_core);
        #(0.1) rst_core = 1'b0;
        @(posedge clk_core);
        core_reset_ending = 1'b0;
        mode = MODE_HOLD;
        wait_idle("after core reset");

        // Accepted writes must have landed, and the reference restarts from
        // what the SRAM holds.
        survivors = 0;
        for (region_init = 0; region_init < REGIONS; region_init = region_init + 1)
            for (index_init = 0; index_init < INDICES; index_init = index_init + 1) begin
                stored_word = sram.peek(address_of(region_init, index_init));
                if (stored_word[35:28] != {region_init[3:0], index_init[3:0]})
                    fail($sformatf("core reset left %09h at %0d/%0d", stored_word, region_init, index_init));
                else begin
                    if (region_init == LIST && stored_word[27:0] < counted[index_init])
                        fail($sformatf("core reset lost accepted write %0d/%0d version %0d, SRAM has %0d",
                                       region_init, index_init, counted[index_init], stored_word[27:0]));
                    if (stored_word[27:0] > written[region_init][index_init])
                        fail($sformatf("SRAM %0d/%0d holds unwritten version %0d", region_init, index_init,
                                       stored_word[27:0]));
                    if (stored_word[27:0] == written[region_init][index_init])
                        survivors = survivors + 1;
                    written[region_init][index_init] = stored_word[27:0];
                end
            end
        for (index_init = 0; index_init < INDICES; index_init = index_init + 1)
            counted[index_init] = written[LIST][index_init];
        if (write_accepted_count != 16'd0)
            fail("core reset kept the accepted-write count");
        stall_percent = 50;
        mode = MODE_RANDOM;
        core_cycles(run_cycles);

        // Saturation
        mode = MODE_SATURATE;
        core_cycles(200);
        issued_before = sram.read_count + sram.write_count;
        started       = $realtime;
        core_cycles(2000);
        issued_after  = sram.read_count + sram.write_count;
        utilization   = (issued_after - issued_before) * SRAM_PERIOD / ($realtime - started);

        // Saturation with half of the requests writes
        mode = MODE_MIXED;
        core_cycles(200);
        issued_before = sram.read_count + sram.write_count;
        writes_before = sram.write_count;
        turns_before  = turnarounds;
        started       = $realtime;
        core_cycles(2000);
        issued_after   = sram.read_count + sram.write_count;
        mixed_accesses = (issued_after - issued_before) * SRAM_PERIOD / ($realtime - started);
        mixed_writes   = (sram.write_count - writes_before) * 1.0 / (issued_after - issued_before);
        mixed_slots    = (issued_after - issued_before + turnarounds - turns_before) * SRAM_PERIOD /
                         ($realtime - started);

        // Final drain
        #(0.1) drain_request = 1'b1;
        mode = MODE_HOLD;
        wait_idle("at the end");
        check_sram_exact("final");
        #(0.1) drain_request = 1'b0;

        // Dependent reads on an idle controller
        core_cycles(20);
        mode = MODE_CHAIN;
        cycle = 0;
        while (chain_count < 200 && cycle < 100000) begin
            @(posedge clk_core);
            cycle = cycle + 1;
        end
        mode = MODE_HOLD;
        core_cycles(100);

        sram.dump({run_dir, "/sram_dump.txt"}, address_of(LIST, 0), address_of(LIST, 0) + 20'd15);

        // ---- Report --------------------------------------------------------
        file = $fopen({run_dir, "/stats.txt"}, "w");
        $fdisplay(file, "seed %0d", seed);
        $fdisplay(file, "reads_checked %0d", reads_checked);
        $fdisplay(file, "writes_accepted %0d", writes_accepted);
        $fdisplay(file, "list_writes_counted %0d", list_counted);
        $fdisplay(file, "list_region_reads_other_ports %0d", list_reads);
        $fdisplay(file, "boundary_reads %0d", boundary_reads);
        $fdisplay(file, "newest_list_version_returned %0d", newest_returned);
        $fdisplay(file, "queue_forwards %0d", queue_forwards);
        $fdisplay(file, "turnarounds %0d", turnarounds);
        $fdisplay(file, "queue_several_matches %0d", queue_several);
        $fdisplay(file, "queue_holds %0d", queue_holds);
        $fdisplay(file, "forwards_that_changed_data %0d", forward_changes);
        $fdisplay(file, "model_hazards %0d", sram.hazard_count);
        $fdisplay(file, "model_read_to_write_turns %0d", sram.read_to_write_count);
        $fdisplay(file, "model_errors %0d", sram.error_count);
        $fdisplay(file, "first_cycle_accesses %0d", first_accesses);
        $fdisplay(file, "core_reset_survivors %0d", survivors);
        $fdisplay(file, "sram_resets %0d", resets_sram);
        $fdisplay(file, "core_resets %0d", resets_core);
        $fdisplay(file, "moderate_phase_utilization %0.3f", moderate_load);
        $fdisplay(file, "latency_moderate_avg_ns %0.1f", moderate_avg);
        $fdisplay(file, "latency_moderate_max_ns %0.1f", moderate_max);
        $fdisplay(file, "latency_dependent_min_ns %0.1f", chain_min);
        $fdisplay(file, "latency_dependent_avg_ns %0.1f", chain_count ? chain_sum / chain_count : 0.0);
        $fdisplay(file, "latency_dependent_max_ns %0.1f", chain_max);
        $fdisplay(file, "saturated_utilization %0.3f", utilization);
        $fdisplay(file, "mixed_accesses_per_cycle %0.3f", mixed_accesses);
        $fdisplay(file, "mixed_write_share %0.3f", mixed_writes);
        $fdisplay(file, "mixed_slots_per_cycle %0.3f", mixed_slots);
        $fdisplay(file, "errors %0d", errors + sram.error_count);
        $fclose(file);

        if (chain_count < 200)
            fail("dependent read chain did not finish");
        if (utilization < 0.95)
            fail($sformatf("saturated utilization %0.3f below 0.95", utilization));
        if (mixed_slots < 0.95)
            fail($sformatf("mixed saturation used %0.3f slots per cycle, below 0.95", mixed_slots));
        if (first_accesses < 2 * PORTS)
            fail($sformatf("only %0d first-cycle accesses completed", first_accesses));
        if (sram.hazard_count != 0)
            fail($sformatf("%0d reads right behind a write to their address", sram.hazard_count));
        errors = errors + sram.error_count;

        $display("reads %0d, writes %0d, list writes counted %0d, boundary reads %0d",
                 reads_checked, writes_accepted, list_counted, boundary_reads);
        $display("forwards: queue %0d, several matches %0d, model hazards %0d, queue holds %0d",
                 queue_forwards, queue_several, sram.hazard_count, queue_holds);
        $display("turnarounds %0d, read-to-write turns %0d, bus contention errors %0d",
                 turnarounds, sram.read_to_write_count, sram.contention_count);
        $display("dependent read latency %0.1f / %0.1f / %0.1f ns (min/avg/max), saturated utilization %0.3f",
                 chain_min, chain_count ? chain_sum / chain_count : 0.0, chain_max, utilization);
        $display("mixed saturation: %0.3f accesses and %0.3f slots per cycle, write share %0.3f",
                 mixed_accesses, mixed_slots, mixed_writes);
        $display("at %0.2f utilization: read latency %0.1f ns average, %0.1f ns maximum",
                 moderate_load, moderate_avg, moderate_max);
        if (errors == 0)
            $display("PASS seed %0d", seed);
        else begin
            $display("FAIL seed %0d with %0d errors", seed, errors);
            $fatal(1, "tb_sram failed");
        end
        $finish;
    end

    // ---- Response FIFO room ------------------------------------------------
    // The controller writes a response without looking at the FIFO's ready;
    // with every port inside its read limit the FIFO always has room.
    always @(posedge clk_sram)
        if (!rst_sram && (dut.rsp_write & ~dut.rsp_ready_unused) != 10'd0)
            fail($sformatf("response written into a full response FIFO, ports %03h",
                           dut.rsp_write & ~dut.rsp_ready_unused));

    // ---- Coverage probes ---------------------------------------------------
    reg read_on_pins = 1'b0;

    always @(posedge clk_sram) begin
        if (dut.write_queue.forward_hit)
            queue_forwards = queue_forwards + 1;
        if (dut.hold)
            turnarounds = turnarounds + 1;
        if (dut.pins.turnaround !== ((dut.pins.late_write && dut.pins.slot_read) ||
                                     (read_on_pins && dut.pins.slot_write)))
            fail("registered turnaround differs from an access behind one the other way");
        // The read on the pins, kept here because the controller's own copy
        // (tag1_read) is cleared by a core reset while the read still runs.
        read_on_pins <= dut.pins.slot_read && !dut.pins.turnaround;
        if (dut.write_queue.match_valid && $countones(dut.write_queue.match) > 1)
            queue_several = queue_several + 1;
        if (dut.pins.tag3_read && dut.pins.tag3_hit && dut.pins.tag3_data != dut.pins.captured)
            forward_changes = forward_changes + 1;
    end

    // ---- Write queue stalls ------------------------------------------------
    // In random traffic the queue is kept out of arbitration for random
    // windows, so counted writes wait in it and later reads of their
    // addresses can only be right through forwarding.
    integer queue_hold_left = 0;

    always @(posedge clk_sram) begin
        if (queue_hold_left > 0) begin
            queue_hold_left = queue_hold_left - 1;
            if (queue_hold_left == 0) begin
                release dut.candidates.queue_held;
                release dut.queue_urgent;
            end
        end else if (mode == MODE_RANDOM && pick(400) == 0) begin
            queue_hold_left = 20 + pick(300);
            queue_holds     = queue_holds + 1;
            force dut.candidates.queue_held     = 1'b0;
            force dut.queue_urgent   = 1'b0;
        end
    end

    // ---- Arbiter candidates ------------------------------------------------
    // The arbiter takes each candidate as base, extra and block terms, and the
    // write queue's fill flags are registered. Their sum must equal the
    // candidate as first written, from the head queues and the queue count.
    // They are sampled at the falling edge, after the stall force has settled.
    // A write alone in the queue is a candidate once the queue has held one
    // write for 15 cycles in a row, this one included.
    reg [10:0] first_candidate;
    integer    source;
    integer    lone_cycles = 0;

    always @(negedge clk_sram) begin
        lone_cycles = dut.write_queue.count == 1 ? lone_cycles + 1 : 0;
        for (source = 0; source < 10; source = source + 1)
            first_candidate[source] = dut.spare_valid[source] || dut.arrive_valid[source] ||
                                      (dut.head_valid[source] && !dut.grant[source]);
        first_candidate[8] = (dut.head_valid[8] && !((dut.grant[8] && dut.available[8]) || dut.list_load)) ?
                                 !dut.list_is_write :
                             dut.spare_valid[8] ? !dut.spare_word[8][56] :
                                                  dut.arrive_valid[8] && !dut.arrive_word[8][56];
        first_candidate[10] = dut.write_queue.count > 1 ||
                              (dut.write_queue.count == 1 && lone_cycles >= 15 &&
                               !dut.write_queue.head_pop);
        if (queue_hold_left > 0)
            first_candidate[10] = 1'b0;
        if (!rst_sram && dut.arbiter.candidate !== first_candidate)
            fail($sformatf("arbiter candidates %03h differ from %03h", dut.arbiter.candidate, first_candidate));
        if (!rst_sram && queue_hold_left == 0 && dut.queue_urgent !== (dut.write_queue.count >= 2))
            fail("registered urgent flag differs from the queue count");
    end

    // ---- Time limit --------------------------------------------------------
    initial begin
        #(50_000_000.0);
        $display("FAIL time limit");
        $fatal(1, "tb_sram time limit");
    end

endmodule
