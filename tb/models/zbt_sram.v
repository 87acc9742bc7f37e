// ============================================================================
// zbt_sram.v
// Pipelined ZBT SRAM, 1M x 36, simulation model
// ============================================================================

`timescale 1ns/1ps

module zbt_sram #(
    parameter        ADDR_WIDTH = 20,
    parameter        DATA_WIDTH = 36,
    parameter        PRELOAD    = "",
    parameter real   T_VALID    = 10.0,
    parameter real   T_RELEASE  = 6.0,
    parameter real   T_SETUP    = 1.5,
    parameter real   T_HOLD     = 0.5,
    parameter [35:0] HAZARD     = 36'hBAD_BAD_BAD
) (
    input                       clk,
    input  [ADDR_WIDTH-1:0]     addr,
    inout  [DATA_WIDTH-1:0]     data,
    input                       we_n,
    input                       ce_n,
    input                       adv_ld
);

    // T_VALID and T_RELEASE count from this model's clock pin, while the
    // controller's outputs arrive without delay. They lump the clock output
    // delay, both flight times, the controller's input path and the SRAM's
    // own clock-to-data (T_VALID) or data hold (T_RELEASE), so the capture
    // cycle of the controller is exercised at the phase of its shifted clock.
    // The data bus is one net, so the drive overlap is checked by cycles: an
    // edge that takes write data must not also start a read's data cycle.

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg [DATA_WIDTH-1:0] mem [0:DEPTH-1];

    integer error_count;
    integer read_count;
    integer write_count;
    integer hazard_count;
    integer contention_count;
    integer read_to_write_count;

    // ---- Backdoor ----------------------------------------------------------
    function [DATA_WIDTH-1:0] peek;
        input [ADDR_WIDTH-1:0] address;
        peek = mem[address];
    endfunction

    task poke;
        input [ADDR_WIDTH-1:0] address;
        input [DATA_WIDTH-1:0] value;
        mem[address] = value;
    endtask

    task load_hex;
        input string path;
        $readmemh(path, mem);
    endtask

    // One line per word, "<addr5> <data9>", from first to last inclusive.
    task dump;
        input string           path;
        input [ADDR_WIDTH-1:0] first;
        input [ADDR_WIDTH-1:0] last;
        integer                handle;
        integer                index;
        begin
            handle = $fopen(path, "w");
            if (handle == 0) begin
                $display("zbt_sram: cannot open %0s", path);
                error_count = error_count + 1;
            end else begin
                for (index = first; index <= last; index = index + 1)
                    $fdisplay(handle, "%05h %09h", index[ADDR_WIDTH-1:0], mem[index]);
                $fclose(handle);
            end
        end
    endtask

    initial begin
        error_count  = 0;
        read_count   = 0;
        write_count  = 0;
        hazard_count = 0;
        contention_count    = 0;
        read_to_write_count = 0;
        if (PRELOAD != "")
            $readmemh(PRELOAD, mem);
    end

    // ---- Input timing checks -----------------------------------------------
    // Control pins are checked at every edge. The address matters only at an
    // edge that loads a command, so it is checked there alone.
    realtime control_changed;
    realtime address_changed;
    realtime data_changed;
    realtime last_edge;
    reg      address_used;

    initial begin
        control_changed = 0.0;
        address_changed = 0.0;
        data_changed    = 0.0;
        last_edge       = -100.0;
        address_used    = 1'b0;
    end

    always @(we_n or ce_n or adv_ld) begin
        control_changed = $realtime;
        if ($realtime > T_HOLD && $realtime - last_edge < T_HOLD) begin
            $display("zbt_sram: %0t control hold violated", $realtime);
            error_count = error_count + 1;
        end
    end

    always @(addr) begin
        address_changed = $realtime;
        if (address_used && $realtime - last_edge < T_HOLD) begin
            $display("zbt_sram: %0t address hold violated", $realtime);
            error_count = error_count + 1;
        end
    end

    realtime write_taken;

    initial write_taken = -100.0;

    always @(data) begin
        data_changed = $realtime;
        if ($realtime - write_taken < T_HOLD) begin
            $display("zbt_sram: %0t write data hold violated", $realtime);
            error_count = error_count + 1;
        end
    end

    // ---- Command pipeline --------------------------------------------------
    // Stage one holds the command registered at the last edge, stage two the
    // one before. Read data leaves from stage one, write data is taken for
    // stage two, so both move two clocks after their address.
    localparam OP_NONE  = 2'd0;
    localparam OP_READ  = 2'd1;
    localparam OP_WRITE = 2'd2;

    reg [1:0]            stage1_op;
    reg [ADDR_WIDTH-1:0] stage1_addr;
    reg [1:0]            stage2_op;
    reg [ADDR_WIDTH-1:0] stage2_addr;
    reg [1:0]            burst_op;
    reg [ADDR_WIDTH-1:0] burst_addr;

    reg [DATA_WIDTH-1:0] bus_value;
    reg                  bus_drive;

    assign data = bus_drive ? bus_value : {DATA_WIDTH{1'bz}};

    initial begin
        stage1_op = OP_NONE;
        stage2_op = OP_NONE;
        burst_op  = OP_NONE;
        bus_drive = 1'b0;
        bus_value = {DATA_WIDTH{1'bx}};
    end

    // A delayed assignment may take its right-hand side when the delay ends,
    // as the Verilator build does, so each delayed read word comes from one
    // of two copies that stay unchanged for two clocks. T_VALID must stay
    // below two clock periods.
    reg [DATA_WIDTH-1:0] value_odd;
    reg [DATA_WIDTH-1:0] value_even;
    reg                  value_parity;

    initial value_parity = 1'b0;

    reg [1:0]            command_op;
    reg [ADDR_WIDTH-1:0] command_addr;
    reg [DATA_WIDTH-1:0] read_value;

    always @(posedge clk) begin
        last_edge = $realtime;

        // Command decode
        if (^{we_n, ce_n, adv_ld} === 1'bx) begin
            $display("zbt_sram: %0t unknown control", $realtime);
            error_count  = error_count + 1;
            command_op   = OP_NONE;
            command_addr = {ADDR_WIDTH{1'b0}};
        end else if (!adv_ld) begin
            command_op   = ce_n ? OP_NONE : (we_n ? OP_READ : OP_WRITE);
            command_addr = addr;
        end else begin
            command_op   = burst_op;
            command_addr = {burst_addr[ADDR_WIDTH-1:2], burst_addr[1:0] + 2'd1};
        end

        if ($realtime - control_changed < T_SETUP) begin
            $display("zbt_sram: %0t control setup violated", $realtime);
            error_count = error_count + 1;
        end
        address_used = command_op != OP_NONE && !adv_ld;
        if (address_used) begin
            if (^command_addr === 1'bx) begin
                $display("zbt_sram: %0t unknown address", $realtime);
                error_count = error_count + 1;
            end
            if ($realtime - address_changed < T_SETUP) begin
                $display("zbt_sram: %0t address setup violated", $realtime);
                error_count = error_count + 1;
            end
        end

        // Write data capture for stage two
        if (stage2_op == OP_WRITE) begin
            if (^data === 1'bx) begin
                $display("zbt_sram: %0t write data unknown at %05h", $realtime, stage2_addr);
                error_count = error_count + 1;
            end
            if ($realtime - data_changed < T_SETUP) begin
                $display("zbt_sram: %0t write data setup violated", $realtime);
                error_count = error_count + 1;
            end
        end

        // Bus turnaround
        // The controller holds write data until its own next edge, several
        // ns past this one, and a read in stage one starts driving 1 ns after
        // it. A read ending here with a write behind it still drives the bus
        // up to tCHZ after the next edge, while the controller starts the
        // write data from its own next edge, which comes earlier at the
        // worst corner of the interface budget. Both orders are contention.
        if (stage2_op == OP_WRITE && stage1_op == OP_READ) begin
            $display("zbt_sram: %0t bus contention, read data right behind write data", $realtime);
            error_count      = error_count + 1;
            contention_count = contention_count + 1;
        end
        if (stage2_op == OP_READ && stage1_op == OP_WRITE) begin
            $display("zbt_sram: %0t bus contention, write data right behind read data", $realtime);
            error_count         = error_count + 1;
            contention_count    = contention_count + 1;
            read_to_write_count = read_to_write_count + 1;
        end

        // Read output for stage one
        // A write whose data arrives at this same edge is not forwarded, so
        // a read of its address right behind it returns the HAZARD word.
        if (stage1_op == OP_READ) begin
            read_value = mem[stage1_addr];
            if (stage2_op == OP_WRITE && stage2_addr == stage1_addr) begin
                read_value   = HAZARD[DATA_WIDTH-1:0];
                hazard_count = hazard_count + 1;
            end
            read_count = read_count + 1;
            bus_drive <= #(T_RELEASE) 1'b1;
            bus_value <= #(T_RELEASE) {DATA_WIDTH{1'bx}};
            if (value_parity) begin
                value_odd  = read_value;
                bus_value <= #(T_VALID) value_odd;
            end else begin
                value_even = read_value;
                bus_value <= #(T_VALID) value_even;
            end
            value_parity = !value_parity;
        end else begin
            bus_drive <= #(T_RELEASE) 1'b0;
        end

        if (stage2_op == OP_WRITE) begin
            mem[stage2_addr] = data;
            write_count      = write_count + 1;
            write_taken      = $realtime;
        end

        stage2_op   = stage1_op;
        stage2_addr = stage1_addr;
        stage1_op   = command_op;
        stage1_addr = command_addr;
        burst_op    = command_op;
        burst_addr  = command_addr;
    end

endmodule
