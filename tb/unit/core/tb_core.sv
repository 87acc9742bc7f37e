// ============================================================================
// tb_core.sv
// Unit testbench of matcher_core against the reference model
// ============================================================================

`timescale 1ns/1ps

module tb_core;

    localparam ENGINES     = 8;
    localparam PORTS       = 9;
    localparam MAX_HEADERS = 65536;
    localparam MAX_LINES   = 65536;
    localparam LINE_NS     = 120;

    // ---- Clock and reset ----------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #10.0 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // ---- Run options --------------------------------------------------------
    string  case_dir;
    string  run_dir;
    int     seed        = 1;
    int     latency_min = 4;
    int     latency_span = 6;
    int     ready_percent = 90;
    int     write_lag     = 0;
    int     timeout_cycles = 2000000;

    // ---- DUT ports ----------------------------------------------------------
    wire          hdr_rd_en;
    wire [2:0]    hdr_rd_row;
    reg  [63:0]   hdr_rd_data;
    wire          hdr_release;
    reg           edit_valid = 1'b0;
    wire          edit_ready;
    reg  [2:0]    edit_kind = 3'd0;
    reg  [8:0]    edit_handler = 9'd0;
    reg  [17:0]   edit_entry = 18'd0;
    reg  [107:0]  edit_payload = 108'd0;

    wire [8:0]          sram_req_valid;
    wire [8:0]          sram_req_ready;
    wire [8:0]          sram_req_write;
    wire [9*20-1:0]     sram_req_addr;
    wire [9*36-1:0]     sram_req_wdata;
    reg  [8:0]          sram_rsp_valid = 9'd0;
    reg  [9*36-1:0]     sram_rsp_data  = '0;
    reg  [15:0]         write_accepted_count = 16'd0;

    wire          event_valid;
    wire          event_ready = 1'b1;
    wire [255:0]  event_data;
    wire [3:0]    event_queue;
    reg  [255:0]  queue_credit = '0;
    reg           queue_credit_update = 1'b0;
    reg  [26:0]   default_binding = 27'd0;

    wire          trace_valid;
    wire [63:0]   trace_data;

    reg           core_reg_valid = 1'b0;
    reg  [15:0]   core_reg_addr  = 16'd0;
    wire          core_reg_ready;
    wire          core_reg_rdata_valid;
    wire [31:0]   core_reg_rdata;
    reg           binding_reg_valid = 1'b0;
    reg           binding_reg_write = 1'b0;
    reg  [15:0]   binding_reg_addr  = 16'd0;
    reg  [31:0]   binding_reg_wdata = 32'd0;
    wire          binding_reg_ready;
    wire          binding_reg_rdata_valid;
    wire [31:0]   binding_reg_rdata;
    wire          eventq_reg_ready;
    wire          eventq_reg_rdata_valid;
    wire [31:0]   eventq_reg_rdata;

    int  headers_total = 0;
    int  headers_arrived = 0;
    int  headers_read = 0;

    matcher_core dut (
        .clk_core                (clk),
        .rst_core                (rst),
        .hdr_available           (headers_read < headers_arrived),
        .hdr_rd_en               (hdr_rd_en),
        .hdr_rd_row              (hdr_rd_row),
        .hdr_rd_data             (hdr_rd_data),
        .hdr_release             (hdr_release),
        .edit_valid              (edit_valid),
        .edit_ready              (edit_ready),
        .edit_pending            (),
        .edit_kind               (edit_kind),
        .edit_handler            (edit_handler),
        .edit_entry              (edit_entry),
        .edit_payload            (edit_payload),
        .sram_req_valid          (sram_req_valid),
        .sram_req_ready          (sram_req_ready),
        .sram_req_write          (sram_req_write),
        .sram_req_addr           (sram_req_addr),
        .sram_req_wdata          (sram_req_wdata),
        .sram_rsp_valid          (sram_rsp_valid),
        .sram_rsp_data           (sram_rsp_data),
        .write_accepted_count    (write_accepted_count),
        .event_valid             (event_valid),
        .event_ready             (event_ready),
        .event_data              (event_data),
        .event_queue             (event_queue),
        .queue_credit            (queue_credit),
        .queue_credit_epoch      (8'd0),
        .queue_credit_update     (queue_credit_update),
        .credit_epoch            (8'd0),
        .default_binding         (default_binding),
        .trace_valid             (trace_valid),
        .trace_data              (trace_data),
        .core_reg_valid          (core_reg_valid),
        .core_reg_write          (1'b0),
        .core_reg_addr           (core_reg_addr),
        .core_reg_wdata          (32'd0),
        .core_reg_ready          (core_reg_ready),
        .core_reg_rdata_valid    (core_reg_rdata_valid),
        .core_reg_rdata          (core_reg_rdata),
        .binding_reg_valid       (binding_reg_valid),
        .binding_reg_write       (binding_reg_write),
        .binding_reg_addr        (binding_reg_addr),
        .binding_reg_wdata       (binding_reg_wdata),
        .binding_reg_ready       (binding_reg_ready),
        .binding_reg_rdata_valid (binding_reg_rdata_valid),
        .binding_reg_rdata       (binding_reg_rdata),
        .eventq_reg_valid        (1'b0),
        .eventq_reg_write        (1'b0),
        .eventq_reg_addr         (16'd0),
        .eventq_reg_wdata        (32'd0),
        .eventq_reg_ready        (eventq_reg_ready),
        .eventq_reg_rdata_valid  (eventq_reg_rdata_valid),
        .eventq_reg_rdata        (eventq_reg_rdata)
    );

    // ---- Case files ---------------------------------------------------------
    bit [31:0]  header_words [0:MAX_HEADERS-1][0:15];
    string      host_line    [0:MAX_LINES-1];
    int         host_lines = 0;
    int         hold_cycles  [int];
    int         hold_item_cycles [int];
    int         hold_port_item   [$];
    int         hold_port_number [$];
    int         hold_port_cycles [$];
    longint     arrival_ns   [0:MAX_HEADERS-1];
    int         credit_delay = 1000;
    int         rate         = 0;
    int         burst_count  = 0;
    int         burst_gap    = 0;
    int         stall_queue  [$];
    longint     stall_start  [$];
    longint     stall_length [$];
    int         max_entry    = 0;

    function automatic bit skip_line(string text);
        return text.len() == 0 || text[0] == "#" || text[0] == "\n";
    endfunction

    task automatic load_case();
        int    fd;
        string text;
        string key;
        int    a, b, c;
        bit [31:0] w [0:15];

        fd = $fopen({case_dir, "/headers.hex"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/headers.hex", case_dir);
        while ($fgets(text, fd)) begin
            if (skip_line(text)) continue;
            if ($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7],
                        w[8], w[9], w[10], w[11], w[12], w[13], w[14], w[15]) != 16)
                $fatal(1, "bad header line: %s", text);
            for (int i = 0; i < 16; i++) header_words[headers_total][i] = w[i];
            headers_total++;
        end
        $fclose(fd);

        fd = $fopen({case_dir, "/host.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/host.txt", case_dir);
        while ($fgets(text, fd)) begin
            if (skip_line(text)) continue;
            host_line[host_lines++] = text;
        end
        $fclose(fd);

        fd = $fopen({case_dir, "/far.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/far.txt", case_dir);
        while ($fgets(text, fd)) begin
            if (skip_line(text)) continue;
            void'($sscanf(text, "%s", key));
            case (key)
                "credit_delay": void'($sscanf(text, "%s %d", key, credit_delay));
                "rate":         void'($sscanf(text, "%s %d", key, rate));
                "burst":        void'($sscanf(text, "%s %d %d", key, burst_count, burst_gap));
                "hold_walk": begin
                    void'($sscanf(text, "%s %d %d", key, a, b));
                    hold_cycles[a] = b;
                end
                "stall": begin
                    void'($sscanf(text, "%s %d %d %d", key, a, b, c));
                    stall_queue.push_back(a);
                    stall_start.push_back(b);
                    stall_length.push_back(c);
                end
                // Link-level settings have no counterpart at the core ports.
                default: ;
            endcase
        end
        $fclose(fd);

        // Testbench hooks of the top-level cases that the core ports can apply
        fd = $fopen({case_dir, "/tb.txt"}, "r");
        if (fd != 0) begin
            while ($fgets(text, fd)) begin
                if (skip_line(text)) continue;
                void'($sscanf(text, "%s", key));
                case (key)
                    "hold_sram_port": begin
                        void'($sscanf(text, "%s %d %d %d", key, a, b, c));
                        hold_port_number.push_back(a);
                        hold_port_item.push_back(b);
                        hold_port_cycles.push_back(c);
                    end
                    "hold_item": begin
                        void'($sscanf(text, "%s %d %d", key, a, b));
                        hold_item_cycles[a] = b;
                    end
                    default: ;
                endcase
            end
            $fclose(fd);
        end

        for (int n = 0; n < headers_total; n++) begin
            if (burst_count > 0)
                arrival_ns[n] = (n / burst_count) * (burst_count * LINE_NS + burst_gap) +
                                (n % burst_count) * LINE_NS;
            else if (rate > 0)
                arrival_ns[n] = longint'(n) * 64'd1000000000 / rate;
            else
                arrival_ns[n] = n * LINE_NS;
        end
    endtask

    // ---- Header bridge ----------------------------------------------------------
    bit     go = 1'b0;
    longint go_ns = 0;

    always @(posedge clk) begin
        if (hdr_rd_en)
            hdr_rd_data <= {header_words[headers_read][2 * hdr_rd_row + 1],
                            header_words[headers_read][2 * hdr_rd_row]};
        if (hdr_release)
            headers_read <= headers_read + 1;
        if (go && headers_arrived < headers_total &&
            $realtime - go_ns >= arrival_ns[headers_arrived])
            headers_arrived <= headers_arrived + 1;
    end

    // ---- SRAM model -----------------------------------------------------------------
    // Requests wait a random time before they are accepted, and reads answer a
    // random time later, in order per port. A write is applied when accepted,
    // so it is visible to every read accepted after it.
    // Per-port rings, because arrays of queues are not reliable in the simulator
    localparam RING = 64;

    bit [35:0]  memory [0:1048575];
    bit         request_write  [PORTS][RING];
    bit [19:0]  request_addr   [PORTS][RING];
    bit [35:0]  request_data   [PORTS][RING];
    longint     request_accept [PORTS][RING];
    int         request_head   [PORTS];
    int         request_tail   [PORTS];
    bit [35:0]  response_data    [PORTS][RING];
    longint     response_deliver [PORTS][RING];
    int         response_head    [PORTS];
    int         response_tail    [PORTS];
    longint     last_accept  [PORTS];
    longint     last_deliver [PORTS];
    bit [PORTS-1:0] ready_draw = '1;
    int         hold_left [PORTS];
    int         accepted_internal = 0;
    int         accepted_delay [3];
    longint     sram_words = 0;

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : g_ready
            if (port < ENGINES)
                assign sram_req_ready[port] = ready_draw[port] && hold_left[port] == 0 &&
                                              request_tail[port] - request_head[port] < 16 && !rst;
            else
                assign sram_req_ready[port] = ready_draw[port] && hold_left[port] == 0 &&
                                              request_tail[port] - request_head[port] < 16 && !rst;
        end
    endgenerate

    always @(posedge clk) begin
        int     first;
        int     p;
        int     slot;
        longint when;

        for (p = 0; p < PORTS; p++) begin
            if (sram_req_valid[p] && sram_req_ready[p]) begin
                when = cycle + latency_min / 2 + $urandom_range(latency_span / 2);
                // Port 8 writes can be held back, which widens the window in which
                // only the commit buffer holds a list write.
                if (p == ENGINES) when = when + $urandom_range(write_lag);
                if (when <= last_accept[p]) when = last_accept[p] + 1;
                last_accept[p] = when;
                slot = request_tail[p] % RING;
                request_write[p][slot]  = sram_req_write[p];
                request_addr[p][slot]   = sram_req_addr[p*20 +: 20];
                request_data[p][slot]   = sram_req_wdata[p*36 +: 36];
                request_accept[p][slot] = when;
                request_tail[p]++;
                sram_words++;
            end
        end

        // Accept from a random first port each cycle
        first = $urandom_range(PORTS - 1);
        for (int i = 0; i < PORTS; i++) begin
            p    = (first + i) % PORTS;
            slot = request_head[p] % RING;
            if (request_tail[p] != request_head[p] && request_accept[p][slot] <= cycle) begin
                request_head[p]++;
                if (request_write[p][slot]) begin
                    memory[request_addr[p][slot]] = request_data[p][slot];
                    accepted_internal++;
                end else begin
                    when = cycle + (latency_min - latency_min / 2) +
                           $urandom_range(latency_span - latency_span / 2);
                    if (when <= last_deliver[p]) when = last_deliver[p] + 1;
                    last_deliver[p] = when;
                    response_data[p][response_tail[p] % RING]    = memory[request_addr[p][slot]];
                    response_deliver[p][response_tail[p] % RING] = when;
                    response_tail[p]++;
                end
            end
        end

        for (p = 0; p < PORTS; p++) begin
            sram_rsp_valid[p] <= 1'b0;
            slot = response_head[p] % RING;
            if (response_tail[p] != response_head[p] && response_deliver[p][slot] <= cycle) begin
                response_head[p]++;
                sram_rsp_valid[p]         <= 1'b1;
                sram_rsp_data[p*36 +: 36] <= response_data[p][slot];
            end
            ready_draw[p] <= $urandom_range(99) < ready_percent;
        end

        // The accepted count crosses to the core domain a few cycles late
        accepted_delay[0] <= accepted_internal;
        accepted_delay[1] <= accepted_delay[0];
        accepted_delay[2] <= accepted_delay[1];
        write_accepted_count <= accepted_delay[2][15:0];

        for (int e = 0; e < PORTS; e++)
            if (hold_left[e] > 0) hold_left[e] = hold_left[e] - 1;
    end

    // ---- Parser order and walk holds ---------------------------------------------------
    int     order_fd;
    int     items_seen = 0;
    int     edits_seen = 0;
    int     seq_header [int];
    bit     held_once [int];

    always @(posedge clk) begin
        if (!rst && dut.u_parser.item_valid && dut.u_parser.item_ready) begin
            if (dut.u_parser.item_kind == 3'd0) begin
                $fdisplay(order_fd, "%08x H %08x", items_seen, dut.u_parser.item_header);
                seq_header[items_seen] = dut.u_parser.item_header;
            end else begin
                $fdisplay(order_fd, "%08x E %08x", items_seen, edits_seen);
                edits_seen++;
            end
            for (int h = 0; h < hold_port_item.size(); h++)
                if (hold_port_item[h] == items_seen)
                    hold_left[hold_port_number[h]] = hold_port_cycles[h];
            if (dut.u_parser.item_seq != items_seen[15:0])
                $fatal(1, "parser sequence number %0d, expected %0d",
                       dut.u_parser.item_seq, items_seen);
            items_seen++;
        end
    end

    genvar engine_index;
    generate
        for (engine_index = 0; engine_index < ENGINES; engine_index = engine_index + 1) begin : g_hold
            always @(posedge clk) begin
                int item;
                if (!rst && dut.g_engine[engine_index].u_engine.item_valid &&
                    dut.g_engine[engine_index].u_engine.item_ready) begin
                    item = items_seen - ((items_seen - dut.g_engine[engine_index].u_engine.item_seq) & 16'hFFFF);
                    if (seq_header.exists(item) && hold_cycles.exists(seq_header[item]) &&
                        !held_once.exists(item)) begin
                        held_once[item] = 1'b1;
                        hold_left[engine_index] = hold_cycles[seq_header[item]];
                    end
                    if (hold_item_cycles.exists(item) && !held_once.exists(item)) begin
                        held_once[item] = 1'b1;
                        hold_left[engine_index] = hold_item_cycles[item];
                    end
                end
            end
        end
    endgenerate

    // ---- Engine read checks -----------------------------------------------------------
    // Each engine's reads are kept in request order with their addresses, so every
    // response is known by its address. A response that the engine uses must be
    // word 1 or word 0 of the entry its walk holds, the binding word of the
    // entry in its result registers, or, for its link image registers, the tail
    // and then the target word 1 of a link walk as requested in ISSUE0 and
    // ISSUE1. The next entry's word 1, read ahead of a hit or of a skip at a
    // hit, must be dropped.
    int read_checks      = 0;
    int hit_cancels      = 0;
    int binding_overlaps = 0;

    generate
        for (engine_index = 0; engine_index < ENGINES; engine_index = engine_index + 1) begin : g_read_check
            bit [19:0] sent_addr [RING];
            bit        sent_drop [RING];
            int        sent_head = 0;
            int        sent_tail = 0;
            bit [19:0] link_tail_addr;
            bit [19:0] link_target_addr;

            always @(posedge clk) begin
                bit [19:0] addr;
                bit        drop;
                bit        used;
                bit [19:0] expected;
                if (!rst) begin
                    // Response
                    if (sram_rsp_valid[engine_index]) begin
                        if (sent_head == sent_tail)
                            $fatal(1, "engine %0d: response without a read", engine_index);
                        addr = sent_addr[sent_head % RING];
                        drop = sent_drop[sent_head % RING];
                        sent_head++;
                        used = dut.g_engine[engine_index].u_engine.word1_arrive ||
                               dut.g_engine[engine_index].u_engine.word0_arrive ||
                               dut.g_engine[engine_index].u_engine.bind_response;
                        if (drop && used)
                            $fatal(1, "engine %0d: read %05x cancelled at a hit was used",
                                   engine_index, addr);
                        if (dut.g_engine[engine_index].u_engine.word1_arrive &&
                            addr != {1'b0, dut.g_engine[engine_index].u_engine.current, 1'b1})
                            $fatal(1, "engine %0d: response to %05x used as word 1 of %05x",
                                   engine_index, addr, dut.g_engine[engine_index].u_engine.current);
                        if (dut.g_engine[engine_index].u_engine.word0_arrive &&
                            addr != {1'b0, dut.g_engine[engine_index].u_engine.current, 1'b0})
                            $fatal(1, "engine %0d: response to %05x used as word 0 of %05x",
                                   engine_index, addr, dut.g_engine[engine_index].u_engine.current);
                        if (dut.g_engine[engine_index].u_engine.link_data) begin
                            expected = dut.g_engine[engine_index].u_engine.link_tail_due ?
                                       link_tail_addr : link_target_addr;
                            if (addr != expected)
                                $fatal(1, "engine %0d: response to %05x used as the link read of %05x",
                                       engine_index, addr, expected);
                        end
                        if (dut.g_engine[engine_index].u_engine.binding_arrive) begin
                            expected = {2'b10, dut.g_engine[engine_index].u_engine.result_entry};
                            if (addr != expected)
                                $fatal(1, "engine %0d: response to %05x used as the binding read %05x",
                                       engine_index, addr, expected);
                            if (dut.g_engine[engine_index].u_engine.state != 3'd0 &&
                                dut.g_engine[engine_index].u_engine.state != 3'd5)
                                binding_overlaps++;
                        end
                        if (used)
                            read_checks++;
                    end

                    // Read ahead cancelled by a hit
                    if ((dut.g_engine[engine_index].u_engine.entry_found ||
                         dut.g_engine[engine_index].u_engine.hit_skip) &&
                        dut.g_engine[engine_index].u_engine.follow_requested) begin
                        expected = {1'b0, dut.g_engine[engine_index].u_engine.following, 1'b1};
                        drop = 1'b0;
                        for (int at = sent_tail - 1; at >= sent_head && !drop; at--)
                            if (sent_addr[at % RING] == expected) begin
                                sent_drop[at % RING] = 1'b1;
                                drop = 1'b1;
                            end
                        if (!drop)
                            $fatal(1, "engine %0d: no outstanding read of %05x to cancel",
                                   engine_index, expected);
                        hit_cancels++;
                    end

                    // Request
                    if (sram_req_valid[engine_index] && sram_req_ready[engine_index]) begin
                        sent_addr[sent_tail % RING] = sram_req_addr[engine_index*20 +: 20];
                        sent_drop[sent_tail % RING] = 1'b0;
                        sent_tail++;
                        if (dut.g_engine[engine_index].u_engine.state == 3'd2)
                            link_tail_addr = sram_req_addr[engine_index*20 +: 20];
                        if (dut.g_engine[engine_index].u_engine.state == 3'd3)
                            link_target_addr = sram_req_addr[engine_index*20 +: 20];
                    end
                end
            end
        end
    endgenerate

    // ---- Event sink and credits ---------------------------------------------------------
    int      events_fd;
    int      events_received = 0;
    bit      header_done [0:MAX_HEADERS-1];
    longint  credit_due  [16][1024];
    int      credit_head [16];
    int      credit_tail [16];
    int      credit_count [16];
    longint  last_event_ns = 0;

    function automatic longint credit_time(int queue);
        longint due = longint'($realtime) + credit_delay;
        for (int i = 0; i < stall_queue.size(); i++)
            if (stall_queue[i] == queue && due >= go_ns + stall_start[i] &&
                due < go_ns + stall_start[i] + stall_length[i])
                due = go_ns + stall_start[i] + stall_length[i];
        return due;
    endfunction

    always @(posedge clk) begin
        bit changed;
        changed = 1'b0;
        if (!rst && event_valid && event_ready) begin
            // The egress link sends the queue of the credit in word 2, bits 31:28.
            $fdisplay(events_fd, "%x %08x %08x %08x %08x %08x %08x %08x %08x", event_queue,
                      event_data[31:0], event_data[63:32], {event_queue, event_data[91:64]},
                      event_data[127:96], event_data[159:128], event_data[191:160],
                      event_data[223:192], event_data[255:224]);
            if (event_data[63:32] < MAX_HEADERS)
                header_done[event_data[63:32]] = 1'b1;
            events_received++;
            last_event_ns = longint'($realtime);
            credit_due[event_queue][credit_tail[event_queue] % 1024] = credit_time(event_queue);
            credit_tail[event_queue]++;
        end
        for (int q = 0; q < 16; q++)
            while (credit_tail[q] != credit_head[q] &&
                   credit_due[q][credit_head[q] % 1024] <= $realtime) begin
                credit_head[q]++;
                credit_count[q]++;
                changed = 1'b1;
            end
        for (int q = 0; q < 16; q++)
            queue_credit[16*q +: 16] <= credit_count[q][15:0];
        // The far end also repeats its counts periodically
        queue_credit_update <= changed || cycle % 500 == 0;
    end

    // ---- Trace ---------------------------------------------------------------------------
    int trace_fd;
    int resumes = 0;
    int repeats = 0;
    int retries = 0;
    int repeat_reason [0:7] = '{default: 0};
    int repeat_kind   [0:7] = '{default: 0};

    always @(posedge clk) begin
        if (!rst && trace_valid) begin
            case (trace_data[63:61])
                3'd0: $fdisplay(trace_fd, "%08x %x %04x %05x %02x",
                                items_seen - ((items_seen - trace_data[15:0]) & 16'hFFFF),
                                trace_data[60:58], trace_data[57:42], trace_data[41:24],
                                trace_data[23:16]);
                3'd2: retries++;
                3'd3: resumes++;
                3'd4: begin
                    repeats++;
                    repeat_reason[trace_data[18:16]]++;
                    repeat_kind[trace_data[60:58]]++;
                end
                default: $fatal(1, "unknown trace record %016x", trace_data);
            endcase
        end
    end

    // ---- Register access ------------------------------------------------------------------
    task automatic binding_write(input [15:0] addr, input [31:0] data);
        @(negedge clk);
        binding_reg_valid = 1'b1;
        binding_reg_write = 1'b1;
        binding_reg_addr  = addr;
        binding_reg_wdata = data;
        @(posedge clk);
        while (!binding_reg_ready) @(posedge clk);
        @(negedge clk);
        binding_reg_valid = 1'b0;
    endtask

    task automatic binding_read(input [15:0] addr, output [31:0] data);
        @(negedge clk);
        binding_reg_valid = 1'b1;
        binding_reg_write = 1'b0;
        binding_reg_addr  = addr;
        @(posedge clk);
        while (!binding_reg_ready) @(posedge clk);
        @(negedge clk);
        binding_reg_valid = 1'b0;
        while (!binding_reg_rdata_valid) @(posedge clk);
        data = binding_reg_rdata;
    endtask

    task automatic core_read(input [15:0] addr, output [31:0] data);
        @(negedge clk);
        core_reg_valid = 1'b1;
        core_reg_addr  = addr;
        @(posedge clk);
        while (!core_reg_ready) @(posedge clk);
        @(negedge clk);
        core_reg_valid = 1'b0;
        while (!core_reg_rdata_valid) @(posedge clk);
        data = core_reg_rdata;
    endtask

    task automatic send_edit(input [2:0] kind, input [8:0] handler, input [17:0] entry,
                             input [107:0] payload);
        @(negedge clk);
        edit_valid   = 1'b1;
        edit_kind    = kind;
        edit_handler = handler;
        edit_entry   = entry;
        edit_payload = payload;
        @(posedge clk);
        while (!edit_ready) @(posedge clk);
        @(negedge clk);
        edit_valid = 1'b0;
    endtask

    // ---- Host script -------------------------------------------------------------------------
    bit host_done = 1'b0;

    task automatic note_entry(int number);
        if (number > max_entry) max_entry = number;
    endtask

    task automatic run_host();
        string     op;
        bit [71:0] a;
        bit [71:0] b;
        bit [35:0] w0, w1, binding_word;
        for (int line = 0; line < host_lines; line++) begin
            void'($sscanf(host_line[line], "%s", op));
            case (op)
                "REG": begin
                    void'($sscanf(host_line[line], "%s %h %h", op, a, b));
                    if (a[15:0] == 16'h0010)
                        default_binding = b[26:0];
                    else if (a[15:0] >= 16'h1000 && a[15:0] <= 16'h13FF)
                        binding_write(a[15:0], b[31:0]);
                end
                "SRAM": begin
                    void'($sscanf(host_line[line], "%s %h %h", op, a, b));
                    memory[a[19:0]] = b[35:0];
                    if (a[19:0] < 20'h80000) note_entry(a[19:1]);
                end
                "HWR": begin
                    void'($sscanf(host_line[line], "%s %h %h", op, a, b));
                    note_entry(b[70:53]);
                    note_entry(b[52:35]);
                    send_edit(3'd4, a[8:0], 18'd0, {36'd0, b});
                end
                "APP": begin
                    void'($sscanf(host_line[line], "%s %h %h %h %h %h", op, a, b, w0, w1, binding_word));
                    note_entry(b[17:0]);
                    send_edit(3'd1, a[8:0], b[17:0], {w0, w1, binding_word});
                end
                "ARM": begin
                    void'($sscanf(host_line[line], "%s %h %h", op, a, b));
                    note_entry(b[17:0]);
                    send_edit(3'd2, a[8:0], b[17:0], 108'd0);
                end
                "REM": begin
                    void'($sscanf(host_line[line], "%s %h %h", op, a, b));
                    note_entry(b[17:0]);
                    send_edit(3'd3, a[8:0], b[17:0], 108'd0);
                end
                "AFTER": begin
                    void'($sscanf(host_line[line], "%s %h", op, a));
                    while (!header_done[a[31:0]]) @(posedge clk);
                end
                "WAIT": begin
                    void'($sscanf(host_line[line], "%s %h", op, a));
                    repeat (a[31:0] * 5 / 6) @(posedge clk);
                end
                "GO": begin
                    go_ns = longint'($realtime);
                    go    = 1'b1;
                end
                default: $fatal(1, "unknown host line: %s", host_line[line]);
            endcase
        end
        if (!go) begin
            go_ns = longint'($realtime);
            go    = 1'b1;
        end
        host_done = 1'b1;
    endtask

    // ---- Final state ---------------------------------------------------------------------------
    task automatic write_final();
        int        fd;
        bit [31:0] value;
        bit [31:0] w [0:2];
        fd = $fopen({run_dir, "/final.txt"}, "w");
        $fdisplay(fd, "# final.txt, written by tb/unit/core/tb_core.sv");
        for (int i = 0; i < 512; i++) begin
            binding_read(16'h1000 + i[15:0], value);
            $fdisplay(fd, "CNT %03x %08x", i, value);
        end
        for (int i = 0; i < 512; i++) begin
            binding_read(16'h1200 + i[15:0], value);
            $fdisplay(fd, "BUF %03x %08x", i, value);
        end
        for (int h = 0; h < 512; h++) begin
            for (int k = 0; k < 3; k++)
                core_read(16'h2000 + 4 * h[15:0] + k[15:0], w[k]);
            $fdisplay(fd, "HDL %03x %02x%08x%08x", h, w[2][7:0], w[1], w[0]);
        end
        for (int e = 1; e <= max_entry; e++)
            $fdisplay(fd, "NEXT %05x %05x", e, memory[2 * e + 1][17:0]);
        binding_read(16'h1400, value);
        $fdisplay(fd, "TRG %08x", value);
        $fclose(fd);
    endtask

    // ---- Sequence ------------------------------------------------------------------------------
    initial begin
        bit [31:0] statistic [0:10];
        longint    start_cycle;
        int        fd;
        bit        all_done;

        if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "+case=<dir> is required");
        if (!$value$plusargs("run=%s", run_dir))   $fatal(1, "+run=<dir> is required");
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("latency_min=%d", latency_min));
        void'($value$plusargs("latency_span=%d", latency_span));
        void'($value$plusargs("ready=%d", ready_percent));
        void'($value$plusargs("write_lag=%d", write_lag));
        void'($value$plusargs("timeout=%d", timeout_cycles));
        void'($urandom(seed));

        load_case();
        for (int q = 0; q < 16; q++) credit_count[q] = 64;
        for (int n = 0; n < MAX_HEADERS; n++) header_done[n] = 1'b0;

        order_fd  = $fopen({run_dir, "/order.txt"}, "w");
        events_fd = $fopen({run_dir, "/events.txt"}, "w");
        trace_fd  = $fopen({run_dir, "/trace.txt"}, "w");
        if (order_fd == 0 || events_fd == 0 || trace_fd == 0)
            $fatal(1, "cannot write into %s", run_dir);
        $fdisplay(order_fd,  "# order.txt, written by tb/unit/core/tb_core.sv");
        $fdisplay(events_fd, "# events.txt, written by tb/unit/core/tb_core.sv");
        $fdisplay(trace_fd,  "# trace.txt, written by tb/unit/core/tb_core.sv");

        repeat (5) @(posedge clk);
        rst = 1'b0;
        repeat (5) @(posedge clk);
        start_cycle = cycle;

        fork
            run_host();
        join_none

        // Run until every header has its event and the core is quiet
        forever begin
            @(posedge clk);
            all_done = host_done && events_received == headers_total &&
                       dut.commit_count == items_seen[15:0] && !dut.u_parser.item_valid &&
                       dut.sram_req_valid == 9'd0;
            if (all_done) break;
            if (cycle - start_cycle > timeout_cycles)
                $fatal(1, "time-out: %0d of %0d events, %0d items sequenced, %0d committed",
                       events_received, headers_total, items_seen, dut.commit_count);
        end
        repeat (200) @(posedge clk);

        $fclose(order_fd);
        $fclose(events_fd);
        $fclose(trace_fd);
        write_final();

        for (int i = 0; i < 11; i++) core_read(16'h0030 + i[15:0], statistic[i]);
        fd = $fopen({run_dir, "/stats.txt"}, "w");
        $fdisplay(fd, "# stats.txt, written by tb/unit/core/tb_core.sv");
        $fdisplay(fd, "simulated_ns %0d", longint'($realtime));
        $fdisplay(fd, "headers %0d", statistic[0]);
        $fdisplay(fd, "edits %0d", statistic[1]);
        $fdisplay(fd, "resumes %0d", statistic[2]);
        $fdisplay(fd, "repeats %0d", statistic[3]);
        $fdisplay(fd, "retries %0d", statistic[4]);
        $fdisplay(fd, "engine_busy_cycles %0d", statistic[5]);
        $fdisplay(fd, "reuse_hold_cycles %0d", statistic[6]);
        $fdisplay(fd, "stale_checks %0d", statistic[7]);
        $fdisplay(fd, "log_misses %0d", statistic[8]);
        $fdisplay(fd, "trace_resumes %0d", resumes);
        $fdisplay(fd, "trace_repeats %0d", repeats);
        for (int reason = 1; reason < 8; reason++)
            $fdisplay(fd, "repeat_reason_%0d %0d", reason, repeat_reason[reason]);
        for (int kind = 0; kind < 5; kind++)
            $fdisplay(fd, "repeat_kind_%0d %0d", kind, repeat_kind[kind]);
        $fdisplay(fd, "sram_words %0d", sram_words);
        $fdisplay(fd, "engine_read_checks %0d", read_checks);
        $fdisplay(fd, "engine_hit_cancels %0d", hit_cancels);
        $fdisplay(fd, "engine_binding_overlaps %0d", binding_overlaps);
        if (headers_total > 1 && last_event_ns > go_ns)
            $fdisplay(fd, "rate_headers_per_s %0d",
                      longint'(headers_total) * 64'd1000000000 / (last_event_ns - go_ns));
        $fclose(fd);
        if (statistic[2] != resumes || statistic[3] != repeats)
            $fatal(1, "resume or repeat statistic differs from the trace records");
        $display("tb_core: %0d headers, %0d items, %0d resumes, %0d repeats, done at %0t",
                 headers_total, items_seen, resumes, repeats, $realtime);
        $finish;
    end

    // ---- Debug log --------------------------------------------------------------------------
    bit debug = 1'b0;
    int debug_writes = 0;
    initial debug = $test$plusargs("debug");

    always @(posedge clk) if (debug && !rst) begin
        if (dut.u_sequencer.take_item)
            $display("%0t take seq %0d kind %0d walks %0d", $time, dut.u_sequencer.item_seq,
                     dut.u_sequencer.item_kind, dut.u_sequencer.item_walks);
        if (dut.u_sequencer.result_take)
            $display("%0t result slot %0d", $time, dut.u_sequencer.result_take_slot);
        if (dut.u_sequencer.do_commit)
            $display("%0t commit %0d kind %0d handler %0x hit %0d once %0d entry %05x pred %05x next %05x repaired %0d tail %05x",
                     $time, dut.u_sequencer.commit_count, dut.u_sequencer.head_kind,
                     dut.u_sequencer.head_handler, dut.u_sequencer.head_hit,
                     dut.u_sequencer.head_once, dut.u_sequencer.head_hit_entry,
                     dut.u_sequencer.fixed_pred, dut.u_sequencer.fixed_next,
                     dut.u_sequencer.override,
                     dut.u_sequencer.head_tail);
        for (int e = 0; e < ENGINES; e++)
            if (dut.lookup_valid[e])
                $display("%0t engine %0d read %05x forward %0d %09x", $time, e,
                         dut.lookup_addr[e*20 +: 20], dut.forward_hit[e],
                         dut.forward_data[e*36 +: 36]);
        if (sram_req_valid[8] && sram_req_ready[8])
            $display("%0t list write %05x %09x number %0d", $time, sram_req_addr[8*20 +: 20],
                     sram_req_wdata[8*36 +: 36], debug_writes++);
        if (dut.u_sequencer.do_repair)
            $display("%0t repair %0d outcome %0d reason %0d", $time, dut.u_sequencer.commit_count,
                     dut.u_sequencer.outcome, dut.u_sequencer.repeat_reason);
    end

endmodule
