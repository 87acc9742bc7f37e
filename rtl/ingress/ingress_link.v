// ============================================================================
// ingress_link.v
// Ingress LVDS link and 512-header speed bridge
// ============================================================================

module ingress_link #(
    parameter DWELL       = 64,
    parameter LOST_CYCLES = 50
) (
    input   [7:0]   rx_data_p,
    input           rx_clk_p,

    input           rst_power,
    output          clk_rx,
    input           rst_rx,

    input           clk_core,
    input           rst_core,

    output          hdr_available,
    input           hdr_rd_en,
    input   [2:0]   hdr_rd_row,
    output [63:0]   hdr_rd_data,
    input           hdr_release,

    output [255:0]  queue_credit,
    output   [7:0]  queue_credit_epoch,
    output          queue_credit_update,

    output          rx_trained,
    output          resend_request,
    output  [31:0]  accepted_count,
    output  [31:0]  header_credit,
    input    [7:0]  link_epoch,

    output  [15:0]  crc_errors,
    output  [15:0]  frame_errors,
    output  [15:0]  sequence_errors,
    output  [15:0]  retrains,
    output          rx_clock_lost,

    input           clk_tx,
    input           rst_tx,
    output          event_ack_valid,
    output  [15:0]  event_ack_seq,
    output          event_ack_resend
);

    // ---- Clock input -------------------------------------------------------
    wire clk_rx_edge;
    wire phy_stop;
    wire phy_rst;
    wire gear_rst;

    clock_input_edge rx_clock (
        .pad      (rx_clk_p),
        .stop     (phy_stop),
        .rst      (phy_rst),
        .eclk     (clk_rx_edge),
        .sclk     (clk_rx)
    );

    // ---- Link reset --------------------------------------------------------
    // The watchdog also raises link_hold after an rx reset, with the clock
    // running, so the hold is a request like rst_rx.
    wire link_hold;
    wire link_rst;

    reset_gate link_release (
        .clk         (clk_rx),
        .rst_power   (rst_power),
        .rst_request (rst_rx | link_hold),
        .rst_out     (link_rst)
    );

    // ---- Lanes -------------------------------------------------------------
    wire        delay_load;
    wire [7:0]  delay_move;
    wire [7:0]  slip;
    wire [31:0] lane_data;

    /* verilator lint_off UNUSEDSIGNAL */
    // Taps only count up from 0 and stop at 127, so the limit flag is unused.
    wire [7:0]  delay_limit;
    /* verilator lint_on UNUSEDSIGNAL */

    // The gearbox gives its oldest bit on data[0], and the word carries the
    // first bit of a lane on its highest bit.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            wire [3:0] gear_data;

            lvds_input_x2 rx_lane (
                .pad             (rx_data_p[lane]),
                .eclk            (clk_rx_edge),
                .sclk            (clk_rx),
                .rst             (gear_rst),
                .align_word      (slip[lane]),
                .delay_load      (delay_load),
                .delay_move      (delay_move[lane]),
                .delay_direction (1'b0),
                .delay_limit     (delay_limit[lane]),
                .data            (gear_data)
            );

            assign lane_data[4*lane +: 4] = {gear_data[0], gear_data[1], gear_data[2], gear_data[3]};
        end
    endgenerate

    // ---- Training and word assembly ----------------------------------------
    wire        trained;
    wire        trained_pulse;
    wire [31:0] word;

    ingress_train #(
        .DWELL           (DWELL)
    ) train (
        .clk             (clk_rx),
        .rst             (link_rst),
        .lane_data       (lane_data),
        .delay_load      (delay_load),
        .delay_move      (delay_move),
        .slip            (slip),
        .trained         (trained),
        .trained_pulse   (trained_pulse),
        .word            (word)
    );

    // ---- Deframer ----------------------------------------------------------
    wire        rx_ready;
    wire        rx_full;
    wire [15:0] expected_seq;
    wire        epoch_match;
    wire        hdr_wr_en;
    wire [3:0]  hdr_wr_index;
    wire [31:0] hdr_wr_data;
    wire        hdr_commit;
    wire        hdr_pending;
    wire        credit_wr_en;
    wire        control_wr_en;
    wire [3:0]  ctrl_wr_index;
    wire [31:0] ctrl_wr_data;
    wire        credit_good;
    wire        link_control_good;
    wire        crc_error;
    wire        frame_error;
    wire        sequence_error;
    wire        resend_rx;

    ingress_deframer deframer (
        .clk               (clk_rx),
        .rst               (link_rst),
        .word_valid        (trained),
        .word              (word),
        .bridge_ready      (rx_ready),
        .bridge_full       (rx_full),
        .expected_seq      (expected_seq),
        .epoch_match       (epoch_match),
        .hdr_wr_en         (hdr_wr_en),
        .hdr_wr_index      (hdr_wr_index),
        .hdr_wr_data       (hdr_wr_data),
        .hdr_commit        (hdr_commit),
        .header_pending    (hdr_pending),
        .credit_wr_en      (credit_wr_en),
        .control_wr_en     (control_wr_en),
        .ctrl_wr_index     (ctrl_wr_index),
        .ctrl_wr_data      (ctrl_wr_data),
        .credit_good       (credit_good),
        .link_control_good (link_control_good),
        .crc_error         (crc_error),
        .frame_error       (frame_error),
        .sequence_error    (sequence_error),
        .resend_request    (resend_rx)
    );

    // ---- Events into kept state --------------------------------------------
    // The bridge, the credit capture, the epoch and the link counters keep
    // their state through an rx reset. Their loads take rst_rx and link_rst
    // as data terms, so nothing is taken from the clock in which rst_rx
    // rises, and because the clear of the deframer and training flops through
    // their reset pins is not a timed path.
    wire link_quiet          = !rst_rx && !link_rst;
    wire commit_kept         = hdr_commit        && link_quiet;
    wire credit_wr_kept      = credit_wr_en      && link_quiet;
    wire credit_good_kept    = credit_good       && link_quiet;
    wire control_good_kept   = link_control_good && link_quiet;
    wire trained_pulse_kept  = trained_pulse     && link_quiet;
    wire crc_error_kept      = crc_error         && link_quiet;
    wire frame_error_kept    = frame_error       && link_quiet;
    wire sequence_error_kept = sequence_error    && link_quiet;

    // ---- Header bridge -----------------------------------------------------
    wire rx_logic_rst;
    wire core_logic_rst;

    wire core_active;

    ingress_bridge bridge (
        .rst_power      (rst_power),
        .clk_rx         (clk_rx),
        .hdr_wr_en      (hdr_wr_en),
        .hdr_wr_index   (hdr_wr_index),
        .hdr_wr_data    (hdr_wr_data),
        .hdr_commit     (commit_kept),
        .hdr_pending    (hdr_pending),
        .rx_ready       (rx_ready),
        .rx_full        (rx_full),
        .expected_seq   (expected_seq),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .hdr_available  (hdr_available),
        .hdr_rd_en      (hdr_rd_en),
        .hdr_rd_row     (hdr_rd_row),
        .hdr_rd_data    (hdr_rd_data),
        .hdr_release    (hdr_release),
        .accepted_count (accepted_count),
        .header_credit  (header_credit),
        .rx_logic_rst   (rx_logic_rst),
        .core_logic_rst (core_logic_rst),
        .core_active    (core_active)
    );

    // ---- Queue credits -----------------------------------------------------
    ingress_credit credit (
        .clk_rx              (clk_rx),
        .rx_logic_rst        (rx_logic_rst),
        .credit_wr_en        (credit_wr_kept),
        .credit_wr_index     (ctrl_wr_index),
        .credit_wr_data      (ctrl_wr_data),
        .credit_good         (credit_good_kept),
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .core_logic_rst      (core_logic_rst),
        .core_active         (core_active),
        .queue_credit        (queue_credit),
        .queue_credit_epoch  (queue_credit_epoch),
        .queue_credit_update (queue_credit_update),
        .clk_tx              (clk_tx),
        .rst_tx              (rst_tx),
        .ack_valid           (event_ack_valid),
        .ack_seq             (event_ack_seq),
        .ack_resend          (event_ack_resend)
    );

    // ---- Link control epoch ------------------------------------------------
    // Headers are taken only after a link control frame that names the epoch
    // set by the core. A bridge reset forgets the generator's epoch, so no
    // header numbered before a reset can be taken again after it.
    reg  [7:0] control_stage;
    reg  [7:0] control_epoch;
    reg        control_known;
    wire [7:0] link_epoch_rx;
    wire       link_epoch_valid;

    always @(posedge clk_rx or posedge link_rst)
        if (link_rst)
            control_stage <= 8'd0;
        else if (control_wr_en)
            control_stage <= ctrl_wr_data[31:24];

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            control_epoch <= 8'd0;
            control_known <= 1'b0;
        end else if (control_good_kept) begin
            control_epoch <= control_stage;
            control_known <= 1'b1;
        end

    ingress_epoch epoch_to_rx (
        .clk_core    (clk_core),
        .core_rst    (core_logic_rst),
        .link_epoch  (link_epoch),
        .clk_rx      (clk_rx),
        .rx_rst      (rx_logic_rst),
        .epoch       (link_epoch_rx),
        .epoch_valid (link_epoch_valid)
    );

    assign epoch_match = control_known && link_epoch_valid && control_epoch == link_epoch_rx;

    // ---- Link counters -----------------------------------------------------
    reg trained_before;

    /* verilator lint_off UNUSEDSIGNAL */
    // The rx copies of the counts are not used.
    wire [15:0] rx_count [0:3];
    /* verilator lint_on UNUSEDSIGNAL */

    // The retrain count is stepped from a register, so the training logic and
    // the counter need not be placed side by side.
    reg retrain_step;

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            trained_before <= 1'b0;
            retrain_step   <= 1'b0;
        end else begin
            if (trained_pulse_kept)
                trained_before <= 1'b1;
            retrain_step <= trained_pulse_kept && trained_before;
        end

    gray_count_sync #(.WIDTH(16)) crc_count (
        .src_clk (clk_rx),   .src_rst (rx_logic_rst),   .src_inc (crc_error_kept),
        .src_count (rx_count[0]),
        .dst_clk (clk_core), .dst_rst (core_logic_rst), .dst_count (crc_errors)
    );

    gray_count_sync #(.WIDTH(16)) frame_count (
        .src_clk (clk_rx),   .src_rst (rx_logic_rst),   .src_inc (frame_error_kept),
        .src_count (rx_count[1]),
        .dst_clk (clk_core), .dst_rst (core_logic_rst), .dst_count (frame_errors)
    );

    gray_count_sync #(.WIDTH(16)) sequence_count (
        .src_clk (clk_rx),   .src_rst (rx_logic_rst),   .src_inc (sequence_error_kept),
        .src_count (rx_count[2]),
        .dst_clk (clk_core), .dst_rst (core_logic_rst), .dst_count (sequence_errors)
    );

    gray_count_sync #(.WIDTH(16)) retrain_count (
        .src_clk (clk_rx),   .src_rst (rx_logic_rst),   .src_inc (retrain_step),
        .src_count (rx_count[3]),
        .dst_clk (clk_core), .dst_rst (core_logic_rst), .dst_count (retrains)
    );

    // ---- Link status -------------------------------------------------------
    // A stopped rx clock leaves the rx domain as it was until the clock comes
    // back, so the core side drops both flags itself.
    wire trained_seen;
    wire resend_seen;

    sync_bit #(
        .WIDTH    (2)
    ) status_to_core (
        .clk      (clk_core),
        .rst      (rst_core),
        .data_in  ({trained, resend_rx}),
        .data_out ({trained_seen, resend_seen})
    );

    assign rx_trained     = trained_seen && !rx_clock_lost;
    assign resend_request = resend_seen && !rx_clock_lost;

    // ---- Watchdog ----------------------------------------------------------
    // The heartbeat must not stop in an rx reset, because a lost rx clock
    // also asserts rst_rx and the clock counts as back only by its edges.
    reg [2:0] beat_count;
    reg       heartbeat;

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            beat_count <= 3'd0;
            heartbeat  <= 1'b0;
        end else begin
            beat_count <= beat_count + 3'd1;
            if (beat_count == 3'd7)
                heartbeat <= ~heartbeat;
        end

    ingress_watchdog #(
        .LOST_CYCLES   (LOST_CYCLES)
    ) watchdog (
        .clk           (clk_core),
        .rst           (rst_core),
        .heartbeat     (heartbeat),
        .rx_reset      (rst_rx),
        .rx_clock_lost (rx_clock_lost),
        .link_hold     (link_hold),
        .phy_stop      (phy_stop),
        .phy_rst       (phy_rst),
        .gear_rst      (gear_rst)
    );

endmodule
