// ============================================================================
// ingress_credit.v
// Queue credit frame capture and crossing to the core
// ============================================================================

module ingress_credit (
    input                   clk_rx,
    input                   rx_logic_rst,
    input                   credit_wr_en,
    input       [3:0]       credit_wr_index,
    input      [31:0]       credit_wr_data,
    input                   credit_good,

    input                   clk_core,
    input                   rst_core,
    input                   core_logic_rst,
    input                   core_active,
    output reg [255:0]      queue_credit,
    output reg   [7:0]      queue_credit_epoch,
    output reg              queue_credit_update,

    input                   clk_tx,
    input                   rst_tx,
    output reg              ack_valid,
    output reg  [15:0]      ack_seq,
    output reg              ack_resend
);

    // ---- Staging, rx side --------------------------------------------------
    // A frame is assembled here and stays pending until the crossing is free.
    // A later credit frame overwrites a pending one, which is harmless
    // because the counts are cumulative.
    reg  [7:0]   stage_epoch;
    reg  [15:0]  stage_ack;
    reg          stage_resend;
    reg  [255:0] stage_count;
    reg          stage_good;
    reg  [7:0]   handoff_epoch;
    reg  [255:0] handoff_count;
    wire         busy;
    wire         send = stage_good && !busy;

    // Words are decoded into one select per staging word a clock before they
    // are written. Word k + 1 carries queues 2k (high half) and 2k + 1 (low
    // half). The frame's verdict comes three clocks after its last word.
    reg  [8:0]   word_select;
    reg  [31:0]  word_data;
    integer      word;
    integer      pair;

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            word_select <= 9'd0;
            word_data   <= 32'd0;
        end else begin
            for (word = 0; word < 9; word = word + 1)
                word_select[word] <= credit_wr_en && credit_wr_index == word[3:0];
            word_data <= credit_wr_data;
        end

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            stage_good    <= 1'b0;
            stage_epoch   <= 8'd0;
            stage_ack     <= 16'd0;
            stage_resend  <= 1'b0;
            stage_count   <= 256'd0;
            handoff_epoch <= 8'd0;
            handoff_count <= 256'd0;
        end else begin
            if (word_select[0]) begin
                stage_epoch  <= word_data[31:24];
                stage_resend <= word_data[16];
                stage_ack    <= word_data[15:0];
            end
            for (pair = 0; pair < 8; pair = pair + 1)
                if (word_select[pair + 1])
                    stage_count[32*pair +: 32] <= {word_data[15:0], word_data[31:16]};

            if (|word_select)
                stage_good <= 1'b0;
            else if (credit_good)
                stage_good <= 1'b1;
            else if (send)
                stage_good <= 1'b0;

            if (send) begin
                handoff_epoch <= stage_epoch;
                handoff_count <= stage_count;
            end
        end

    // ---- Crossing ----------------------------------------------------------
    // The handoff registers hold still from the toggle until its
    // acknowledge returns, so the core samples them as static data. The rx
    // end clears while the core end is still masked, and the toggle it drops
    // then is no frame, so a pulse is taken only with both ends running.
    wire handoff_pulse;
    wire take = handoff_pulse && core_active;

    sync_pulse handshake (
        .src_clk   (clk_rx),
        .src_rst   (rx_logic_rst),
        .src_pulse (send),
        .src_busy  (busy),
        .dst_clk   (clk_core),
        .dst_rst   (core_logic_rst),
        .dst_pulse (handoff_pulse)
    );

    // ---- Core copy ---------------------------------------------------------
    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            queue_credit        <= 256'd0;
            queue_credit_epoch  <= 8'd0;
            queue_credit_update <= 1'b0;
        end else begin
            queue_credit_update <= take;
            if (take) begin
                queue_credit       <= handoff_count;
                queue_credit_epoch <= handoff_epoch;
            end
        end

    // ---- Event acknowledgement to the tx clock -----------------------------
    // Word 0 carries the far end's next expected event number and its resend
    // request. Both are taken from every good credit frame, whatever its
    // credit epoch, and cross in the same way as the counts. The valid flag
    // keeps the reset values of the handoff from reading as an acknowledgement
    // when an rx reset cuts a handshake.
    reg         ack_good;
    reg         handoff_valid;
    reg  [15:0] handoff_ack;
    reg         handoff_resend;
    wire        ack_busy;
    wire        ack_send = ack_good && !ack_busy;
    wire        ack_take;

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            ack_good       <= 1'b0;
            handoff_valid  <= 1'b0;
            handoff_ack    <= 16'd0;
            handoff_resend <= 1'b0;
        end else begin
            if (|word_select)
                ack_good <= 1'b0;
            else if (credit_good)
                ack_good <= 1'b1;
            else if (ack_send)
                ack_good <= 1'b0;

            if (ack_send) begin
                handoff_valid  <= 1'b1;
                handoff_ack    <= stage_ack;
                handoff_resend <= stage_resend;
            end
        end

    sync_pulse ack_handshake (
        .src_clk   (clk_rx),
        .src_rst   (rx_logic_rst),
        .src_pulse (ack_send),
        .src_busy  (ack_busy),
        .dst_clk   (clk_tx),
        .dst_rst   (rst_tx),
        .dst_pulse (ack_take)
    );

    always @(posedge clk_tx or posedge rst_tx)
        if (rst_tx) begin
            ack_valid  <= 1'b0;
            ack_seq    <= 16'd0;
            ack_resend <= 1'b0;
        end else begin
            ack_valid <= ack_take && handoff_valid;
            if (ack_take) begin
                ack_seq    <= handoff_ack;
                ack_resend <= handoff_resend;
            end
        end

endmodule
