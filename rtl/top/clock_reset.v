// ============================================================================
// clock_reset.v
// PLLs, transmit edge clock and per-domain resets
// ============================================================================

module clock_reset #(
    parameter HOLD_CYCLES = 16
) (
    input        ref_clk,
    input        reset_n,

    // ---- Generated clocks -----------------------------------------------------
    output       clk_core,
    output       clk_tx_edge,
    output       clk_tx,
    output       clk_sram,
    output       clk_sram_shifted,
    output       clk_usb,

    // ---- Clocks from pins -----------------------------------------------------
    input        clk_rx,
    input        usb_clk,

    // ---- Domain resets --------------------------------------------------------
    output       rst_core,
    output       rst_tx,
    output       rst_sram,
    output       rst_rx,
    output       rst_usb,
    output       rst_registers,
    output       rst_power,
    output       usb_held,

    // ---- Requests and drain handshakes (core domain) ----------------------------
    input  [4:0] reset_request,
    input        rx_clock_lost,
    output reg   sram_drain,
    input        sram_idle,
    output reg   tx_drain,
    output [4:0] reset_state
);

    localparam DOMAIN_RX   = 0;
    localparam DOMAIN_TX   = 1;
    localparam DOMAIN_SRAM = 2;
    localparam DOMAIN_USB  = 3;
    localparam DOMAIN_CORE = 4;

    // ---- PLLs -------------------------------------------------------------------

    wire pll_a_locked;
    wire pll_b_locked;
    wire clk_tx_pll;

    pll #(
        .PRESET ("A")
    ) u_pll_a (
        .clk_ref  (ref_clk),
        .rst      (!reset_n),
        .clk_out0 (clk_tx_pll),
        .clk_out1 (clk_core),
        .locked   (pll_a_locked)
    );

    // The SRAM clock lags by 19 eighths of the 500 MHz VCO period (4.75 ns),
    // the centre of the phase window that the I/O-cell pin budget of the SRAM
    // interface leaves (SRAM datasheet, section 4.2).
    pll #(
        .PRESET       ("B"),
        .OUT1_EIGHTHS (19)
    ) u_pll_b (
        .clk_ref  (ref_clk),
        .rst      (!reset_n),
        .clk_out0 (clk_sram),
        .clk_out1 (clk_sram_shifted),
        .locked   (pll_b_locked)
    );

    wire power_on = !reset_n || !pll_a_locked || !pll_b_locked;

    assign rst_power = power_on;

    // The USB clock comes from the FT232H and can stop, so its PLL holds only
    // the usb domain in reset while it is out of lock. The PLL cancels the
    // clock-tree delay, which the USB pin budget needs (interface document,
    // section 4.3).
    wire pll_usb_locked;

    pll_zero_delay u_pll_usb (
        .clk_ref  (usb_clk),
        .rst      (!reset_n),
        .clk_out  (clk_usb),
        .locked   (pll_usb_locked)
    );

    // ---- Controller state, on the core clock and reset only at power-on --------

    wire rst_control;

    sync_reset u_control_reset (
        .clk     (clk_core),
        .rst_in  (power_on),
        .rst_out (rst_control)
    );

    // ---- PLL C lock ----------------------------------------------------------------
    // Lock loss is decided once, on the core clock, and holds the usb domain
    // like a host request until lock has been back for HOLD_CYCLES. The PLL
    // output can run on after its input stops, and a short loss seen by one
    // crossing end and missed by another would cut a response, so neither
    // the raw lock nor an asynchronous clear reaches the usb domain.
    wire usb_unlocked;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_usb_lock_seen (
        .clk      (clk_core),
        .rst      (rst_control),
        .data_in  (!pll_usb_locked),
        .data_out (usb_unlocked)
    );

    // ---- Transmit edge clock ----------------------------------------------------

    wire tx_divider_reset;

    clock_edge_sync u_tx_edge (
        .clk_in (clk_tx_pll),
        .stop   (1'b0),
        .rst    (tx_divider_reset),
        .eclk   (clk_tx_edge),
        .sclk   (clk_tx)
    );

    sync_reset u_tx_divider_reset (
        .clk     (clk_core),
        .rst_in  (power_on),
        .rst_out (tx_divider_reset)
    );

    // ---- Per-domain hold counters ---------------------------------------------
    // A domain is held for HOLD_CYCLES core clocks. The sram domain is drained
    // first, so no accepted write or pending read is lost. The tx domain only
    // has its event port closed, because the event bridge keeps every event
    // through a tx reset and the link goes back to the oldest unacknowledged
    // one after training. Waiting for acknowledgements here would deadlock
    // when the far end has lost egress alignment.

    localparam COUNT_BITS = $clog2(HOLD_CYCLES + 1);

    reg  [4:0]            pending;
    reg  [4:0]            holding;
    reg  [COUNT_BITS-1:0] hold_count [0:4];

    // Core and tx resets kept apart
    // Overlapping core and tx resets clear the event bridge and restart the
    // event numbers, which the far end cannot see, so outside power-on each
    // waits until the other has been released. The egress link sees rst_tx on
    // two clk_core flops and this controller on three, so in the worst
    // resolution both views fall on the same edge. A core reset then needs
    // tx_quiet, holding and the three stages of its own gate, and rst_core
    // rises five core edges after the bridge's view of the tx reset has
    // fallen. A tx reset waits for rst_core itself, and its gate and the
    // egress synchronizer add at least two edges more.
    wire rst_core_local;
    wire tx_reset_seen;
    reg  tx_quiet;

    reset_gate u_tx_reset_seen (
        .clk         (clk_core),
        .rst_power   (power_on),
        .rst_request (rst_tx),
        .rst_out     (tx_reset_seen)
    );

    always @(posedge clk_core or posedge rst_control)
        if (rst_control)
            tx_quiet <= 1'b0;
        else
            tx_quiet <= !tx_reset_seen && !holding[DOMAIN_TX];

    wire core_quiet = !rst_core_local && !holding[DOMAIN_CORE];

    wire [4:0] ready_to_hold;
    assign ready_to_hold[DOMAIN_RX]   = 1'b1;
    assign ready_to_hold[DOMAIN_TX]   = tx_drain && core_quiet;
    assign ready_to_hold[DOMAIN_SRAM] = sram_drain && sram_idle;
    assign ready_to_hold[DOMAIN_USB]  = 1'b1;
    assign ready_to_hold[DOMAIN_CORE] = tx_quiet && !holding[DOMAIN_TX] &&
                                        !(pending[DOMAIN_TX] && ready_to_hold[DOMAIN_TX]);

    integer domain;
    always @(posedge clk_core or posedge rst_control) begin
        if (rst_control) begin
            pending    <= 5'd0;
            holding    <= 5'd0;
            sram_drain <= 1'b0;
            tx_drain   <= 1'b0;
            for (domain = 0; domain < 5; domain = domain + 1)
                hold_count[domain] <= {COUNT_BITS{1'b0}};
        end else begin
            pending <= pending | reset_request | ({4'd0, usb_unlocked && !holding[DOMAIN_USB]} << DOMAIN_USB);

            if (pending[DOMAIN_SRAM] && !holding[DOMAIN_SRAM])
                sram_drain <= 1'b1;
            if (pending[DOMAIN_TX] && !holding[DOMAIN_TX])
                tx_drain <= 1'b1;

            for (domain = 0; domain < 5; domain = domain + 1) begin
                if (pending[domain] && !holding[domain] && ready_to_hold[domain]) begin
                    holding[domain]    <= 1'b1;
                    pending[domain]    <= 1'b0;
                    hold_count[domain] <= HOLD_CYCLES[COUNT_BITS-1:0];
                end else if (holding[domain]) begin
                    if (domain == DOMAIN_USB && usb_unlocked)
                        hold_count[domain] <= HOLD_CYCLES[COUNT_BITS-1:0];
                    else if (hold_count[domain] == {COUNT_BITS{1'b0}})
                        holding[domain] <= 1'b0;
                    else
                        hold_count[domain] <= hold_count[domain] - 1'b1;
                end
            end

            // The drain request is dropped as the domain leaves reset. Its ports stay
            // not-ready until both crossing ends are out of reset.
            if (holding[DOMAIN_SRAM] && hold_count[DOMAIN_SRAM] == {COUNT_BITS{1'b0}})
                sram_drain <= 1'b0;
            if (holding[DOMAIN_TX] && hold_count[DOMAIN_TX] == {COUNT_BITS{1'b0}})
                tx_drain <= 1'b0;
        end
    end

    assign reset_state   = holding | pending;
    assign usb_held      = holding[DOMAIN_USB];
    assign rst_registers = rst_control;

    // ---- Domain resets, taken on their own clocks -------------------------------
    // Only power-on asserts a domain reset asynchronously. A lost rx clock is
    // a request too: the watchdog can call the clock lost just as it comes
    // back, and nothing in the rx domain needs clearing while it is stopped.
    reset_gate u_core_reset (
        .clk         (clk_core),
        .rst_power   (power_on),
        .rst_request (holding[DOMAIN_CORE]),
        .rst_out     (rst_core_local)
    );

    reset_buffer u_core_reset_tree (
        .rst_in  (rst_core_local),
        .rst_out (rst_core)
    );

    reset_gate u_tx_reset (
        .clk         (clk_tx),
        .rst_power   (power_on),
        .rst_request (holding[DOMAIN_TX]),
        .rst_out     (rst_tx)
    );

    reset_gate u_sram_reset (
        .clk         (clk_sram),
        .rst_power   (power_on),
        .rst_request (holding[DOMAIN_SRAM]),
        .rst_out     (rst_sram)
    );

    reset_gate u_rx_reset (
        .clk         (clk_rx),
        .rst_power   (power_on),
        .rst_request (holding[DOMAIN_RX] || rx_clock_lost),
        .rst_out     (rst_rx)
    );

    reset_gate u_usb_reset (
        .clk         (clk_usb),
        .rst_power   (power_on),
        .rst_request (holding[DOMAIN_USB]),
        .rst_out     (rst_usb)
    );

endmodule
