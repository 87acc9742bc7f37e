// ============================================================================
// egress_bridge.v
// Event bridge and replay buffer, core to tx clock
// ============================================================================

module egress_bridge (
    input               rst_power,

    // ---- Core end ----------------------------------------------------------
    input               clk_core,
    input               rst_core,
    input               full_reset_core,
    input               tx_reset_core,

    input               event_valid,
    output              event_ready,
    input  [255:0]      event_data,
    input  [3:0]        event_queue,
    output reg          bridge_empty,

    // ---- Tx end ------------------------------------------------------------
    input               clk_tx,
    input               rst_tx,
    input               core_reset_tx,
    output              full_reset_tx,

    output reg          head_valid,
    output reg          head_more,
    input               head_read,
    output [259:0]      head_data,
    output [15:0]       head_seq,
    input               head_commit,
    output reg          old_events_sent,

    // ---- Acknowledgement from the far end, tx clock -------------------------
    input               ack_valid,
    input  [15:0]       ack_seq,
    input               ack_resend
);

    // ---- Joint reset of the pointers ---------------------------------------
    // Only a reset of both domains clears the pointers, so a reset of either
    // domain alone keeps every event that has entered the bridge.
    wire wr_reset;
    wire wr_active;
    wire rd_reset;
    wire rd_active;

    // The mask outputs serve FIFO read ends, not this crossing.
    /* verilator lint_off UNUSEDSIGNAL */
    wire rd_mask;
    wire mask_next;
    /* verilator lint_on UNUSEDSIGNAL */

    fifo_reset_bridge ends (
        .rst_power    (rst_power),
        .wr_clk       (clk_core),
        .wr_rst       (full_reset_core),
        .wr_logic_rst (wr_reset),
        .wr_active    (wr_active),
        .rd_clk       (clk_tx),
        .rd_rst       (1'b0),
        .rd_mask      (rd_mask),
        .rd_mask_next (mask_next),
        .rd_logic_rst (rd_reset),
        .rd_active    (rd_active)
    );

    assign full_reset_tx = rd_reset;

    // ---- Pointers ----------------------------------------------------------
    // The read pointer that crosses to the core is the release pointer. It
    // moves only when the far end acknowledges an event, so every event
    // stays in the bridge until then and can be sent again.
    wire       write = event_valid && event_ready;
    wire       release_step;
    wire [9:0] wr_count;
    wire [9:0] wr_count_tx;
    wire [9:0] rd_count;
    wire [9:0] rd_count_core;

    gray_count_sync #(
        .WIDTH     (10)
    ) write_pointer (
        .src_clk   (clk_core),
        .src_rst   (wr_reset),
        .src_inc   (write),
        .src_count (wr_count),
        .dst_clk   (clk_tx),
        .dst_rst   (rd_reset),
        .dst_count (wr_count_tx)
    );

    gray_count_sync #(
        .WIDTH     (10)
    ) read_pointer (
        .src_clk   (clk_tx),
        .src_rst   (rd_reset),
        .src_inc   (release_step),
        .src_count (rd_count),
        .dst_clk   (clk_core),
        .dst_rst   (wr_reset),
        .dst_count (rd_count_core)
    );

    // ---- Core port ---------------------------------------------------------
    // The port also closes while the tx domain is in reset, so nothing is
    // accepted while the logic that sends it is held. Fullness is registered
    // from the count after this clock's write, so event_ready comes straight
    // from flops, at the cost of one clock of lag when space returns.
    reg        port_open;
    reg        full;
    wire [9:0] wr_count_next = wr_count + {9'd0, write};

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            port_open    <= 1'b0;
            full         <= 1'b1;
            bridge_empty <= 1'b0;
        end else begin
            port_open    <= wr_active && !tx_reset_core;
            full         <= (wr_count_next - rd_count_core == 10'd512);
            bridge_empty <= (wr_count == rd_count_core);
        end

    assign event_ready = port_open && !full;

    // ---- Frame boundary state ----------------------------------------------
    // A tx reset alone cuts the frame in progress and ends in training, after
    // which sending restarts from the oldest unacknowledged event.
    wire link_restart;

    reset_gate link_restart_sync (
        .clk         (clk_tx),
        .rst_power   (rst_power),
        .rst_request (rst_tx | rd_reset),
        .rst_out     (link_restart)
    );

    // ---- Acknowledgement ---------------------------------------------------
    // An acknowledgement names the next event number the far end expects.
    // It is taken only if it lies no further ahead of the release pointer
    // than the highest event sent, so a stale or foreign number frees
    // nothing. The check takes three register stages
    // (capture, distance, compare), and the release pointer stands still
    // through them and for a clock after, so the target can never fall
    // behind it.
    reg  [15:0] release_seq;
    reg  [15:0] ack_target;
    reg         ack_taken;
    reg  [15:0] ack_value;
    reg         ack_asks;
    reg         ack_check;
    reg  [15:0] ack_distance;
    reg  [9:0]  ack_held;
    reg  [15:0] ack_checked;
    reg         ack_checked_asks;
    reg         ack_decide;
    reg         ack_inside;
    reg         ack_rewind;
    reg  [9:0]  wr_count_seen;
    reg  [9:0]  sent_high;
    reg  [9:0]  held_now;
    reg         stepped;

    // The acknowledgement comes from flops that a tx reset clears.
    wire        ack_kept = ack_valid && !rst_tx;

    always @(posedge clk_tx or posedge rd_reset)
        if (rd_reset) begin
            ack_taken        <= 1'b0;
            ack_value        <= 16'd0;
            ack_asks         <= 1'b0;
            ack_check        <= 1'b0;
            ack_distance     <= 16'd0;
            ack_held         <= 10'd0;
            ack_checked      <= 16'd0;
            ack_checked_asks <= 1'b0;
            held_now         <= 10'd0;
            ack_decide       <= 1'b0;
            ack_inside       <= 1'b0;
            ack_target       <= 16'd0;
            ack_rewind       <= 1'b0;
        end else begin
            ack_taken <= ack_kept;
            if (ack_kept) begin
                ack_value <= ack_seq;
                ack_asks  <= ack_resend;
            end

            // The count sent is taken a clock early, so the subtract has a
            // clock of its own, and a release step in that clock is taken
            // off again. A commit in that clock is missed, which only
            // narrows the window by one event for one acknowledgement.
            held_now         <= sent_high - rd_count;
            ack_check        <= ack_taken;
            ack_distance     <= ack_value - release_seq;
            ack_held         <= held_now - {9'd0, stepped};
            ack_checked      <= ack_value;
            ack_checked_asks <= ack_asks;

            ack_decide <= ack_check;
            ack_inside <= ack_distance <= {6'd0, ack_held};

            ack_rewind <= ack_decide && ack_inside && ack_checked_asks;
            if (ack_decide && ack_inside)
                ack_target <= ack_checked;
        end

    // ---- Send pointer ------------------------------------------------------
    // The send pointer goes back to the release target on a resend request
    // and after a tx reset, but only between event frames, so the frame in
    // progress still commits against the slot it was read from. The head
    // flags are held low from the request until the go-back, so no event is
    // read in the clock of a go-back and the read address needs only the
    // commit to choose between two registers. The head flags lag the send
    // pointer by two clocks. They are also held low in the clock after a
    // go-back, because a go-back to a target ahead of the send pointer
    // removes waiting events. The choice made with a commit is followed by
    // the next one at least two clocks later, so the lag never offers an
    // empty slot.
    reg  [9:0]  send_count;
    reg  [9:0]  send_plus;
    reg  [15:0] send_seq;
    reg         in_flight;
    reg         rewind;
    reg         went_back;
    reg  [9:0]  waiting;

    // The send registers are kept through a tx reset, and the framer's flops
    // are cleared through their reset pins on an untimed path, so their loads
    // take the resets as data terms.
    wire        commit_kept = head_commit && !rst_tx;
    wire        go_back     = rewind && (!in_flight || head_commit) && !rst_tx && !link_restart;
    wire [9:0]  unsent    = wr_count_seen - send_count;
    wire [8:0]  rd_select = head_commit ? send_plus[8:0] : send_count[8:0];

    // The send pointer holds still from the read of a frame until its
    // commit, so its number is the frame's own in the sequence slot.
    assign head_seq = send_seq;

    always @(posedge clk_tx or posedge link_restart)
        if (link_restart) begin
            in_flight <= 1'b0;
            rewind    <= 1'b1;
        end else begin
            if (head_read)
                in_flight <= 1'b1;
            else if (head_commit)
                in_flight <= 1'b0;

            if (ack_rewind)
                rewind <= 1'b1;
            else if (go_back)
                rewind <= 1'b0;
        end

    always @(posedge clk_tx or posedge rd_reset)
        if (rd_reset) begin
            wr_count_seen <= 10'd0;
            send_count    <= 10'd0;
            send_plus     <= 10'd1;
            send_seq      <= 16'd0;
            sent_high     <= 10'd0;
            waiting       <= 10'd0;
            head_valid    <= 1'b0;
            head_more     <= 1'b0;
        end else begin
            wr_count_seen <= wr_count_tx;

            // Slot and event number agree in their low ten bits, because
            // both count from 0 at the joint reset and step together.
            if (go_back) begin
                send_count <= ack_target[9:0];
                send_plus  <= ack_target[9:0] + 1'b1;
                send_seq   <= ack_target;
            end else if (commit_kept) begin
                send_count <= send_plus;
                send_plus  <= send_plus + 1'b1;
                send_seq   <= send_seq + 1'b1;
            end

            if (commit_kept && send_count == sent_high)
                sent_high <= sent_high + 1'b1;

            waiting    <= commit_kept ? unsent - 1'b1 : unsent;
            head_valid <= rd_active && (waiting != 10'd0) && !rewind && !ack_rewind && !went_back;
            head_more  <= rd_active && (waiting > 10'd1) && !rewind && !ack_rewind && !went_back;
        end

    // ---- Release -----------------------------------------------------------
    // Slots are freed up to the acknowledged number, and never past the send
    // pointer, so a slot being sent again after a go-back stays until its new
    // frame has been issued whole. The step is the AND of two flops, so the
    // compares stay off the Gray counter. Its condition is registered a clock
    // ahead, which makes it stale for one clock after a step, a go-back or a
    // new target, and no step is taken in those clocks. The blocking terms
    // are registered from their own inputs a clock early for the same reason.
    // One slot every second clock is ten times the event rate of the link.
    // A go-back moves the send pointer to the target, never behind the
    // release pointer, so slots are also freed while one is armed.
    reg release_armed;
    reg release_free;

    assign release_step = release_armed && release_free;

    always @(posedge clk_tx or posedge rd_reset)
        if (rd_reset) begin
            release_seq   <= 16'd0;
            release_armed <= 1'b0;
            release_free  <= 1'b0;
            stepped       <= 1'b0;
            went_back     <= 1'b0;
        end else begin
            if (release_step)
                release_seq <= release_seq + 1'b1;
            release_armed <= (release_seq != ack_target) && (rd_count != send_count);
            release_free  <= !release_step && !go_back && !ack_kept && !ack_taken &&
                             !ack_check && !ack_decide;
            stepped       <= release_step;
            went_back     <= go_back;
        end

    // ---- Storage -----------------------------------------------------------
    // The block RAM output register is used, so head_data follows head_read
    // by two clocks.
    mem_1r1w_2c #(
        .WIDTH           (260),
        .DEPTH           (512),
        .OUTPUT_REGISTER (1)
    ) events (
        .wr_clk          (clk_core),
        .wr_en           (write),
        .wr_addr         (wr_count[8:0]),
        .wr_data         ({event_queue, event_data}),
        .rd_clk          (clk_tx),
        .rd_en           (head_read),
        .rd_addr         (rd_select),
        .rd_data         (head_data)
    );

    // ---- Events from before a core reset -----------------------------------
    // After a core reset the credit epoch in the link status waits until the
    // events written before it have been acknowledged, because the far end
    // restarts its queue counts when it sees the new credit epoch.
    reg        mark_taken;
    reg [9:0]  mark;

    always @(posedge clk_tx or posedge core_reset_tx)
        if (core_reset_tx) begin
            mark_taken      <= 1'b0;
            mark            <= 10'd0;
            old_events_sent <= 1'b0;
        end else if (!mark_taken) begin
            mark_taken <= 1'b1;
            mark       <= wr_count_seen;
        end else if (rd_count == mark) begin
            old_events_sent <= 1'b1;
        end

endmodule
