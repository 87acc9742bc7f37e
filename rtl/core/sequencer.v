// ============================================================================
// sequencer.v
// Completion order sequencer, dispatch, log and repair
// ============================================================================

module sequencer #(
    parameter ENGINES   = 8,
    parameter LOG_DEPTH = 16,
    parameter RECENT    = 8
) (
    input  wire                  clk_core,
    input  wire                  rst_core,

    // ---- Items from the parser ------------------------------------------------
    input  wire                  item_valid,
    output wire                  item_ready,
    input  wire [15:0]           item_seq,
    input  wire [2:0]            item_kind,
    input  wire [31:0]           item_header,
    input  wire [7:0]            item_type,
    input  wire [15:0]           item_handler,
    input  wire [23:0]           item_match,
    input  wire [15:0]           item_source,
    input  wire [15:0]           item_length,
    input  wire [31:0]           item_offset,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the range and disabled flags and the row's list fields are used here.
    input  wire [7:0]            item_flags,
    input  wire [71:0]           item_row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [17:0]           item_entry,
    input  wire [107:0]          item_payload,
    input  wire [15:0]           item_start_commit,
    /* verilator lint_off UNUSEDSIGNAL */
    // A walk's start point is its commit count alone, because engine reads see
    // every list write from its commit on.
    input  wire [15:0]           item_start_accepted,
    /* verilator lint_on UNUSEDSIGNAL */

    // ---- Parser state ---------------------------------------------------------
    output reg  [15:0]           commit_count,
    output reg                   free_valid,
    output reg  [17:0]           free_entry,
    output reg                   hdl_wr_en,
    output reg  [8:0]            hdl_wr_index,
    output reg  [71:0]           hdl_wr_data,
    output reg  [71:0]           hdl_wr_mask,
    output wire                  hdl_rd_valid,
    input  wire                  hdl_rd_ready,
    output wire [8:0]            hdl_rd_index,
    input  wire                  hdl_rd_row_valid,
    input  wire [71:0]           hdl_rd_row,

    // ---- Engine start ---------------------------------------------------------
    output wire [ENGINES-1:0]    engine_start,
    input  wire [ENGINES-1:0]    engine_idle,
    output wire [15:0]           start_seq,
    output wire [3:0]            start_slot,
    output wire [5:0]            start_commit,
    output wire [1:0]            start_mode,
    output wire [23:0]           start_match,
    output wire [17:0]           start_target,
    output wire                  start_read_target,
    output wire [17:0]           start_entry,
    output wire [17:0]           start_pred,
    output wire [17:0]           start_pred_image,
    output wire [7:0]            start_count,
    output wire [7:0]            start_limit,
    output wire [17:0]           start_tail,

    // ---- Engine results -------------------------------------------------------
    input  wire [ENGINES-1:0]    result_valid,
    output wire [ENGINES-1:0]    result_ready,
    input  wire [ENGINES*4-1:0]  result_slot,
    input  wire [ENGINES-1:0]    result_hit,
    input  wire [ENGINES-1:0]    result_limit,
    input  wire [ENGINES-1:0]    result_once,
    input  wire [ENGINES*18-1:0] result_entry,
    input  wire [ENGINES*18-1:0] result_pred,
    input  wire [ENGINES*18-1:0] result_pred_image,
    input  wire [ENGINES*18-1:0] result_next,
    input  wire [ENGINES*8-1:0]  result_count,
    input  wire [ENGINES*36-1:0] result_binding,
    input  wire [ENGINES*18-1:0] result_tail_image,
    input  wire [ENGINES*18-1:0] result_target_image,
    input  wire [ENGINES*16-1:0] result_skip,
    input  wire [ENGINES*18-1:0] result_follow,

    // ---- Claims -----------------------------------------------------------------
    input  wire [ENGINES-1:0]    claim_publish,
    output reg  [ENGINES-1:0]    claim_ack,
    input  wire [ENGINES*18-1:0] claim_publish_entry,
    input  wire [ENGINES*18-1:0] claim_publish_next,
    input  wire [ENGINES*18-1:0] claim_publish_pred,
    input  wire [ENGINES*18-1:0] walk_ahead_entry,
    output reg  [ENGINES-1:0]    next_claimed,
    output reg  [15:0]           claim_valid,
    output reg  [RECENT-1:0]     recent_valid,
    output reg  [RECENT*18-1:0]  recent_entry,
    output reg  [RECENT*18-1:0]  recent_next,
    output reg  [RECENT*6-1:0]   recent_commit,
    output reg  [16*18-1:0]      claim_entry,
    output reg  [16*18-1:0]      claim_next,

    // ---- List writes, SRAM port 8 ---------------------------------------------
    output wire                  wr_valid,
    input  wire                  wr_ready,
    output wire [19:0]           wr_addr,
    output wire [35:0]           wr_data,
    input  wire [15:0]           write_accepted_count,

    // ---- Commit buffer lookups of the engines ---------------------------------
    input  wire [ENGINES-1:0]    lookup_valid,
    input  wire [ENGINES*20-1:0] lookup_addr,
    output reg  [ENGINES-1:0]    forward_hit,
    output reg  [ENGINES*36-1:0] forward_data,

    // ---- Commit bundle --------------------------------------------------------
    output reg                   commit_valid,
    input  wire                  commit_ready,
    output reg  [31:0]           commit_header,
    output reg  [7:0]            commit_type,
    output reg  [15:0]           commit_handler,
    output reg  [23:0]           commit_match,
    output reg  [15:0]           commit_source,
    output reg  [15:0]           commit_length,
    output reg  [31:0]           commit_offset,
    output reg  [7:0]            commit_flags,
    output reg  [17:0]           commit_entry,
    output reg  [35:0]           commit_binding,

    input  wire [26:0]           default_binding,

    // ---- Trace and statistics -------------------------------------------------
    output reg                   trace_valid,
    output reg  [63:0]           trace_data,
    output reg  [31:0]           resume_count,
    output reg  [31:0]           repeat_count,
    output reg  [31:0]           stale_count,
    output reg  [31:0]           log_miss_count
);

    localparam SLOTS = 16;

    localparam KIND_HEADER  = 3'd0;
    localparam KIND_APPEND  = 3'd1;
    localparam KIND_REARM   = 3'd2;
    localparam KIND_REMOVE  = 3'd3;
    localparam KIND_HANDLER = 3'd4;

    localparam MODE_MATCH   = 2'd0;
    localparam MODE_REMOVE  = 2'd1;
    localparam MODE_LINK    = 2'd2;

    localparam SLOT_FREE    = 2'd0;
    localparam SLOT_WALK    = 2'd1;
    localparam SLOT_DONE    = 2'd2;
    localparam SLOT_WAIT    = 2'd3;

    localparam CHANGE_UNLINK  = 2'd0;
    localparam CHANGE_LINK    = 2'd1;
    localparam CHANGE_HANDLER = 2'd2;
    localparam CHANGE_APPEND  = 2'd3;

    localparam [71:0] MASK_HEAD = {1'b0, {18{1'b1}}, 53'd0};
    localparam [71:0] MASK_TAIL = {19'd0, {18{1'b1}}, 35'd0};

    // a is older than b, in the window of a 16-bit wrapping count
    function older;
        input [15:0] a;
        input [15:0] b;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [15:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = a - b;
            older      = difference[15];
        end
    endfunction

    // ---- Slot registers ---------------------------------------------------------
    // Fields read by the stale check and the repair live in registers. Event
    // fields, edit payloads and engine results live in the two slot memories.
    (* ram_style = "logic" *) reg  [1:0]   slot_state    [0:SLOTS-1];
    (* ram_style = "logic" *) reg       slot_walked   [0:SLOTS-1];
    (* ram_style = "logic" *) reg  [2:0]   slot_kind     [0:SLOTS-1];
    (* ram_style = "logic" *) reg  [15:0]  slot_handler  [0:SLOTS-1];
    (* ram_style = "logic" *) reg       slot_range    [0:SLOTS-1];
    (* ram_style = "logic" *) reg       slot_disabled [0:SLOTS-1];
    (* ram_style = "logic" *) reg  [17:0]  slot_entry    [0:SLOTS-1];
    (* ram_style = "logic" *) reg  [7:0]   slot_limit    [0:SLOTS-1];
    (* ram_style = "logic" *) reg  [17:0]  slot_tail     [0:SLOTS-1];
    (* ram_style = "logic" *) reg  [26:0]  slot_nomatch  [0:SLOTS-1];
    (* ram_style = "logic" *) reg  [15:0]  slot_commit   [0:SLOTS-1];

    wire [3:0]   head_slot = commit_count[3:0];

    // A repaired head keeps its new row fields and start point here, so the
    // slot registers have one writer each.
    reg          override;
    reg          override_resumed;
    reg          override_disabled;
    reg  [7:0]   override_limit;
    reg  [17:0]  override_tail;
    reg  [26:0]  override_nomatch;
    reg  [15:0]  override_commit;

    // ---- Repair state -------------------------------------------------------------
    localparam REPAIR_IDLE   = 2'd0;
    localparam REPAIR_ROW    = 2'd1;
    localparam REPAIR_WAIT   = 2'd2;
    localparam REPAIR_START  = 2'd3;

    reg  [1:0]   repair_state;
    reg          repair_repeat;
    reg  [17:0]  repair_entry;
    reg  [17:0]  repair_pred;
    reg  [17:0]  repair_pred_image;
    reg  [7:0]   repair_count;
    reg  [15:0]  repair_commit;

    // ---- Engine choice ------------------------------------------------------------
    // The choice works from the idle flags of the previous cycle, less the engine
    // started then, to keep the engines' state off the start path.
    reg  [ENGINES-1:0] idle_seen;
    reg  [ENGINES-1:0] engine_pick;
    integer            pick;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            idle_seen <= {ENGINES{1'b0}};
        else
            idle_seen <= engine_idle & ~engine_start;

    always @(*) begin
        engine_pick = {ENGINES{1'b0}};
        for (pick = ENGINES - 1; pick >= 0; pick = pick - 1)
            if (idle_seen[pick])
                engine_pick = {{(ENGINES-1){1'b0}}, 1'b1} << pick;
    end
    wire engine_free = |idle_seen;

    // ---- Head registers -----------------------------------------------------------
    reg  [2:0]   head_kind;
    reg  [15:0]  head_handler;
    reg          head_range;
    reg          head_disabled;
    reg          head_resumed;
    reg  [17:0]  head_entry;
    reg  [7:0]   head_limit;
    reg  [17:0]  head_tail;
    reg  [26:0]  head_nomatch;
    reg  [127:0] head_fields;
    reg          head_hit;
    reg          head_limit_hit;
    reg          head_once;
    reg  [17:0]  head_hit_entry;
    reg  [17:0]  head_pred;
    reg  [17:0]  head_pred_image;
    reg  [17:0]  head_next;
    reg  [7:0]   head_count;
    reg  [35:0]  head_binding;
    reg  [17:0]  head_follow;

    wire [23:0]  head_match = head_fields[87:64];

    // ---- Dispatch -----------------------------------------------------------------
    wire [15:0]  item_distance  = item_seq - commit_count;
    wire         item_slot_free = item_distance < 16'd16;
    wire [17:0]  item_head = item_row[70:53];
    wire [17:0]  item_tail = item_row[52:35];
    reg          item_tail_known;
    reg  [17:0]  item_tail_image;
    reg          item_walks;
    always @(*) begin
        case (item_kind)
            KIND_HEADER: item_walks = item_flags[4:3] == 2'b00;
            KIND_APPEND: item_walks = item_tail != 18'd0;
            KIND_REARM:  item_walks = 1'b1;
            KIND_REMOVE: item_walks = 1'b1;
            default:     item_walks = 1'b0;
        endcase
    end

    // ---- Drain after a withdrawn claim ----------------------------------------------
    // A repair withdraws the head's claim, so every younger walk that skipped it
    // will be repeated, and a new walk of the same handler would skip their
    // claims and be repeated in turn for as long as the reorder buffer stays
    // full. New walks of that handler therefore wait until every item dispatched
    // before the repair has committed.
    reg  [15:0]  dispatch_seq;
    reg          drain_valid;
    reg  [8:0]   drain_handler;
    reg  [15:0]  drain_mark;

    wire drain_hold = drain_valid && item_walks && item_handler[8:0] == drain_handler;

    wire repair_go = repair_state == REPAIR_START && engine_free;
    wire take_item = item_valid && item_slot_free && repair_state == REPAIR_IDLE &&
                     (!item_walks || engine_free) && !drain_hold;
    assign item_ready = take_item;

    wire [3:0] item_slot = item_seq[3:0];

    // Resumed and repeated walks take the first free engine ahead of new items.
    assign engine_start      = repair_go ? engine_pick :
                               (take_item && item_walks) ? engine_pick : {ENGINES{1'b0}};
    assign start_seq         = repair_go ? commit_count : item_seq;
    assign start_slot        = repair_go ? head_slot : item_slot;
    assign start_commit      = repair_go ? commit_count[5:0] : item_start_commit[5:0];
    assign start_mode        = (repair_go ? head_kind : item_kind) == KIND_HEADER ? MODE_MATCH :
                               (repair_go ? head_kind : item_kind) == KIND_REMOVE ? MODE_REMOVE :
                               MODE_LINK;
    assign start_match       = repair_go ? head_match : item_match;
    assign start_target      = repair_go ? head_entry : item_entry;
    assign start_read_target = (repair_go ? head_kind : item_kind) == KIND_REARM;
    assign start_entry       = repair_go ? repair_entry : item_head;
    assign start_pred        = repair_go ? repair_pred : 18'd0;
    assign start_pred_image  = repair_go ? repair_pred_image : 18'd0;
    assign start_count       = repair_go ? repair_count : 8'd0;
    assign start_limit       = repair_go ? override_limit : item_row[34:27];
    assign start_tail        = repair_go ? override_tail :
                               item_tail_known ? 18'd0 : item_tail;

    // ---- Event and payload memory ---------------------------------------------------
    reg          head_read;
    reg  [3:0]   head_read_slot;
    wire [127:0] fields_rd_data;
    wire [127:0] fields_wr_data = item_kind == KIND_HEADER ?
                                  {item_header, item_type, item_match, item_source,
                                   item_length, item_offset} :
                                  {item_payload, 1'b0, item_tail_known, item_tail_image};

    mem_1r1w #(
        .WIDTH    (128),
        .DEPTH    (SLOTS),
        .BIT_MASK (0)
    ) u_fields (
        .clk      (clk_core),
        .wr_en    (take_item),
        .wr_addr  (item_slot),
        .wr_data  (fields_wr_data),
        .wr_mask  ({128{1'b1}}),
        .rd_en    (head_read),
        .rd_addr  (head_read_slot),
        .rd_data  (fields_rd_data)
    );

    // ---- Result memory ------------------------------------------------------------
    reg  [ENGINES-1:0] result_pick;
    reg  [2:0]         result_index;
    integer            choose;
    always @(*) begin
        result_pick  = {ENGINES{1'b0}};
        result_index = 3'd0;
        for (choose = ENGINES - 1; choose >= 0; choose = choose - 1)
            if (result_valid[choose]) begin
                result_pick  = {{(ENGINES-1){1'b0}}, 1'b1} << choose;
                result_index = choose[2:0];
            end
    end
    assign result_ready = result_pick;

    wire         result_take = |result_valid;
    wire [3:0]   result_take_slot = result_slot[result_index*4 +: 4];
    wire [35:0]  result_word = result_binding[result_index*36 +: 36] |
                               {result_tail_image[result_index*18 +: 18],
                                result_target_image[result_index*18 +: 18]};
    wire [152:0] result_wr_data = {result_follow[result_index*18 +: 18],
                                   result_skip[result_index*16 +: 16],
                                   result_hit[result_index], result_limit[result_index],
                                   result_once[result_index],
                                   result_entry[result_index*18 +: 18],
                                   result_pred[result_index*18 +: 18],
                                   result_pred_image[result_index*18 +: 18],
                                   result_next[result_index*18 +: 18],
                                   result_count[result_index*8 +: 8],
                                   result_word};
    wire [152:0] result_rd_data;

    mem_1r1w #(
        .WIDTH    (153),
        .DEPTH    (SLOTS),
        .BIT_MASK (0)
    ) u_results (
        .clk      (clk_core),
        .wr_en    (result_take),
        .wr_addr  (result_take_slot),
        .wr_data  (result_wr_data),
        .wr_mask  ({153{1'b1}}),
        .rd_en    (head_read),
        .rd_addr  (head_read_slot),
        .rd_data  (result_rd_data)
    );

    // ---- List-write log -----------------------------------------------------------
    // A shift register, newest record at index 0, so the stale check sees the
    // records in age order without a pointer.
    (* ram_style = "logic" *) reg       log_valid   [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg  [1:0]       log_change  [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg  [8:0]       log_handler [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg  [17:0]      log_entry   [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg  [17:0]      log_writer  [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg  [17:0]      log_value   [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg  [17:0]      log_image   [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg       log_retail  [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg  [17:0]      log_tail    [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg  [15:0]      log_commit  [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg       log_touched [0:LOG_DEPTH-1];
    (* ram_style = "logic" *) reg       log_honoured [0:LOG_DEPTH-1];

    // Newest record pushed out of the log, which bounds the start points covered
    reg              lost_valid;
    reg  [15:0]      lost_commit;

    // ---- Stale check --------------------------------------------------------------
    // A record counts against the head walk when its commit is at or after the
    // walk's start point. Only records of the head's own handler are compared,
    // because a freed entry is not linked again while an item dispatched before
    // the free is in flight.
    wire [8:0]  head_index = head_handler[8:0];
    wire [17:0] hit        = head_hit_entry;
    wire [17:0] pred       = head_pred;
    wire        pred_head  = pred == 18'd0;

    // Counting is decided in the read cycle from the slot being loaded, and the
    // terms below in the check cycle, to keep the stale check within one cycle.
    wire [15:0] load_commit   = override ? override_commit   : slot_commit[head_slot];
    wire [8:0]  load_index    = slot_handler[head_slot][8:0];

    reg  [LOG_DEPTH-1:0] same;
    reg  [LOG_DEPTH-1:0] counted_load;
    reg  [LOG_DEPTH-1:0] same_load;
    reg                  uncovered;
    reg                  uncovered_load;
    integer              c;

    // Entry compares of every record against the loading head's hit and
    // predecessor, also made in the read cycle
    wire        load_walked = slot_walked[head_slot];
    wire [17:0] load_hit    = load_walked ? result_rd_data[115:98] : 18'd0;
    wire [17:0] load_pred   = load_walked ? result_rd_data[97:80]  : 18'd0;

    reg  [LOG_DEPTH-1:0] entry_is_hit,   entry_is_hit_load;
    reg  [LOG_DEPTH-1:0] entry_is_pred,  entry_is_pred_load;
    reg  [LOG_DEPTH-1:0] writer_is_hit,  writer_is_hit_load;
    reg  [LOG_DEPTH-1:0] writer_is_pred, writer_is_pred_load;

    // A record that covers a claim the loading walk skipped is left out of the
    // rules, and a skipped claim that no honoured record covers repeats the walk.
    // The head's sequence number is commit_count, so a record's distance from
    // the head is its age in commits, and five bits hold every counted one.
    wire [15:0] load_skip = load_walked ? result_rd_data[134:119] : 16'd0;

    reg  [LOG_DEPTH-1:0] skipped_load;
    reg  [15:0]          covered_load;
    reg  [4:0]           distance;
    reg                  skip_fail;
    reg                  skip_fail_load;

    always @(*) begin
        covered_load = 16'd0;
        for (c = 0; c < LOG_DEPTH; c = c + 1) begin
            counted_load[c] = log_valid[c] && !older(log_commit[c], load_commit);
            distance        = commit_count[4:0] - log_commit[c][4:0];
            skipped_load[c] = log_honoured[c] && !distance[4] && load_skip[distance[3:0]];
            if (counted_load[c] && log_handler[c] == load_index && log_honoured[c] && !distance[4])
                covered_load = covered_load | (16'd1 << distance[3:0]);
            same_load[c]    = counted_load[c] && log_handler[c] == load_index && !skipped_load[c];

            entry_is_hit_load[c]   = log_entry[c]  == load_hit;
            entry_is_pred_load[c]  = log_entry[c]  == load_pred;
            writer_is_hit_load[c]  = log_writer[c] == load_hit;
            writer_is_pred_load[c] = log_writer[c] == load_pred;
        end
        uncovered_load = lost_valid && !older(lost_commit, load_commit);
        skip_fail_load = (load_skip & ~covered_load) != 16'd0;
    end

    reg  [LOG_DEPTH-1:0] link_known;
    reg  [LOG_DEPTH-1:0] removed_hit;
    reg  [LOG_DEPTH-1:0] removed_hit_elsewhere;
    reg  [LOG_DEPTH-1:0] removed_pred;
    reg  [LOG_DEPTH-1:0] wrote_pred;
    reg  [LOG_DEPTH-1:0] wrote_hit;
    reg  [LOG_DEPTH-1:0] wrote_row;
    reg  [LOG_DEPTH-1:0] moved_tail;
    integer              k;

    always @(*) begin
        for (k = 0; k < LOG_DEPTH; k = k + 1) begin
            link_known[k]            = same[k] && log_change[k][0] &&
                                       (entry_is_hit[k] || (!pred_head && entry_is_pred[k]));
            removed_hit[k]           = same[k] && log_change[k] == CHANGE_UNLINK && entry_is_hit[k];
            removed_hit_elsewhere[k] = removed_hit[k] && !writer_is_pred[k];
            removed_pred[k]          = same[k] && log_change[k] == CHANGE_UNLINK && !pred_head &&
                                       entry_is_pred[k];
            wrote_pred[k]            = same[k] && log_change[k] != CHANGE_HANDLER && writer_is_pred[k];
            wrote_hit[k]             = same[k] && log_change[k] != CHANGE_HANDLER && writer_is_hit[k];
            wrote_row[k]             = same[k] && log_change[k] == CHANGE_HANDLER;
            moved_tail[k]            = same[k] && log_retail[k];
        end
    end

    // Newest record of a set, index 0 being the newest
    function [LOG_DEPTH-1:0] newest;
        input [LOG_DEPTH-1:0] set;
        integer n;
        begin
            newest = {LOG_DEPTH{1'b0}};
            for (n = LOG_DEPTH - 1; n >= 0; n = n - 1)
                if (set[n])
                    newest = {{(LOG_DEPTH-1){1'b0}}, 1'b1} << n;
        end
    endfunction

    reg  [LOG_DEPTH-1:0] pick_pred_write;
    reg  [LOG_DEPTH-1:0] pick_hit_write;
    reg  [LOG_DEPTH-1:0] pick_tail;
    reg  [17:0]          pred_next_logged;
    reg  [17:0]          hit_next_logged;
    reg  [17:0]          tail_now;
    reg                  tail_linked;
    reg  [17:0]          tail_now_image;
    reg  [17:0]          remover_writer;
    reg  [17:0]          remover_value;
    reg  [17:0]          remover_image;
    reg                  remover_touched;
    integer              m;

    always @(*) begin
        pick_pred_write  = newest(wrote_pred);
        pick_hit_write   = newest(wrote_hit);
        pick_tail        = newest(moved_tail);
        pred_next_logged = 18'd0;
        hit_next_logged  = head_next;
        tail_now         = head_tail;
        tail_linked      = 1'b0;
        tail_now_image   = 18'd0;
        remover_writer   = 18'd0;
        remover_value    = 18'd0;
        remover_image    = 18'd0;
        remover_touched  = 1'b0;
        for (m = 0; m < LOG_DEPTH; m = m + 1) begin
            if (pick_pred_write[m]) pred_next_logged = log_value[m];
            if (pick_hit_write[m])  hit_next_logged  = log_value[m];
            if (pick_tail[m]) begin
                tail_now       = log_tail[m];
                tail_linked    = log_change[m][0];
                tail_now_image = log_image[m];
            end
            if (removed_pred[m]) begin
                remover_writer  = remover_writer  | log_writer[m];
                remover_value   = remover_value   | log_value[m];
                remover_image   = remover_image   | log_image[m];
                remover_touched = remover_touched | log_touched[m];
            end
        end
    end

    wire removed_pred_once = |removed_pred && (removed_pred & (removed_pred - 1'b1)) == 0;


    // ---- Commit decision ----------------------------------------------------------
    localparam HEAD_EMPTY = 2'd0;
    localparam HEAD_READ  = 2'd1;
    localparam HEAD_CHECK = 2'd2;
    localparam HEAD_ACT   = 2'd3;

    reg  [1:0]   head_phase;

    localparam OUTCOME_COMMIT = 2'd0;
    localparam OUTCOME_RESUME = 2'd1;
    localparam OUTCOME_REPEAT = 2'd2;

    localparam REASON_UNCOVERED = 8'd1;
    localparam REASON_LIMIT     = 8'd2;
    localparam REASON_LIST      = 8'd3;
    localparam REASON_HIT       = 8'd4;
    localparam REASON_PRED      = 8'd5;
    localparam REASON_TAIL      = 8'd6;
    localparam REASON_CLAIM     = 8'd7;

    reg  [1:0]   check_outcome;
    reg  [17:0]  check_link_tail;
    reg  [17:0]  check_tail_image;
    reg  [17:0]  check_pred;
    reg  [17:0]  check_pred_image;
    reg  [17:0]  check_next;
    reg  [17:0]  check_resume;
    reg  [7:0]   check_reason;

    reg  [1:0]   outcome;
    reg  [17:0]  link_tail;
    reg  [17:0]  tail_image;
    reg  [17:0]  fixed_pred;
    reg  [17:0]  fixed_pred_image;
    reg  [17:0]  fixed_next;
    reg  [17:0]  resume_entry;
    reg  [7:0]   repeat_reason;
    reg          stale;

    wire head_walks_hit = head_hit && (head_kind == KIND_HEADER || head_kind == KIND_REMOVE);

    always @(*) begin
        check_outcome    = OUTCOME_COMMIT;
        check_link_tail  = tail_now;
        check_tail_image = tail_now != head_tail ? tail_now_image : head_binding[35:18];
        check_pred       = pred;
        check_pred_image = head_pred_image;
        check_next       = hit_next_logged;
        check_resume     = pred_next_logged;
        check_reason     = 8'd0;
        if (head_kind == KIND_HANDLER || (head_kind == KIND_HEADER && head_range)) begin
            check_outcome = OUTCOME_COMMIT;
        end else if (uncovered) begin
            check_outcome = OUTCOME_REPEAT;
            check_reason  = REASON_UNCOVERED;
        end else if (skip_fail) begin
            check_outcome = OUTCOME_REPEAT;
            check_reason  = REASON_CLAIM;
        end else if (head_resumed && head_limit_hit) begin
            check_outcome = OUTCOME_REPEAT;
            check_reason  = REASON_LIMIT;
        end else if (head_kind == KIND_APPEND || head_kind == KIND_REARM) begin
            // A tail that a counted link moved is linked behind at once, with
            // the image that record logged, and so is an emptied list. Any other
            // move of the tail sends the edit back for a fresh read.
            if (|wrote_row || (tail_now != head_tail && tail_now != 18'd0 && !tail_linked)) begin
                check_outcome = OUTCOME_REPEAT;
                check_reason  = REASON_TAIL;
            end
        end else if (!head_walks_hit) begin
            if (|same) begin
                check_outcome = OUTCOME_REPEAT;
                check_reason  = REASON_LIST;
            end
        end else if (|link_known || |removed_hit_elsewhere || |wrote_row) begin
            check_outcome = OUTCOME_REPEAT;
            check_reason  = REASON_HIT;
        end else if (|removed_hit) begin
            if (|removed_pred) begin
                check_outcome = OUTCOME_REPEAT;
                check_reason  = REASON_HIT;
            end else begin
                check_outcome = OUTCOME_RESUME;
            end
        end else if (|removed_pred) begin
            if (removed_pred_once && !(|wrote_pred) && remover_value == hit && !remover_touched) begin
                check_pred       = remover_writer;
                check_pred_image = remover_image;
            end else begin
                check_outcome = OUTCOME_REPEAT;
                check_reason  = REASON_PRED;
            end
        end else if (|wrote_pred && pred_next_logged != head_follow) begin
            check_outcome = OUTCOME_REPEAT;
            check_reason  = REASON_PRED;
        end
    end

    wire        head_is_header = head_kind == KIND_HEADER;

    // The head's unlink is honoured when it is exactly the claim its walk
    // published: the hit entry, unlinked with the successor the walk read.
    reg          head_claimed;
    reg          honoured;

    always @(posedge clk_core) begin
        if (head_phase == HEAD_READ)
            head_claimed <= claim_valid[head_slot];
        if (head_phase == HEAD_CHECK)
            honoured <= head_claimed && head_is_header && head_hit && head_once &&
                        check_outcome == OUTCOME_COMMIT && check_next == head_next;
    end

    always @(posedge clk_core) begin
        if (head_phase == HEAD_READ) begin
            same      <= same_load;
            entry_is_hit   <= entry_is_hit_load;
            entry_is_pred  <= entry_is_pred_load;
            writer_is_hit  <= writer_is_hit_load;
            writer_is_pred <= writer_is_pred_load;
            uncovered <= uncovered_load;
            skip_fail <= skip_fail_load;
        end
        if (head_phase == HEAD_CHECK) begin
            outcome          <= check_outcome;
            fixed_pred       <= check_pred;
            fixed_pred_image <= check_pred_image;
            fixed_next       <= check_next;
            resume_entry     <= check_resume;
            repeat_reason    <= check_reason;
            link_tail        <= check_link_tail;
            tail_image       <= check_tail_image;
            stale            <= |same;
        end
    end

    // ---- Commit actions -----------------------------------------------------------
    wire        head_unlinks   = head_hit && (head_kind == KIND_REMOVE ||
                                              (head_is_header && head_once));
    wire [17:0] link_entry     = head_entry;
    wire [17:0] target_image   = head_binding[17:0];
    wire [35:0] append_word0   = head_fields[127:92];
    wire [17:0] append_word1   = head_fields[91:74];
    wire [35:0] append_binding = head_fields[55:20];

    reg  [2:0]  write_need;
    always @(*) begin
        case (head_kind)
            KIND_APPEND: write_need = link_tail != 18'd0 ? 3'd4 : 3'd3;
            KIND_REARM:  write_need = link_tail != 18'd0 ? 3'd2 : 3'd1;
            KIND_HEADER,
            KIND_REMOVE: write_need = head_unlinks && fixed_pred != 18'd0 ? 3'd1 : 3'd0;
            default:     write_need = 3'd0;
        endcase
    end

    reg         job_valid;
    // A header commits only into an empty output register. Taking commit_ready
    // into the decision would chain the binding and event-queue handshakes into
    // the log push, and a commit takes three cycles anyway.
    wire        output_free = !commit_valid;
    wire        decide      = head_phase == HEAD_ACT;
    wire        can_commit  = (!head_is_header || output_free) &&
                              (write_need == 3'd0 || !job_valid);
    wire        do_commit   = decide && outcome == OUTCOME_COMMIT && can_commit;
    wire        do_repair   = decide && outcome != OUTCOME_COMMIT;

    reg  [7:0]  head_status;
    always @(*) begin
        head_status = 8'h00;
        if (head_range)
            head_status = 8'h10;
        else if (head_disabled)
            head_status = 8'h08;
        else if (head_hit)
            head_status = head_once ? 8'h03 : 8'h01;
        else if (head_limit_hit)
            head_status = 8'h04;
    end

    // ---- Commit buffer ----------------------------------------------------------------
    // A list write stays here from its commit until the SRAM controller has
    // accepted it: first in the job registers of its commit, then among the
    // issued writes until write_accepted_count has passed its number. An engine
    // read issued meanwhile takes the newest buffered word for its address, so no
    // walk reads a word older than the commits before its read.
    localparam ISSUED = 4;

    (* ram_style = "logic" *) reg [19:0] job_addr [0:3];
    (* ram_style = "logic" *) reg [35:0] job_data [0:3];
    reg  [1:0]  job_index;
    reg  [1:0]  job_last;

    (* ram_style = "logic" *) reg [19:0] issued_addr   [0:ISSUED-1];
    (* ram_style = "logic" *) reg [35:0] issued_data   [0:ISSUED-1];
    (* ram_style = "logic" *) reg [15:0] issued_number [0:ISSUED-1];
    reg  [ISSUED-1:0] issued_valid;
    reg  [ISSUED-1:0] issued_live;
    reg  [15:0]       issue_count;
    integer           age;

    always @(*)
        for (age = 0; age < ISSUED; age = age + 1)
            issued_live[age] = issued_valid[age] &&
                               !older(issued_number[age], write_accepted_count);

    // A write waits for room among the issued writes before it leaves.
    assign wr_valid = job_valid && !issued_live[ISSUED-1];
    assign wr_addr  = job_addr[job_index];
    assign wr_data  = job_data[job_index];

    wire issue = wr_valid && wr_ready;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            issued_valid <= {ISSUED{1'b0}};
            issue_count  <= 16'd0;
        end else if (issue) begin
            issued_valid <= {issued_live[ISSUED-2:0], 1'b1};
            issue_count  <= issue_count + 16'd1;
        end else begin
            issued_valid <= issued_live;
        end
    end

    integer           shift_age;

    always @(posedge clk_core)
        if (issue) begin
            for (shift_age = ISSUED - 1; shift_age > 0; shift_age = shift_age - 1) begin
                issued_addr[shift_age]   <= issued_addr[shift_age - 1];
                issued_data[shift_age]   <= issued_data[shift_age - 1];
                issued_number[shift_age] <= issued_number[shift_age - 1];
            end
            issued_addr[0]   <= wr_addr;
            issued_data[0]   <= wr_data;
            issued_number[0] <= issue_count;
        end

    // ---- Engine lookups -------------------------------------------------------------
    // An engine presents the address of each read in the cycle after the request.
    // Job words are newer than issued ones, and a later job word is newer than an
    // earlier one.
    integer       port;
    integer       slot_index;
    reg  [19:0]   probe;
    always @(*) begin
        forward_hit  = {ENGINES{1'b0}};
        forward_data = {(ENGINES*36){1'b0}};
        for (port = 0; port < ENGINES; port = port + 1) begin
            probe = lookup_addr[port*20 +: 20];
            for (slot_index = ISSUED - 1; slot_index >= 0; slot_index = slot_index - 1)
                if (issued_live[slot_index] && issued_addr[slot_index] == probe) begin
                    forward_hit[port]             = lookup_valid[port];
                    forward_data[port*36 +: 36]   = issued_data[slot_index];
                end
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1)
                if (job_valid && slot_index >= job_index && slot_index <= job_last &&
                    job_addr[slot_index] == probe) begin
                    forward_hit[port]             = lookup_valid[port];
                    forward_data[port*36 +: 36]   = job_data[slot_index];
                end
        end
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            job_valid <= 1'b0;
            job_index <= 2'd0;
            job_last  <= 2'd0;
        end else begin
            if (issue) begin
                job_index <= job_index + 2'd1;
                if (job_index == job_last)
                    job_valid <= 1'b0;
            end
            if (do_commit && write_need != 3'd0) begin
                job_valid <= 1'b1;
                job_index <= 2'd0;
                job_last  <= write_need[1:0] - 2'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (do_commit && write_need != 3'd0) begin
            case (head_kind)
                KIND_APPEND: begin
                    job_addr[0] <= {1'b0, link_entry, 1'b0};
                    job_data[0] <= append_word0;
                    job_addr[1] <= {1'b0, link_entry, 1'b1};
                    job_data[1] <= {append_word1, 18'd0};
                    job_addr[2] <= {2'b10, link_entry};
                    job_data[2] <= append_binding;
                    job_addr[3] <= {1'b0, link_tail, 1'b1};
                    job_data[3] <= {tail_image, link_entry};
                end
                KIND_REARM: begin
                    job_addr[0] <= {1'b0, link_entry, 1'b1};
                    job_data[0] <= {target_image, 18'd0};
                    job_addr[1] <= {1'b0, link_tail, 1'b1};
                    job_data[1] <= {tail_image, link_entry};
                end
                default: begin
                    job_addr[0] <= {1'b0, fixed_pred, 1'b1};
                    job_data[0] <= {fixed_pred_image, fixed_next};
                end
            endcase
        end
    end

    // ---- Handler table write and free -----------------------------------------------
    // The table write and commit_count move in the same cycle, so a parser read
    // in that cycle sees the old row with the old count.
    always @(*) begin
        hdl_wr_en    = 1'b0;
        hdl_wr_index = head_index;
        hdl_wr_data  = 72'd0;
        hdl_wr_mask  = 72'd0;
        if (do_commit) begin
            case (head_kind)
                KIND_HANDLER: begin
                    hdl_wr_en   = 1'b1;
                    hdl_wr_data = head_fields[91:20];
                    hdl_wr_mask = {72{1'b1}};
                end
                KIND_APPEND,
                KIND_REARM: begin
                    hdl_wr_en   = 1'b1;
                    hdl_wr_data = {1'b0, link_entry, link_entry, 35'd0};
                    hdl_wr_mask = link_tail == 18'd0 ? (MASK_HEAD | MASK_TAIL) : MASK_TAIL;
                end
                default: begin
                    if (head_unlinks) begin
                        hdl_wr_en   = fixed_pred == 18'd0 || fixed_next == 18'd0;
                        hdl_wr_data = {1'b0, fixed_next, fixed_pred, 35'd0};
                        hdl_wr_mask = (fixed_pred == 18'd0 ? MASK_HEAD : 72'd0) |
                                      (fixed_next == 18'd0 ? MASK_TAIL : 72'd0);
                    end
                end
            endcase
        end
    end

    // ---- Drain state ------------------------------------------------------------------------
    wire drain_start = do_repair && head_claimed;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            dispatch_seq <= 16'd0;
            drain_valid  <= 1'b0;
        end else begin
            if (take_item)
                dispatch_seq <= item_seq + 16'd1;
            if (drain_start)
                drain_valid <= 1'b1;
            else if (drain_valid && commit_count == drain_mark)
                drain_valid <= 1'b0;
        end
    end

    always @(posedge clk_core)
        if (drain_start) begin
            drain_handler <= head_index;
            drain_mark    <= take_item ? item_seq + 16'd1 : dispatch_seq;
        end

    // ---- Claims ---------------------------------------------------------------------------
    // One claim per slot, from the walk's compare until its item commits or is
    // repaired. A repaired walk publishes none, so a claim is never replaced
    // under a walk that has skipped it.
    // One claim is written per cycle, from the lowest-numbered engine that
    // offers one, which keeps the table to one write port.
    integer      claimer;
    reg  [3:0]   claim_slot;
    reg  [17:0]  claim_write_entry;
    reg  [17:0]  claim_write_next;
    reg  [17:0]  claim_write_pred;

    always @(*) begin
        claim_ack         = {ENGINES{1'b0}};
        claim_slot        = 4'd0;
        claim_write_entry = 18'd0;
        claim_write_next  = 18'd0;
        claim_write_pred  = 18'd0;
        for (claimer = ENGINES - 1; claimer >= 0; claimer = claimer - 1)
            if (claim_publish[claimer]) begin
                claim_ack         = {{(ENGINES-1){1'b0}}, 1'b1} << claimer;
                claim_slot        = result_slot[claimer*4 +: 4];
                claim_write_entry = claim_publish_entry[claimer*18 +: 18];
                claim_write_next  = claim_publish_next[claimer*18 +: 18];
                claim_write_pred  = claim_publish_pred[claimer*18 +: 18];
            end
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            claim_valid <= 16'd0;
        end else begin
            if (|claim_publish && !(override && claim_slot == head_slot))
                claim_valid[claim_slot] <= 1'b1;
            if (do_commit || do_repair)
                claim_valid[head_slot] <= 1'b0;
        end
    end

    integer claim_write;

    always @(posedge clk_core)
        for (claim_write = 0; claim_write < 16; claim_write = claim_write + 1)
            if (|claim_publish && claim_slot == claim_write[3:0]) begin
                claim_entry[claim_write*18 +: 18] <= claim_write_entry;
                claim_next[claim_write*18 +: 18]  <= claim_write_next;
            end

    // The newest honoured unlinks stay visible as committed claims, because a
    // walk that read the old pointer before the commit can still reach the
    // entry. They are dropped 16 commits on, beyond any skip distance.
    integer recent_index;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            recent_valid <= {RECENT{1'b0}};
        end else begin
            for (recent_index = 0; recent_index < RECENT; recent_index = recent_index + 1)
                if (commit_count[5:0] - recent_commit[recent_index*6 +: 6] >= 6'd16)
                    recent_valid[recent_index] <= 1'b0;
            if (do_commit && honoured)
                recent_valid <= {recent_valid[RECENT-2:0], 1'b1};
        end
    end

    always @(posedge clk_core)
        if (do_commit && honoured) begin
            recent_entry  <= {recent_entry[(RECENT-1)*18-1:0], head_hit_entry};
            recent_next   <= {recent_next[(RECENT-1)*18-1:0], fixed_next};
            recent_commit <= {recent_commit[(RECENT-1)*6-1:0], commit_count[5:0]};
        end


    // ---- Claimed successors -----------------------------------------------------------
    // An engine about to read word 1 of the predecessor of a claimed entry
    // will most likely find the claimed entry as its next pointer and skip it,
    // so it holds back its early read of that pointer. The sequencer keeps the
    // predecessors of the newest claims, four distinct ones, each for 32
    // commits after its last claim, which covers the claim's time in flight and
    // in the committed table. The flag is a registered guess, which keeps the
    // compares off the engine's request path. A wrong guess costs a read or a
    // cycle.
    localparam GUESSES = 4;

    reg  [17:0]         guess_pred   [0:GUESSES-1];
    reg  [5:0]          guess_commit [0:GUESSES-1];
    reg  [GUESSES-1:0]  guess_valid;
    reg  [1:0]          guess_victim;
    reg  [GUESSES-1:0]  guess_same;
    reg  [ENGINES-1:0]  guess;
    integer             guess_index;
    integer             guess_engine;
    integer             guess_age;
    integer             guess_write;

    always @(*) begin
        for (guess_index = 0; guess_index < GUESSES; guess_index = guess_index + 1)
            guess_same[guess_index] = guess_valid[guess_index] &&
                                      guess_pred[guess_index] == claim_write_pred;
        guess = {ENGINES{1'b0}};
        for (guess_engine = 0; guess_engine < ENGINES; guess_engine = guess_engine + 1)
            for (guess_index = 0; guess_index < GUESSES; guess_index = guess_index + 1)
                guess[guess_engine] = guess[guess_engine] |
                    (guess_valid[guess_index] &&
                     guess_pred[guess_index] == walk_ahead_entry[guess_engine*18 +: 18]);
    end

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            guess_valid  <= {GUESSES{1'b0}};
            guess_victim <= 2'd0;
            next_claimed <= {ENGINES{1'b0}};
        end else begin
            next_claimed <= guess;
            for (guess_age = 0; guess_age < GUESSES; guess_age = guess_age + 1)
                if (commit_count[5:0] - guess_commit[guess_age] >= 6'd32)
                    guess_valid[guess_age] <= 1'b0;
            if (|claim_publish && claim_write_pred != 18'd0) begin
                if (!(|guess_same)) begin
                    guess_valid[guess_victim] <= 1'b1;
                    guess_victim <= guess_victim + 2'd1;
                end
            end
        end

    always @(posedge clk_core)
        if (|claim_publish && claim_write_pred != 18'd0) begin
            for (guess_write = 0; guess_write < GUESSES; guess_write = guess_write + 1)
                if (guess_same[guess_write])
                    guess_commit[guess_write] <= commit_count[5:0];
            if (!(|guess_same)) begin
                guess_pred[guess_victim]   <= claim_write_pred;
                guess_commit[guess_victim] <= commit_count[5:0];
            end
        end

    // ---- Entry frees ----------------------------------------------------------------------
    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            free_valid <= 1'b0;
            free_entry <= 18'd0;
        end else begin
            free_valid <= do_commit && head_unlinks;
            if (do_commit && head_unlinks)
                free_entry <= head_hit_entry;
        end
    end

    // ---- New log record ---------------------------------------------------------------
    reg          record_push;
    reg  [1:0]   record_change;
    reg  [17:0]  record_entry;
    reg  [17:0]  record_writer;
    reg  [17:0]  record_value;
    reg  [17:0]  record_image;
    reg          record_retail;
    reg  [17:0]  record_tail;

    always @(*) begin
        record_push   = 1'b0;
        record_change = CHANGE_UNLINK;
        record_entry  = head_hit_entry;
        record_writer = fixed_pred;
        record_value  = fixed_next;
        record_image  = fixed_pred_image;
        record_retail = fixed_next == 18'd0;
        record_tail   = fixed_pred;
        if (do_commit) begin
            case (head_kind)
                KIND_HANDLER: begin
                    record_push   = 1'b1;
                    record_change = CHANGE_HANDLER;
                    record_entry  = 18'd0;
                    record_writer = 18'd0;
                    record_value  = 18'd0;
                    record_image  = 18'd0;
                    record_retail = 1'b1;
                    record_tail   = head_fields[72:55];
                end
                KIND_APPEND,
                KIND_REARM: begin
                    record_push   = 1'b1;
                    record_change = head_kind == KIND_APPEND ? CHANGE_APPEND : CHANGE_LINK;
                    record_entry  = link_entry;
                    record_writer = link_tail;
                    record_value  = link_entry;
                    record_image  = head_kind == KIND_APPEND ? append_word1 : target_image;
                    record_retail = 1'b1;
                    record_tail   = link_entry;
                end
                default: record_push = head_unlinks;
            endcase
        end
    end

    integer shift;
    integer move;
    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            for (shift = 0; shift < LOG_DEPTH; shift = shift + 1)
                log_valid[shift] <= 1'b0;
            lost_valid <= 1'b0;
        end else begin
            // Records this old cannot count against any item in flight.
            for (shift = 0; shift < LOG_DEPTH; shift = shift + 1)
                if (commit_count[15:12] - log_commit[shift][15:12] >= 4'd3)
                    log_valid[shift] <= 1'b0;
            if (commit_count[15:12] - lost_commit[15:12] >= 4'd3)
                lost_valid <= 1'b0;

            if (record_push) begin
                for (shift = LOG_DEPTH - 1; shift > 0; shift = shift - 1)
                    log_valid[shift] <= log_valid[shift - 1];
                log_valid[0] <= 1'b1;
                if (log_valid[LOG_DEPTH-1]) begin
                    lost_valid  <= 1'b1;
                    lost_commit <= log_commit[LOG_DEPTH-1];
                end
            end
        end
    end

    always @(posedge clk_core) begin
        if (record_push) begin
            for (move = LOG_DEPTH - 1; move > 0; move = move - 1) begin
                log_change[move]  <= log_change[move - 1];
                log_handler[move] <= log_handler[move - 1];
                log_entry[move]   <= log_entry[move - 1];
                log_writer[move]  <= log_writer[move - 1];
                log_value[move]   <= log_value[move - 1];
                log_image[move]   <= log_image[move - 1];
                log_retail[move]  <= log_retail[move - 1];
                log_tail[move]    <= log_tail[move - 1];
                log_commit[move]  <= log_commit[move - 1];
                log_honoured[move] <= log_honoured[move - 1];
                log_touched[move] <= log_touched[move - 1] ||
                                     (head_index == log_handler[move - 1] &&
                                      (record_writer == log_writer[move - 1] ||
                                       record_entry == log_writer[move - 1]));
            end
            log_change[0]  <= record_change;
            log_handler[0] <= head_index;
            log_entry[0]   <= record_entry;
            log_writer[0]  <= record_writer;
            log_value[0]   <= record_value;
            log_image[0]   <= record_image;
            log_retail[0]  <= record_retail;
            log_tail[0]    <= record_tail;
            log_commit[0]  <= commit_count;
            log_touched[0] <= 1'b0;
            log_honoured[0] <= honoured;
        end
    end

    // ---- Tail image ---------------------------------------------------------------------
    // The two newest link records keep their entry's word 1 bits 35:18 until a
    // later record names that entry or a handler write is logged. An append or
    // re-arm whose tail is such an entry takes the image at dispatch, and its
    // engine is started with tail 0 so that it does not read the tail. A
    // handler write ends every image, because the host may rewrite an entry
    // that a handler write took off its list and install it by another one.
    localparam LINKS = 2;

    reg  [LINKS-1:0] linked_valid;
    reg  [LINKS-1:0] linked_keep;
    reg  [LINKS-1:0] tail_found;
    reg  [17:0]      linked_entry   [0:LINKS-1];
    reg  [8:0]       linked_handler [0:LINKS-1];
    reg  [17:0]      linked_image   [0:LINKS-1];
    integer          link_index;
    integer          keep_index;
    integer          shift_index;

    always @(*) begin
        item_tail_image = 18'd0;
        for (link_index = 0; link_index < LINKS; link_index = link_index + 1) begin
            linked_keep[link_index] = linked_valid[link_index] && record_change != CHANGE_HANDLER &&
                                      record_entry != linked_entry[link_index];
            tail_found[link_index]  = linked_valid[link_index] &&
                                      linked_entry[link_index] == item_tail &&
                                      linked_handler[link_index] == item_handler[8:0];
            if (tail_found[link_index])
                item_tail_image = item_tail_image | linked_image[link_index];
        end
        item_tail_known = |tail_found;
    end

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            linked_valid <= {LINKS{1'b0}};
        end else if (record_push) begin
            linked_valid <= linked_keep;
            if (record_change[0]) begin
                for (keep_index = LINKS - 1; keep_index > 0; keep_index = keep_index - 1)
                    linked_valid[keep_index] <= linked_keep[keep_index - 1];
                linked_valid[0] <= 1'b1;
            end
        end

    always @(posedge clk_core)
        if (record_push && record_change[0]) begin
            for (shift_index = LINKS - 1; shift_index > 0; shift_index = shift_index - 1) begin
                linked_entry[shift_index]   <= linked_entry[shift_index - 1];
                linked_handler[shift_index] <= linked_handler[shift_index - 1];
                linked_image[shift_index]   <= linked_image[shift_index - 1];
            end
            linked_entry[0]   <= record_entry;
            linked_handler[0] <= head_index;
            linked_image[0]   <= record_image;
        end

    // ---- Head pipeline ------------------------------------------------------------------
    // A repaired link walk read its tail again, so the image kept at dispatch
    // is used only before the first repair.
    wire load_link        = slot_kind[head_slot] == KIND_APPEND || slot_kind[head_slot] == KIND_REARM;
    wire load_tail_kept   = load_link && !override && fields_rd_data[18];

    // The next slot is read in the cycle its predecessor commits, when it is
    // already done, which saves the empty cycle.
    wire [3:0] next_slot  = head_slot + 4'd1;
    wire       read_ahead = do_commit && slot_state[next_slot] == SLOT_DONE;

    always @(*) begin
        head_read      = (head_phase == HEAD_EMPTY && slot_state[head_slot] == SLOT_DONE) ||
                         read_ahead;
        head_read_slot = read_ahead ? next_slot : head_slot;
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            head_phase <= HEAD_EMPTY;
        end else begin
            case (head_phase)
                HEAD_EMPTY: if (head_read)              head_phase <= HEAD_READ;
                HEAD_READ:                              head_phase <= HEAD_CHECK;
                HEAD_CHECK:                             head_phase <= HEAD_ACT;
                HEAD_ACT:
                    if (read_ahead)
                        head_phase <= HEAD_READ;
                    else if (do_commit || do_repair)
                        head_phase <= HEAD_EMPTY;
                default:                                head_phase <= HEAD_EMPTY;
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (head_phase == HEAD_READ) begin
            head_kind       <= slot_kind[head_slot];
            head_handler    <= slot_handler[head_slot];
            head_range      <= slot_range[head_slot];
            head_disabled   <= override ? override_disabled : slot_disabled[head_slot];
            head_resumed    <= override && override_resumed;
            head_entry      <= slot_entry[head_slot];
            head_limit      <= override ? override_limit    : slot_limit[head_slot];
            head_tail       <= override ? override_tail     : slot_tail[head_slot];
            head_nomatch    <= override ? override_nomatch  : slot_nomatch[head_slot];
            head_fields     <= fields_rd_data;
            head_follow     <= slot_walked[head_slot] ? result_rd_data[152:135] : 18'd0;
            if (slot_walked[head_slot])
                {head_hit, head_limit_hit, head_once, head_hit_entry, head_pred,
                 head_pred_image, head_next, head_count, head_binding} <= result_rd_data[118:0];
            else
                {head_hit, head_limit_hit, head_once, head_hit_entry, head_pred,
                 head_pred_image, head_next, head_count, head_binding} <= 119'd0;
            if (load_tail_kept)
                head_binding[35:18] <= fields_rd_data[17:0];
        end
    end

    // ---- Repair -------------------------------------------------------------------------
    assign hdl_rd_valid = repair_state == REPAIR_ROW;
    assign hdl_rd_index = head_index;

    wire        row_enable  = hdl_rd_row[71];
    wire [17:0] row_head    = hdl_rd_row[70:53];
    wire [17:0] row_tail    = hdl_rd_row[52:35];
    wire        row_no_walk = (head_kind == KIND_HEADER && !row_enable) ||
                              (head_kind == KIND_APPEND && row_tail == 18'd0);

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            repair_state <= REPAIR_IDLE;
        end else begin
            case (repair_state)
                REPAIR_IDLE:
                    if (do_repair)
                        repair_state <= outcome == OUTCOME_REPEAT ? REPAIR_ROW : REPAIR_START;
                REPAIR_ROW:
                    if (hdl_rd_ready)
                        repair_state <= REPAIR_WAIT;
                REPAIR_WAIT:
                    if (hdl_rd_row_valid)
                        repair_state <= row_no_walk ? REPAIR_IDLE : REPAIR_START;
                REPAIR_START:
                    if (repair_go)
                        repair_state <= REPAIR_IDLE;
                default:
                    repair_state <= REPAIR_IDLE;
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (do_repair) begin
            repair_repeat     <= outcome == OUTCOME_REPEAT;
            repair_entry      <= resume_entry;
            repair_pred       <= fixed_pred;
            repair_pred_image <= fixed_pred_image;
            repair_count      <= head_count - 8'd1;
        end
        if (do_repair)
            repair_commit <= commit_count;
        if (repair_state == REPAIR_WAIT && hdl_rd_row_valid) begin
            repair_entry      <= row_head;
            repair_pred       <= 18'd0;
            repair_pred_image <= 18'd0;
            repair_count      <= 8'd0;
        end
    end

    // ---- Slot updates -------------------------------------------------------------------
    integer s;
    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            for (s = 0; s < SLOTS; s = s + 1)
                slot_state[s] <= SLOT_FREE;
        end else begin
            if (result_take)
                slot_state[result_take_slot] <= SLOT_DONE;
            if (take_item)
                slot_state[item_slot] <= item_walks ? SLOT_WALK : SLOT_DONE;
            if (do_commit)
                slot_state[head_slot] <= SLOT_FREE;
            if (do_repair)
                slot_state[head_slot] <= SLOT_WAIT;
            if (repair_state == REPAIR_WAIT && hdl_rd_row_valid && row_no_walk)
                slot_state[head_slot] <= SLOT_DONE;
            if (repair_go)
                slot_state[head_slot] <= SLOT_WALK;
        end
    end

    always @(posedge clk_core) begin
        if (result_take)
            slot_walked[result_take_slot] <= 1'b1;
        if (take_item) begin
            slot_walked[item_slot]   <= 1'b0;
            slot_kind[item_slot]     <= item_kind;
            slot_handler[item_slot]  <= item_handler;
            slot_range[item_slot]    <= item_kind == KIND_HEADER && item_flags[4];
            slot_disabled[item_slot] <= item_kind == KIND_HEADER && item_flags[3];
            slot_entry[item_slot]    <= item_entry;
            slot_limit[item_slot]    <= item_row[34:27];
            slot_tail[item_slot]     <= item_tail;
            slot_nomatch[item_slot]  <= item_row[26:0];
            slot_commit[item_slot]   <= item_start_commit;
        end
        if (repair_state == REPAIR_WAIT && hdl_rd_row_valid)
            slot_walked[head_slot] <= 1'b0;
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            override <= 1'b0;
        else if (do_commit)
            override <= 1'b0;
        else if (do_repair)
            override <= 1'b1;
    end

    always @(posedge clk_core) begin
        if (do_repair) begin
            override_resumed  <= 1'b0;
            override_disabled <= head_disabled;
            override_limit    <= head_limit;
            override_tail     <= head_tail;
            override_nomatch  <= head_nomatch;
        end
        if (repair_state == REPAIR_WAIT && hdl_rd_row_valid) begin
            override_disabled <= head_kind == KIND_HEADER && !row_enable;
            override_limit    <= hdl_rd_row[34:27];
            override_tail     <= row_tail;
            override_nomatch  <= hdl_rd_row[26:0];
            override_commit   <= repair_commit;
        end
        if (repair_go) begin
            override_resumed  <= !repair_repeat;
            override_commit   <= repair_commit;
        end
    end

    // ---- Commit count, outputs and trace ----------------------------------------------------
    wire [7:0] decision_flags = head_is_header ? head_status :
                                head_kind == KIND_REMOVE ? {7'd0, head_hit} : 8'h01;
    wire [17:0] decision_entry = head_is_header ? (head_hit ? head_hit_entry : 18'd0) :
                                 head_kind == KIND_REMOVE ? (head_hit ? head_hit_entry : 18'd0) :
                                 head_kind == KIND_HANDLER ? 18'd0 : link_entry;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            commit_count   <= 16'd0;
            commit_valid   <= 1'b0;
            trace_valid    <= 1'b0;
            trace_data     <= 64'd0;
            resume_count   <= 32'd0;
            repeat_count   <= 32'd0;
            stale_count    <= 32'd0;
            log_miss_count <= 32'd0;
        end else begin
            trace_valid <= 1'b0;
            if (commit_valid && commit_ready)
                commit_valid <= 1'b0;

            if (do_commit) begin
                commit_count  <= commit_count + 16'd1;
                if (head_is_header)
                    commit_valid <= 1'b1;
                trace_valid <= 1'b1;
                trace_data  <= {3'd0, head_kind, head_handler, decision_entry, decision_flags,
                                commit_count};
            end

            if ((do_commit || do_repair) && stale)
                stale_count <= stale_count + 32'd1;

            if (do_repair) begin
                trace_valid <= 1'b1;
                if (outcome == OUTCOME_RESUME) begin
                    resume_count <= resume_count + 32'd1;
                    trace_data   <= {3'd3, head_kind, head_handler, resume_entry, head_count,
                                     commit_count};
                end else begin
                    repeat_count <= repeat_count + 32'd1;
                    trace_data   <= {3'd4, head_kind, head_handler, head_hit_entry,
                                     repeat_reason, commit_count};
                end
                if (uncovered)
                    log_miss_count <= log_miss_count + 32'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (do_commit && head_is_header) begin
            commit_header  <= head_fields[127:96];
            commit_type    <= head_fields[95:88];
            commit_handler <= head_handler;
            commit_match   <= head_fields[87:64];
            commit_source  <= head_fields[63:48];
            commit_length  <= head_fields[47:32];
            commit_offset  <= head_fields[31:0];
            commit_flags   <= head_status;
            commit_entry   <= head_hit ? head_hit_entry : 18'd0;
            commit_binding <= (head_range || head_disabled) ? {default_binding, 9'd0} :
                              head_hit ? head_binding : {head_nomatch, 9'd0};
        end
    end

endmodule
