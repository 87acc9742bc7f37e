// ============================================================================
// matcher_core.v
// Core domain: parser, engines, sequencer, binding, event queues
// ============================================================================

module matcher_core #(
    parameter ENGINES = 8
) (
    input  wire                  clk_core,
    input  wire                  rst_core,

    // ---- Header bridge ------------------------------------------------------
    input  wire                  hdr_available,
    output wire                  hdr_rd_en,
    output wire [2:0]            hdr_rd_row,
    input  wire [63:0]           hdr_rd_data,
    output wire                  hdr_release,

    // ---- Host edits -----------------------------------------------------------
    input  wire                  edit_valid,
    output wire                  edit_ready,
    output wire                  edit_pending,
    input  wire [2:0]            edit_kind,
    input  wire [8:0]            edit_handler,
    input  wire [17:0]           edit_entry,
    input  wire [107:0]          edit_payload,

    // ---- SRAM ports 0 to 8 ------------------------------------------------------
    output wire [8:0]            sram_req_valid,
    input  wire [8:0]            sram_req_ready,
    output wire [8:0]            sram_req_write,
    output wire [9*20-1:0]       sram_req_addr,
    output wire [9*36-1:0]       sram_req_wdata,
    input  wire [8:0]            sram_rsp_valid,
    input  wire [9*36-1:0]       sram_rsp_data,
    input  wire [15:0]           write_accepted_count,

    // ---- Events and credits -----------------------------------------------------
    output wire                  event_valid,
    input  wire                  event_ready,
    output wire [255:0]          event_data,
    output wire [3:0]            event_queue,
    input  wire [255:0]          queue_credit,
    input  wire [7:0]            queue_credit_epoch,
    input  wire                  queue_credit_update,
    input  wire [7:0]            credit_epoch,
    input  wire [26:0]           default_binding,

    // ---- Trace ------------------------------------------------------------------
    output wire                  trace_valid,
    output wire [63:0]           trace_data,

    // ---- Register targets -------------------------------------------------------
    input  wire                  core_reg_valid,
    input  wire                  core_reg_write,
    input  wire [15:0]           core_reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // Every core register is read-only, so write data is dropped.
    input  wire [31:0]           core_reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                  core_reg_ready,
    output reg                   core_reg_rdata_valid,
    output reg  [31:0]           core_reg_rdata,

    input  wire                  binding_reg_valid,
    input  wire                  binding_reg_write,
    input  wire [15:0]           binding_reg_addr,
    input  wire [31:0]           binding_reg_wdata,
    output wire                  binding_reg_ready,
    output wire                  binding_reg_rdata_valid,
    output wire [31:0]           binding_reg_rdata,

    input  wire                  eventq_reg_valid,
    input  wire                  eventq_reg_write,
    input  wire [15:0]           eventq_reg_addr,
    input  wire [31:0]           eventq_reg_wdata,
    output wire                  eventq_reg_ready,
    output wire                  eventq_reg_rdata_valid,
    output wire [31:0]           eventq_reg_rdata
);

    // ---- Parser -----------------------------------------------------------------
    wire          item_valid;
    wire          item_ready;
    wire [15:0]   item_seq;
    wire [2:0]    item_kind;
    wire [31:0]   item_header;
    wire [7:0]    item_type;
    wire [15:0]   item_handler;
    wire [23:0]   item_match;
    wire [15:0]   item_source;
    wire [15:0]   item_length;
    wire [31:0]   item_offset;
    wire [7:0]    item_flags;
    wire [71:0]   item_row;
    wire [17:0]   item_entry;
    wire [107:0]  item_payload;
    wire [15:0]   item_start_commit;
    wire [15:0]   item_start_accepted;

    wire [15:0]   commit_count;
    wire          free_valid;
    wire [17:0]   free_entry;
    wire          hdl_wr_en;
    wire [8:0]    hdl_wr_index;
    wire [71:0]   hdl_wr_data;
    wire [71:0]   hdl_wr_mask;
    wire          hdl_rd_valid;
    wire          hdl_rd_ready;
    wire [8:0]    hdl_rd_index;
    wire          hdl_rd_row_valid;
    wire [71:0]   hdl_rd_row;

    wire          host_hdl_valid;
    wire          host_hdl_ready;
    wire          host_hdl_row_valid;
    wire [71:0]   host_hdl_row;

    wire [31:0]   header_count;
    wire [31:0]   edit_count;
    wire [31:0]   reuse_hold_cycles;
    wire          free_table_overflow;

    parser u_parser (
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .hdr_available       (hdr_available),
        .hdr_rd_en           (hdr_rd_en),
        .hdr_rd_row          (hdr_rd_row),
        .hdr_rd_data         (hdr_rd_data),
        .hdr_release         (hdr_release),
        .edit_valid          (edit_valid),
        .edit_ready          (edit_ready),
        .edit_pending        (edit_pending),
        .edit_kind           (edit_kind),
        .edit_handler        (edit_handler),
        .edit_entry          (edit_entry),
        .edit_payload        (edit_payload),
        .commit_count        (commit_count),
        .accepted_count      (write_accepted_count),
        .free_valid          (free_valid),
        .free_entry          (free_entry),
        .hdl_wr_en           (hdl_wr_en),
        .hdl_wr_index        (hdl_wr_index),
        .hdl_wr_data         (hdl_wr_data),
        .hdl_wr_mask         (hdl_wr_mask),
        .hdl_rd_valid        (hdl_rd_valid),
        .hdl_rd_ready        (hdl_rd_ready),
        .hdl_rd_index        (hdl_rd_index),
        .hdl_rd_row_valid    (hdl_rd_row_valid),
        .hdl_rd_row          (hdl_rd_row),
        .host_hdl_valid      (host_hdl_valid),
        .host_hdl_ready      (host_hdl_ready),
        .host_hdl_index      (core_reg_addr[10:2]),
        .host_hdl_row_valid  (host_hdl_row_valid),
        .host_hdl_row        (host_hdl_row),
        .item_valid          (item_valid),
        .item_ready          (item_ready),
        .item_seq            (item_seq),
        .item_kind           (item_kind),
        .item_header         (item_header),
        .item_type           (item_type),
        .item_handler        (item_handler),
        .item_match          (item_match),
        .item_source         (item_source),
        .item_length         (item_length),
        .item_offset         (item_offset),
        .item_flags          (item_flags),
        .item_row            (item_row),
        .item_entry          (item_entry),
        .item_payload        (item_payload),
        .item_start_commit   (item_start_commit),
        .item_start_accepted (item_start_accepted),
        .header_count        (header_count),
        .edit_count          (edit_count),
        .reuse_hold_cycles   (reuse_hold_cycles),
        .free_table_overflow (free_table_overflow)
    );

    // ---- Engines ----------------------------------------------------------------
    wire [ENGINES-1:0]    engine_start;
    wire [ENGINES-1:0]    engine_idle;
    wire [ENGINES-1:0]    engine_busy;
    wire [15:0]           start_seq;
    wire [3:0]            start_slot;
    wire [1:0]            start_mode;
    wire [23:0]           start_match;
    wire [17:0]           start_target;
    wire                  start_read_target;
    wire [17:0]           start_entry;
    wire [17:0]           start_pred;
    wire [17:0]           start_pred_image;
    wire [7:0]            start_count;
    wire [7:0]            start_limit;
    wire [17:0]           start_tail;

    wire [ENGINES-1:0]    result_valid;
    wire [ENGINES-1:0]    result_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    // The sequence number of a result is for probes, the slot names the item.
    wire [ENGINES*16-1:0] result_seq;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [ENGINES*4-1:0]  result_slot;
    wire [ENGINES-1:0]    result_hit;
    wire [ENGINES-1:0]    result_limit;
    wire [ENGINES-1:0]    result_once;
    wire [ENGINES*18-1:0] result_entry;
    wire [ENGINES*18-1:0] result_pred;
    wire [ENGINES*18-1:0] result_pred_image;
    wire [ENGINES*18-1:0] result_next;
    wire [ENGINES*8-1:0]  result_count;
    wire [ENGINES*36-1:0] result_binding;
    wire [ENGINES*18-1:0] result_tail_image;
    wire [ENGINES*18-1:0] result_target_image;
    wire [ENGINES-1:0]    lookup_valid;
    wire [ENGINES*20-1:0] lookup_addr;
    wire [ENGINES-1:0]    forward_hit;
    wire [ENGINES*36-1:0] forward_data;

    // Claims and the entries that walks are about to read, seen by every engine
    wire [ENGINES*16-1:0] result_skip;
    wire [ENGINES*18-1:0] result_follow;
    wire [15:0]           claim_valid;
    wire [7:0]            recent_valid;
    wire [8*18-1:0]       recent_entry;
    wire [8*18-1:0]       recent_next;
    wire [8*6-1:0]        recent_commit;
    wire [5:0]            start_commit;
    wire [16*18-1:0]      claim_entry;
    wire [16*18-1:0]      claim_next;
    wire [ENGINES-1:0]    claim_publish;
    wire [ENGINES-1:0]    claim_ack;
    wire [ENGINES*18-1:0] claim_publish_next;
    wire [ENGINES*18-1:0] claim_publish_pred;
    wire [ENGINES-1:0]    next_claimed;
    wire [ENGINES*18-1:0] walk_ahead_entry;
    wire [ENGINES-1:0]    walk_pending;
    wire [ENGINES*18-1:0] walk_entry;
    wire [ENGINES*4-1:0]  walk_slot;
    wire [ENGINES-1:0]    walk_next_valid;
    wire [ENGINES*18-1:0] walk_next;
    wire [ENGINES-1:0]    walk_claiming;

    genvar i;
    generate
        for (i = 0; i < ENGINES; i = i + 1) begin : g_engine
            engine #(
                .ENGINES             (ENGINES)
            ) u_engine (
                .clk_core            (clk_core),
                .rst_core            (rst_core),
                .item_valid          (engine_start[i]),
                .item_ready          (engine_idle[i]),
                .item_seq            (start_seq),
                .item_slot           (start_slot),
                .item_start_commit   (start_commit),
                .item_mode           (start_mode),
                .item_match          (start_match),
                .item_target         (start_target),
                .item_read_target    (start_read_target),
                .item_start          (start_entry),
                .item_pred           (start_pred),
                .item_pred_image     (start_pred_image),
                .item_count          (start_count),
                .item_limit          (start_limit),
                .item_tail           (start_tail),
                .req_valid           (sram_req_valid[i]),
                .req_ready           (sram_req_ready[i]),
                .req_write           (sram_req_write[i]),
                .req_addr            (sram_req_addr[i*20 +: 20]),
                .req_wdata           (sram_req_wdata[i*36 +: 36]),
                .rsp_valid           (sram_rsp_valid[i]),
                .rsp_data            (sram_rsp_data[i*36 +: 36]),
                .lookup_valid        (lookup_valid[i]),
                .lookup_addr         (lookup_addr[i*20 +: 20]),
                .forward_hit         (forward_hit[i]),
                .forward_data        (forward_data[i*36 +: 36]),
                .result_valid        (result_valid[i]),
                .result_ready        (result_ready[i]),
                .result_seq          (result_seq[i*16 +: 16]),
                .result_slot         (result_slot[i*4 +: 4]),
                .result_hit          (result_hit[i]),
                .result_limit        (result_limit[i]),
                .result_once         (result_once[i]),
                .result_entry        (result_entry[i*18 +: 18]),
                .result_pred         (result_pred[i*18 +: 18]),
                .result_pred_image   (result_pred_image[i*18 +: 18]),
                .result_next         (result_next[i*18 +: 18]),
                .result_count        (result_count[i*8 +: 8]),
                .result_binding      (result_binding[i*36 +: 36]),
                .result_tail_image   (result_tail_image[i*18 +: 18]),
                .result_target_image (result_target_image[i*18 +: 18]),
                .result_skip         (result_skip[i*16 +: 16]),
                .result_follow       (result_follow[i*18 +: 18]),
                .head_slot           (commit_count[3:0]),
                .claim_valid         (claim_valid),
                .recent_valid        (recent_valid),
                .recent_entry        (recent_entry),
                .recent_next         (recent_next),
                .recent_commit       (recent_commit),
                .claim_entry         (claim_entry),
                .claim_next          (claim_next),
                .claim_publish       (claim_publish[i]),
                .claim_publish_next  (claim_publish_next[i*18 +: 18]),
                .claim_publish_pred  (claim_publish_pred[i*18 +: 18]),
                .walk_ahead_entry    (walk_ahead_entry[i*18 +: 18]),
                .next_claimed        (next_claimed[i]),
                .claim_ack           (claim_ack[i]),
                .walk_pending        (walk_pending[i]),
                .walk_entry          (walk_entry[i*18 +: 18]),
                .walk_slot           (walk_slot[i*4 +: 4]),
                .walk_next_valid     (walk_next_valid[i]),
                .walk_next           (walk_next[i*18 +: 18]),
                .walk_claiming       (walk_claiming[i]),
                .peer_pending        (walk_pending),
                .peer_entry          (walk_entry),
                .peer_slot           (walk_slot),
                .peer_next_valid     (walk_next_valid),
                .peer_claiming       (walk_claiming),
                .peer_next           (walk_next),

                .busy                (engine_busy[i])
            );
        end
    endgenerate

    // ---- Sequencer ----------------------------------------------------------------
    wire          commit_valid;
    wire          commit_ready;
    wire [31:0]   commit_header;
    wire [7:0]    commit_type;
    wire [15:0]   commit_handler;
    wire [23:0]   commit_match;
    wire [15:0]   commit_source;
    wire [15:0]   commit_length;
    wire [31:0]   commit_offset;
    wire [7:0]    commit_flags;
    wire [17:0]   commit_entry;
    wire [35:0]   commit_binding;

    wire          sequencer_trace_valid;
    wire [63:0]   sequencer_trace_data;
    wire [31:0]   resume_count;
    wire [31:0]   repeat_count;
    wire [31:0]   stale_count;
    wire [31:0]   log_miss_count;

    sequencer #(
        .ENGINES (ENGINES)
    ) u_sequencer (
        .clk_core             (clk_core),
        .rst_core             (rst_core),
        .item_valid           (item_valid),
        .item_ready           (item_ready),
        .item_seq             (item_seq),
        .item_kind            (item_kind),
        .item_header          (item_header),
        .item_type            (item_type),
        .item_handler         (item_handler),
        .item_match           (item_match),
        .item_source          (item_source),
        .item_length          (item_length),
        .item_offset          (item_offset),
        .item_flags           (item_flags),
        .item_row             (item_row),
        .item_entry           (item_entry),
        .item_payload         (item_payload),
        .item_start_commit    (item_start_commit),
        .item_start_accepted  (item_start_accepted),
        .commit_count         (commit_count),
        .free_valid           (free_valid),
        .free_entry           (free_entry),
        .hdl_wr_en            (hdl_wr_en),
        .hdl_wr_index         (hdl_wr_index),
        .hdl_wr_data          (hdl_wr_data),
        .hdl_wr_mask          (hdl_wr_mask),
        .hdl_rd_valid         (hdl_rd_valid),
        .hdl_rd_ready         (hdl_rd_ready),
        .hdl_rd_index         (hdl_rd_index),
        .hdl_rd_row_valid     (hdl_rd_row_valid),
        .hdl_rd_row           (hdl_rd_row),
        .engine_start         (engine_start),
        .engine_idle          (engine_idle),
        .start_seq            (start_seq),
        .start_slot           (start_slot),
        .start_commit         (start_commit),
        .start_mode           (start_mode),
        .start_match          (start_match),
        .start_target         (start_target),
        .start_read_target    (start_read_target),
        .start_entry          (start_entry),
        .start_pred           (start_pred),
        .start_pred_image     (start_pred_image),
        .start_count          (start_count),
        .start_limit          (start_limit),
        .start_tail           (start_tail),
        .result_valid         (result_valid),
        .result_ready         (result_ready),
        .result_slot          (result_slot),
        .result_hit           (result_hit),
        .result_limit         (result_limit),
        .result_once          (result_once),
        .result_entry         (result_entry),
        .result_pred          (result_pred),
        .result_pred_image    (result_pred_image),
        .result_next          (result_next),
        .result_count         (result_count),
        .result_binding       (result_binding),
        .result_tail_image    (result_tail_image),
        .result_target_image  (result_target_image),
        .result_skip          (result_skip),
        .result_follow        (result_follow),
        .claim_publish        (claim_publish),
        .claim_ack            (claim_ack),
        .claim_publish_entry  (walk_entry),
        .claim_publish_next   (claim_publish_next),
        .claim_publish_pred   (claim_publish_pred),
        .walk_ahead_entry     (walk_ahead_entry),
        .next_claimed         (next_claimed),
        .claim_valid          (claim_valid),
        .recent_valid         (recent_valid),
        .recent_entry         (recent_entry),
        .recent_next          (recent_next),
        .recent_commit        (recent_commit),
        .claim_entry          (claim_entry),
        .claim_next           (claim_next),
        .wr_valid             (sram_req_valid[8]),
        .wr_ready             (sram_req_ready[8]),
        .wr_addr              (sram_req_addr[8*20 +: 20]),
        .wr_data              (sram_req_wdata[8*36 +: 36]),
        .write_accepted_count (write_accepted_count),
        .lookup_valid         (lookup_valid),
        .lookup_addr          (lookup_addr),
        .forward_hit          (forward_hit),
        .forward_data         (forward_data),
        .commit_valid         (commit_valid),
        .commit_ready         (commit_ready),
        .commit_header        (commit_header),
        .commit_type          (commit_type),
        .commit_handler       (commit_handler),
        .commit_match         (commit_match),
        .commit_source        (commit_source),
        .commit_length        (commit_length),
        .commit_offset        (commit_offset),
        .commit_flags         (commit_flags),
        .commit_entry         (commit_entry),
        .commit_binding       (commit_binding),
        .default_binding      (default_binding),
        .trace_valid          (sequencer_trace_valid),
        .trace_data           (sequencer_trace_data),
        .resume_count         (resume_count),
        .repeat_count         (repeat_count),
        .stale_count          (stale_count),
        .log_miss_count       (log_miss_count)
    );

    assign sram_req_write[8] = 1'b1;

    // Port 8 never reads, so its response lane is left open.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        list_rsp_valid = sram_rsp_valid[8];
    wire [35:0] list_rsp_data  = sram_rsp_data[8*36 +: 36];
    /* verilator lint_on UNUSEDSIGNAL */

    // ---- Binding ------------------------------------------------------------------
    wire          ev_valid;
    wire          ev_ready;
    wire [255:0]  ev_data;
    wire [3:0]    ev_queue;

    binding u_binding (
        .clk_core                (clk_core),
        .rst_core                (rst_core),
        .commit_valid            (commit_valid),
        .commit_ready            (commit_ready),
        .commit_header           (commit_header),
        .commit_type             (commit_type),
        .commit_handler          (commit_handler),
        .commit_match            (commit_match),
        .commit_source           (commit_source),
        .commit_length           (commit_length),
        .commit_offset           (commit_offset),
        .commit_flags            (commit_flags),
        .commit_entry            (commit_entry),
        .commit_binding          (commit_binding),
        .ev_valid                (ev_valid),
        .ev_ready                (ev_ready),
        .ev_data                 (ev_data),
        .ev_queue                (ev_queue),
        .binding_reg_valid       (binding_reg_valid),
        .binding_reg_write       (binding_reg_write),
        .binding_reg_addr        (binding_reg_addr),
        .binding_reg_wdata       (binding_reg_wdata),
        .binding_reg_ready       (binding_reg_ready),
        .binding_reg_rdata_valid (binding_reg_rdata_valid),
        .binding_reg_rdata       (binding_reg_rdata)
    );

    // ---- Event queues -----------------------------------------------------------------
    wire          eventq_trace_valid;
    wire          eventq_trace_ready;
    wire [63:0]   eventq_trace_data;

    eventq u_eventq (
        .clk_core               (clk_core),
        .rst_core               (rst_core),
        .ev_valid               (ev_valid),
        .ev_ready               (ev_ready),
        .ev_data                (ev_data),
        .ev_queue               (ev_queue),
        .event_valid            (event_valid),
        .event_ready            (event_ready),
        .event_data             (event_data),
        .event_queue            (event_queue),
        .queue_credit           (queue_credit),
        .queue_credit_epoch     (queue_credit_epoch),
        .queue_credit_update    (queue_credit_update),
        .credit_epoch           (credit_epoch),
        .trace_valid            (eventq_trace_valid),
        .trace_ready            (eventq_trace_ready),
        .trace_data             (eventq_trace_data),
        .eventq_reg_valid       (eventq_reg_valid),
        .eventq_reg_write       (eventq_reg_write),
        .eventq_reg_addr        (eventq_reg_addr),
        .eventq_reg_wdata       (eventq_reg_wdata),
        .eventq_reg_ready       (eventq_reg_ready),
        .eventq_reg_rdata_valid (eventq_reg_rdata_valid),
        .eventq_reg_rdata       (eventq_reg_rdata)
    );

    // ---- Trace merge --------------------------------------------------------------------
    // Sequencer records go first. A retry record waits in the event-queue
    // unit, which holds it until a free cycle.
    assign eventq_trace_ready = !sequencer_trace_valid;
    assign trace_valid        = sequencer_trace_valid || eventq_trace_valid;
    assign trace_data         = sequencer_trace_valid ? sequencer_trace_data : eventq_trace_data;

    // ---- Statistics -----------------------------------------------------------------------
    reg  [31:0] busy_cycles;
    reg  [31:0] retry_count;
    reg  [3:0]  busy_now;
    integer     count;

    always @(*) begin
        busy_now = 4'd0;
        for (count = 0; count < ENGINES; count = count + 1)
            busy_now = busy_now + {3'd0, engine_busy[count]};
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            busy_cycles <= 32'd0;
            retry_count <= 32'd0;
        end else begin
            busy_cycles <= busy_cycles + {28'd0, busy_now};
            if (eventq_trace_valid && eventq_trace_ready && eventq_trace_data[63:61] == 3'd2)
                retry_count <= retry_count + 32'd1;
        end
    end

    // ---- Core register target -------------------------------------------------------------
    reg         running;
    reg         row_pending;
    wire        reg_handler = core_reg_addr[15:11] == 5'b00100;
    wire        reg_fire    = core_reg_valid && core_reg_ready;
    reg  [1:0]  row_word;
    reg  [31:0] statistic;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            running <= 1'b0;
        else
            running <= 1'b1;

    // One read at a time, so a statistic never answers in the cycle of a row.
    assign host_hdl_valid = running && !row_pending && core_reg_valid && !core_reg_write &&
                            reg_handler;
    assign core_reg_ready = running && !row_pending &&
                            (!reg_handler || core_reg_write || host_hdl_ready);

    always @(*) begin
        case (core_reg_addr[3:0])
            4'h0:    statistic = header_count;
            4'h1:    statistic = edit_count;
            4'h2:    statistic = resume_count;
            4'h3:    statistic = repeat_count;
            4'h4:    statistic = retry_count;
            4'h5:    statistic = busy_cycles;
            4'h6:    statistic = reuse_hold_cycles;
            4'h7:    statistic = stale_count;
            4'h8:    statistic = log_miss_count;
            4'h9:    statistic = {16'd0, commit_count};
            4'hA:    statistic = {31'd0, free_table_overflow};
            default: statistic = 32'd0;
        endcase
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            core_reg_rdata_valid <= 1'b0;
            core_reg_rdata       <= 32'd0;
            row_word             <= 2'd0;
            row_pending          <= 1'b0;
        end else begin
            core_reg_rdata_valid <= 1'b0;
            if (reg_fire && !core_reg_write && !reg_handler) begin
                core_reg_rdata_valid <= 1'b1;
                core_reg_rdata       <= statistic;
            end
            if (host_hdl_valid && host_hdl_ready) begin
                row_word    <= core_reg_addr[1:0];
                row_pending <= 1'b1;
            end
            if (host_hdl_row_valid) begin
                row_pending          <= 1'b0;
                core_reg_rdata_valid <= 1'b1;
                case (row_word)
                    2'd0:    core_reg_rdata <= host_hdl_row[31:0];
                    2'd1:    core_reg_rdata <= host_hdl_row[63:32];
                    2'd2:    core_reg_rdata <= {24'd0, host_hdl_row[71:64]};
                    default: core_reg_rdata <= 32'd0;
                endcase
            end
        end
    end

endmodule
