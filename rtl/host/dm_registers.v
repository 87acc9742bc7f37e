// ============================================================================
// dm_registers.v
// Register map and register target forwarding
// ============================================================================

module dm_registers (
    input               clk_core,
    input               rst_core,
    input               rst_registers,

    // ---- Register bus from the decoder -----------------------------------------
    input               bus_valid,
    output              bus_ready,
    input               bus_write,
    input  [15:0]       bus_addr,
    input  [31:0]       bus_wdata,
    output              bus_rdata_valid,
    output [31:0]       bus_rdata,

    // ---- Unit window 0x0100 to 0x0FFF ------------------------------------------
    output              reg_valid,
    input               reg_ready,
    output              reg_write,
    output [15:0]       reg_addr,
    output [31:0]       reg_wdata,
    input               reg_rdata_valid,
    input  [31:0]       reg_rdata,

    // ---- Binding 0x1000 to 0x1401 ----------------------------------------------
    output              binding_reg_valid,
    input               binding_reg_ready,
    output              binding_reg_write,
    output [15:0]       binding_reg_addr,
    output [31:0]       binding_reg_wdata,
    input               binding_reg_rdata_valid,
    input  [31:0]       binding_reg_rdata,

    // ---- Core statistics 0x0030 to 0x003F, handler rows 0x2000 to 0x27FF -------
    output              core_reg_valid,
    input               core_reg_ready,
    output              core_reg_write,
    output [15:0]       core_reg_addr,
    output [31:0]       core_reg_wdata,
    input               core_reg_rdata_valid,
    input  [31:0]       core_reg_rdata,

    // ---- Trace 0x0040 to 0x004F ------------------------------------------------
    output              trace_reg_valid,
    input               trace_reg_ready,
    output              trace_reg_write,
    output [3:0]        trace_reg_addr,
    output [31:0]       trace_reg_wdata,
    input               trace_reg_rdata_valid,
    input  [31:0]       trace_reg_rdata,
    input               trace_armed,
    input               trace_capturing,
    input               trace_done,

    // ---- Link and reset state --------------------------------------------------
    input               rx_trained,
    input               resend_request,
    input               rx_clock_lost,
    input  [4:0]        reset_busy,
    input  [15:0]       crc_errors,
    input  [15:0]       frame_errors,
    input  [15:0]       sequence_errors,
    input  [15:0]       retrains,
    input  [31:0]       accepted_count,
    input  [31:0]       header_credit,

    // ---- Decoder events --------------------------------------------------------
    input               unknown_opcode,
    input               command_aborted,
    input               command_done,
    input               register_timeout,

    // ---- Settings --------------------------------------------------------------
    output reg [26:0]   default_binding,
    output reg [7:0]    link_epoch,
    output reg [7:0]    credit_epoch,
    output reg [4:0]    reset_request
);

    localparam [31:0] ID_VALUE = 32'h444D0001;

    localparam [2:0] TARGET_LOCAL   = 3'd0,
                     TARGET_WINDOW  = 3'd1,
                     TARGET_BINDING = 3'd2,
                     TARGET_CORE    = 3'd3,
                     TARGET_TRACE   = 3'd4;

    // ---- Address decode --------------------------------------------------------
    reg [2:0] target;

    always @(*) begin
        if (bus_addr[15:4] == 12'h003)
            target = TARGET_CORE;
        else if (bus_addr[15:4] == 12'h004)
            target = TARGET_TRACE;
        else if (bus_addr >= 16'h0100 && bus_addr <= 16'h0FFF)
            target = TARGET_WINDOW;
        else if (bus_addr >= 16'h1000 && bus_addr <= 16'h1401)
            target = TARGET_BINDING;
        else if (bus_addr >= 16'h2000 && bus_addr <= 16'h27FF)
            target = TARGET_CORE;
        else
            target = TARGET_LOCAL;
    end

    // ---- Reads owed by the targets -----------------------------------------------
    // Accesses carry no tag, so a read withdrawn at its time-out leaves its
    // target owing an answer. Further reads of that target are held here until
    // the late answer has come and been dropped, to avoid handing it to them.
    reg  [3:0] owed;
    wire [3:0] answered = {trace_reg_rdata_valid, core_reg_rdata_valid,
                           binding_reg_rdata_valid, reg_rdata_valid};
    wire [3:0] free     = ~owed | {4{bus_write}};
    reg  [3:0] selected;

    always @(*) begin
        case (target)
            TARGET_WINDOW:  selected = 4'b0001;
            TARGET_BINDING: selected = 4'b0010;
            TARGET_CORE:    selected = 4'b0100;
            TARGET_TRACE:   selected = 4'b1000;
            default:        selected = 4'b0000;
        endcase
    end

    // ---- Forwarding ------------------------------------------------------------
    assign reg_valid         = bus_valid && (target == TARGET_WINDOW) && free[0];
    assign reg_write         = bus_write;
    assign reg_addr          = bus_addr;
    assign reg_wdata         = bus_wdata;

    assign binding_reg_valid = bus_valid && (target == TARGET_BINDING) && free[1];
    assign binding_reg_write = bus_write;
    assign binding_reg_addr  = bus_addr;
    assign binding_reg_wdata = bus_wdata;

    assign core_reg_valid    = bus_valid && (target == TARGET_CORE) && free[2];
    assign core_reg_write    = bus_write;
    assign core_reg_addr     = bus_addr;
    assign core_reg_wdata    = bus_wdata;

    assign trace_reg_valid   = bus_valid && (target == TARGET_TRACE) && free[3];
    assign trace_reg_write   = bus_write;
    assign trace_reg_addr    = bus_addr[3:0];
    assign trace_reg_wdata   = bus_wdata;

    reg target_ready;

    always @(*) begin
        case (target)
            TARGET_WINDOW:  target_ready = reg_ready         && free[0];
            TARGET_BINDING: target_ready = binding_reg_ready && free[1];
            TARGET_CORE:    target_ready = core_reg_ready    && free[2];
            TARGET_TRACE:   target_ready = trace_reg_ready   && free[3];
            default:        target_ready = 1'b1;
        endcase
    end

    assign bus_ready = target_ready;

    wire bus_take   = bus_valid && bus_ready;
    wire local_read = bus_take && !bus_write && (target == TARGET_LOCAL);

    // A read is taken only while its bit is clear, so an answer in the same
    // clock cannot be its own, and the take wins.
    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            owed <= 4'd0;
        else if (bus_take && !bus_write)
            owed <= (owed & ~answered) | selected;
        else
            owed <= owed & ~answered;

    // ---- Read return -----------------------------------------------------------
    // The decoder keeps one access outstanding, and a target that owes a read
    // is given no other read, so the read data comes from the target that
    // took the last read. A late answer of any other target is not selected.
    reg [2:0]  pending;
    reg        local_valid;
    reg [31:0] local_rdata;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            pending <= TARGET_LOCAL;
        else if (bus_take && !bus_write)
            pending <= target;

    reg        return_valid;
    reg [31:0] return_data;

    always @(*) begin
        case (pending)
            TARGET_WINDOW:  begin return_valid = reg_rdata_valid;         return_data = reg_rdata;         end
            TARGET_BINDING: begin return_valid = binding_reg_rdata_valid; return_data = binding_reg_rdata; end
            TARGET_CORE:    begin return_valid = core_reg_rdata_valid;    return_data = core_reg_rdata;    end
            TARGET_TRACE:   begin return_valid = trace_reg_rdata_valid;   return_data = trace_reg_rdata;   end
            default:        begin return_valid = local_valid;             return_data = local_rdata;       end
        endcase
    end

    assign bus_rdata_valid = return_valid;
    assign bus_rdata       = return_data;

    // ---- Reset requests ----------------------------------------------------------
    wire local_write = bus_take && bus_write && (target == TARGET_LOCAL);

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            reset_request <= 5'd0;
        else
            reset_request <= (local_write && bus_addr == 16'h0002) ? bus_wdata[4:0] : 5'd0;

    // ---- Epochs ------------------------------------------------------------------
    // Both epochs count host core resets. The register block itself is reset
    // only at power-on, so the count survives the core reset it records.
    reg core_running;
    reg core_running_last;
    reg power_on;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            core_running <= 1'b0;
        else
            core_running <= 1'b1;

    always @(posedge clk_core or posedge rst_registers)
        if (rst_registers) begin
            core_running_last <= 1'b0;
            power_on          <= 1'b1;
            link_epoch        <= 8'd0;
            credit_epoch      <= 8'd0;
        end else begin
            core_running_last <= core_running;
            if (core_running && !core_running_last) begin
                power_on <= 1'b0;
                if (!power_on) begin
                    link_epoch   <= link_epoch + 8'd1;
                    credit_epoch <= credit_epoch + 8'd1;
                end
            end
        end

    // ---- Settings and host counters ----------------------------------------------
    // Kept through a core reset. Their loads come from decoder flops that the
    // core reset clears through their reset pins on an untimed path, so the
    // reset is also a data term here.
    reg [31:0] scratch;
    reg [15:0] unknown_count;
    reg [15:0] aborted_count;
    reg [31:0] command_count;
    reg        timeout_seen;

    always @(posedge clk_core or posedge rst_registers)
        if (rst_registers) begin
            default_binding <= 27'd0;
            scratch         <= 32'd0;
            unknown_count   <= 16'd0;
            aborted_count   <= 16'd0;
            command_count   <= 32'd0;
            timeout_seen    <= 1'b0;
        end else if (!rst_core) begin
            if (local_write && bus_addr == 16'h0010)
                default_binding <= bus_wdata[26:0];
            if (local_write && bus_addr == 16'h0004)
                scratch <= bus_wdata;
            if (unknown_opcode)
                unknown_count <= unknown_count + 16'd1;
            if (command_aborted)
                aborted_count <= aborted_count + 16'd1;
            if (command_done)
                command_count <= command_count + 32'd1;

            // Held until written with bit 0 set
            if (register_timeout)
                timeout_seen <= 1'b1;
            else if (local_write && bus_addr == 16'h0006 && bus_wdata[0])
                timeout_seen <= 1'b0;
        end

    // ---- Local reads -------------------------------------------------------------
    wire [4:0] reset_busy_core;

    sync_bit #(
        .WIDTH    (5)
    ) reset_busy_sync (
        .clk      (clk_core),
        .rst      (rst_registers),
        .data_in  (reset_busy),
        .data_out (reset_busy_core)
    );

    wire [31:0] status_word = {13'd0, trace_done, trace_capturing, trace_armed,
                               3'd0, reset_busy_core, 5'd0,
                               rx_clock_lost, resend_request, rx_trained};

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            local_valid <= 1'b0;
            local_rdata <= 32'd0;
        end else begin
            local_valid <= local_read;
            case (bus_addr)
                16'h0000: local_rdata <= ID_VALUE;
                16'h0001: local_rdata <= status_word;
                16'h0003: local_rdata <= {aborted_count, unknown_count};
                16'h0004: local_rdata <= scratch;
                16'h0005: local_rdata <= command_count;
                16'h0006: local_rdata <= {31'd0, timeout_seen};
                16'h0010: local_rdata <= {5'd0, default_binding};
                16'h0011: local_rdata <= {24'd0, link_epoch};
                16'h0012: local_rdata <= {24'd0, credit_epoch};
                16'h0020: local_rdata <= {16'd0, crc_errors};
                16'h0021: local_rdata <= {16'd0, frame_errors};
                16'h0022: local_rdata <= {16'd0, sequence_errors};
                16'h0023: local_rdata <= {16'd0, retrains};
                16'h0024: local_rdata <= accepted_count;
                16'h0025: local_rdata <= header_credit;
                default:  local_rdata <= 32'd0;
            endcase
        end

endmodule
