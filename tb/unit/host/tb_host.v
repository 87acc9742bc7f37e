// ============================================================================
// tb_host.v
// Host bridge against an FT232H model and stub targets
// ============================================================================

`timescale 1ns/1ps

module tb_host;

    parameter SEED        = 1;
    parameter TRACE_DEPTH = 7680;
    parameter RXF_STALL   = 6;
    parameter TXE_STALL   = 6;

    localparam real HALF_USB  = 8.3333;
    localparam real HALF_CORE = 10.0;
    localparam real T_OUT     = 7.0;

    localparam RX_QUEUE = 1 << 18;
    localparam TX_QUEUE = 1 << 18;
    localparam EDIT_LOG = 16384;

    integer errors = 0;

    // ---- Clocks and resets -------------------------------------------------------
    reg usb_clk       = 1'b0;
    reg clk_core      = 1'b0;
    reg rst_usb       = 1'b0;
    reg rst_core      = 1'b0;
    reg rst_registers = 1'b0;
    reg rst_power     = 1'b0;
    reg usb_held = 1'b0;

    // Resets rise just after time zero so that every flop sees the edge.
    initial begin
        #0.5;
        rst_usb       = 1'b1;
        rst_core      = 1'b1;
        rst_registers = 1'b1;
        rst_power     = 1'b1;
        #20.0;
        rst_power     = 1'b0;
    end

    initial begin
        #3.1;
        forever #(HALF_CORE) clk_core = ~clk_core;
    end

    // ---- Pins ----------------------------------------------------------------------
    wire [7:0] usb_data;
    reg        ft_rxf_n  = 1'b1;
    reg        ft_txe_n  = 1'b1;
    reg  [7:0] ft_data   = 8'd0;
    reg        ft_drive  = 1'b0;
    wire       usb_rd_n;
    wire       usb_wr_n;
    wire       usb_oe_n;
    wire       usb_siwu_n;

    assign usb_data = ft_drive ? ft_data : 8'bzzzzzzzz;

    // ---- Device-side stimulus and stubs ----------------------------------------------
    wire        reg_valid;
    wire        reg_ready;
    wire        reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_rdata_valid;
    wire [31:0] reg_rdata;
    wire        binding_reg_valid;
    wire        binding_reg_ready;
    wire        binding_reg_write;
    wire [15:0] binding_reg_addr;
    wire [31:0] binding_reg_wdata;
    wire        binding_reg_rdata_valid;
    wire [31:0] binding_reg_rdata;
    wire        core_reg_valid;
    wire        core_reg_ready;
    wire        core_reg_write;
    wire [15:0] core_reg_addr;
    wire [31:0] core_reg_wdata;
    wire        core_reg_rdata_valid;
    wire [31:0] core_reg_rdata;
    wire        req_valid;
    wire        req_ready;
    wire        req_write;
    wire [19:0] req_addr;
    wire [35:0] req_wdata;
    wire        rsp_valid;
    wire [35:0] rsp_data;
    wire        edit_valid;
    reg         edit_ready = 1'b0;
    reg         edit_pending = 1'b0;
    wire [2:0]  edit_kind;
    wire [8:0]  edit_handler;
    wire [17:0] edit_entry;
    wire [107:0] edit_payload;
    reg         trace_valid = 1'b0;
    reg  [63:0] trace_data  = 64'd0;
    wire [4:0]  reset_request;
    reg  [4:0]  reset_busy  = 5'b10110;
    reg         rx_trained      = 1'b1;
    reg         resend_request  = 1'b0;
    reg         rx_clock_lost   = 1'b1;
    reg  [15:0] crc_errors      = 16'h1234;
    reg  [15:0] frame_errors    = 16'h2345;
    reg  [15:0] sequence_errors = 16'h3456;
    reg  [15:0] retrains        = 16'h0045;
    reg  [31:0] accepted_count  = 32'hCAFE0001;
    reg  [31:0] header_credit   = 32'hCAFE0201;
    wire [26:0] default_binding;
    wire [7:0]  link_epoch;
    wire [7:0]  credit_epoch;

    host_bridge #(
        .TRACE_DEPTH             (TRACE_DEPTH)
    ) dut (
        .rst_power               (rst_power),
        .clk_usb                 (usb_clk),
        .rst_usb                 (rst_usb),
        .usb_held           (usb_held),
        .usb_data                (usb_data),
        .usb_rxf_n               (ft_rxf_n),
        .usb_txe_n               (ft_txe_n),
        .usb_rd_n                (usb_rd_n),
        .usb_wr_n                (usb_wr_n),
        .usb_oe_n                (usb_oe_n),
        .usb_siwu_n              (usb_siwu_n),
        .clk_core                (clk_core),
        .rst_core                (rst_core),
        .rst_registers           (rst_registers),
        .reg_valid               (reg_valid),
        .reg_ready               (reg_ready),
        .reg_write                    (reg_write),
        .reg_addr                (reg_addr),
        .reg_wdata               (reg_wdata),
        .reg_rdata_valid         (reg_rdata_valid),
        .reg_rdata               (reg_rdata),
        .binding_reg_valid       (binding_reg_valid),
        .binding_reg_ready       (binding_reg_ready),
        .binding_reg_write       (binding_reg_write),
        .binding_reg_addr        (binding_reg_addr),
        .binding_reg_wdata       (binding_reg_wdata),
        .binding_reg_rdata_valid (binding_reg_rdata_valid),
        .binding_reg_rdata       (binding_reg_rdata),
        .core_reg_valid          (core_reg_valid),
        .core_reg_ready          (core_reg_ready),
        .core_reg_write          (core_reg_write),
        .core_reg_addr           (core_reg_addr),
        .core_reg_wdata          (core_reg_wdata),
        .core_reg_rdata_valid    (core_reg_rdata_valid),
        .core_reg_rdata          (core_reg_rdata),
        .req_valid               (req_valid),
        .req_ready               (req_ready),
        .req_write               (req_write),
        .req_addr                (req_addr),
        .req_wdata               (req_wdata),
        .rsp_valid               (rsp_valid),
        .rsp_data                (rsp_data),
        .edit_valid              (edit_valid),
        .edit_ready              (edit_ready),
        .edit_pending            (edit_pending),
        .edit_kind               (edit_kind),
        .edit_handler            (edit_handler),
        .edit_entry              (edit_entry),
        .edit_payload            (edit_payload),
        .trace_valid             (trace_valid),
        .trace_data              (trace_data),
        .reset_request           (reset_request),
        .reset_busy              (reset_busy),
        .rx_trained              (rx_trained),
        .resend_request          (resend_request),
        .rx_clock_lost           (rx_clock_lost),
        .crc_errors              (crc_errors),
        .frame_errors            (frame_errors),
        .sequence_errors         (sequence_errors),
        .retrains                (retrains),
        .accepted_count          (accepted_count),
        .header_credit           (header_credit),
        .default_binding         (default_binding),
        .link_epoch              (link_epoch),
        .credit_epoch            (credit_epoch)
    );

    tb_reg_stub #(
        .BASE        (16'h0100),
        .SIZE        (3840),
        .SEED        (64'd11 + SEED)
    ) window_stub (
        .clk         (clk_core),
        .rst         (rst_core),
        .valid       (reg_valid),
        .ready       (reg_ready),
        .write       (reg_write),
        .addr        (reg_addr),
        .wdata       (reg_wdata),
        .rdata_valid (reg_rdata_valid),
        .rdata       (reg_rdata)
    );

    tb_reg_stub #(
        .BASE        (16'h1000),
        .SIZE        (1026),
        .SEED        (64'd23 + SEED)
    ) binding_stub (
        .clk         (clk_core),
        .rst         (rst_core),
        .valid       (binding_reg_valid),
        .ready       (binding_reg_ready),
        .write       (binding_reg_write),
        .addr        (binding_reg_addr),
        .wdata       (binding_reg_wdata),
        .rdata_valid (binding_reg_rdata_valid),
        .rdata       (binding_reg_rdata)
    );

    tb_reg_stub #(
        .BASE        (16'h0030),
        .SIZE        (16),
        .BASE2       (16'h2000),
        .SIZE2       (2048),
        .SEED        (64'd37 + SEED)
    ) core_stub (
        .clk         (clk_core),
        .rst         (rst_core),
        .valid       (core_reg_valid),
        .ready       (core_reg_ready),
        .write       (core_reg_write),
        .addr        (core_reg_addr),
        .wdata       (core_reg_wdata),
        .rdata_valid (core_reg_rdata_valid),
        .rdata       (core_reg_rdata)
    );

    tb_sram_stub #(
        .SEED      (64'd41 + SEED)
    ) sram_stub (
        .clk       (clk_core),
        .rst       (rst_core),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .rsp_valid (rsp_valid),
        .rsp_data  (rsp_data)
    );

    // ---- Random source -------------------------------------------------------------
    reg [63:0] rng_state = 64'h0123456789ABCDEF;

    task automatic next_random;
        output [31:0] value;
        begin
            rng_state = rng_state ^ (rng_state << 13);
            rng_state = rng_state ^ (rng_state >> 7);
            rng_state = rng_state ^ (rng_state << 17);
            value     = rng_state[47:16];
        end
    endtask

    // ---- FT232H model ------------------------------------------------------------------
    // Outputs change T_OUT after the CLKOUT rise, inside the 9 ns maximum of
    // the datasheet. The device's pins are sampled 1 ns before the rise.
    reg [7:0] rx_queue [0:RX_QUEUE-1];
    reg [7:0] tx_queue [0:TX_QUEUE-1];
    integer   rx_head = 0;
    integer   rx_tail = 0;
    integer   tx_head = 0;
    integer   tx_tail = 0;
    integer   usb_cycle = 0;
    integer   protocol_errors = 0;
    integer   rxf_stall = RXF_STALL;
    integer   txe_stall = TXE_STALL;
    integer   bytes_read_by_device = 0;
    reg       seen_rd_n, seen_wr_n, seen_oe_n, seen_drive, last_oe_n;
    reg [7:0] seen_data;
    reg       rx_hold  = 1'b0;
    reg       tx_full  = 1'b0;
    reg [63:0] ft_rng  = 64'hD1B54A32D192ED03;
    reg       usb_clock_stopped = 1'b0;

    initial begin
        last_oe_n = 1'b1;
        ft_rng    = ft_rng ^ (64'h2545F4914F6CDD1D * SEED);
        forever begin
            while (usb_clock_stopped)
                #(HALF_USB);
            #(HALF_USB - 1.0);
            seen_rd_n  = usb_rd_n;
            seen_wr_n  = usb_wr_n;
            seen_oe_n  = usb_oe_n;
            seen_data  = usb_data;
            seen_drive = dut.usb.drive_q;
            #1.0;
            usb_clk   = 1'b1;
            usb_cycle = usb_cycle + 1;

            // ---- Rules of the bus ------------------------------------------------
            if (!seen_rd_n && seen_oe_n) begin
                $display("FAIL usb cycle %0d: RD# low with OE# high", usb_cycle);
                protocol_errors = protocol_errors + 1;
            end
            if (!seen_rd_n && last_oe_n) begin
                $display("FAIL usb cycle %0d: RD# low in the first OE# cycle", usb_cycle);
                protocol_errors = protocol_errors + 1;
            end
            if (!seen_wr_n && (!seen_oe_n || !seen_drive)) begin
                $display("FAIL usb cycle %0d: WR# low without the bus", usb_cycle);
                protocol_errors = protocol_errors + 1;
            end
            if (seen_drive && ft_drive) begin
                $display("FAIL usb cycle %0d: both ends drive the data bus", usb_cycle);
                protocol_errors = protocol_errors + 1;
            end
            if (usb_siwu_n !== 1'b1) begin
                $display("FAIL usb cycle %0d: SIWU# not high", usb_cycle);
                protocol_errors = protocol_errors + 1;
            end
            last_oe_n = seen_oe_n;

            // ---- Transfers at this edge ----------------------------------------------
            if (!seen_rd_n && !ft_rxf_n) begin
                rx_head = rx_head + 1;
                bytes_read_by_device = bytes_read_by_device + 1;
            end
            if (!seen_wr_n && !ft_txe_n) begin
                tx_queue[tx_tail % TX_QUEUE] = seen_data;
                tx_tail = tx_tail + 1;
            end

            // ---- Flag changes after the clock ---------------------------------------
            ft_rng = ft_rng ^ (ft_rng << 13);
            ft_rng = ft_rng ^ (ft_rng >> 7);
            ft_rng = ft_rng ^ (ft_rng << 17);
            if (ft_rng[6:0] < rxf_stall)
                rx_hold = ~rx_hold;
            if (ft_rng[14:8] < txe_stall)
                tx_full = ~tx_full;
            #(T_OUT);
            ft_rxf_n = (rx_head == rx_tail) || rx_hold;
            ft_txe_n = tx_full;
            ft_data  = rx_queue[rx_head % RX_QUEUE];
            ft_drive = !usb_oe_n;
            #(HALF_USB - T_OUT);
            usb_clk = 1'b0;
        end
    end

    // ---- Host software model -------------------------------------------------------------
    task automatic host_send;
        input [7:0] value;
        begin
            rx_queue[rx_tail % RX_QUEUE] = value;
            rx_tail = rx_tail + 1;
        end
    endtask

    task automatic host_send16;
        input [15:0] value;
        begin
            host_send(value[15:8]);
            host_send(value[7:0]);
        end
    endtask

    task automatic host_send32;
        input [31:0] value;
        begin
            host_send16(value[31:16]);
            host_send16(value[15:0]);
        end
    endtask

    task automatic host_send36;
        input [35:0] value;
        begin
            host_send({4'd0, value[35:32]});
            host_send32(value[31:0]);
        end
    endtask

    task automatic host_receive;
        output [7:0] value;
        integer waited;
        begin
            waited = 0;
            while (tx_head == tx_tail && waited < 400000) begin
                @(posedge usb_clk);
                waited = waited + 1;
            end
            if (tx_head == tx_tail) begin
                $display("FAIL response byte timed out at %0t", $time);
                errors = errors + 1;
                value  = 8'h00;
            end else begin
                value   = tx_queue[tx_head % TX_QUEUE];
                tx_head = tx_head + 1;
            end
        end
    endtask

    task automatic host_expect;
        input [7:0] expected;
        reg   [7:0] value;
        begin
            host_receive(value);
            if (value !== expected) begin
                $display("FAIL response byte %h, expected %h at %0t", value, expected, $time);
                errors = errors + 1;
            end
        end
    endtask

    // Bytes still in flight towards the host are thrown away, as host
    // software does with a purge after a reset.
    task automatic host_purge;
        begin
            rx_head = rx_tail;
            tx_head = tx_tail;
        end
    endtask

    task automatic wait_usb;
        input integer cycles;
        begin
            repeat (cycles) @(posedge usb_clk);
        end
    endtask

    task automatic wait_core;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk_core);
        end
    endtask

    task automatic wait_drained;
        integer waited;
        begin
            waited = 0;
            while (rx_head != rx_tail && waited < 2000000) begin
                @(posedge usb_clk);
                waited = waited + 1;
            end
            if (rx_head != rx_tail) begin
                $display("FAIL command bytes not taken at %0t", $time);
                errors = errors + 1;
            end
        end
    endtask

    // ---- Commands ----------------------------------------------------------------------
    task automatic host_reg_write;
        input [15:0] addr;
        input [31:0] data;
        begin
            host_send(8'h01);
            host_send16(addr);
            host_send32(data);
        end
    endtask

    task automatic host_reg_read;
        input  [15:0] addr;
        output [31:0] data;
        reg    [7:0]  value;
        integer       index;
        begin
            host_send(8'h02);
            host_send16(addr);
            host_expect(8'h82);
            data = 32'd0;
            for (index = 0; index < 4; index = index + 1) begin
                host_receive(value);
                data = {data[23:0], value};
            end
        end
    endtask

    task automatic host_reg_check;
        input [15:0] addr;
        input [31:0] expected;
        reg   [31:0] data;
        begin
            host_reg_read(addr, data);
            if (data !== expected) begin
                $display("FAIL register %h read %h, expected %h", addr, data, expected);
                errors = errors + 1;
            end
        end
    endtask

    task automatic host_sram_write;
        input [19:0] addr;
        input [35:0] data;
        begin
            host_send(8'h03);
            host_send({4'd0, addr[19:16]});
            host_send16(addr[15:0]);
            host_send36(data);
        end
    endtask

    task automatic host_sram_read;
        input  [19:0] addr;
        output [35:0] data;
        reg    [7:0]  value;
        reg    [39:0] word;
        integer       index;
        begin
            host_send(8'h04);
            host_send({4'd0, addr[19:16]});
            host_send16(addr[15:0]);
            host_expect(8'h84);
            word = 40'd0;
            for (index = 0; index < 5; index = index + 1) begin
                host_receive(value);
                word = {word[31:0], value};
            end
            if (word[39:36] != 4'd0) begin
                $display("FAIL SRAM read response with bits 39:36 set");
                errors = errors + 1;
            end
            data = word[35:0];
        end
    endtask

    task automatic sync;
        begin
            host_send(8'h30);
            host_expect(8'hB0);
        end
    endtask

    task automatic host_expect_error;
        input [7:0]  code;
        input [15:0] addr;
        begin
            host_expect(code);
            host_expect(addr[15:8]);
            host_expect(addr[7:0]);
            host_expect(8'h00);
            host_expect(8'h00);
        end
    endtask

    // ---- Register wait watch ---------------------------------------------------------
    // Core clocks in which the decoder waited on a register target, counted
    // from the last clear.
    integer register_wait_clocks = 0;

    always @(posedge clk_core)
        if (dut.decoder.register_waiting)
            register_wait_clocks = register_wait_clocks + 1;

    task automatic expect_wait;
        input integer expected;
        begin
            if (register_wait_clocks != expected) begin
                $display("FAIL register command waited %0d core clocks, expected %0d",
                         register_wait_clocks, expected);
                errors = errors + 1;
            end
        end
    endtask

    // ---- Late answer release -----------------------------------------------------------
    // Held answers of the stubs are released 12 core clocks after the decoder
    // first presents a read of release_address, whether or not the register
    // block passes that read on to the target.
    reg  [15:0] release_address = 16'd0;
    reg         release_armed   = 1'b0;
    integer     release_count   = 0;

    task automatic hold_target;
        input integer which;
        input         on;
        begin
            case (which)
                0:       window_stub.hold_answer  = on;
                1:       binding_stub.hold_answer = on;
                default: core_stub.hold_answer    = on;
            endcase
        end
    endtask

    always @(posedge clk_core) begin
        if (release_count > 0) begin
            release_count = release_count - 1;
            if (release_count == 0) begin
                window_stub.hold_answer  = 1'b0;
                binding_stub.hold_answer = 1'b0;
                core_stub.hold_answer    = 1'b0;
            end
        end
        if (release_armed && dut.bus_valid && !dut.bus_write && dut.bus_addr == release_address) begin
            release_armed = 1'b0;
            release_count = 12;
        end
    end

    // ---- Expected edits ------------------------------------------------------------------
    reg [137:0] edit_expect [0:EDIT_LOG-1];
    reg [137:0] edit_seen   [0:EDIT_LOG-1];
    integer     expect_count = 0;
    integer     seen_count   = 0;

    function [137:0] edit_word;
        input [2:0]   kind;
        input [8:0]   handler;
        input [17:0]  entry;
        input [107:0] payload;
        edit_word = {kind, handler, entry, payload};
    endfunction

    task automatic send_append;
        input [8:0]  handler;
        input [17:0] entry;
        input [35:0] word0;
        input [35:0] word1;
        input [35:0] binding;
        begin
            host_send(8'h10);
            host_send32({5'd0, handler, entry});
            host_send36(word0);
            host_send36(word1);
            host_send36(binding);
            edit_expect[expect_count % EDIT_LOG] = edit_word(3'd1, handler, entry, {word0, word1, binding});
            expect_count = expect_count + 1;
        end
    endtask

    task automatic send_target_edit;
        input [7:0]  opcode;
        input [8:0]  handler;
        input [17:0] entry;
        begin
            host_send(opcode);
            host_send32({5'd0, handler, entry});
            edit_expect[expect_count % EDIT_LOG] =
                edit_word({1'b0, opcode[1:0]} + 3'd1, handler, entry, 108'd0);
            expect_count = expect_count + 1;
        end
    endtask

    task automatic send_handler_write;
        input [8:0]  handler;
        input [71:0] row;
        begin
            host_send(8'h13);
            host_send16({7'd0, handler});
            host_send({row[71:64]});
            host_send32(row[63:32]);
            host_send32(row[31:0]);
            edit_expect[expect_count % EDIT_LOG] = edit_word(3'd4, handler, 18'd0, {36'd0, row});
            expect_count = expect_count + 1;
        end
    endtask

    // ---- Edit port stub ------------------------------------------------------------------
    // Ready is random, with long stalls on request so that the command
    // crossing fills and the USB side has to stop reading.
    integer     edit_ready_percent = 50;
    integer     edit_stall_cycles  = 0;
    reg [137:0] edit_held;
    reg         edit_waiting = 1'b0;
    reg [31:0]  edit_random;

    // After each taken edit the parser's input register stays full for a random
    // time, and no other command may reach its target meanwhile.
    integer     pending_cycles  = 0;
    integer     pending_fixed   = -1;
    integer     crossing_edits  = 0;
    integer     crossing_bytes  = 0;

    // Bytes in the command crossing up to the clock in which its usb end clears
    always @(posedge usb_clk)
        if (!dut.cmd_wr_logic_rst)
            crossing_bytes = dut.cmd_wr_count;
    integer     pending_starts  = 0;
    reg         answer_was_held = 1'b0;

    always @(posedge clk_core) begin
        if (edit_valid && edit_ready) begin
            edit_seen[seen_count % EDIT_LOG] = edit_word(edit_kind, edit_handler, edit_entry, edit_payload);
            seen_count = seen_count + 1;
        end
        if (edit_waiting && !rst_core &&
            edit_held !== edit_word(edit_kind, edit_handler, edit_entry, edit_payload)) begin
            $display("FAIL edit fields changed while waiting for ready");
            errors = errors + 1;
        end
        edit_waiting = edit_valid && !edit_ready && !rst_core;
        edit_held    = edit_word(edit_kind, edit_handler, edit_entry, edit_payload);

        next_random(edit_random);
        if (edit_valid && edit_ready) begin
            pending_cycles = pending_fixed >= 0 ? pending_fixed : edit_random[13:8] % 40;
            pending_starts = pending_starts + 1;
        end else if (pending_cycles > 0) begin
            pending_cycles = pending_cycles - 1;
        end
        edit_pending <= pending_cycles > 0 || (edit_valid && edit_ready);

        if (edit_stall_cycles > 0) begin
            edit_stall_cycles = edit_stall_cycles - 1;
            edit_ready <= 1'b0;
        end else begin
            edit_ready <= (edit_random[6:0] % 100) < edit_ready_percent &&
                          pending_cycles == 0 && !(edit_valid && edit_ready);
        end

        if (edit_pending && !rst_core && (dut.decoder.bus_valid || dut.decoder.sram_req_valid)) begin
            $display("FAIL %0t: register or SRAM command started while an edit is pending", $time);
            errors = errors + 1;
        end
        if (answer_was_held && dut.decoder.state == 3'd5) begin
            $display("FAIL %0t: SYNC or trace read answered while an edit is pending", $time);
            errors = errors + 1;
        end
        answer_was_held = edit_pending && !rst_core && dut.decoder.state == 3'd2 &&
                          (dut.decoder.opcode == 8'h30 || dut.decoder.opcode == 8'h20);
    end

    // Seen edits must equal the expected ones in order. Across a reset,
    // skip_allowed lets expected edits be missing, never repeated or invented.
    integer seen_base    = 0;
    integer expect_base  = 0;
    integer skip_allowed = 0;

    task automatic check_edits;
        input integer must_be_complete;
        integer index;
        integer next;
        integer found;
        begin
            next = expect_base;
            for (index = seen_base; index < seen_count; index = index + 1) begin
                found = 0;
                while (!found && next < expect_count) begin
                    if (edit_seen[index % EDIT_LOG] === edit_expect[next % EDIT_LOG]) begin
                        found = 1;
                    end else if (skip_allowed == 0) begin
                        next = expect_count;
                    end
                    next = next + 1;
                end
                if (!found) begin
                    $display("FAIL edit %0d (%h) out of order, repeated or never sent", index,
                             edit_seen[index % EDIT_LOG]);
                    errors = errors + 1;
                end
            end
            if (must_be_complete != 0 && seen_count - seen_base != expect_count - expect_base) begin
                $display("FAIL %0d edits seen, %0d expected", seen_count - seen_base,
                         expect_count - expect_base);
                errors = errors + 1;
            end
            seen_base   = seen_count;
            expect_base = expect_count;
        end
    endtask

    // ---- SRAM request stability --------------------------------------------------------
    reg        sram_waiting = 1'b0;
    reg [56:0] sram_held;

    always @(posedge clk_core) begin
        if (sram_waiting && !rst_core && sram_held !== {req_write, req_addr, req_wdata}) begin
            $display("FAIL SRAM request changed while waiting for ready");
            errors = errors + 1;
        end
        sram_waiting = req_valid && !req_ready && !rst_core;
        sram_held    = {req_write, req_addr, req_wdata};
    end

    // ---- Trace source ----------------------------------------------------------------------
    reg [63:0] trace_plan [0:32767];
    integer    trace_planned = 0;
    integer    trace_sent    = 0;
    integer    trace_gap     = 2;
    reg [31:0] trace_random;

    always @(posedge clk_core) begin
        next_random(trace_random);
        if (trace_sent < trace_planned && (trace_random[15:0] % trace_gap) == 0) begin
            trace_valid <= 1'b1;
            trace_data  <= trace_plan[trace_sent];
            trace_sent = trace_sent + 1;
        end else begin
            trace_valid <= 1'b0;
            trace_data  <= 64'hDEADDEADDEADDEAD;
        end
    end

    task automatic trace_wait_sent;
        begin
            while (trace_sent < trace_planned)
                @(posedge clk_core);
            wait_core(4);
        end
    endtask

    // Records are random but never of type 7 and never with handler 0x1234,
    // which the trigger tests reserve.
    task automatic plan_record;
        input [63:0] forced;
        input        use_forced;
        reg   [31:0] high;
        reg   [31:0] low;
        reg   [63:0] record;
        begin
            next_random(high);
            next_random(low);
            record = {high, low};
            if (record[63:61] == 3'd7)
                record[63:61] = 3'd0;
            if (record[57:42] == 16'h1234)
                record[57:42] = 16'h4321;
            trace_plan[trace_planned] = use_forced ? forced : record;
            trace_planned = trace_planned + 1;
        end
    endtask

    reg [63:0] trace_got [0:16383];

    task automatic trace_read;
        input integer count;
        reg   [7:0]   value;
        reg   [63:0]  record;
        integer       index;
        integer       byte_index;
        begin
            host_send(8'h20);
            host_send16(count[15:0]);
            host_expect(8'hA0);
            for (index = 0; index < count; index = index + 1) begin
                record = 64'd0;
                for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
                    host_receive(value);
                    record = {record[55:0], value};
                end
                trace_got[index] = record;
            end
        end
    endtask

    task automatic trace_compare;
        input integer count;
        input integer first_plan;
        integer       index;
        begin
            for (index = 0; index < count; index = index + 1)
                if (trace_got[index] !== trace_plan[first_plan + index]) begin
                    $display("FAIL trace record %0d is %h, expected plan %0d %h", index,
                             trace_got[index], first_plan + index, trace_plan[first_plan + index]);
                    errors = errors + 1;
                end
        end
    endtask

    // ---- Reset controller model ----------------------------------------------------------
    // Host reset requests are acted on four core cycles later, and the reset
    // is asserted for 16 clocks of its domain.
    integer request_pulses [0:4];
    integer usb_resets  = 0;
    integer core_resets = 0;
    reg     usb_reset_due  = 1'b0;
    reg     core_reset_due = 1'b0;
    integer bit_index;

    initial
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
            request_pulses[bit_index] = 0;

    always @(posedge clk_core) begin
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
            if (reset_request[bit_index] === 1'b1)
                request_pulses[bit_index] = request_pulses[bit_index] + 1;
        if (reset_request[3] === 1'b1)
            usb_reset_due = 1'b1;
        if (reset_request[4] === 1'b1)
            core_reset_due = 1'b1;
    end

    task automatic pulse_usb_reset;
        input real skew;
        begin
            #(skew);
            rst_usb = 1'b1;
            usb_resets = usb_resets + 1;
            wait_usb(16);
            #1.0;
            rst_usb = 1'b0;
        end
    endtask

    task automatic pulse_core_reset;
        input real skew;
        begin
            #(skew);
            rst_core = 1'b1;
            core_resets = core_resets + 1;
            wait_core(16);
            #1.0;
            rst_core = 1'b0;
        end
    endtask

    initial begin
        forever begin
            @(posedge clk_core);
            if (usb_reset_due) begin
                usb_reset_due = 1'b0;
                wait_core(4);
                pulse_usb_reset(0.3);
            end
            if (core_reset_due) begin
                core_reset_due = 1'b0;
                wait_core(4);
                pulse_core_reset(0.7);
            end
        end
    end

    // ---- Watch on the command crossing -------------------------------------------------
    integer crossing_peak = 0;

    always @(posedge usb_clk)
        if (dut.cmd_wr_count > crossing_peak)
            crossing_peak = dut.cmd_wr_count;

    // ---- Test sequence -----------------------------------------------------------------------
    reg  [31:0] value;
    reg  [31:0] other;
    reg  [35:0] word;
    reg  [35:0] expected_word;
    reg  [19:0] sram_addr [0:255];
    reg  [35:0] sram_data [0:255];
    reg  [15:0] address;
    reg  [15:0] late_address;
    reg  [15:0] next_address;
    integer     reads_before;
    integer     bad_before;
    integer     index;
    integer     round;
    integer     count_mark;
    integer     start_plan;
    integer     writes_before;
    integer     unknown_before;
    integer     aborted_before;
    integer     real_records;
    integer     pad_records;
    integer     epoch_before;
    real        start_time;
    real        rate;

    initial begin
        if (SEED != 0)
            rng_state = rng_state ^ (64'h9E3779B97F4A7C15 * SEED);

        // ---- Power-on ----------------------------------------------------------------
        wait_core(20);
        #1.0;
        rst_registers = 1'b0;
        rst_core      = 1'b0;
        wait_usb(5);
        #1.0;
        rst_usb = 1'b0;
        wait_core(10);

        // ---- No unknown control output after reset -------------------------------------------
        if (^{usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, dut.usb.drive_q, req_valid, edit_valid,
              reg_valid, binding_reg_valid, core_reg_valid, reset_request, default_binding,
              link_epoch, credit_epoch} === 1'bx) begin
            $display("FAIL unknown control output after reset");
            errors = errors + 1;
        end

        // ---- Local registers --------------------------------------------------------------
        host_reg_check(16'h0000, 32'h444D0001);
        host_reg_write(16'h0004, 32'h600DF00D);
        host_reg_check(16'h0004, 32'h600DF00D);
        host_reg_write(16'h0010, 32'hFFFFFFFF);
        host_reg_check(16'h0010, 32'h07FFFFFF);
        if (default_binding !== 27'h7FFFFFF) begin
            $display("FAIL default_binding port %h", default_binding);
            errors = errors + 1;
        end
        host_reg_write(16'h0010, 32'h0512_3457);
        host_reg_check(16'h0010, 32'h0512_3457);
        host_reg_check(16'h0011, 32'd0);
        host_reg_check(16'h0012, 32'd0);
        host_reg_check(16'h0020, 32'h1234);
        host_reg_check(16'h0021, 32'h2345);
        host_reg_check(16'h0022, 32'h3456);
        host_reg_check(16'h0023, 32'h0045);
        host_reg_check(16'h0024, 32'hCAFE0001);
        host_reg_check(16'h0025, 32'hCAFE0201);
        host_reg_check(16'h0001, {13'd0, 3'b000, 3'd0, 5'b10110, 5'd0, 3'b101});
        rx_trained    = 1'b0;
        rx_clock_lost = 1'b0;
        resend_request = 1'b1;
        reset_busy    = 5'b01001;
        wait_core(4);
        host_reg_check(16'h0001, {13'd0, 3'b000, 3'd0, 5'b01001, 5'd0, 3'b010});
        host_reg_write(16'h0000, 32'h0);
        host_reg_check(16'h0000, 32'h444D0001);

        // Unmapped addresses read as zero and reach no target.
        writes_before = window_stub.writes + binding_stub.writes + core_stub.writes;
        host_reg_write(16'h0050, 32'h11111111);
        host_reg_write(16'h1402, 32'h22222222);
        host_reg_write(16'h2800, 32'h33333333);
        host_reg_write(16'hFFFF, 32'h44444444);
        host_reg_write(16'h00FF, 32'h55555555);
        host_reg_check(16'h0050, 32'd0);
        host_reg_check(16'h1402, 32'd0);
        host_reg_check(16'h2800, 32'd0);
        host_reg_check(16'hFFFF, 32'd0);
        host_reg_check(16'h00FF, 32'd0);
        if (window_stub.writes + binding_stub.writes + core_stub.writes != writes_before) begin
            $display("FAIL unmapped write reached a target");
            errors = errors + 1;
        end

        // Unknown opcode and HOST_STATUS
        host_reg_read(16'h0003, value);
        host_send(8'h55);
        host_send(8'h00);
        sync();
        host_reg_read(16'h0003, other);
        if (other[15:0] != value[15:0] + 16'd2 || other[31:16] != value[31:16]) begin
            $display("FAIL HOST_STATUS %h after two unknown opcodes, was %h", other, value);
            errors = errors + 1;
        end
        host_reg_read(16'h0005, value);
        sync();
        host_reg_read(16'h0005, other);
        if (other != value + 32'd2) begin
            $display("FAIL HOST_COMMANDS %0d after read and sync, was %0d", other, value);
            errors = errors + 1;
        end
        $display("registers: local map, status, unmapped and host counters checked");

        // ---- Forwarded register targets ----------------------------------------------------
        for (round = 0; round < 300; round = round + 1) begin
            next_random(value);
            case (value[1:0])
                2'd0:    address = 16'h0100 + (value[15:4] % 3840);
                2'd1:    address = 16'h1000 + value[13:4];
                2'd2:    address = 16'h0030 + value[7:4];
                default: address = 16'h2000 + value[14:4];
            endcase
            if (round == 0) address = 16'h0100;
            if (round == 1) address = 16'h0FFF;
            if (round == 2) address = 16'h1000;
            if (round == 3) address = 16'h1401;
            if (round == 4) address = 16'h003F;
            if (round == 5) address = 16'h27FF;
            next_random(other);
            if (value[16]) begin
                host_reg_write(address, other);
                host_reg_check(address, other);
            end else begin
                case (value[1:0])
                    2'd0:    expected_word = {4'd0, window_stub.mem[address - 16'h0100]};
                    2'd1:    expected_word = {4'd0, binding_stub.mem[address - 16'h1000]};
                    2'd2:    expected_word = {4'd0, core_stub.mem[address - 16'h0030]};
                    default: expected_word = {4'd0, core_stub.mem[16 + address - 16'h2000]};
                endcase
                if (round < 6) begin
                    host_reg_write(address, other);
                    expected_word = {4'd0, other};
                end
                host_reg_check(address, expected_word[31:0]);
            end
        end
        if (window_stub.bad + binding_stub.bad + core_stub.bad != 0) begin
            $display("FAIL a target saw an access outside its range");
            errors = errors + 1;
        end
        $display("targets: 300 forwarded accesses, %0d window, %0d binding, %0d core",
                 window_stub.reads + window_stub.writes, binding_stub.reads + binding_stub.writes,
                 core_stub.reads + core_stub.writes);

        // ---- Register time-out ------------------------------------------------------------
        host_reg_check(16'h0006, 32'd0);

        // Read taken and answered only after its time-out, while no read waits
        reads_before = window_stub.reads;
        window_stub.hold_answer = 1'b1;
        sync();
        register_wait_clocks = 0;
        host_send(8'h02);
        host_send16(16'h0123);
        host_expect_error(8'hE2, 16'h0123);
        expect_wait(64);
        window_stub.hold_answer = 1'b0;
        wait_core(10);
        if (window_stub.reads != reads_before + 1 || window_stub.answer_head != window_stub.answer_tail) begin
            $display("FAIL window stub took %0d reads and owes %0d, expected 1 and 0",
                     window_stub.reads - reads_before, window_stub.answer_tail - window_stub.answer_head);
            errors = errors + 1;
        end

        // HOST_ERROR bit 0 holds until written with bit 0 set
        host_reg_check(16'h0006, 32'd1);
        host_reg_write(16'h0006, 32'hFFFFFFFE);
        host_reg_check(16'h0006, 32'd1);
        host_reg_write(16'h0006, 32'd1);
        host_reg_check(16'h0006, 32'd0);

        // Write and read never taken
        value = binding_stub.mem[16'h0234];
        writes_before = binding_stub.writes;
        binding_stub.mute_ready = 1'b1;
        sync();
        register_wait_clocks = 0;
        host_reg_write(16'h1234, 32'hDEADBEEF);
        host_expect_error(8'hE1, 16'h1234);
        expect_wait(64);
        register_wait_clocks = 0;
        host_send(8'h02);
        host_send16(16'h1234);
        host_expect_error(8'hE2, 16'h1234);
        expect_wait(64);
        binding_stub.mute_ready = 1'b0;
        if (binding_stub.writes != writes_before) begin
            $display("FAIL a timed-out write reached the binding stub");
            errors = errors + 1;
        end
        host_reg_check(16'h0006, 32'd1);
        host_reg_write(16'h0006, 32'd1);

        // Handler row read never taken, then every target answers again
        core_stub.mute_ready = 1'b1;
        host_send(8'h02);
        host_send16(16'h2345);
        host_expect_error(8'hE2, 16'h2345);
        core_stub.mute_ready = 1'b0;
        host_reg_check(16'h1234, value);
        host_reg_check(16'h0123, window_stub.mem[16'h0023]);
        host_reg_check(16'h2345, core_stub.mem[16 + 16'h0345]);
        host_reg_check(16'h0006, 32'd1);
        host_reg_write(16'h0006, 32'd1);
        host_reg_check(16'h0006, 32'd0);
        $display("registers: time-out after 64 core clocks on a silent read, a refused write and two refused reads");

        // ---- Late answers after a time-out ----------------------------------------------
        // A target takes a read and answers it only after the decoder has given
        // up on it. Its late word must never complete a later read of the same
        // target: the later read returns its own word, or the time-out error
        // while the late answer is still to come.
        bad_before = window_stub.bad + binding_stub.bad + core_stub.bad;
        for (round = 0; round < 4; round = round + 1) begin
            case (round)
                0:       late_address = 16'h0200;
                1:       late_address = 16'h1100;
                2:       late_address = 16'h0038;
                default: late_address = 16'h2100;
            endcase
            next_address = late_address + 16'd1;
            host_reg_write(late_address, 32'h1A7E0000 + round);
            host_reg_write(next_address, 32'h600D0000 + round);

            // The late answer comes 12 clocks after the next read of the target
            // is presented, well inside that read's own 64 clocks.
            hold_target(round, 1'b1);
            host_send(8'h02);
            host_send16(late_address);
            host_expect_error(8'hE2, late_address);
            release_address = next_address;
            release_armed   = 1'b1;
            host_reg_check(next_address, 32'h600D0000 + round);

            // The late answer comes only during the read after next, so the
            // next read also ends with the time-out error.
            hold_target(round, 1'b1);
            host_send(8'h02);
            host_send16(late_address);
            host_expect_error(8'hE2, late_address);
            host_send(8'h02);
            host_send16(next_address);
            host_expect_error(8'hE2, next_address);
            release_address = next_address;
            release_armed   = 1'b1;
            host_reg_check(next_address, 32'h600D0000 + round);
            host_reg_check(late_address, 32'h1A7E0000 + round);
            if (release_armed) begin
                $display("FAIL round %0d: the read that frees the late answer was never presented", round);
                errors = errors + 1;
                release_armed = 1'b0;
                hold_target(round, 1'b0);
            end
        end
        if (window_stub.bad + binding_stub.bad + core_stub.bad != bad_before) begin
            $display("FAIL a target was given a read while it owed a late answer");
            errors = errors + 1;
        end

        // A target that never answers gets no other read until a core reset,
        // and its writes still pass.
        window_stub.mute_answer = 1'b1;
        host_send(8'h02);
        host_send16(16'h0300);
        host_expect_error(8'hE2, 16'h0300);
        window_stub.mute_answer = 1'b0;
        if (window_stub.dropped != 1) begin
            $display("FAIL window stub dropped %0d reads, expected 1", window_stub.dropped);
            errors = errors + 1;
        end
        reads_before  = window_stub.reads;
        writes_before = window_stub.writes;
        host_reg_write(16'h0301, 32'h0DDBA11);
        host_send(8'h02);
        host_send16(16'h0301);
        host_expect_error(8'hE2, 16'h0301);
        host_reg_check(16'h1100, 32'h1A7E0001);
        if (window_stub.reads != reads_before || window_stub.writes != writes_before + 1) begin
            $display("FAIL window stub took %0d reads and %0d writes while it owed a read",
                     window_stub.reads - reads_before, window_stub.writes - writes_before);
            errors = errors + 1;
        end
        sync();
        pulse_core_reset(0.9);
        wait_usb(40);
        host_purge();
        sync();
        host_reg_check(16'h0301, 32'h0DDBA11);
        host_reg_check(16'h0006, 32'd1);
        host_reg_write(16'h0006, 32'd1);
        host_reg_check(16'h0006, 32'd0);
        $display("registers: late answers of window, binding, statistics and handler reads never complete a later read");

        // ---- SRAM port -----------------------------------------------------------------------
        for (index = 0; index < 256; index = index + 1) begin
            next_random(value);
            next_random(other);
            sram_addr[index] = value[19:0];
            sram_data[index] = {other[3:0], value[31:20], other[31:12]};
            if (index == 0) sram_addr[index] = 20'h00000;
            if (index == 1) sram_addr[index] = 20'hFFFFF;
            if (index == 2) sram_data[index] = 36'hFFFFFFFFF;
            host_sram_write(sram_addr[index], sram_data[index]);
            if (index % 4 == 3) begin
                host_sram_read(sram_addr[index], word);
                if (word !== sram_data[index]) begin
                    $display("FAIL SRAM read-after-write %h: %h, expected %h", sram_addr[index], word,
                             sram_data[index]);
                    errors = errors + 1;
                end
            end
        end
        for (index = 255; index >= 0; index = index - 1) begin
            expected_word = sram_stub.mem[sram_addr[index]];
            host_sram_read(sram_addr[index], word);
            if (word !== expected_word) begin
                $display("FAIL SRAM read %h: %h, expected %h", sram_addr[index], word, expected_word);
                errors = errors + 1;
            end
        end
        host_sram_read(20'h54321, word);
        if (word !== sram_stub.initial_word(20'h54321)) begin
            $display("FAIL SRAM read of an unwritten word %h", word);
            errors = errors + 1;
        end
        $display("sram: 256 writes, %0d reads", sram_stub.reads);

        // ---- Edits with random back-pressure --------------------------------------------------
        for (index = 0; index < 400; index = index + 1) begin
            next_random(value);
            next_random(other);
            case (value[1:0])
                2'd0: begin
                    next_random(word[31:0]);
                    send_append(value[10:2], other[17:0], {value[31:28], other}, {other[3:0], value},
                                {word[31:0], value[7:4]});
                end
                2'd1:    send_target_edit(8'h11, value[10:2], other[17:0]);
                2'd2:    send_target_edit(8'h12, value[10:2], other[17:0]);
                default: send_handler_write(value[10:2], {value[7:0], other, value ^ other});
            endcase
        end
        sync();
        check_edits(1);
        $display("edits: 400 edits of the four kinds checked field by field");

        // ---- Command crossing full -------------------------------------------------------------
        crossing_peak     = 0;
        edit_stall_cycles = 30000;
        for (index = 0; index < 3000; index = index + 1)
            send_target_edit(8'h11, index[8:0], 18'h10000 + index[17:0]);
        wait_core(25000);
        if (crossing_peak < 2040) begin
            $display("FAIL command crossing peaked at %0d entries, expected it full", crossing_peak);
            errors = errors + 1;
        end
        if (rx_head == rx_tail) begin
            $display("FAIL the USB side read everything during a stalled edit port");
            errors = errors + 1;
        end
        sync();
        check_edits(1);
        $display("flow control: crossing peak %0d of 2048, 3000 re-arms through a 30000-cycle stall",
                 crossing_peak);

        // ---- Re-arm rate -------------------------------------------------------------------
        edit_ready_percent = 100;
        // The parser's input register empties three clocks after an edit that
        // is not held.
        pending_fixed      = 2;
        rxf_stall = 0;
        rx_hold   = 1'b0;
        wait_usb(20);
        start_time = $realtime;
        for (index = 0; index < 4000; index = index + 1)
            send_target_edit(8'h11, index[10:2], 18'h20000 + index[17:0]);
        sync();
        rate = 4000.0 / (($realtime - start_time) * 1.0e-9) / 1.0e6;
        check_edits(1);
        $display("rate: 4000 re-arms at %0.2f M/s (%0.1f MB/s of commands)", rate, rate * 5.0);
        if (rate < 3.5) begin
            $display("FAIL re-arm rate below 3.5 M/s");
            errors = errors + 1;
        end
        edit_ready_percent = 50;
        pending_fixed      = -1;
        rxf_stall = RXF_STALL;

        // ---- Trace at once, read after stop --------------------------------------------------
        host_reg_check(16'h0046, TRACE_DEPTH);
        host_reg_write(16'h0042, 32'd0);
        host_reg_write(16'h0040, 32'h1);
        sync();
        start_plan = trace_planned;
        for (index = 0; index < 100; index = index + 1)
            plan_record(64'd0, 1'b0);
        trace_wait_sent();
        host_reg_write(16'h0040, 32'h2);
        host_reg_check(16'h0043, 32'd100);
        host_reg_check(16'h0041, 32'b00100);
        trace_read(100);
        trace_compare(100, start_plan);
        trace_read(3);
        for (index = 0; index < 3; index = index + 1)
            if (trace_got[index] !== {64{1'b1}}) begin
                $display("FAIL trace read past the count gave %h", trace_got[index]);
                errors = errors + 1;
            end
        host_reg_check(16'h0044, 32'd100);
        host_reg_write(16'h0044, 32'd40);
        trace_read(5);
        trace_compare(5, start_plan + 40);
        $display("trace: 100 records at once, padding and read index checked");

        // ---- Trace trigger with the pre-trigger depth filled -----------------------------------
        host_reg_write(16'h0048, 32'h0000_0000);
        host_reg_write(16'h0049, {3'd0, 3'd2, 16'h1234, 10'd0});
        host_reg_write(16'h004A, 32'h0000_0000);
        host_reg_write(16'h004B, {3'b111, 3'b111, 16'hFFFF, 10'd0});
        host_reg_write(16'h0042, 32'd10);
        host_reg_write(16'h0040, 32'h5);
        sync();
        host_reg_check(16'h0041, 32'b00001);
        start_plan = trace_planned;
        for (index = 0; index < 50; index = index + 1) begin
            next_random(value);
            if (index == 30)
                plan_record({3'd0, 3'd2, 16'h1234, value[9:0], value}, 1'b1);
            else if (index == 40)
                plan_record({3'd0, 3'd2, 16'h1234, 42'h0}, 1'b1);
            else
                plan_record(64'd0, 1'b0);
        end
        trace_wait_sent();
        host_reg_check(16'h0041, 32'b00010);
        host_reg_write(16'h0040, 32'h6);
        host_reg_check(16'h0043, 32'd30);
        host_reg_check(16'h0045, 32'd10);
        trace_read(30);
        trace_compare(30, start_plan + 20);
        $display("trace: trigger on kind and handler under a mask, 10 records before it");

        // ---- Trace trigger before the pre-trigger depth is reached ----------------------------
        host_reg_write(16'h0042, 32'd50);
        host_reg_write(16'h0040, 32'h5);
        sync();
        start_plan = trace_planned;
        for (index = 0; index < 40; index = index + 1)
            plan_record((index == 20) ? {3'd0, 3'd2, 16'h1234, 42'h155} : 64'd0, index == 20);
        trace_wait_sent();
        host_reg_write(16'h0040, 32'h2);
        host_reg_check(16'h0043, 32'd40);
        host_reg_check(16'h0045, 32'd20);
        trace_read(40);
        trace_compare(40, start_plan);
        $display("trace: trigger after 20 of 50 pre-trigger records");

        // ---- Pre-trigger ring wraps, then stop --------------------------------------------------
        host_reg_write(16'h0042, 32'd100);
        host_reg_write(16'h0040, 32'h5);
        sync();
        start_plan = trace_planned;
        trace_gap  = 1;
        for (index = 0; index < 9000; index = index + 1)
            plan_record(64'd0, 1'b0);
        plan_record({3'd0, 3'd2, 16'h1234, 42'h2AA}, 1'b1);
        for (index = 0; index < 20; index = index + 1)
            plan_record(64'd0, 1'b0);
        trace_wait_sent();
        host_reg_write(16'h0040, 32'h2);
        host_reg_check(16'h0043, 32'd121);
        host_reg_check(16'h0045, 32'd100);
        trace_read(121);
        trace_compare(121, start_plan + 8900);
        $display("trace: 9000 pre-trigger records through the ring, 100 kept");

        // ---- Pre-trigger records fill the buffer at the trigger ----------------------------------
        host_reg_write(16'h0042, TRACE_DEPTH - 1);
        host_reg_write(16'h0040, 32'h5);
        sync();
        start_plan = trace_planned;
        trace_gap  = 1;
        for (index = 0; index < TRACE_DEPTH + 20; index = index + 1)
            plan_record(64'd0, 1'b0);
        plan_record({3'd0, 3'd2, 16'h1234, 42'h3C3}, 1'b1);
        for (index = 0; index < 5; index = index + 1)
            plan_record(64'd0, 1'b0);
        trace_wait_sent();
        host_reg_check(16'h0043, TRACE_DEPTH);
        host_reg_check(16'h0045, TRACE_DEPTH - 1);
        host_reg_check(16'h0041, 32'b11100);
        host_reg_check(16'h0047, 32'd5);
        trace_read(16);
        trace_compare(16, start_plan + 21);
        host_reg_write(16'h0044, TRACE_DEPTH - 1);
        trace_read(1);
        trace_compare(1, start_plan + TRACE_DEPTH + 20);
        $display("trace: %0d pre-trigger records and the trigger fill the buffer at once",
                 TRACE_DEPTH - 1);

        // ---- Stop when full, overflow -------------------------------------------------------------
        host_reg_write(16'h0042, 32'd0);
        host_reg_write(16'h0040, 32'h1);
        sync();
        start_plan = trace_planned;
        for (index = 0; index < TRACE_DEPTH + 50; index = index + 1)
            plan_record(64'd0, 1'b0);
        trace_wait_sent();
        trace_gap = 2;
        host_reg_check(16'h0043, TRACE_DEPTH);
        host_reg_check(16'h0041, 32'b11100);
        host_reg_check(16'h0047, 32'd50);
        trace_read(64);
        trace_compare(64, start_plan);
        host_reg_write(16'h0044, TRACE_DEPTH - 64);
        trace_read(64);
        trace_compare(64, start_plan + TRACE_DEPTH - 64);
        $display("trace: %0d records stop the capture, 50 counted lost, overflow set", TRACE_DEPTH);

        // ---- Trace read during capture ----------------------------------------------------------
        host_reg_write(16'h0040, 32'h1);
        sync();
        start_plan = trace_planned;
        trace_gap  = 100;
        for (index = 0; index < 300; index = index + 1)
            plan_record(64'd0, 1'b0);
        real_records = 0;
        pad_records  = 0;
        round        = 0;
        while ((real_records < 300) && (round < 2000)) begin
            trace_read(4);
            for (index = 0; index < 4; index = index + 1) begin
                if (trace_got[index] === {64{1'b1}}) begin
                    pad_records = pad_records + 1;
                end else begin
                    if (trace_got[index] !== trace_plan[start_plan + real_records]) begin
                        $display("FAIL record %0d read during capture is %h, expected %h",
                                 real_records, trace_got[index], trace_plan[start_plan + real_records]);
                        errors = errors + 1;
                    end
                    real_records = real_records + 1;
                end
            end
            round = round + 1;
        end
        trace_wait_sent();
        trace_gap = 2;
        if (real_records != 300 || pad_records == 0) begin
            $display("FAIL capture read gave %0d records and %0d pads", real_records, pad_records);
            errors = errors + 1;
        end
        host_reg_check(16'h0044, 32'd300);
        $display("trace: 300 records read during capture, %0d pads while waiting", pad_records);

        // ---- Reset requests of other domains ----------------------------------------------------
        host_reg_write(16'h0002, 32'h7);
        sync();
        wait_core(10);
        for (index = 0; index < 3; index = index + 1)
            if (request_pulses[index] != 1) begin
                $display("FAIL reset request %0d pulsed %0d times", index, request_pulses[index]);
                errors = errors + 1;
            end
        $display("resets: rx, tx and sram requests pulse once each");

        // ---- USB reset alone in mid-command ----------------------------------------------------
        host_reg_read(16'h0003, value);
        unknown_before = value[15:0];
        aborted_before = value[31:16];
        host_reg_write(16'h1001, 32'hBEEF0001);
        send_target_edit(8'h12, 9'd77, 18'd777);
        host_send(8'h10);
        host_send32({5'd0, 9'd5, 18'd555});
        host_send36(36'h123456789);
        host_send(8'h00);
        wait_drained();
        wait_core(40);
        fork
            pulse_usb_reset(2.3);
            begin
                wait_usb(3);
                host_reg_write(16'h1002, 32'hBEEF0002);
                sync();
            end
        join
        host_reg_check(16'h1001, 32'hBEEF0001);
        host_reg_check(16'h1002, 32'hBEEF0002);
        check_edits(1);
        host_reg_read(16'h0003, value);
        if (value[15:0] != unknown_before || value[31:16] != aborted_before + 1) begin
            $display("FAIL HOST_STATUS %h after a usb reset in mid-command", value);
            errors = errors + 1;
        end
        $display("usb reset: the cut append is dropped, commands before and right after it run");

        // ---- PLL C out of lock with the usb clock stopped, in mid-command --------------------
        // The usb hold that the lock loss raises must mask the core end and make
        // the decoder drop and count the cut command, with no usb clock edge.
        // rst_usb follows once the clock is back, as its reset gate would.
        host_reg_read(16'h0003, value);
        unknown_before = value[15:0];
        aborted_before = value[31:16];
        host_send(8'h10);
        host_send32({5'd0, 9'd6, 18'd666});
        host_send36(36'h0FEDCBA98);
        wait_drained();
        wait_core(40);
        usb_clock_stopped = 1'b1;
        #(3.0 * HALF_USB);
        usb_held = 1'b1;
        wait_core(12);
        if (dut.cmd_rd_mask !== 1'b1 || dut.decoder.state !== 3'd0) begin
            $display("FAIL lock loss: core end mask %b, decoder state %0d with the usb clock stopped",
                     dut.cmd_rd_mask, dut.decoder.state);
            errors = errors + 1;
        end
        wait_core(40);
        usb_clock_stopped = 1'b0;
        rst_usb = 1'b1;
        wait_usb(16);
        #1.0;
        usb_held = 1'b0;
        wait_usb(3);
        #1.0;
        rst_usb = 1'b0;
        host_purge();
        sync();
        host_reg_write(16'h1003, 32'hBEEF0003);
        host_reg_check(16'h1003, 32'hBEEF0003);
        check_edits(1);
        host_reg_read(16'h0003, value);
        if (value[15:0] != unknown_before || value[31:16] != aborted_before + 1) begin
            $display("FAIL HOST_STATUS %h after a lock loss in mid-command", value);
            errors = errors + 1;
        end
        $display("lock loss: the core end masks without a usb clock, the cut append is dropped and counted");

        // ---- USB reset during a long response -------------------------------------------------
        txe_stall = 20;
        host_send(8'h20);
        host_send16(16'd2000);
        wait_usb(3000);
        if (tx_tail == tx_head) begin
            $display("FAIL no trace bytes arrived before the usb reset");
            errors = errors + 1;
        end
        pulse_usb_reset(4.1);
        host_purge();
        txe_stall = TXE_STALL;
        wait_usb(2);
        sync();
        host_reg_check(16'h0000, 32'h444D0001);
        $display("usb reset: a cut trace response leaves nothing behind on the bus");

        // ---- Core reset during a long response, with the chip full ----------------------------
        host_send(8'h20);
        host_send16(16'd2000);
        wait_usb(3000);
        txe_stall = 0;
        tx_full   = 1'b1;
        wait_usb(40);
        pulse_core_reset(0.9);
        wait_usb(40);
        host_purge();
        tx_full   = 1'b0;
        txe_stall = TXE_STALL;
        sync();
        host_reg_check(16'h0000, 32'h444D0001);
        $display("core reset: a cut trace response leaves nothing behind on the bus");

        // ---- Core reset with a command cut in the usb framer ---------------------------------------
        host_reg_read(16'h0003, value);
        unknown_before = value[15:0];
        aborted_before = value[31:16];
        epoch_before   = link_epoch;
        host_reg_read(16'h0043, other);
        host_send(8'h11);
        host_send16(16'h0001);
        wait_drained();
        wait_core(30);
        pulse_core_reset(1.9);
        host_send16(16'h0203);
        send_target_edit(8'h11, 9'd9, 18'd999);
        sync();
        check_edits(1);
        host_reg_read(16'h0003, value);
        if (value[15:0] != unknown_before || value[31:16] != aborted_before) begin
            $display("FAIL HOST_STATUS %h after a core reset in mid-command", value);
            errors = errors + 1;
        end
        if (link_epoch != epoch_before + 1 || credit_epoch != link_epoch) begin
            $display("FAIL epochs %0d and %0d after one core reset, were %0d", link_epoch,
                     credit_epoch, epoch_before);
            errors = errors + 1;
        end
        host_reg_check(16'h0043, other);
        host_reg_check(16'h0010, 32'h0512_3457);
        host_reg_check(16'h0004, 32'h600DF00D);
        $display("core reset: the cut re-arm does not run, epochs step, settings and trace kept");

        // ---- Core reset in mid-traffic ----------------------------------------------------------
        skip_allowed  = 1;
        for (index = 0; index < 600; index = index + 1)
            send_target_edit(8'h11, index[8:0], 18'h30000 + index[17:0]);
        wait_usb(1500);
        pulse_core_reset(3.3);
        crossing_edits = (crossing_bytes + 4) / 5;
        for (index = 0; index < 50; index = index + 1)
            send_target_edit(8'h12, index[8:0], 18'h38000 + index[17:0]);
        sync();
        count_mark = seen_count;

        // The reset may cut the command that the USB framer is passing on, clear
        // the one that the decoder holds and the whole ones in the command
        // crossing (interface, section 5.1), and no more.
        if (expect_count - expect_base - (seen_count - seen_base) > 2 + crossing_edits) begin
            $display("FAIL %0d edits seen, %0d expected, more than %0d lost at one core reset",
                     seen_count - seen_base, expect_count - expect_base, 2 + crossing_edits);
            errors = errors + 1;
        end
        $display("core reset in mid-traffic: %0d edits lost, %0d whole in the command crossing",
                 expect_count - expect_base - (seen_count - seen_base), crossing_edits);
        check_edits(0);
        for (index = 0; index < 50; index = index + 1)
            if (edit_seen[(count_mark - 50 + index) % EDIT_LOG] !==
                edit_word(3'd3, index[8:0], 18'h38000 + index[17:0], 108'd0)) begin
                $display("FAIL edit %0d after the core reset missing", index);
                errors = errors + 1;
            end
        skip_allowed = 0;
        host_reg_read(16'h0003, value);
        if (value[15:0] != unknown_before) begin
            $display("FAIL unknown opcodes after a core reset in mid-traffic");
            errors = errors + 1;
        end
        $display("core reset: no command ran twice, every command after it ran");

        // ---- Host reset sequences through RESET ------------------------------------------------
        count_mark = usb_resets;
        sync();
        host_reg_write(16'h0002, 32'h8);
        wait_core(200);
        host_purge();
        sync();
        if (usb_resets != count_mark + 1) begin
            $display("FAIL RESET bit 3 did not reset the usb domain");
            errors = errors + 1;
        end
        epoch_before = credit_epoch;
        count_mark = core_resets;
        sync();
        host_reg_write(16'h0002, 32'h10);
        wait_core(200);
        sync();
        host_reg_check(16'h0012, epoch_before + 1);
        if (core_resets != count_mark + 1) begin
            $display("FAIL RESET bit 4 did not reset the core domain");
            errors = errors + 1;
        end
        $display("resets: host sequences for usb and core complete over the bridge");

        // ---- Verdict --------------------------------------------------------------------------
        wait_core(20);
        if (protocol_errors != 0)
            errors = errors + protocol_errors;
        $display("bytes read by the device %0d, usb cycles %0d", bytes_read_by_device, usb_cycle);
        if (errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #(200_000_000.0);
        $display("FAIL time-out");
        $display("RESULT FAIL time-out");
        $finish;
    end

endmodule
