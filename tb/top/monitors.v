// ============================================================================
// monitors.v
// Dispatch order, SRAM traffic, trace and reset monitors
// ============================================================================

`timescale 1ns/1ps

`include "probes.vh"

module monitors #(
    parameter integer MAX_EDITS = 1 << 21,
    parameter integer MAX_FAR   = 256
) ();

    integer failures;
    initial failures = 0;

    task fail;
        input [8*120-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 40)
                $display("FAIL monitor %0t: %0s", $time, message);
        end
    endtask

    reg  [8*1024-1:0] input_dir;
    reg  [8*1024-1:0] output_dir;
    integer           edit_total;
    integer           header_total;
    reg  [7:0]        edit_kind [0:MAX_EDITS-1];
    integer           order_file;

    initial begin
        if (!$value$plusargs("input=%s", input_dir))
            input_dir = ".";
        if (!$value$plusargs("out=%s", output_dir))
            output_dir = ".";
        if (!$value$plusargs("edits=%d", edit_total))
            edit_total = 0;
        if (!$value$plusargs("headers=%d", header_total))
            header_total = 0;
        if (edit_total > MAX_EDITS) begin
            fail("more edits than the testbench holds");
            edit_total = MAX_EDITS;
        end
        if (edit_total > 0)
            $readmemh({input_dir, "/edits.mem"}, edit_kind, 0, edit_total - 1);
        order_file = $fopen({output_dir, "/order.txt"}, "w");
        if (order_file == 0)
            fail("cannot write order.txt");
    end

    wire clk_core = `CLK_CORE;
    wire rst_core = `RST_CORE;

    // ---- Dispatch order -----------------------------------------------------------
    // Every item handshake at the parser is one line of order.txt. Header items
    // are also compared with the header that the generator sent.
    integer    items_seen;
    integer    headers_seen;
    integer    edits_seen;
    real       first_item_time;
    real       last_header_time;
    reg [31:0] word0, word1, word2, word3;

    initial begin
        items_seen       = 0;
        headers_seen     = 0;
        edits_seen       = 0;
        first_item_time  = 0.0;
        last_header_time = 0.0;
    end

`ifndef NETLIST
    always @(posedge clk_core) begin
        if (!rst_core && `ITEM_VALID === 1'b1 && `ITEM_READY === 1'b1) begin
            if (`ITEM_SEQ !== items_seen[15:0])
                fail("parser sequence number out of step");
            if (`ITEM_KIND == 3'd0) begin
                $fdisplay(order_file, "%08x H %08x", items_seen, `ITEM_HEADER);
                if (`ITEM_HEADER !== headers_seen)
                    fail("parser header number out of step");
                if (`ITEM_HEADER < header_total) begin
                    word0 = tb_top.u_far.header_word(`ITEM_HEADER, 0);
                    word1 = tb_top.u_far.header_word(`ITEM_HEADER, 1);
                    word2 = tb_top.u_far.header_word(`ITEM_HEADER, 2);
                    word3 = tb_top.u_far.header_word(`ITEM_HEADER, 3);
                    if (`ITEM_TYPE !== word0[31:24] || `ITEM_HANDLER !== word0[15:0] ||
                        `ITEM_MATCH !== word1[23:0] || `ITEM_SOURCE !== word2[31:16] ||
                        `ITEM_LENGTH !== word2[15:0] || `ITEM_OFFSET !== word3) begin
                        $display("FAIL monitor %0t: header %0d fields at the parser differ from headers.hex",
                                 $time, `ITEM_HEADER);
                        failures = failures + 1;
                    end
                end else begin
                    fail("parser dispatched a header beyond the case");
                end
                if (headers_seen == 0)
                    first_item_time = $realtime;
                last_header_time = $realtime;
                headers_seen = headers_seen + 1;
            end else begin
                $fdisplay(order_file, "%08x E %08x", items_seen, edits_seen);
                if (edits_seen >= edit_total)
                    fail("parser dispatched an edit beyond the case");
                else if (`ITEM_KIND !== edit_kind[edits_seen][2:0])
                    fail("edit kind at the parser differs from host.txt");
                edits_seen = edits_seen + 1;
            end
            items_seen = items_seen + 1;
        end
    end
`endif

    // ---- SRAM traffic and read latency ----------------------------------------------------
    // Reads are answered in request order on each port, so a ring of request
    // times per engine port gives the latency of every response.
    localparam integer LAT_RING = 64;

    real    request_time [0:8*LAT_RING-1];
    integer issued   [0:9];
    integer answered [0:9];
    integer sram_reads;
    integer sram_writes;
    integer host_words;
    integer latency_count;
    real    latency_sum;
    real    latency_max;
    integer port;

    initial begin
        sram_reads    = 0;
        sram_writes   = 0;
        host_words    = 0;
        latency_count = 0;
        latency_sum   = 0.0;
        latency_max   = 0.0;
        for (port = 0; port < 10; port = port + 1) begin
            issued[port]   = 0;
            answered[port] = 0;
        end
    end

`ifndef NETLIST
    wire [9:0] req_valid = `SRAM_REQ_VALID;
    wire [9:0] req_ready = `SRAM_REQ_READY;
    wire [9:0] req_write = `SRAM_REQ_WRITE;
    wire [9:0] rsp_valid = `SRAM_RSP_VALID;

    always @(posedge clk_core) begin
        for (port = 0; port < 10; port = port + 1) begin
            if (!rst_core && req_valid[port] === 1'b1 && req_ready[port] === 1'b1) begin
                if (`SRAM_DRAIN === 1'b1)
                    fail("SRAM request taken during an sram drain or reset");
                if (port == 9)
                    host_words = host_words + 1;
                else if (req_write[port])
                    sram_writes = sram_writes + 1;
                else
                    sram_reads = sram_reads + 1;
                if (port < 8 && !req_write[port]) begin
                    request_time[LAT_RING * port + issued[port] % LAT_RING] = $realtime;
                    issued[port] = issued[port] + 1;
                end
            end
            if (!rst_core && port < 8 && rsp_valid[port] === 1'b1) begin
                if (answered[port] >= issued[port]) begin
                    fail("SRAM response without a request");
                end else begin
                    latency_sum   = latency_sum + $realtime -
                                    request_time[LAT_RING * port + answered[port] % LAT_RING];
                    if ($realtime - request_time[LAT_RING * port + answered[port] % LAT_RING] > latency_max)
                        latency_max = $realtime - request_time[LAT_RING * port + answered[port] % LAT_RING];
                    latency_count = latency_count + 1;
                    answered[port] = answered[port] + 1;
                end
            end
        end
        if (rst_core)
            for (port = 0; port < 10; port = port + 1)
                answered[port] = issued[port];
    end
`endif

    // ---- Response FIFO room ---------------------------------------------------------------
    // The controller writes a response into its port's FIFO without looking at
    // the FIFO's ready, because no port has more reads outstanding than the FIFO
    // holds. A response written into a FIFO without room would be lost.
`ifndef NETLIST
    wire       clk_sram  = `CLK_SRAM;
    wire [9:0] rsp_write = `SRAM_RSP_WRITE;
    wire [9:0] rsp_room  = `SRAM_RSP_ROOM;

    always @(posedge clk_sram)
        if (`RST_SRAM !== 1'b1 && (rsp_write & ~rsp_room) != 10'd0)
            fail("SRAM response written into a response FIFO without room");
`endif

    // ---- Trace records on their way into the host bridge ----------------------------------
    // Resume and repeat records are counted here, so the counts cover the
    // whole run and not only the trace buffer. A resumed walk's time is taken
    // from its resume record to its decision record.
    integer    decisions;
    integer    retries;
    integer    resumes;
    integer    repeats;
    integer    resume_done;
    real       resume_sum;
    real       resume_max;
    real       resume_start [0:65535];
    reg        resume_open  [0:65535];
    reg [63:0] record;
    integer    slot;

    initial begin
        decisions   = 0;
        retries     = 0;
        resumes     = 0;
        repeats     = 0;
        resume_done = 0;
        resume_sum  = 0.0;
        resume_max  = 0.0;
        for (slot = 0; slot < 65536; slot = slot + 1)
            resume_open[slot] = 1'b0;
    end

`ifndef NETLIST
    always @(posedge clk_core) begin
        if (!rst_core && `TRACE_VALID === 1'b1) begin
            record = `TRACE_DATA;
            case (record[63:61])
                3'd0: begin
                    decisions = decisions + 1;
                    if (resume_open[record[15:0]]) begin
                        resume_open[record[15:0]] = 1'b0;
                        resume_sum  = resume_sum + $realtime - resume_start[record[15:0]];
                        if ($realtime - resume_start[record[15:0]] > resume_max)
                            resume_max = $realtime - resume_start[record[15:0]];
                        resume_done = resume_done + 1;
                    end
                end
                3'd2: retries = retries + 1;
                3'd3: begin
                    resumes = resumes + 1;
                    resume_open[record[15:0]]  = 1'b1;
                    resume_start[record[15:0]] = $realtime;
                end
                3'd4: repeats = repeats + 1;
                default: ;
            endcase
        end
    end
`endif

    // ---- Bridge occupancy -----------------------------------------------------------------
    integer    bridge_max;
    reg [31:0] bridge_used;

    initial bridge_max = 0;

`ifndef NETLIST
    always @(posedge clk_core)
        if (!rst_core) begin
            bridge_used = `ACCEPTED_COUNT - (`HEADER_CREDIT - 32'd512);
            if (bridge_used <= 512 && bridge_used > bridge_max)
                bridge_max = bridge_used;
        end
`endif

    // ---- Ports during resets ---------------------------------------------------------------
    // No event may enter the egress bridge while its tx end is held in reset.
    reg [3:0] tx_reset_seen;

    initial tx_reset_seen = 4'd0;

`ifndef NETLIST
    always @(posedge clk_core) begin
        tx_reset_seen <= {tx_reset_seen[2:0], `RST_TX === 1'b1};
        if (!rst_core && &tx_reset_seen[3:2] && `EVENT_VALID === 1'b1 && `EVENT_READY === 1'b1)
            fail("event taken by the egress bridge while the tx domain is in reset");
    end
`endif

    // ---- First access after each domain reset ---------------------------------------------
    // For every release of a domain reset after power-on, the time to the first
    // transfer at that domain's port is recorded, and whether a request was
    // already waiting when the reset ended. Ports: rx the first header accepted,
    // tx the event port of the egress bridge, sram any controller port, usb a
    // byte taken from the FIFO chip, core an item at the parser.
    reg  [4:0]  reset_now;
    reg  [4:0]  reset_last;
    reg  [4:0]  reset_open;
    reg  [4:0]  reset_waiting;
    reg  [4:0]  access_now;
    reg  [4:0]  request_now;
    integer     releases     [0:4];
    real        release_at   [0:4];
    real        first_access [0:4];
    reg  [31:0] accepted_last;
    integer     usb_bytes_last;
    integer     domain;
    integer     rx_reset_clocks;

    initial begin
        reset_last     = 5'h1F;
        reset_open     = 5'd0;
        reset_waiting  = 5'd0;
        accepted_last  = 32'd0;
        usb_bytes_last = 0;
        rx_reset_clocks = 0;
        for (domain = 0; domain < 5; domain = domain + 1) begin
            releases[domain]     = -1;
            release_at[domain]   = 0.0;
            first_access[domain] = -1.0;
        end
    end

`ifndef NETLIST
    always @(posedge clk_core) begin
        reset_now   = {`RST_CORE === 1'b1, `RST_USB === 1'b1, `RST_SRAM === 1'b1,
                       `RST_TX === 1'b1, `RST_RX === 1'b1};
        access_now  = {`ITEM_VALID === 1'b1 && `ITEM_READY === 1'b1,
                       tb_top.u_usb.bytes_to_device != usb_bytes_last,
                       |(req_valid & req_ready),
                       `EVENT_VALID === 1'b1 && `EVENT_READY === 1'b1,
                       `ACCEPTED_COUNT != accepted_last};
        request_now = {`ITEM_VALID === 1'b1, tb_top.usb_rxf_n === 1'b0, |req_valid,
                       `EVENT_VALID === 1'b1, 1'b1};
        for (domain = 0; domain < 5; domain = domain + 1) begin
            if (reset_last[domain] && !reset_now[domain]) begin
                releases[domain]      = releases[domain] + 1;
                release_at[domain]    = $realtime;
                reset_open[domain]    = releases[domain] > 0;
                reset_waiting[domain] = request_now[domain];
            end
            if (reset_open[domain] && access_now[domain]) begin
                reset_open[domain]   = 1'b0;
                first_access[domain] = $realtime - release_at[domain];
            end
        end

        // No port takes a transfer while the logic behind it is in reset. A
        // header committed in the rx clock before the reset reaches the core
        // count through the pointer crossing up to 4 core clocks later.
        if (reset_now[4] && access_now[4])
            fail("parser item taken while the core is in reset");
        rx_reset_clocks = reset_now[0] ? rx_reset_clocks + 1 : 0;
        if (reset_now[0] && !reset_now[4] && `ACCEPTED_COUNT != accepted_last) begin
            $display("monitor: %0t: accepted count %0d -> %0d in core clock %0d of an rx reset",
                     $time, accepted_last, `ACCEPTED_COUNT, rx_reset_clocks);
            if (`ACCEPTED_COUNT - accepted_last < 32'h80000000 && rx_reset_clocks > 4)
                fail("header accepted while the rx domain is in reset");
        end

        reset_last     = reset_now;
        accepted_last  = `ACCEPTED_COUNT;
        usb_bytes_last = tb_top.u_usb.bytes_to_device;
    end
`endif

    // ---- Unknown values after reset ----------------------------------------------------------
    // Output pins are checked once their domain has left reset for the first
    // time, and the monitored handshakes once the core has.
    reg core_up;
    reg tx_up;
    reg sram_up;
    reg usb_up;

    initial begin
        core_up = 1'b0;
        tx_up   = 1'b0;
        sram_up = 1'b0;
        usb_up  = 1'b0;
    end

    always @(posedge clk_core) begin
        if (`RST_CORE === 1'b0) core_up <= 1'b1;
        if (`RST_TX   === 1'b0) tx_up   <= 1'b1;
        if (`RST_SRAM === 1'b0) sram_up <= 1'b1;
        if (`RST_USB  === 1'b0) usb_up  <= 1'b1;

        if (tx_up && ^{tb_top.tx_data_p, tb_top.tx_clk_p} === 1'bx)
            fail("unknown value on an egress pin");
        if (sram_up && ^{tb_top.sram_addr, tb_top.sram_clk, tb_top.sram_we_n, tb_top.sram_ce_n,
                         tb_top.sram_adv_ld} === 1'bx)
            fail("unknown value on an SRAM control pin");
        if (usb_up && ^{tb_top.usb_rd_n, tb_top.usb_wr_n, tb_top.usb_oe_n, tb_top.usb_siwu_n} === 1'bx)
            fail("unknown value on a USB control pin");
        if (core_up && ^tb_top.status_led === 1'bx)
            fail("unknown value on a status LED");
`ifndef NETLIST
        if (core_up && !rst_core &&
            ^{`ITEM_VALID, `ITEM_READY, req_valid, req_ready, rsp_valid, `TRACE_VALID,
              `EVENT_VALID, `EVENT_READY} === 1'bx)
            fail("unknown value on a monitored handshake");
`endif
    end

    // ---- Walk hold hook (far.txt hold_walk) ------------------------------------------------
    // A held walk has the SRAM port of its engine closed from the cycle the
    // engine takes the item, which delays its first read and no other.
    integer     hold_count;
    reg         hold_by_seq [0:MAX_FAR-1];
    integer     hold_header [0:MAX_FAR-1];
    integer     port_hold_count;
    integer     port_hold_port   [0:MAX_FAR-1];
    integer     port_hold_seq    [0:MAX_FAR-1];
    integer     port_hold_clocks [0:MAX_FAR-1];
    integer     hold_clocks [0:MAX_FAR-1];
    integer     holds_applied;
    reg  [63:0] far_mem [0:4*MAX_FAR-1];
    integer     far_count;
    integer     record_index;
    reg  [31:0] seq_header [0:65535];

    initial begin
        hold_count      = 0;
        port_hold_count = 0;
        holds_applied   = 0;
        if (!$value$plusargs("far_records=%d", far_count))
            far_count = 0;
        if (far_count > MAX_FAR)
            far_count = MAX_FAR;
        if (far_count > 0)
            $readmemh({input_dir, "/far.mem"}, far_mem, 0, 4 * far_count - 1);
        for (record_index = 0; record_index < far_count; record_index = record_index + 1)
            if (far_mem[4*record_index] == 11 || far_mem[4*record_index] == 15) begin
                hold_by_seq[hold_count] = far_mem[4*record_index] == 15;
                hold_header[hold_count] = far_mem[4*record_index+1];
                hold_clocks[hold_count] = far_mem[4*record_index+2];
                hold_count = hold_count + 1;
            end else if (far_mem[4*record_index] == 16) begin
                port_hold_port[port_hold_count]   = far_mem[4*record_index+1];
                port_hold_seq[port_hold_count]    = far_mem[4*record_index+2];
                port_hold_clocks[port_hold_count] = far_mem[4*record_index+3];
                port_hold_count = port_hold_count + 1;
            end
    end

`ifndef NETLIST
    always @(posedge clk_core)
        if (!rst_core && `ITEM_VALID === 1'b1 && `ITEM_READY === 1'b1)
            seq_header[`ITEM_SEQ] <= (`ITEM_KIND == 3'd0) ? `ITEM_HEADER : 32'hFFFFFFFF;

`endif

`ifdef ENGINE_PROBES
    reg hold_done [0:MAX_FAR-1];

    initial
        for (record_index = 0; record_index < MAX_FAR; record_index = record_index + 1)
            hold_done[record_index] = 1'b0;

    genvar engine;
    generate
        for (engine = 0; engine < 8; engine = engine + 1) begin : holds
            integer    h;
            integer    length;
            reg [31:0] header;
            // A new item reaches its engine in the cycle it leaves the parser.
            always @(posedge clk_core) begin
                length = 0;
                if (`ITEM_VALID === 1'b1 && `ITEM_READY === 1'b1 && `ITEM_SEQ == `ENGINE_SEQ(engine))
                    header = (`ITEM_KIND == 3'd0) ? `ITEM_HEADER : 32'hFFFFFFFF;
                else
                    header = seq_header[`ENGINE_SEQ(engine)];
                if (!rst_core && `ENGINE_START(engine))
                    for (h = 0; h < hold_count; h = h + 1)
                        if (!hold_done[h] && (hold_by_seq[h] ? `ENGINE_SEQ(engine) == hold_header[h]
                                                             : header == hold_header[h])) begin
                            hold_done[h] = 1'b1;
                            length = hold_clocks[h];
                        end
                if (length > 0) begin
                    holds_applied = holds_applied + 1;
                    $display("monitor: %0t: walk of item %0d (header %0d) held on engine %0d for %0d clocks",
                             $time, `ENGINE_SEQ(engine), $signed(header), engine, length);
                    force `SRAM_HOLD_VALID(engine) = 1'b0;
                    force `SRAM_HOLD_READY(engine) = 1'b0;
                    repeat (length) @(posedge clk_core);
                    release `SRAM_HOLD_VALID(engine);
                    release `SRAM_HOLD_READY(engine);
                end
            end
        end
    endgenerate

    // A held SRAM port has its request and ready nets forced low from the
    // cycle that the named item leaves the parser.
    genvar held_port;
    generate
        for (held_port = 0; held_port < 9; held_port = held_port + 1) begin : port_holds
            integer h;
            integer length;
            always @(posedge clk_core) begin
                length = 0;
                if (!rst_core && `ITEM_VALID === 1'b1 && `ITEM_READY === 1'b1)
                    for (h = 0; h < port_hold_count; h = h + 1)
                        if (port_hold_port[h] == held_port && port_hold_seq[h] == `ITEM_SEQ)
                            length = port_hold_clocks[h];
                if (length > 0) begin
                    holds_applied = holds_applied + 1;
                    $display("monitor: %0t: SRAM port %0d held for %0d clocks from item %0d",
                             $time, held_port, length, `ITEM_SEQ);
                    force `SRAM_PORT_VALID(held_port) = 1'b0;
                    force `SRAM_PORT_READY(held_port) = 1'b0;
                    repeat (length) @(posedge clk_core);
                    release `SRAM_PORT_VALID(held_port);
                    release `SRAM_PORT_READY(held_port);
                end
            end
        end
    endgenerate
`endif

    // ---- Repair state monitor (+state_monitor=<period ns>) --------------------------------
    // Off unless the plusarg is given. Each repair at the head is counted by
    // outcome and reason, the first 40 are printed in full, and each period
    // prints one line of sequencer and parser state.
    integer     state_period;
    integer     repair_printed;
    integer     repair_claimed;
    integer     repair_resumes;
    integer     repair_reason [0:7];
    integer     state_events;
    integer     reason_index;

    initial begin
        if (!$value$plusargs("state_monitor=%d", state_period))
            state_period = 0;
        repair_printed = 0;
        repair_claimed = 0;
        repair_resumes = 0;
        state_events   = 0;
        for (reason_index = 0; reason_index < 8; reason_index = reason_index + 1)
            repair_reason[reason_index] = 0;
    end

`ifdef ENGINE_PROBES
    always @(posedge clk_core)
        if (state_period > 0 && !rst_core && `SEQUENCER.do_repair === 1'b1) begin
            if (`SEQUENCER.outcome == 2'd1)
                repair_resumes = repair_resumes + 1;
            else
                repair_reason[`SEQUENCER.repeat_reason[2:0]] =
                    repair_reason[`SEQUENCER.repeat_reason[2:0]] + 1;
            if (`SEQUENCER.head_claimed)
                repair_claimed = repair_claimed + 1;
            if (repair_printed < 40) begin
                repair_printed = repair_printed + 1;
                $display("monitor: %0t: %0s of item %0d (header %0d), reason %0d, hit %0d entry %05x pred %05x, claim held %0d, skip uncovered %0d, claims %04x, in flight %0d",
                         $time, `SEQUENCER.outcome == 2'd1 ? "resume" : "repeat",
                         `SEQUENCER.commit_count, $signed(seq_header[`SEQUENCER.commit_count]),
                         `SEQUENCER.repeat_reason, `SEQUENCER.head_hit, `SEQUENCER.head_hit_entry,
                         `SEQUENCER.head_pred, `SEQUENCER.head_claimed, `SEQUENCER.skip_fail,
                         `SEQUENCER.claim_valid,
                         (`PARSER.next_seq - `SEQUENCER.commit_count) & 16'hffff);
            end

            // Stale check terms and log of the first four
            if (repair_printed <= 4) begin
                $display("monitor:   start %0d, same %04x, link %04x, unlink of hit %04x (elsewhere %04x), unlink of pred %04x, row %04x, walk next %05x follow %05x count %0d",
                         `SEQUENCER.load_commit, `SEQUENCER.same, `SEQUENCER.link_known,
                         `SEQUENCER.removed_hit, `SEQUENCER.removed_hit_elsewhere,
                         `SEQUENCER.removed_pred, `SEQUENCER.wrote_row, `SEQUENCER.head_next,
                         `SEQUENCER.head_follow, `SEQUENCER.head_count);
                for (reason_index = 0; reason_index < 16; reason_index = reason_index + 1)
                    if (`SEQUENCER.log_valid[reason_index])
                        $display("monitor:   record %0d: change %0d handler %0d entry %05x writer %05x value %05x commit %0d honoured %0d",
                                 reason_index, `SEQUENCER.log_change[reason_index],
                                 `SEQUENCER.log_handler[reason_index], `SEQUENCER.log_entry[reason_index],
                                 `SEQUENCER.log_writer[reason_index], `SEQUENCER.log_value[reason_index],
                                 `SEQUENCER.log_commit[reason_index], `SEQUENCER.log_honoured[reason_index]);
            end
        end

    initial begin : state_lines
        wait (state_period > 0);
        forever begin
            #(state_period * 1.0);
            $display("monitor: %0t: %0d events (+%0d), resumes %0d, repeats by reason claim %0d pred %0d hit %0d list %0d tail %0d uncovered %0d limit %0d, repairs holding a claim %0d, repair state %0d, claims %04x, committed claims %02x, reuse hold cycles %0d, free table overflow %0d, parser hold %0d, headers less edits dispatched %0d",
                     $time, tb_top.u_far.events_received, tb_top.u_far.events_received - state_events,
                     repair_resumes, repair_reason[7], repair_reason[5], repair_reason[4],
                     repair_reason[3], repair_reason[6], repair_reason[1], repair_reason[2],
                     repair_claimed, `SEQUENCER.repair_state, `SEQUENCER.claim_valid,
                     `SEQUENCER.recent_valid, `PARSER.reuse_hold_cycles,
                     `PARSER.free_table_overflow, `PARSER.held,
                     headers_seen - edits_seen);
            state_events = tb_top.u_far.events_received;
        end
    end
`endif

    // ---- Second phase after a core reset --------------------------------------------------
    // Called once the core is held in reset, before any item of the new phase.
    task begin_phase;
        input [8*1024-1:0] phase_input;
        input [8*1024-1:0] phase_output;
        input integer      phase_edits;
        input integer      phase_headers;
        begin
            $fclose(order_file);
            order_file = $fopen({phase_output, "/order.txt"}, "w");
            if (order_file == 0)
                fail("cannot write the order.txt of the second phase");
            edit_total   = phase_edits;
            header_total = phase_headers;
            if (edit_total > 0)
                $readmemh({phase_input, "/edits.mem"}, edit_kind, 0, edit_total - 1);
            items_seen   = 0;
            headers_seen = 0;
            edits_seen   = 0;
            hold_count   = 0;
        end
    endtask

    // ---- Summary ----------------------------------------------------------------------------
    // ---- Steady window -----------------------------------------------------------------
    // +window_first and +window_last name two event counts at the far end.
    // Rates, SRAM words, USB load, walk repairs and the occupancy of the
    // parser and the sequencer are taken between the two.
    integer window_first;
    integer window_last;
    reg     in_window;
    real    window_start;
    real    window_end;
    real    bucket_start;
    integer bucket_events;
    real    bucket_min;
    integer buckets;
    integer window_cycles;
    integer parser_busy;
    integer sequencer_busy;
    integer commit_busy;
    // Why the parser's item waits: reorder buffer full, no idle engine, repair
    integer stall_slots;
    integer stall_engine;
    integer stall_repair;
    integer parser_starved;
    integer engines_busy_sum;
    integer rob_fill_sum;
    real    mark_words      [0:1];
    real    mark_usb        [0:1];
    integer mark_items      [0:1];
    integer mark_resumes    [0:1];
    integer mark_repeats    [0:1];
    integer mark_retries    [0:1];

    initial begin
        if (!$value$plusargs("window_first=%d", window_first))
            window_first = -1;
        if (!$value$plusargs("window_last=%d", window_last))
            window_last = -1;
        in_window      = 1'b0;
        window_start   = 0.0;
        window_end     = 0.0;
        bucket_start   = 0.0;
        bucket_events  = 0;
        bucket_min     = -1.0;
        buckets        = 0;
        window_cycles  = 0;
        parser_busy    = 0;
        sequencer_busy = 0;
        commit_busy    = 0;
        stall_slots    = 0;
        stall_engine   = 0;
        stall_repair   = 0;
        parser_starved = 0;
        engines_busy_sum = 0;
        rob_fill_sum   = 0;
    end

    // SRAM pin cycles in the window: accesses on the pins and the dead cycles of
    // the bus turnaround, whose sum must stay inside the sram clock.
`ifndef NETLIST
    integer sram_cycles;
    integer sram_accesses;
    integer sram_dead;

    initial begin
        sram_cycles   = 0;
        sram_accesses = 0;
        sram_dead     = 0;
    end

    always @(posedge clk_sram)
        if (in_window) begin
            sram_cycles = sram_cycles + 1;
            if (tb_top.sram_ce_n === 1'b0)
                sram_accesses = sram_accesses + 1;
            if (`SRAM_CTRL.hold === 1'b1)
                sram_dead = sram_dead + 1;
        end
`endif

    // Engine reads whose data is dropped, by the reason that dropped them: a
    // cancelled early read (a skip of the entry whose word 1 left early, or a
    // hit or a skip at a hit, which make the next entry's early word 1 useless)
    // and a read ahead of a wait that no skip took over.
`ifdef ENGINE_PROBES
    integer dropped_cancel   [0:7];
    integer dropped_ahead    [0:7];
    integer cancels_skip     [0:7];
    integer cancels_hit      [0:7];
    integer cancels_hit_skip [0:7];

    genvar probe_engine;
    generate
        for (probe_engine = 0; probe_engine < 8; probe_engine = probe_engine + 1) begin : g_drop
            initial begin
                dropped_cancel[probe_engine]   = 0;
                dropped_ahead[probe_engine]    = 0;
                cancels_skip[probe_engine]     = 0;
                cancels_hit[probe_engine]      = 0;
                cancels_hit_skip[probe_engine] = 0;
            end
            always @(posedge clk_core)
                if (in_window) begin
                    if (`ENGINE(probe_engine).rsp_valid && `ENGINE(probe_engine).head_kind == 2'd1)
                        dropped_cancel[probe_engine] = dropped_cancel[probe_engine] + 1;
                    if (`ENGINE(probe_engine).rsp_valid && `ENGINE(probe_engine).head_kind == 2'd3)
                        dropped_ahead[probe_engine] = dropped_ahead[probe_engine] + 1;
                    if (`ENGINE(probe_engine).cancel_word1)
                        cancels_skip[probe_engine] = cancels_skip[probe_engine] + 1;
                    if (`ENGINE(probe_engine).cancel_follow && `ENGINE(probe_engine).entry_found)
                        cancels_hit[probe_engine] = cancels_hit[probe_engine] + 1;
                    if (`ENGINE(probe_engine).cancel_follow && `ENGINE(probe_engine).hit_skip)
                        cancels_hit_skip[probe_engine] = cancels_hit_skip[probe_engine] + 1;
                end
        end
    endgenerate

    function integer engine_sum;
        input integer which;
        integer e;
        begin
            engine_sum = 0;
            for (e = 0; e < 8; e = e + 1)
                case (which)
                    0: engine_sum = engine_sum + dropped_cancel[e];
                    1: engine_sum = engine_sum + dropped_ahead[e];
                    2: engine_sum = engine_sum + cancels_skip[e];
                    3: engine_sum = engine_sum + cancels_hit[e];
                    default: engine_sum = engine_sum + cancels_hit_skip[e];
                endcase
        end
    endfunction
`endif

    task window_mark;
        input integer which;
        begin
            mark_words[which]   = sram_reads + sram_writes;
            mark_usb[which]     = tb_top.u_usb.bytes_to_device;
            mark_items[which]   = items_seen;
            mark_resumes[which] = resumes;
            mark_repeats[which] = repeats;
            mark_retries[which] = retries;
        end
    endtask

    // Whole milliseconds of the window give the lowest rate inside it, which
    // shows a stall that the window average would hide.
    always @(tb_top.u_far.events_received) begin
        if (in_window) begin
            while ($realtime >= bucket_start + 1.0e6) begin
                if (bucket_min < 0.0 || bucket_events * 1.0e3 < bucket_min)
                    bucket_min = bucket_events * 1.0e3;
                buckets       = buckets + 1;
                bucket_events = 0;
                bucket_start  = bucket_start + 1.0e6;
            end
            bucket_events = bucket_events + 1;
        end
        if (tb_top.phase == 0 && tb_top.u_far.events_received == window_first) begin
            in_window    = 1'b1;
            window_start = $realtime;
            bucket_start = $realtime;
            window_mark(0);
        end
        if (tb_top.phase == 0 && tb_top.u_far.events_received == window_last && in_window) begin
            in_window  = 1'b0;
            window_end = $realtime;
            window_mark(1);
        end
    end

`ifdef ENGINE_PROBES
    always @(posedge clk_core)
        if (in_window) begin
            window_cycles = window_cycles + 1;
            if (`PARSER_STATE != 0 || `ITEM_VALID)
                parser_busy = parser_busy + 1;
            if (items_seen != decisions)
                sequencer_busy = sequencer_busy + 1;
            if (`COMMIT_VALID)
                commit_busy = commit_busy + 1;
            if (`SEQUENCER.item_valid && !`SEQUENCER.item_ready) begin
                if (!`SEQUENCER.item_slot_free)
                    stall_slots = stall_slots + 1;
                else if (`SEQUENCER.repair_state != 0)
                    stall_repair = stall_repair + 1;
                else
                    stall_engine = stall_engine + 1;
            end
            if (`PARSER_STATE == 0 && !`ITEM_VALID && !`PARSER.hdr_available)
                parser_starved = parser_starved + 1;
            engines_busy_sum = engines_busy_sum + 8 - $countones(`SEQUENCER.engine_idle);
            rob_fill_sum = rob_fill_sum + ((`PARSER.next_seq - `SEQUENCER.commit_count) & 16'hffff);
        end
`endif

    task window_summary;
        input integer handle;
        integer events;
        integer items;
        real    span;
        begin
            if (window_first >= 0) begin
                $fdisplay(handle, "window_first_event %0d", window_first);
                $fdisplay(handle, "window_last_event %0d", window_last);
            end
            if (window_end > window_start) begin
                events = window_last - window_first;
                items  = mark_items[1] - mark_items[0];
                span   = window_end - window_start;
                $fdisplay(handle, "window_ns %0.0f", span);
                $fdisplay(handle, "window_rate_per_s %0.0f", events * 1.0e9 / span);
                if (buckets > 0)
                    $fdisplay(handle, "window_min_rate_1ms_per_s %0.0f", bucket_min);
                $fdisplay(handle, "window_sram_words_per_header %0.2f",
                          (mark_words[1] - mark_words[0]) / events);
                $fdisplay(handle, "window_usb_bytes_per_s %0.0f",
                          (mark_usb[1] - mark_usb[0]) * 1.0e9 / span);
                $fdisplay(handle, "window_resume_share %0.4f",
                          (mark_resumes[1] - mark_resumes[0]) * 1.0 / events);
                $fdisplay(handle, "window_repeat_share %0.4f",
                          (mark_repeats[1] - mark_repeats[0]) * 1.0 / events);
                $fdisplay(handle, "window_retries %0d", mark_retries[1] - mark_retries[0]);
                $fdisplay(handle, "window_items %0d", items);
`ifndef NETLIST
                if (sram_cycles > 0) begin
                    $fdisplay(handle, "window_sram_access_share %0.4f", sram_accesses * 1.0 / sram_cycles);
                    $fdisplay(handle, "window_sram_dead_share %0.4f", sram_dead * 1.0 / sram_cycles);
                    $fdisplay(handle, "window_sram_dead_per_header %0.2f", sram_dead * 1.0 / events);
                end
`endif
`ifdef ENGINE_PROBES
                if (window_cycles > 0) begin
                    $fdisplay(handle, "window_core_cycles_per_item %0.2f", window_cycles * 1.0 / items);
                    $fdisplay(handle, "window_parser_busy_share %0.4f", parser_busy * 1.0 / window_cycles);
                    $fdisplay(handle, "window_sequencer_busy_share %0.4f", sequencer_busy * 1.0 / window_cycles);
                    $fdisplay(handle, "window_commit_busy_share %0.4f", commit_busy * 1.0 / window_cycles);
                    $fdisplay(handle, "window_stall_slots_share %0.4f", stall_slots * 1.0 / window_cycles);
                    $fdisplay(handle, "window_stall_engine_share %0.4f", stall_engine * 1.0 / window_cycles);
                    $fdisplay(handle, "window_stall_repair_share %0.4f", stall_repair * 1.0 / window_cycles);
                    $fdisplay(handle, "window_parser_starved_share %0.4f", parser_starved * 1.0 / window_cycles);
                    $fdisplay(handle, "window_engines_busy_mean %0.2f", engines_busy_sum * 1.0 / window_cycles);
                    $fdisplay(handle, "window_items_in_flight_mean %0.2f", rob_fill_sum * 1.0 / window_cycles);
                    $fdisplay(handle, "window_dropped_cancelled_per_header %0.3f", engine_sum(0) * 1.0 / events);
                    $fdisplay(handle, "window_dropped_ahead_per_header %0.3f", engine_sum(1) * 1.0 / events);
                    $fdisplay(handle, "window_cancels_skip_per_header %0.3f", engine_sum(2) * 1.0 / events);
                    $fdisplay(handle, "window_cancels_hit_per_header %0.3f", engine_sum(3) * 1.0 / events);
                    $fdisplay(handle, "window_cancels_hit_skip_per_header %0.3f", engine_sum(4) * 1.0 / events);
                end
`endif
            end
        end
    endtask

    task summary;
        input integer handle;
        real words;
        begin
            words = sram_reads + sram_writes;
            $fdisplay(handle, "items %0d", items_seen);
            $fdisplay(handle, "headers_dispatched %0d", headers_seen);
            $fdisplay(handle, "edits_dispatched %0d", edits_seen);
            if (headers_seen > 1 && last_header_time > first_item_time)
                $fdisplay(handle, "dispatch_rate_per_s %0.0f",
                          (headers_seen - 1) * 1.0e9 / (last_header_time - first_item_time));
            $fdisplay(handle, "sram_reads %0d", sram_reads);
            $fdisplay(handle, "sram_writes %0d", sram_writes);
            $fdisplay(handle, "sram_host_words %0d", host_words);
            if (headers_seen > 0)
                $fdisplay(handle, "sram_words_per_header %0.2f", words / headers_seen);
            if (latency_count > 0) begin
                $fdisplay(handle, "read_latency_mean_ns %0.1f", latency_sum / latency_count);
                $fdisplay(handle, "read_latency_max_ns %0.1f", latency_max);
            end
            $fdisplay(handle, "read_latency_samples %0d", latency_count);
            $fdisplay(handle, "trace_decisions_seen %0d", decisions);
            $fdisplay(handle, "retries %0d", retries);
            $fdisplay(handle, "resumes %0d", resumes);
            $fdisplay(handle, "repeats %0d", repeats);
            if (headers_seen > 0)
                $fdisplay(handle, "resume_share %0.4f", (resumes + repeats) * 1.0 / headers_seen);
            if (resume_done > 0) begin
                $fdisplay(handle, "resume_time_mean_ns %0.1f", resume_sum / resume_done);
                $fdisplay(handle, "resume_time_max_ns %0.1f", resume_max);
            end
            $fdisplay(handle, "bridge_max_headers %0d", bridge_max);
            for (domain = 0; domain < 5; domain = domain + 1)
                if (releases[domain] > 0) begin
                    $fdisplay(handle, "reset_%0s_releases %0d",
                              domain == 0 ? "rx" : domain == 1 ? "tx" : domain == 2 ? "sram" :
                              domain == 3 ? "usb" : "core", releases[domain]);
                    $fdisplay(handle, "reset_%0s_request_waiting %0d",
                              domain == 0 ? "rx" : domain == 1 ? "tx" : domain == 2 ? "sram" :
                              domain == 3 ? "usb" : "core", reset_waiting[domain]);
                    $fdisplay(handle, "reset_%0s_first_access_ns %0.0f",
                              domain == 0 ? "rx" : domain == 1 ? "tx" : domain == 2 ? "sram" :
                              domain == 3 ? "usb" : "core", first_access[domain]);
                end
            $fdisplay(handle, "holds_requested %0d", hold_count + port_hold_count);
            $fdisplay(handle, "holds_applied %0d", holds_applied);
            window_summary(handle);
        end
    endtask

endmodule
