// ============================================================================
// host_decoder.v
// Host command decoder in the core domain
// ============================================================================

module host_decoder #(
    parameter TIMEOUT_CLOCKS = 64
) (
    input               clk_core,
    input               rst_core,
    input               crossing_rst,

    // ---- Command crossing, read end --------------------------------------------
    input               cmd_valid,
    output              cmd_ready,
    input  [8:0]        cmd_data,

    // ---- Response crossing, write end ------------------------------------------
    output              rsp_valid,
    input               rsp_ready,
    output [7:0]        rsp_data,

    // ---- Register bus ------------------------------------------------------------
    output              bus_valid,
    input               bus_ready,
    output              bus_write,
    output [15:0]       bus_addr,
    output [31:0]       bus_wdata,
    input               bus_rdata_valid,
    input  [31:0]       bus_rdata,

    // ---- SRAM port 9 -------------------------------------------------------------
    output              sram_req_valid,
    input               sram_req_ready,
    output              sram_req_write,
    output [19:0]       sram_req_addr,
    output [35:0]       sram_req_wdata,
    input               sram_rsp_valid,
    input  [35:0]       sram_rsp_data,

    // ---- List edits ----------------------------------------------------------------
    output              edit_valid,
    input               edit_ready,
    input               edit_pending,
    output [2:0]        edit_kind,
    output [8:0]        edit_handler,
    output [17:0]       edit_entry,
    output [107:0]      edit_payload,

    // ---- Trace buffer read -------------------------------------------------------
    output              trace_read_valid,
    input               trace_read_ready,
    input               trace_read_data_valid,
    input  [63:0]       trace_read_data,

    // ---- Events for the host status counters ---------------------------------------
    output reg          unknown_opcode,
    output reg          command_aborted,
    output reg          command_done,
    output reg          register_timeout
);

    localparam [2:0] STATE_OPCODE     = 3'd0,
                     STATE_ARGS       = 3'd1,
                     STATE_EXEC       = 3'd2,
                     STATE_WAIT_REG   = 3'd3,
                     STATE_WAIT_SRAM  = 3'd4,
                     STATE_RESPOND    = 3'd5,
                     STATE_TRACE_REQ  = 3'd6,
                     STATE_TRACE_WAIT = 3'd7;

    localparam [7:0] OP_REG_WRITE  = 8'h01,
                     OP_REG_READ   = 8'h02,
                     OP_SRAM_WRITE = 8'h03,
                     OP_SRAM_READ  = 8'h04,
                     OP_APPEND     = 8'h10,
                     OP_REARM      = 8'h11,
                     OP_REMOVE     = 8'h12,
                     OP_HANDLER    = 8'h13,
                     OP_TRACE_READ = 8'h20,
                     OP_SYNC       = 8'h30;

    // ---- Crossing reset seen on this clock -------------------------------------
    wire crossing_seen;

    sync_bit crossing_sync (
        .clk      (clk_core),
        .rst      (rst_core),
        .data_in  (crossing_rst),
        .data_out (crossing_seen)
    );

    // ---- Opcode table ----------------------------------------------------------
    function known_opcode;
        input [7:0] opcode;
        case (opcode)
            OP_REG_WRITE, OP_REG_READ, OP_SRAM_WRITE, OP_SRAM_READ,
            OP_APPEND, OP_REARM, OP_REMOVE, OP_HANDLER,
            OP_TRACE_READ, OP_SYNC:
                     known_opcode = 1'b1;
            default: known_opcode = 1'b0;
        endcase
    endfunction

    function [4:0] argument_bytes;
        input [7:0] opcode;
        case (opcode)
            OP_REG_WRITE:  argument_bytes = 5'd6;
            OP_REG_READ:   argument_bytes = 5'd2;
            OP_SRAM_WRITE: argument_bytes = 5'd8;
            OP_SRAM_READ:  argument_bytes = 5'd3;
            OP_APPEND:     argument_bytes = 5'd19;
            OP_REARM:      argument_bytes = 5'd4;
            OP_REMOVE:     argument_bytes = 5'd4;
            OP_HANDLER:    argument_bytes = 5'd11;
            OP_TRACE_READ: argument_bytes = 5'd2;
            default:       argument_bytes = 5'd0;
        endcase
    endfunction

    localparam                    TIMEOUT_BITS  = $clog2(TIMEOUT_CLOCKS) + 1;
    localparam [TIMEOUT_BITS-1:0] TIMEOUT_LIMIT = TIMEOUT_CLOCKS - 1;

    // ---- State -----------------------------------------------------------------
    reg  [2:0]   state;
    reg  [7:0]   opcode;
    // The top bits carry the reserved bits 31:27 of an append target.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [151:0] args;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [4:0]   remaining;
    reg  [15:0]  records_left;
    reg  [63:0]  response;
    reg  [3:0]   response_left;
    reg          drop_response;
    reg  [TIMEOUT_BITS-1:0] wait_clocks;

    wire       receiving  = (state == STATE_OPCODE) || (state == STATE_ARGS);
    wire       take       = cmd_valid && cmd_ready;
    wire       first_byte = cmd_data[8];
    wire [7:0] byte_in    = cmd_data[7:0];
    wire       continues  = (state == STATE_ARGS) && !first_byte;

    assign cmd_ready = receiving && !crossing_seen;

    // ---- Target requests -------------------------------------------------------
    // An edit taken by the parser has effect only once it leaves the parser's
    // input register with its sequence number, so every other command waits
    // there. A later edit waits on edit_ready, which is the same register.
    wire is_edit     = (opcode[7:4] == 4'h1);
    wire executing   = (state == STATE_EXEC) && (is_edit || !edit_pending);

    assign bus_valid = executing && (opcode == OP_REG_WRITE || opcode == OP_REG_READ);
    assign bus_write = (opcode == OP_REG_WRITE);
    assign bus_addr  = bus_write ? args[47:32] : args[15:0];
    assign bus_wdata = args[31:0];

    // ---- Register time-out -----------------------------------------------------
    // One count runs from the first cycle of the request to the read data, so
    // the same limit ends a request that is never taken and a read that is
    // never answered.
    wire register_command = (opcode == OP_REG_WRITE) || (opcode == OP_REG_READ);
    wire register_waiting = (executing && register_command) || (state == STATE_WAIT_REG);
    wire register_answer  = (executing && bus_ready) || (state == STATE_WAIT_REG && bus_rdata_valid);
    wire timed_out        = register_waiting && !register_answer &&
                            (wait_clocks >= TIMEOUT_LIMIT);

    assign sram_req_valid = executing && (opcode == OP_SRAM_WRITE || opcode == OP_SRAM_READ);
    assign sram_req_write = (opcode == OP_SRAM_WRITE);
    assign sram_req_addr  = sram_req_write ? args[59:40] : args[19:0];
    assign sram_req_wdata = args[35:0];

    // Append carries target, word 0, word 1 and binding in 19 bytes, and the
    // handler write carries a 2-byte handler and a 9-byte row.
    reg [8:0]   handler_field;
    reg [17:0]  entry_field;
    reg [107:0] payload_field;

    always @(*) begin
        case (opcode)
            OP_APPEND: begin
                handler_field = args[146:138];
                entry_field   = args[137:120];
                payload_field = {args[115:80], args[75:40], args[35:0]};
            end
            OP_HANDLER: begin
                handler_field = args[80:72];
                entry_field   = 18'd0;
                payload_field = {36'd0, args[71:0]};
            end
            default: begin
                handler_field = args[26:18];
                entry_field   = args[17:0];
                payload_field = 108'd0;
            end
        endcase
    end

    assign edit_valid   = executing && is_edit;
    assign edit_kind    = {1'b0, opcode[1:0]} + 3'd1;
    assign edit_handler = handler_field;
    assign edit_entry   = entry_field;
    assign edit_payload = payload_field;

    assign trace_read_valid = (state == STATE_TRACE_REQ) && !drop_response;

    assign rsp_valid = (state == STATE_RESPOND) && !drop_response && !crossing_seen;
    assign rsp_data  = response[63:56];

    // ---- Sequencing ------------------------------------------------------------
    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            state            <= STATE_OPCODE;
            opcode           <= 8'd0;
            args             <= 152'd0;
            remaining        <= 5'd0;
            records_left     <= 16'd0;
            response         <= 64'd0;
            response_left    <= 4'd0;
            drop_response    <= 1'b0;
            wait_clocks      <= {TIMEOUT_BITS{1'b0}};
            unknown_opcode   <= 1'b0;
            command_aborted  <= 1'b0;
            command_done     <= 1'b0;
            register_timeout <= 1'b0;
        end else begin
            unknown_opcode   <= 1'b0;
            command_aborted  <= 1'b0;
            command_done     <= 1'b0;
            register_timeout <= 1'b0;

            if (register_waiting)
                wait_clocks <= wait_clocks + 1'b1;
            else
                wait_clocks <= {TIMEOUT_BITS{1'b0}};

            // A crossing reset after a command was whole lets the command run
            // but drops its response, which the host no longer expects.
            if (crossing_seen && !receiving)
                drop_response <= 1'b1;

            case (state)
                STATE_OPCODE, STATE_ARGS: begin
                    if (state == STATE_ARGS && crossing_seen) begin
                        command_aborted <= 1'b1;
                        state           <= STATE_OPCODE;
                    end else if (take && continues) begin
                        args      <= {args[143:0], byte_in};
                        remaining <= remaining - 5'd1;
                        if (remaining == 5'd1)
                            state <= STATE_EXEC;
                    end else if (take) begin
                        // A flagged first byte in mid-command means the rest
                        // of the earlier command was lost at a crossing reset.
                        if (state == STATE_ARGS)
                            command_aborted <= 1'b1;
                        drop_response <= 1'b0;
                        if (!first_byte || !known_opcode(byte_in)) begin
                            unknown_opcode <= 1'b1;
                            state          <= STATE_OPCODE;
                        end else begin
                            opcode    <= byte_in;
                            remaining <= argument_bytes(byte_in);
                            state     <= (argument_bytes(byte_in) == 5'd0) ? STATE_EXEC
                                                                           : STATE_ARGS;
                        end
                    end
                end

                STATE_EXEC: if (executing) begin
                    case (opcode)
                        OP_REG_WRITE, OP_SRAM_WRITE: begin
                            if ((bus_valid && bus_ready) || (sram_req_valid && sram_req_ready)) begin
                                command_done <= 1'b1;
                                state        <= STATE_OPCODE;
                            end
                        end
                        OP_REG_READ: begin
                            if (bus_ready)
                                state <= STATE_WAIT_REG;
                        end
                        OP_SRAM_READ: begin
                            if (sram_req_ready)
                                state <= STATE_WAIT_SRAM;
                        end
                        OP_TRACE_READ: begin
                            response      <= {8'hA0, 56'd0};
                            response_left <= 4'd1;
                            records_left  <= args[15:0];
                            state         <= STATE_RESPOND;
                        end
                        OP_SYNC: begin
                            response      <= {8'hB0, 56'd0};
                            response_left <= 4'd1;
                            records_left  <= 16'd0;
                            state         <= STATE_RESPOND;
                        end
                        default: begin
                            if (edit_ready) begin
                                command_done <= 1'b1;
                                state        <= STATE_OPCODE;
                            end
                        end
                    endcase
                end

                STATE_WAIT_REG: begin
                    if (bus_rdata_valid) begin
                        response      <= {8'h82, bus_rdata, 24'd0};
                        response_left <= 4'd5;
                        records_left  <= 16'd0;
                        state         <= STATE_RESPOND;
                    end
                end

                STATE_WAIT_SRAM: begin
                    if (sram_rsp_valid) begin
                        response      <= {8'h84, 4'd0, sram_rsp_data, 16'd0};
                        response_left <= 4'd6;
                        records_left  <= 16'd0;
                        state         <= STATE_RESPOND;
                    end
                end

                STATE_RESPOND: begin
                    if (drop_response || crossing_seen) begin
                        command_done <= 1'b1;
                        state        <= STATE_OPCODE;
                    end else if (rsp_ready) begin
                        response      <= {response[55:0], 8'd0};
                        response_left <= response_left - 4'd1;
                        if (response_left == 4'd1) begin
                            if (records_left != 16'd0) begin
                                state <= STATE_TRACE_REQ;
                            end else begin
                                command_done <= 1'b1;
                                state        <= STATE_OPCODE;
                            end
                        end
                    end
                end

                STATE_TRACE_REQ: begin
                    if (drop_response) begin
                        command_done <= 1'b1;
                        state        <= STATE_OPCODE;
                    end else if (trace_read_ready) begin
                        state <= STATE_TRACE_WAIT;
                    end
                end

                default: begin
                    if (trace_read_data_valid) begin
                        response      <= trace_read_data;
                        response_left <= 4'd8;
                        records_left  <= records_left - 16'd1;
                        state         <= STATE_RESPOND;
                    end
                end
            endcase

            // A time-out withdraws the request and answers in its place, so
            // the host sees the error in command order.
            if (timed_out) begin
                response         <= {4'hE, opcode[3:0], bus_addr, 16'd0, 24'd0};
                response_left    <= 4'd5;
                records_left     <= 16'd0;
                register_timeout <= 1'b1;
                state            <= STATE_RESPOND;
            end
        end

endmodule
