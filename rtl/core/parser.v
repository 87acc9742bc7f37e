// ============================================================================
// parser.v
// Header parser, handler lookup and item sequencing
// ============================================================================

module parser #(
    parameter FREE_SLOTS   = 32,
    parameter REMOVE_SLOTS = 8
) (
    input  wire          clk_core,
    input  wire          rst_core,

    // ---- Header bridge ------------------------------------------------------
    input  wire          hdr_available,
    output reg           hdr_rd_en,
    output reg  [2:0]    hdr_rd_row,
    input  wire [63:0]   hdr_rd_data,
    output reg           hdr_release,

    // ---- Host edits -----------------------------------------------------------
    input  wire          edit_valid,
    output wire          edit_ready,
    output wire          edit_pending,
    input  wire [2:0]    edit_kind,
    input  wire [8:0]    edit_handler,
    input  wire [17:0]   edit_entry,
    input  wire [107:0]  edit_payload,

    // ---- Sequencer state ------------------------------------------------------
    input  wire [15:0]   commit_count,
    input  wire [15:0]   accepted_count,
    input  wire          free_valid,
    input  wire [17:0]   free_entry,

    // ---- Handler table write (sequencer) --------------------------------------
    input  wire          hdl_wr_en,
    input  wire [8:0]    hdl_wr_index,
    input  wire [71:0]   hdl_wr_data,
    input  wire [71:0]   hdl_wr_mask,

    // ---- Handler table read (sequencer repeats, then host) --------------------
    input  wire          hdl_rd_valid,
    output wire          hdl_rd_ready,
    input  wire [8:0]    hdl_rd_index,
    output reg           hdl_rd_row_valid,
    output wire [71:0]   hdl_rd_row,

    input  wire          host_hdl_valid,
    output wire          host_hdl_ready,
    input  wire [8:0]    host_hdl_index,
    output reg           host_hdl_row_valid,
    output wire [71:0]   host_hdl_row,

    // ---- Items in sequence order ----------------------------------------------
    output reg           item_valid,
    input  wire          item_ready,
    output reg  [15:0]   item_seq,
    output reg  [2:0]    item_kind,
    output reg  [31:0]   item_header,
    output reg  [7:0]    item_type,
    output reg  [15:0]   item_handler,
    output reg  [23:0]   item_match,
    output reg  [15:0]   item_source,
    output reg  [15:0]   item_length,
    output reg  [31:0]   item_offset,
    output reg  [7:0]    item_flags,
    output reg  [71:0]   item_row,
    output reg  [17:0]   item_entry,
    output reg  [107:0]  item_payload,
    output reg  [15:0]   item_start_commit,
    output reg  [15:0]   item_start_accepted,

    // ---- Statistics -----------------------------------------------------------
    output reg  [31:0]   header_count,
    output reg  [31:0]   edit_count,
    output reg  [31:0]   reuse_hold_cycles,
    output reg           free_table_overflow
);

    localparam KIND_HEADER   = 3'd0;
    localparam KIND_APPEND   = 3'd1;
    localparam KIND_REARM    = 3'd2;
    localparam KIND_REMOVE   = 3'd3;

    localparam FLAG_DISABLED = 8'h08;
    localparam FLAG_RANGE    = 8'h10;

    // ---- Handler table ----------------------------------------------------------

    reg         table_rd_en;
    reg  [8:0]  table_rd_index;
    wire [71:0] table_rd_data;

    mem_1r1w #(
        .WIDTH (72),
        .DEPTH (512)
    ) u_handler_table (
        .clk     (clk_core),
        .wr_en   (hdl_wr_en),
        .wr_addr (hdl_wr_index),
        .wr_data (hdl_wr_data),
        .wr_mask (hdl_wr_mask),
        .rd_en   (table_rd_en),
        .rd_addr (table_rd_index),
        .rd_data (table_rd_data)
    );

    assign hdl_rd_row   = table_rd_data;
    assign host_hdl_row = table_rd_data;

    // ---- Edit input register ------------------------------------------------------

    reg          edit_q_valid;
    reg  [2:0]   edit_q_kind;
    reg  [8:0]   edit_q_handler;
    reg  [17:0]  edit_q_entry;
    reg  [107:0] edit_q_payload;
    reg          edit_taken;

    // An edit in this register has no sequence number yet, so the host decoder
    // starts no later command while it is pending.
    assign edit_ready   = !edit_q_valid;
    assign edit_pending = edit_q_valid;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            edit_q_valid <= 1'b0;
        else if (edit_valid && edit_ready)
            edit_q_valid <= 1'b1;
        else if (edit_taken)
            edit_q_valid <= 1'b0;

    always @(posedge clk_core)
        if (edit_valid && edit_ready) begin
            edit_q_kind    <= edit_kind;
            edit_q_handler <= edit_handler;
            edit_q_entry   <= edit_entry;
            edit_q_payload <= edit_payload;
        end

    // ---- Entry reuse hold ---------------------------------------------------------
    // An append or re-arm of an entry waits here, before it has a sequence number,
    // until every item dispatched before the entry's latest free has committed.
    // Waiting after the sequence number is given would deadlock in-order commit.
    // A remove of the entry still in flight holds it too, because its free has not
    // been seen yet. The decision is registered, so a new edit waits one cycle.

    // Frees and removes arrive with rising marks, so each table is a ring that
    // retires from its head and needs no slot search.

    localparam FREE_BITS   = $clog2(FREE_SLOTS);
    localparam REMOVE_BITS = $clog2(REMOVE_SLOTS);

    reg  [FREE_SLOTS-1:0]   free_live;
    reg  [17:0]             free_number [0:FREE_SLOTS-1];
    reg  [15:0]             free_mark   [0:FREE_SLOTS-1];
    reg  [FREE_BITS-1:0]    free_head, free_tail;
    reg  [15:0]             overflow_mark;
    reg                     overflow_live;
    reg  [15:0]             next_seq;

    reg  [REMOVE_SLOTS-1:0] remove_live;
    reg  [17:0]             remove_number [0:REMOVE_SLOTS-1];
    reg  [15:0]             remove_mark   [0:REMOVE_SLOTS-1];
    reg  [REMOVE_BITS-1:0]  remove_head, remove_tail;

    wire [FREE_SLOTS-1:0]   free_passed;
    wire [FREE_SLOTS-1:0]   free_hit;
    wire [REMOVE_SLOTS-1:0] remove_passed;
    wire [REMOVE_SLOTS-1:0] remove_hit;
    genvar slot;
    generate
        for (slot = 0; slot < FREE_SLOTS; slot = slot + 1) begin : g_free
            wire [15:0] ahead = free_mark[slot] - commit_count;
            assign free_passed[slot] = ahead == 16'd0 || ahead[15];
            assign free_hit[slot]    = free_live[slot] && !free_passed[slot] &&
                                       free_number[slot] == edit_q_entry;
        end
        for (slot = 0; slot < REMOVE_SLOTS; slot = slot + 1) begin : g_remove
            wire [15:0] ahead = remove_mark[slot] - commit_count;
            assign remove_passed[slot] = ahead == 16'd0 || ahead[15];
            assign remove_hit[slot]    = remove_live[slot] && !remove_passed[slot] &&
                                         remove_number[slot] == edit_q_entry;
        end
    endgenerate

    wire [15:0] overflow_ahead = overflow_mark - commit_count;
    wire        overflow_hold  = overflow_live && overflow_ahead != 16'd0 && !overflow_ahead[15];

    wire edit_reuses  = edit_q_kind == KIND_APPEND || edit_q_kind == KIND_REARM;
    wire edit_removes = edit_q_kind == KIND_REMOVE;
    wire incoming_hit = free_valid && free_entry == edit_q_entry;

    reg  held;
    reg  held_known;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            held       <= 1'b1;
            held_known <= 1'b0;
        end else begin
            held       <= edit_reuses && (|free_hit || |remove_hit || overflow_hold || incoming_hit);
            held_known <= edit_q_valid && !edit_taken;
        end
    end

    wire free_retire   = free_live[free_head] && free_passed[free_head];
    wire free_full     = free_live[free_tail];
    wire remove_retire = remove_live[remove_head] && remove_passed[remove_head];
    wire remove_full   = remove_live[remove_tail];
    wire remove_insert;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            free_live           <= {FREE_SLOTS{1'b0}};
            free_head           <= {FREE_BITS{1'b0}};
            free_tail           <= {FREE_BITS{1'b0}};
            remove_live         <= {REMOVE_SLOTS{1'b0}};
            remove_head         <= {REMOVE_BITS{1'b0}};
            remove_tail         <= {REMOVE_BITS{1'b0}};
            overflow_live       <= 1'b0;
            overflow_mark       <= 16'd0;
            free_table_overflow <= 1'b0;
        end else begin
            if (free_retire) begin
                free_live[free_head] <= 1'b0;
                free_head            <= free_head + 1'b1;
            end
            if (remove_retire) begin
                remove_live[remove_head] <= 1'b0;
                remove_head              <= remove_head + 1'b1;
            end
            if (overflow_live && !overflow_hold)
                overflow_live <= 1'b0;

            if (free_valid) begin
                if (!free_full) begin
                    free_live[free_tail] <= 1'b1;
                    free_tail            <= free_tail + 1'b1;
                end else begin
                    // No slot: hold every reuse until this mark, which is safe and slow.
                    overflow_live       <= 1'b1;
                    overflow_mark       <= next_seq;
                    free_table_overflow <= 1'b1;
                end
            end
            if (remove_insert) begin
                remove_live[remove_tail] <= 1'b1;
                remove_tail              <= remove_tail + 1'b1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (free_valid && !free_full) begin
            free_number[free_tail] <= free_entry;
            free_mark[free_tail]   <= next_seq;
        end
        if (remove_insert) begin
            remove_number[remove_tail] <= edit_q_entry;
            remove_mark[remove_tail]   <= next_seq + 16'd1;
        end
    end

    // ---- Item sequencing ----------------------------------------------------------
    // A new item starts only once the output register is empty, so no decision
    // waits on item_ready.

    localparam STATE_IDLE        = 3'd0;
    localparam STATE_ROW0        = 3'd1;
    localparam STATE_ROW1        = 3'd2;
    localparam STATE_LOOKUP      = 3'd3;
    localparam STATE_BUILD       = 3'd4;
    localparam STATE_EDIT_LOOKUP = 3'd5;
    localparam STATE_EDIT_BUILD  = 3'd6;

    reg  [2:0]   state;
    reg  [7:0]   header_type;
    reg  [15:0]  header_handler;
    reg  [23:0]  header_match;
    reg  [31:0]  word2, word3;
    reg          handler_in_range;
    reg  [15:0]  start_commit_q;
    reg  [15:0]  start_accepted_q;

    // A remove waits for a slot in the remove table, so every remove in flight is held.
    // An edit that can go is taken ahead of a waiting header, so that a backlog of
    // host edits drains while the header bridge stays full. Taken after headers, a
    // backlog would last for as long as headers keep the parser busy, and a hot
    // list whose re-arms fell behind would stay short of live entries. Taken always
    // first, edits sent at the host bridge's limit would take the parser from
    // headers. The precedence is therefore bounded (specification, section 6):
    // after an edit taken ahead of a waiting header, the next item is a waiting
    // header, unless headers are ahead of their pace. header_lead gains HEADER_PACE
    // for each header taken and loses one for each cycle in which a header waits,
    // so it is above zero only while headers have been taken at more than one per
    // HEADER_PACE core clocks of waiting (3.85 M/s). An edit taken while no header
    // waits is not counted.
    localparam signed [8:0] HEADER_PACE = 9'sd13;
    localparam signed [8:0] LEAD_MAX    = 9'sd64;
    localparam signed [8:0] LEAD_MIN    = -9'sd64;

    reg               header_turn;
    reg  signed [7:0] header_lead;

    wire edit_can_go = edit_q_valid && held_known && !held && (!edit_removes || !remove_full);
    wire headers_ahead = header_lead > 8'sd0;
    wire take_edit   = state == STATE_IDLE && !item_valid && edit_can_go &&
                       !(hdr_available && header_turn && !headers_ahead);
    wire take_header = state == STATE_IDLE && !item_valid && hdr_available && !take_edit;

    wire signed [8:0] lead_next = {header_lead[7], header_lead}
                                + (take_header   ? HEADER_PACE : 9'sd0)
                                - (hdr_available ? 9'sd1       : 9'sd0);

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            header_turn <= 1'b0;
            header_lead <= 8'sd0;
        end else begin
            if (take_header)
                header_turn <= 1'b0;
            else if (take_edit && hdr_available)
                header_turn <= 1'b1;
            header_lead <= lead_next > LEAD_MAX ? LEAD_MAX[7:0] :
                           lead_next < LEAD_MIN ? LEAD_MIN[7:0] : lead_next[7:0];
        end

    assign remove_insert = state == STATE_EDIT_LOOKUP && edit_removes;

    always @(*)
        edit_taken = state == STATE_EDIT_BUILD;

    // Table read port: parser lookups first, then sequencer repeats, then host.
    wire parser_lookup  = (state == STATE_LOOKUP && handler_in_range) || state == STATE_EDIT_LOOKUP;
    assign hdl_rd_ready   = !parser_lookup;
    assign host_hdl_ready = !parser_lookup && !hdl_rd_valid;

    always @(*) begin
        table_rd_en    = 1'b0;
        table_rd_index = 9'd0;
        if (state == STATE_EDIT_LOOKUP) begin
            table_rd_en    = 1'b1;
            table_rd_index = edit_q_handler;
        end else if (state == STATE_LOOKUP && handler_in_range) begin
            table_rd_en    = 1'b1;
            table_rd_index = header_handler[8:0];
        end else if (hdl_rd_valid) begin
            table_rd_en    = 1'b1;
            table_rd_index = hdl_rd_index;
        end else if (host_hdl_valid) begin
            table_rd_en    = 1'b1;
            table_rd_index = host_hdl_index;
        end
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            hdl_rd_row_valid   <= 1'b0;
            host_hdl_row_valid <= 1'b0;
        end else begin
            hdl_rd_row_valid   <= hdl_rd_valid && hdl_rd_ready;
            host_hdl_row_valid <= host_hdl_valid && host_hdl_ready;
        end
    end

    always @(*) begin
        hdr_rd_en  = take_header || state == STATE_ROW0;
        hdr_rd_row = take_header ? 3'd0 : 3'd1;
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            state               <= STATE_IDLE;
            hdr_release         <= 1'b0;
            item_valid          <= 1'b0;
            next_seq            <= 16'd0;
            header_count        <= 32'd0;
            edit_count          <= 32'd0;
            reuse_hold_cycles   <= 32'd0;
            handler_in_range    <= 1'b0;
        end else begin
            hdr_release <= 1'b0;
            if (item_valid && item_ready)
                item_valid <= 1'b0;
            if (state == STATE_IDLE && edit_q_valid && held_known && held)
                reuse_hold_cycles <= reuse_hold_cycles + 32'd1;

            case (state)
                STATE_IDLE: begin
                    if (take_edit)
                        state <= STATE_EDIT_LOOKUP;
                    else if (take_header)
                        state <= STATE_ROW0;
                end

                STATE_ROW0: begin
                    state            <= STATE_ROW1;
                    handler_in_range <= hdr_rd_data[15:9] == 7'd0;
                end

                STATE_ROW1: begin
                    state       <= STATE_LOOKUP;
                    hdr_release <= 1'b1;
                end

                STATE_LOOKUP: begin
                    state <= STATE_BUILD;
                end

                STATE_BUILD: begin
                    state        <= STATE_IDLE;
                    item_valid   <= 1'b1;
                    next_seq     <= next_seq + 16'd1;
                    header_count <= header_count + 32'd1;
                end

                STATE_EDIT_LOOKUP: begin
                    state <= STATE_EDIT_BUILD;
                end

                STATE_EDIT_BUILD: begin
                    state      <= STATE_IDLE;
                    item_valid <= 1'b1;
                    next_seq   <= next_seq + 16'd1;
                    edit_count <= edit_count + 32'd1;
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

    // Row 0 (words 0 and 1) arrives in STATE_ROW0, row 1 (words 2 and 3) in STATE_ROW1.
    // The start point is sampled in the cycle of the handler read.
    always @(posedge clk_core) begin
        if (state == STATE_ROW0) begin
            header_type    <= hdr_rd_data[31:24];
            header_handler <= hdr_rd_data[15:0];
            header_match   <= hdr_rd_data[55:32];
        end
        if (state == STATE_ROW1) begin
            word2 <= hdr_rd_data[31:0];
            word3 <= hdr_rd_data[63:32];
        end
        if (state == STATE_LOOKUP || state == STATE_EDIT_LOOKUP) begin
            start_commit_q   <= commit_count;
            start_accepted_q <= accepted_count;
        end
    end

    // ---- Item bundle ----------------------------------------------------------------

    wire        row_enable = table_rd_data[71];

    always @(posedge clk_core) begin
        if (state == STATE_BUILD) begin
            item_seq            <= next_seq;
            item_kind           <= KIND_HEADER;
            item_header         <= header_count;
            item_type           <= header_type;
            item_handler        <= header_handler;
            item_match          <= header_match;
            item_source         <= word2[31:16];
            item_length         <= word2[15:0];
            item_offset         <= word3;
            item_row            <= handler_in_range ? table_rd_data : 72'd0;
            item_flags          <= !handler_in_range ? FLAG_RANGE :
                                   !row_enable       ? FLAG_DISABLED : 8'h00;
            item_entry          <= 18'd0;
            item_payload        <= 108'd0;
            item_start_commit   <= start_commit_q;
            item_start_accepted <= start_accepted_q;
        end
        if (state == STATE_EDIT_BUILD) begin
            item_seq            <= next_seq;
            item_kind           <= edit_q_kind;
            item_header         <= 32'd0;
            item_type           <= 8'd0;
            item_handler        <= {7'd0, edit_q_handler};
            item_match          <= 24'd0;
            item_source         <= 16'd0;
            item_length         <= 16'd0;
            item_offset         <= 32'd0;
            item_row            <= table_rd_data;
            item_flags          <= 8'h00;
            item_entry          <= edit_q_entry;
            item_payload        <= edit_q_payload;
            item_start_commit   <= start_commit_q;
            item_start_accepted <= start_accepted_q;
        end
    end

endmodule
