// ============================================================================
// engine.v
// Ordered-list match engine
// ============================================================================

module engine #(
    parameter ENGINES = 8,
    parameter RECENT  = 8
) (
    input  wire          clk_core,
    input  wire          rst_core,

    // ---- Walk start ---------------------------------------------------------
    input  wire          item_valid,
    output wire          item_ready,
    input  wire [15:0]   item_seq,
    input  wire [3:0]    item_slot,
    input  wire [5:0]    item_start_commit,
    input  wire [1:0]    item_mode,
    input  wire [23:0]   item_match,
    input  wire [17:0]   item_target,
    input  wire          item_read_target,
    input  wire [17:0]   item_start,
    input  wire [17:0]   item_pred,
    input  wire [17:0]   item_pred_image,
    input  wire [7:0]    item_count,
    input  wire [7:0]    item_limit,
    input  wire [17:0]   item_tail,

    // ---- SRAM port ----------------------------------------------------------
    output reg           req_valid,
    input  wire          req_ready,
    output wire          req_write,
    output reg  [19:0]   req_addr,
    output wire [35:0]   req_wdata,
    input  wire          rsp_valid,
    input  wire [35:0]   rsp_data,

    // ---- Commit buffer lookup -------------------------------------------------
    output reg           lookup_valid,
    output reg  [19:0]   lookup_addr,
    input  wire          forward_hit,
    input  wire [35:0]   forward_data,

    // ---- Result -------------------------------------------------------------
    output reg           result_valid,
    input  wire          result_ready,
    output reg  [15:0]   result_seq,
    output reg  [3:0]    result_slot,
    output reg           result_hit,
    output reg           result_limit,
    output reg           result_once,
    output reg  [17:0]   result_entry,
    output reg  [17:0]   result_pred,
    output reg  [17:0]   result_pred_image,
    output reg  [17:0]   result_next,
    output reg  [7:0]    result_count,
    output reg  [35:0]   result_binding,
    output wire [17:0]   result_tail_image,
    output wire [17:0]   result_target_image,
    output reg  [15:0]   result_skip,
    output reg  [17:0]   result_follow,

    // ---- Claims ---------------------------------------------------------------
    input  wire [3:0]            head_slot,
    input  wire [15:0]           claim_valid,
    input  wire [RECENT-1:0]     recent_valid,
    input  wire [RECENT*18-1:0]  recent_entry,
    input  wire [RECENT*18-1:0]  recent_next,
    input  wire [RECENT*6-1:0]   recent_commit,
    input  wire [16*18-1:0]      claim_entry,
    input  wire [16*18-1:0]      claim_next,
    output wire                  claim_publish,
    output wire [17:0]           claim_publish_next,
    output wire [17:0]           claim_publish_pred,
    output wire [17:0]           walk_ahead_entry,
    input  wire                  next_claimed,
    input  wire                  claim_ack,
    output wire                  walk_pending,
    output wire [17:0]           walk_entry,
    output wire [3:0]            walk_slot,
    output wire                  walk_next_valid,
    output wire [17:0]           walk_next,
    output wire                  walk_claiming,
    input  wire [ENGINES-1:0]    peer_pending,
    input  wire [ENGINES*18-1:0] peer_entry,
    input  wire [ENGINES*4-1:0]  peer_slot,
    input  wire [ENGINES-1:0]    peer_next_valid,
    input  wire [ENGINES-1:0]    peer_claiming,
    input  wire [ENGINES*18-1:0] peer_next,

    output wire          busy
);

    localparam MODE_MATCH  = 2'd0;
    localparam MODE_REMOVE = 2'd1;
    localparam MODE_LINK   = 2'd2;

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_WALK   = 3'd1;
    localparam STATE_ISSUE0 = 3'd2;
    localparam STATE_LINKED = 3'd4;
    localparam STATE_ISSUE1 = 3'd3;
    localparam STATE_FINISH = 3'd5;

    localparam RESULT_EMPTY = 2'd0;
    localparam RESULT_BIND  = 2'd1;
    localparam RESULT_FULL  = 2'd2;

    localparam READ_WALK    = 2'd0;
    localparam READ_CANCEL  = 2'd1;
    localparam READ_BIND    = 2'd2;
    localparam READ_AHEAD   = 2'd3;

    // Outstanding reads per engine, well inside the controller's 16 per port
    localparam PLACES       = 3'd4;

    reg  [2:0]   state;
    reg  [1:0]   mode;
    reg  [23:0]  match;
    reg  [17:0]  target;
    reg  [7:0]   limit;
    reg  [15:0]  seq;
    reg  [3:0]   slot;
    reg  [5:0]   start_commit;
    reg  [17:0]  start_pred;
    reg  [17:0]  start_pred_image;
    reg  [17:0]  current;
    reg  [17:0]  pred;
    reg  [17:0]  pred_image;
    reg  [7:0]   count;
    reg  [17:0]  tail;
    reg          need_tail;
    reg          need_target;

    // Walk outcome, handed to the result registers when they are free
    reg          walk_hit;
    reg          walk_once;
    reg          walk_limit;
    reg  [15:0]  walk_skip;
    reg  [17:0]  walk_follow;
    reg          finish_bind;
    reg          claim_want;

    // Reads of the current entry and of the one it points to
    reg          word1_requested;
    reg          word1_seen;
    reg          word0_requested;
    reg  [1:0]   word1_index;
    reg          follow_requested;
    reg  [1:0]   follow_index;
    reg  [17:0]  following;
    reg          follow_hold;
    reg  [17:0]  probe;
    reg  [15:0]  ignore_low;
    reg  [17:0]  current_image;

    reg  [1:0]   result_state;
    reg          result_link;

    // Link images: the word 1 bits 35:18 of a link walk's tail and edited
    // entry, filled by its reads after the engine has moved on
    reg          link_busy;
    reg  [1:0]   link_reads;
    reg          link_tail_due;
    reg  [17:0]  link_tail_image;
    reg  [17:0]  link_target_image;
    reg          claim_held;
    reg  [17:0]  claim_held_next;
    reg  [17:0]  claim_held_pred;

    assign req_write = 1'b0;
    assign req_wdata = 36'd0;

    wire start = item_valid && item_ready;

    // ---- Outstanding reads --------------------------------------------------
    // Every read holds a place from its request to its data, which returns in
    // request order. The place keeps the read's kind, and a cancelled read keeps
    // its place until its data arrives and is dropped.
    // The sequencer answers a lookup of each read's address in the cycle after
    // the request. A read that finds a list write still in the commit buffer
    // takes the buffered word instead of the SRAM's.
    reg  [1:0]   fill_index;
    reg  [1:0]   drain_index;
    reg  [1:0]   lookup_index;
    reg  [2:0]   outstanding;
    reg  [1:0]   read_kind [0:3];
    reg  [3:0]   forward_flag;
    (* ram_style = "logic" *) reg [35:0] forward_word [0:3];

    // The kind and the forwarded word of the oldest read are kept in
    // registers, so the selects in front of the compares and the look-up are
    // driven by flip-flops.
    reg  [1:0]   head_kind;
    reg          head_flag;
    reg  [35:0]  head_word;

    wire         request_fire  = req_valid && req_ready;
    wire         room          = outstanding != PLACES;
    wire         walk_response = rsp_valid && head_kind == READ_WALK;
    wire         bind_response = rsp_valid && head_kind == READ_BIND;
    wire [35:0]  read_data     = head_flag ? head_word : rsp_data;
    wire [1:0]   head_next     = rsp_valid ? drain_index + 2'd1 : drain_index;

    reg  [1:0]   request_kind;
    reg          cancel_word1;
    reg          cancel_follow;

    // Reads ahead of a wait (section 3.2 of the engine datasheet): word 1 and
    // word 0 of the entry that an older walk's pending entry points to.
    reg          ahead1_live;
    reg  [1:0]   ahead1_index;
    reg          ahead0_live;
    reg  [1:0]   ahead0_index;
    reg          ahead_taken;
    reg  [17:0]  ahead_addr;
    wire         take_word1;
    wire         promote_word0;

    // Kind of the oldest read after this cycle's request and cancels
    reg  [1:0]   head_kind_next;
    always @(*) begin
        head_kind_next = read_kind[head_next];
        if (cancel_word1 && word1_index == head_next)
            head_kind_next = READ_CANCEL;
        if (cancel_follow && follow_index == head_next)
            head_kind_next = READ_CANCEL;
        if (take_word1 && ahead1_index == head_next)
            head_kind_next = READ_WALK;
        if (promote_word0 && ahead0_index == head_next)
            head_kind_next = READ_WALK;
        if (request_fire && fill_index == head_next)
            head_kind_next = request_kind;
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            lookup_valid <= 1'b0;
            fill_index   <= 2'd0;
            drain_index  <= 2'd0;
            outstanding  <= 3'd0;
            forward_flag <= 4'd0;
            head_kind    <= READ_WALK;
            head_flag    <= 1'b0;
        end else begin
            head_kind <= head_kind_next;
            lookup_valid <= request_fire;
            if (request_fire)
                fill_index <= fill_index + 2'd1;
            if (rsp_valid)
                drain_index <= drain_index + 2'd1;
            if (request_fire && !rsp_valid)
                outstanding <= outstanding + 3'd1;
            else if (!request_fire && rsp_valid)
                outstanding <= outstanding - 3'd1;

            if (lookup_valid)
                forward_flag[lookup_index] <= forward_hit;
            if (lookup_valid && lookup_index == head_next)
                head_flag <= forward_hit;
            else
                head_flag <= forward_flag[head_next];
        end
    end

    always @(posedge clk_core) begin
        if (request_fire) begin
            lookup_addr           <= req_addr;
            lookup_index          <= fill_index;
            read_kind[fill_index] <= request_kind;
        end
        if (cancel_word1)
            read_kind[word1_index] <= READ_CANCEL;
        if (cancel_follow)
            read_kind[follow_index] <= READ_CANCEL;
        if (take_word1)
            read_kind[ahead1_index] <= READ_WALK;
        if (promote_word0)
            read_kind[ahead0_index] <= READ_WALK;

        if (lookup_valid)
            forward_word[lookup_index] <= forward_data;
        if (lookup_valid && lookup_index == head_next)
            head_word <= forward_data;
        else
            head_word <= forward_word[head_next];
    end

    // ---- Entry compare ------------------------------------------------------
    // Word 1 (next pointer, ignore bits 15:0) is read first, and the compare
    // completes on word 0 (valid, use-once, match bits, ignore bits 23:16).
    wire [17:0] rsp_next     = read_data[17:0];
    wire        low_ok       = ((match[15:0] ^ read_data[15:0]) & ~ignore_low) == 16'd0;
    wire        high_ok      = ((match[23:16] ^ read_data[23:16]) & ~read_data[31:24]) == 8'd0;
    wire        match_hit    = read_data[35] && high_ok && low_ok;
    wire        entry_hit    = mode == MODE_REMOVE ? current == target : match_hit;
    wire        entry_once   = read_data[34];
    wire        once_hint    = mode == MODE_MATCH && read_data[34];
    wire [7:0]  count_next   = count + 8'd1;
    wire        limit_end    = count_next >= limit;
    wire        list_end     = following == 18'd0;

    wire        walking      = state == STATE_WALK;

    // ---- Claim look-up --------------------------------------------------------
    // The look-up is made for the entry that the walk holds in the next cycle
    // and registered, so the check acts on a registered answer. Claims and
    // pending reads are taken from one cycle's state, and an older walk's read
    // stays pending until the cycle in which its claim appears, so no answer
    // falls between the two.
    wire [15:0] from_head   = 16'hFFFF << head_slot;
    wire [15:0] from_own    = 16'hFFFF << slot;
    wire [15:0] older_slots = head_slot <= slot ? (from_head & ~from_own) :
                                                  (from_head | ~from_own);

    reg  [17:0]        query;
    reg  [15:0]        claimed_by;
    reg  [17:0]        claimant_next;
    reg  [RECENT-1:0]  recent_hit;
    reg  [5:0]         recent_distance [0:RECENT-1];
    reg  [5:0]         recent_after [0:RECENT-1];
    reg  [17:0]        recent_skip_next;
    reg  [3:0]         recent_skip_distance;
    reg                older_pending;
    integer            claim_index;
    integer            recent_index;
    integer            peer;

    reg                look_fresh;
    reg                look_current;
    reg                look_follow;
    reg                look_claimed;
    reg                look_pending;
    reg                look_recent;
    reg  [17:0]        look_next;
    reg  [15:0]        look_claimant;
    reg  [3:0]         look_recent_distance;

    always @(*) begin
        for (claim_index = 0; claim_index < 16; claim_index = claim_index + 1)
            claimed_by[claim_index] = claim_valid[claim_index] && older_slots[claim_index] &&
                                      claim_entry[claim_index*18 +: 18] == query;
        claimant_next = 18'd0;
        for (claim_index = 0; claim_index < 16; claim_index = claim_index + 1)
            if (claimed_by[claim_index])
                claimant_next = claimant_next | claim_next[claim_index*18 +: 18];

        // Committed claims are older than any claim in flight, so they go first.
        // Only an unlink at or after the walk's start point is skipped, because a
        // later walk cannot reach the entry through an old pointer, and the entry
        // may have been linked again since.
        for (recent_index = 0; recent_index < RECENT; recent_index = recent_index + 1) begin
            recent_distance[recent_index] = seq[5:0] - recent_commit[recent_index*6 +: 6];
            recent_after[recent_index]    = recent_commit[recent_index*6 +: 6] - start_commit;
            recent_hit[recent_index]      = recent_valid[recent_index] &&
                                            recent_entry[recent_index*18 +: 18] == query &&
                                            recent_after[recent_index] < 6'd16 &&
                                            recent_distance[recent_index] < 6'd16 &&
                                            recent_distance[recent_index] != 6'd0;
        end
        recent_skip_next     = 18'd0;
        recent_skip_distance = 4'd0;
        for (recent_index = 0; recent_index < RECENT; recent_index = recent_index + 1)
            if (recent_hit[recent_index]) begin
                recent_skip_next     = recent_skip_next | recent_next[recent_index*18 +: 18];
                recent_skip_distance = recent_skip_distance | recent_distance[recent_index][3:0];
            end

        older_pending = 1'b0;
        for (peer = 0; peer < ENGINES; peer = peer + 1)
            if (peer_pending[peer] && older_slots[peer_slot[peer*4 +: 4]] &&
                peer_entry[peer*18 +: 18] == query)
                older_pending = 1'b1;
    end

    // Two claims on one entry follow a walk that passed an older one. The walk
    // waits until only one is left rather than choose, because the skip must
    // follow exactly the claim whose commit covers it.
    // The test for two or more works on groups of four, which is two LUT levels
    // shorter than the carry chain of x & (x - 1).
    function automatic several4(input [3:0] bits);
        several4 = (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) |
                   (bits[2] & bits[3]);
    endfunction

    function automatic several16(input [15:0] bits);
        reg [3:0] group_any;
        reg [3:0] group_many;
        integer   group;
        begin
            for (group = 0; group < 4; group = group + 1) begin
                group_any[group]  = |bits[group*4 +: 4];
                group_many[group] = several4(bits[group*4 +: 4]);
            end
            several16 = |group_many || several4(group_any);
        end
    endfunction

    wire [15:0] recent_bits = {{(16-RECENT){1'b0}}, recent_hit};
    wire recent_any  = |recent_hit;
    wire recent_many = several16(recent_bits);
    wire live_any    = |claimed_by;
    wire live_many   = several16(claimed_by);

    always @(posedge clk_core) begin
        look_recent          <= recent_any;
        look_claimed         <= recent_any ? !recent_many : live_any && !live_many;
        look_pending         <= older_pending || (recent_any ? recent_many : live_many);
        look_next            <= recent_any ? recent_skip_next : claimant_next;
        look_claimant        <= claimed_by;
        look_recent_distance <= recent_skip_distance;
    end

    reg  [3:0] claimant_slot;
    always @(*) begin
        claimant_slot = 4'd0;
        for (claim_index = 0; claim_index < 16; claim_index = claim_index + 1)
            if (look_claimant[claim_index])
                claimant_slot = claimant_slot | claim_index[3:0];
    end
    wire [3:0]  look_distance = look_recent ? look_recent_distance : slot - claimant_slot;

    // The entry's own answer is kept from the last look-up made for it, because
    // the look-up moves to the next pointer when word 1 arrives, one cycle or
    // more before the compare. A claim that appears in between is left to the
    // sequencer, which repairs the second claim on the entry.
    reg          current_claimed;
    reg  [17:0]  current_skip_next;
    reg  [3:0]   current_distance;

    always @(posedge clk_core)
        if (look_current && !look_fresh) begin
            current_claimed   <= look_claimed;
            current_skip_next <= look_next;
            current_distance  <= look_distance;
        end

    wire looking      = walking && !look_fresh && !word0_requested;
    wire check_skip   = looking && look_claimed;
    wire check_clear  = looking && !look_claimed && !look_pending;

    wire word1_arrive = walking && walk_response && !word1_seen && !check_skip;
    wire word0_arrive = walking && walk_response && word1_seen;
    wire follow_query = word1_arrive && word0_requested;

    wire hit_skip     = word0_arrive && mode == MODE_MATCH && entry_hit && entry_once &&
                        current_claimed;
    wire entry_found  = word0_arrive && entry_hit && !hit_skip;
    wire entry_missed = word0_arrive && !entry_hit;
    wire advance      = entry_missed && !list_end && !limit_end;

    // Word 1 of the next entry leaves in the cycle the pointer arrives, before
    // the compare, because the dependent read latency sets the walk rate. It
    // always follows word 0 of the current entry, so the compare is done before
    // it arrives. A hit or a skip cancels it.
    // The read is held back behind a use-once entry, which is usually hit, and
    // when the sequencer guesses that a claim names the next entry, which the
    // walk would skip. Word 1 repeats the use-once bit for this. A held read
    // leaves in the cycle of a miss, or once the look-up of the next entry
    // shows no claim.
    wire launch       = follow_query && mode != MODE_LINK && rsp_next != 18'd0 && !limit_end &&
                        !once_hint && !next_claimed && room;
    wire relaunch     = walking && word1_seen && word0_requested && !follow_requested &&
                        !follow_hold && look_follow && !look_fresh && !look_claimed &&
                        !walk_response && !list_end && !limit_end && room;
    wire check_word1  = check_clear && !word1_requested && room;
    wire check_word0  = check_clear && word1_requested && room && !promote_word0;
    // A request of the check or of a read ahead is the only one in its cycle,
    // so req_ready alone tells that it left. This keeps the launch terms off
    // the walk registers that follow these requests.
    wire word0_sent   = (req_ready && check_word0) || promote_word0;

    // ---- Reads ahead of a wait -------------------------------------------------
    // A walk that waits for an older walk's pending entry requests word 1 and
    // word 0 of the entry that the older walk's word 1 points to, because the
    // older walk's claim moves the waiting walk to exactly that entry. A skip to
    // that address takes word 1 over, and word 0 is used once the entry's own
    // look-up is answered clear. Any other outcome leaves both reads to be
    // dropped on arrival. The source is chosen from registers: the walk's
    // current entry against the pending entry of every older engine whose next
    // pointer is known.
    reg  [ENGINES-1:0] ahead_match;
    reg  [ENGINES-1:0] ahead_claim;
    reg  [17:0]        ahead_pick;
    integer            ahead_peer;

    always @(*) begin
        ahead_pick = 18'd0;
        for (ahead_peer = 0; ahead_peer < ENGINES; ahead_peer = ahead_peer + 1) begin
            ahead_match[ahead_peer] = peer_pending[ahead_peer] && peer_next_valid[ahead_peer] &&
                                      older_slots[peer_slot[ahead_peer*4 +: 4]] &&
                                      peer_entry[ahead_peer*18 +: 18] == current;
            ahead_claim[ahead_peer] = ahead_match[ahead_peer] && peer_claiming[ahead_peer];
            if (ahead_match[ahead_peer])
                ahead_pick = ahead_pick | peer_next[ahead_peer*18 +: 18];
        end
    end

    reg         ahead_src_ok;
    reg         ahead_src_hit;
    reg  [17:0] ahead_src;
    reg  [ENGINES-1:0] ahead_owner;
    wire        current_moves = start || check_skip || hit_skip || entry_missed;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            ahead_src_ok  <= 1'b0;
            ahead_src_hit <= 1'b0;
        end else begin
            ahead_src_ok  <= |ahead_match && !current_moves && mode == MODE_MATCH;
            ahead_src_hit <= |ahead_claim && !current_moves && mode == MODE_MATCH;
        end

    always @(posedge clk_core) begin
        ahead_src   <= ahead_pick;
        ahead_owner <= ahead_match;
    end

    // Word 1 ahead waits until the older walk claims the entry, because a
    // walk that misses it moves on and the read would only be dropped. The
    // claim shows in the cycle after the older walk's compare, which is one
    // cycle or more after its next pointer is exported, and the read can
    // leave in that cycle.
    wire ahead_claimed = ahead_src_hit || |(ahead_owner & peer_claiming);

    wire waiting       = looking && look_pending && !look_claimed;
    wire ahead1_arrive = rsp_valid && ahead1_live && drain_index == ahead1_index;
    wire ahead0_arrive = rsp_valid && ahead0_live && drain_index == ahead0_index;
    wire ahead_word1   = waiting && ahead_src_ok && ahead_claimed && ahead_src != 18'd0 &&
                         !ahead1_live && !ahead0_live && room;
    wire ahead_word0   = waiting && ahead1_live && !ahead1_arrive && !ahead0_live && room &&
                         ahead_src_hit;

    assign take_word1    = check_skip && ahead1_live && !ahead1_arrive && look_next == ahead_addr;
    assign promote_word0 = check_clear && word1_requested && ahead_taken && ahead0_live &&
                           !ahead0_arrive;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            ahead1_live <= 1'b0;
            ahead0_live <= 1'b0;
            ahead_taken <= 1'b0;
        end else begin
            if (ahead1_arrive || check_skip || check_clear)
                ahead1_live <= 1'b0;
            else if (req_ready && ahead_word1)
                ahead1_live <= 1'b1;
            if (ahead0_arrive || promote_word0 || (check_skip && !take_word1) ||
                (check_clear && !ahead_taken))
                ahead0_live <= 1'b0;
            else if (req_ready && ahead_word0)
                ahead0_live <= 1'b1;
            // Taken over only with a word 0 ahead still to come, and ended by
            // the first answer after it, so a later word 0 read ahead for
            // another entry is never used for this one.
            if (take_word1)
                ahead_taken <= ahead0_live && !ahead0_arrive;
            else if (check_skip || check_clear || ahead0_arrive || start)
                ahead_taken <= 1'b0;
        end

    always @(posedge clk_core) begin
        if (req_ready && ahead_word1) begin
            ahead1_index <= fill_index;
            ahead_addr   <= ahead_src;
        end
        if (req_ready && ahead_word0)
            ahead0_index <= fill_index;
    end

    // Word 0 of the next entry leaves in the cycle of the miss that moves the
    // walk there, when its look-up is already clear. This puts the compare on
    // the request valid, and it keeps an entry at L cycles, because word 0
    // would otherwise wait for the compare of the entry before.
    wire early_word0  = advance && follow_requested && look_follow && !look_fresh &&
                        !look_claimed && !look_pending && room;
    wire late_launch  = advance && !follow_requested && look_follow && !look_fresh &&
                        !look_claimed && !look_pending && room;

    // The next look-up is for the entry held in the next cycle. At a word 1
    // whose word 0 has left, that is the next pointer, which keeps the compare
    // off this path. Every other choice is made from registers ahead of the
    // data, so the SRAM word passes one select on its way to the compares.
    reg  [17:0] query_held;
    wire        query_raw = follow_query && !head_flag;

    always @(*) begin
        if (follow_query)
            query_held = head_word[17:0];
        else if (check_skip)
            query_held = look_next;
        else
            query_held = probe;
        query = query_raw ? rsp_data[17:0] : query_held;
    end

    // A walk's first entry, and the entry after a skip at a hit, are looked up
    // in their first cycle, so the check waits one cycle for the answer. So is
    // the entry after a skip that takes reads ahead over, because its word 0 is
    // already requested: the answer must see an older walk that skipped to the
    // same entry in the same cycle, which the first answer does not.
    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            look_fresh   <= 1'b0;
            look_current <= 1'b0;
            look_follow  <= 1'b0;
        end else begin
            look_fresh   <= start || hit_skip || take_word1;
            look_current <= walking && !follow_query && !(word0_requested && word1_seen);
            look_follow  <= walking && (follow_query || (word0_requested && word1_seen));
        end

    // ---- Request ------------------------------------------------------------
    wire finish_request = state == STATE_FINISH && finish_bind && result_state == RESULT_EMPTY &&
                          room;

    always @(*) begin
        req_valid    = 1'b0;
        req_addr     = {1'b0, current, 1'b1};
        request_kind = READ_WALK;
        if (launch) begin
            req_valid = 1'b1;
            req_addr  = {1'b0, rsp_next, 1'b1};
        end else if (relaunch) begin
            req_valid = 1'b1;
            req_addr  = {1'b0, following, 1'b1};
        end else begin
            case (state)
                STATE_WALK: begin
                    if (word0_requested) begin
                        req_valid = early_word0 || late_launch;
                        req_addr  = {1'b0, following, late_launch};
                    end else if (ahead_word1 || ahead_word0) begin
                        req_valid    = 1'b1;
                        req_addr     = {1'b0, ahead_word1 ? ahead_src : ahead_addr, ahead_word1};
                        request_kind = READ_AHEAD;
                    end else begin
                        req_valid = check_word1 || check_word0;
                        req_addr  = {1'b0, current, !word1_requested};
                    end
                end
                STATE_ISSUE0: begin
                    req_valid    = need_tail && room;
                    req_addr     = {1'b0, tail, 1'b1};
                    request_kind = READ_BIND;
                end
                STATE_ISSUE1: begin
                    req_valid    = need_target && room;
                    req_addr     = {1'b0, target, 1'b1};
                    request_kind = READ_BIND;
                end
                STATE_FINISH: begin
                    req_valid    = finish_request;
                    req_addr     = {2'b10, current};
                    request_kind = READ_BIND;
                end
                default: ;
            endcase
        end
    end

    always @(*) begin
        cancel_word1  = check_skip && word1_requested && !word1_seen;
        cancel_follow = follow_requested && (hit_skip || entry_found);
    end

    // ---- Result hand-over ---------------------------------------------------
    // A finished walk moves to the result registers once they are free, and a
    // match-mode hit sends its binding read in the same cycle. A link walk
    // takes the link image registers, sends its reads and hands over at once.
    // The engine then takes its next walk while the binding or link reads are
    // outstanding, and their data goes to the result or link image registers.
    // Both kinds are marked as binding reads. Responses return in request
    // order, and only a hand-over fills the result registers, so a binding read
    // still outstanding is always older than the link reads of the walk after.
    wire handover = state == STATE_FINISH && result_state == RESULT_EMPTY &&
                    (!finish_bind || (req_ready && room));

    wire       binding_arrive  = bind_response && result_state == RESULT_BIND && !result_link;
    wire       link_data       = bind_response && !binding_arrive;
    wire       link_issue      = request_fire && request_kind == READ_BIND &&
                                 (state == STATE_ISSUE0 || state == STATE_ISSUE1);
    wire [1:0] link_reads_next = link_reads + {1'b0, link_issue} - {1'b0, link_data};
    wire       link_take       = state == STATE_LINKED || (start && item_mode == MODE_LINK);
    wire       link_free       = !link_busy && link_take;

    assign result_tail_image   = result_link ? link_tail_image : 18'd0;
    assign result_target_image = result_link ? link_target_image : 18'd0;

    always @(*)
        result_valid = result_state == RESULT_FULL && !claim_held;

    // A claim is registered before the sequencer sees it, which keeps the
    // compare off the claim table's write path, and the sequencer takes one
    // claim per cycle. The sequencer files it under result_slot, which follows
    // the walk's slot while the result registers are empty. A hit that finds
    // them full publishes its claim when it moves in. Until the sequencer takes
    // the claim the entry stays pending, so younger walks wait for it as for a
    // read.
    wire claim_now = entry_found && mode == MODE_MATCH && entry_once &&
                     result_state == RESULT_EMPTY;
    wire claim_late = handover && claim_want;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            claim_held <= 1'b0;
        else if (claim_now || claim_late)
            claim_held <= 1'b1;
        else if (claim_ack)
            claim_held <= 1'b0;

    always @(posedge clk_core)
        if (claim_now || claim_late) begin
            claim_held_next <= following;
            claim_held_pred <= pred;
        end

    assign claim_publish      = claim_held;
    assign claim_publish_next = claim_held_next;
    assign claim_publish_pred = claim_held_pred;
    assign walk_pending       = claim_held ||
                                (mode != MODE_LINK &&
                                 (walking || (state == STATE_FINISH && claim_want)));
    assign walk_entry         = current;
    assign walk_ahead_entry   = word1_seen ? following : current;
    assign walk_slot          = slot;
    assign walk_next_valid    = claim_held ||
                                (mode == MODE_MATCH &&
                                 ((walking && word1_seen) || (state == STATE_FINISH && claim_want)));
    assign walk_claiming      = claim_held || (state == STATE_FINISH && claim_want);
    assign walk_next          = following;

    // A new walk starts while the result registers still wait for their reads
    // or for the sequencer. Only a claim not yet taken holds the engine.
    assign item_ready = state == STATE_IDLE && !claim_held;
    assign busy       = state != STATE_IDLE || result_state != RESULT_EMPTY || claim_held ||
                        outstanding != 3'd0;

    // ---- Walk state machine -------------------------------------------------
    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            state            <= STATE_IDLE;
            result_state     <= RESULT_EMPTY;
            word1_requested  <= 1'b0;
            word1_seen       <= 1'b0;
            word0_requested  <= 1'b0;
            follow_requested <= 1'b0;
            link_reads       <= 2'd0;
            link_busy        <= 1'b0;
        end else begin
            // Result registers
            link_reads <= link_reads_next;
            if (link_free)
                link_busy <= 1'b1;
            else if (result_valid && result_ready && result_link)
                link_busy <= 1'b0;
            if (handover)
                result_state <= finish_bind || (mode == MODE_LINK && link_reads_next != 2'd0) ?
                                RESULT_BIND : RESULT_FULL;
            else if (result_state == RESULT_BIND &&
                     (result_link ? link_reads_next == 2'd0 : binding_arrive))
                result_state <= RESULT_FULL;
            else if (result_valid && result_ready)
                result_state <= RESULT_EMPTY;

            // Entry reads
            if (request_fire && (launch || relaunch))
                follow_requested <= 1'b1;
            if (req_ready && check_word1)
                word1_requested <= 1'b1;
            if (word0_sent)
                word0_requested <= 1'b1;
            if (word1_arrive)
                word1_seen <= 1'b1;

            if (check_skip || hit_skip) begin
                word1_requested  <= take_word1;
                word1_seen       <= 1'b0;
                word0_requested  <= 1'b0;
                follow_requested <= 1'b0;
            end else if (advance) begin
                word1_requested  <= follow_requested || (late_launch && req_ready);
                word1_seen       <= 1'b0;
                word0_requested  <= early_word0 && req_ready;
                follow_requested <= 1'b0;
            end

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        word1_requested  <= 1'b0;
                        word1_seen       <= 1'b0;
                        word0_requested  <= 1'b0;
                        follow_requested <= 1'b0;
                        if (item_mode == MODE_LINK) begin
                            state <= link_busy ? STATE_LINKED : STATE_ISSUE0;
                        end else if (item_start == 18'd0 || item_count >= item_limit) begin
                            state <= STATE_FINISH;
                        end else begin
                            state <= STATE_WALK;
                        end
                    end
                end

                STATE_WALK: begin
                    if (check_skip && look_next == 18'd0)
                        state <= STATE_FINISH;
                    else if (hit_skip && current_skip_next == 18'd0)
                        state <= STATE_FINISH;
                    else if (entry_found || (entry_missed && !advance))
                        state <= STATE_FINISH;
                end

                // A link walk waits here while the link image registers still
                // hold the result of the link walk before.
                STATE_LINKED: begin
                    if (!link_busy)
                        state <= STATE_ISSUE0;
                end

                STATE_ISSUE0: begin
                    if (!need_tail || request_fire)
                        state <= STATE_ISSUE1;
                end

                STATE_ISSUE1: begin
                    if (!need_target || request_fire)
                        state <= STATE_FINISH;
                end

                STATE_FINISH: begin
                    if (handover)
                        state <= STATE_IDLE;
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

    // ---- Walk context -------------------------------------------------------
    always @(posedge clk_core) begin
        if (start) begin
            mode             <= item_mode;
            match            <= item_match;
            target           <= item_target;
            limit            <= item_limit;
            seq              <= item_seq;
            slot             <= item_slot;
            start_commit     <= item_start_commit;
            start_pred       <= item_pred;
            start_pred_image <= item_pred_image;
            current          <= item_start;
            probe            <= item_start;
            pred             <= item_pred;
            pred_image       <= item_pred_image;
            count            <= item_count;
            tail             <= item_tail;
            need_tail        <= item_tail != 18'd0;
            need_target      <= item_read_target;
            walk_hit         <= 1'b0;
            walk_once        <= 1'b0;
            walk_limit       <= item_mode != MODE_LINK && item_start != 18'd0 &&
                                item_count >= item_limit;
            walk_skip        <= 16'd0;
            walk_follow      <= item_start;
            finish_bind      <= 1'b0;
            claim_want       <= 1'b0;
        end

        if (req_ready && check_word1)
            word1_index <= fill_index;
        if (request_fire && (launch || relaunch))
            follow_index <= fill_index;
        if (advance)
            word1_index <= late_launch ? fill_index : follow_index;
        if (take_word1)
            word1_index <= ahead1_index;

        // Word 1
        if (word1_arrive) begin
            following     <= rsp_next;
            follow_hold   <= once_hint;
            ignore_low    <= read_data[33:18];
            current_image <= read_data[35:18];
        end
        // Once word 0 has left, the look-up moves on to the next pointer
        if (follow_query || (word0_sent && word1_arrive))
            probe <= rsp_next;
        else if (word0_sent && word1_seen)
            probe <= following;

        // A skipped entry is neither read nor counted, and the predecessor stays
        // the last entry read.
        if (check_skip) begin
            current                  <= look_next;
            probe                    <= look_next;
            walk_skip[look_distance] <= 1'b1;
        end
        if (hit_skip) begin
            current                     <= current_skip_next;
            probe                       <= current_skip_next;
            walk_skip[current_distance] <= 1'b1;
        end

        // Word 0 and the compare
        if (word0_arrive && !hit_skip)
            count <= count_next;
        if (entry_found) begin
            walk_hit    <= 1'b1;
            walk_once   <= entry_once;
            finish_bind <= mode == MODE_MATCH;
            claim_want  <= mode == MODE_MATCH && entry_once && result_state != RESULT_EMPTY;
        end
        if (entry_missed) begin
            pred        <= current;
            pred_image  <= current_image;
            current     <= following;
            walk_follow <= following;
            walk_limit  <= !list_end && limit_end;
        end

        // A link walk's reads fill the link image registers in request
        // order: the tail first when there is one.
        if (link_free) begin
            link_tail_due     <= start ? item_tail != 18'd0 : need_tail;
            link_tail_image   <= 18'd0;
            link_target_image <= 18'd0;
        end
        if (link_data && link_tail_due) begin
            link_tail_image <= read_data[35:18];
            link_tail_due   <= 1'b0;
        end
        if (link_data && !link_tail_due)
            link_target_image <= read_data[35:18];

        // Result registers
        if (handover || result_state == RESULT_EMPTY)
            result_slot <= slot;
        if (handover) begin
            result_seq          <= seq;
            result_hit          <= walk_hit;
            result_limit        <= walk_limit;
            result_once         <= walk_once;
            result_entry        <= walk_hit ? current : 18'd0;
            result_pred         <= walk_hit ? pred : start_pred;
            result_pred_image   <= walk_hit ? pred_image : start_pred_image;
            result_next         <= walk_hit ? following : 18'd0;
            result_count        <= count;
            result_binding      <= 36'd0;
            result_link         <= mode == MODE_LINK;
            result_skip         <= walk_skip;
            result_follow       <= walk_follow;
        end
        if (binding_arrive)
            result_binding <= read_data;
    end

endmodule
