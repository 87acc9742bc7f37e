// ============================================================================
// tb_clock_reset.v
// Reset controller testbench for the core and tx resets
// ============================================================================

`timescale 1ns/1ps

module tb_clock_reset;

    // ---- Clocks ------------------------------------------------------------
    reg ref_clk = 1'b0;
    reg clk_rx  = 1'b0;
    reg usb_clk = 1'b0;
    reg reset_n = 1'b0;

    always #20.000 ref_clk = ~ref_clk;
    always #3.333  clk_rx  = ~clk_rx;
    always #8.333  usb_clk = ~usb_clk;

    // ---- Device ------------------------------------------------------------
    reg  [4:0] reset_request = 5'd0;
    wire       clk_core, clk_tx_edge, clk_tx, clk_sram, clk_sram_shifted, clk_usb;
    wire       rst_core, rst_tx, rst_sram, rst_rx, rst_usb, rst_registers;
    wire       sram_drain, tx_drain;
    wire [4:0] reset_state;

    clock_reset dut (
        .ref_clk          (ref_clk),
        .reset_n          (reset_n),
        .clk_core         (clk_core),
        .clk_tx_edge      (clk_tx_edge),
        .clk_tx           (clk_tx),
        .clk_sram         (clk_sram),
        .clk_sram_shifted (clk_sram_shifted),
        .clk_usb          (clk_usb),
        .clk_rx           (clk_rx),
        .usb_clk          (usb_clk),
        .rst_core         (rst_core),
        .rst_tx           (rst_tx),
        .rst_sram         (rst_sram),
        .rst_rx           (rst_rx),
        .rst_usb          (rst_usb),
        .rst_registers    (rst_registers),
        .reset_request    (reset_request),
        .rx_clock_lost    (1'b0),
        .sram_drain       (sram_drain),
        .sram_idle        (1'b1),
        .tx_drain         (tx_drain),
        .reset_state      (reset_state)
    );

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    // ---- Tx reset as the event bridge sees it --------------------------------
    wire tx_reset_core;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) bridge_view (
        .clk         (clk_core),
        .rst         (dut.rst_power),
        .data_in     (rst_tx),
        .data_out    (tx_reset_core)
    );

    // ---- Checks ------------------------------------------------------------
    // After power-on the core and tx resets never overlap, neither directly
    // nor as the event bridge sees them, and the event port is closed before
    // every tx reset.
    reg     powered     = 1'b0;
    integer core_resets = 0;
    integer tx_resets   = 0;

    always @(posedge clk_core)
        if (powered && rst_core && (rst_tx || tx_reset_core))
            fail("core and tx resets overlap");

    always @(posedge rst_core)
        if (powered)
            core_resets = core_resets + 1;

    always @(posedge rst_tx)
        if (powered) begin
            tx_resets = tx_resets + 1;
            if (!tx_drain)
                fail("tx reset with the event port open");
        end

    // ---- Requests ----------------------------------------------------------
    task request(input [4:0] domains);
        begin
            @(posedge clk_core);
            reset_request <= domains;
            @(posedge clk_core);
            reset_request <= 5'd0;
        end
    endtask

    // The tx reset must follow its request within a few core clocks, since
    // nothing but the port closing is waited for.
    task expect_tx_reset(input integer limit);
        integer waited;
        begin
            waited = 0;
            while (!rst_tx && waited < limit) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            if (!rst_tx)
                fail("tx reset not taken after its request");
        end
    endtask

    task wait_quiet;
        begin
            repeat (2) @(posedge clk_core);
            while (reset_state != 5'd0 || rst_core || rst_tx || tx_reset_core)
                @(posedge clk_core);
            repeat (8) @(posedge clk_core);
        end
    endtask

    // ---- Scenario ----------------------------------------------------------
    initial begin
        $timeformat(-9, 0, " ns", 10);
        #200;
        reset_n = 1'b1;
        wait (!rst_core && !rst_tx && !tx_reset_core);
        repeat (8) @(posedge clk_core);
        powered = 1'b1;
        $display("out of power-on reset at %0t", $time);

        // Tx alone
        request(5'b00010);
        expect_tx_reset(8);
        wait_quiet;

        // Core and tx in one request
        request(5'b10010);
        wait_quiet;

        // Tx during a core reset
        request(5'b10000);
        repeat (3) @(posedge clk_core);
        request(5'b00010);
        wait_quiet;

        // Core during a tx reset
        request(5'b00010);
        expect_tx_reset(8);
        request(5'b10000);
        wait_quiet;

        // Core just as the tx reset is released
        request(5'b00010);
        expect_tx_reset(8);
        wait (!rst_tx);
        request(5'b10000);
        wait_quiet;

        // Core one clock behind tx, while the tx hold is being taken
        request(5'b00010);
        request(5'b10000);
        wait_quiet;

        $display("core resets %0d, tx resets %0d", core_resets, tx_resets);
        if (core_resets != 5 || tx_resets != 6)
            fail("reset count");
        if (errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #(200_000.0);
        fail("time-out");
        $display("RESULT FAIL time-out");
        $finish;
    end

endmodule
