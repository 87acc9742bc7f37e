// ============================================================================
// binding.v
// Counter and target-buffer binding, event build
// ============================================================================

module binding (
    input  wire          clk_core,
    input  wire          rst_core,

    // ---- Commit bundle --------------------------------------------------------
    input  wire          commit_valid,
    output wire          commit_ready,
    input  wire [31:0]   commit_header,
    input  wire [7:0]    commit_type,
    input  wire [15:0]   commit_handler,
    input  wire [23:0]   commit_match,
    input  wire [15:0]   commit_source,
    input  wire [15:0]   commit_length,
    input  wire [31:0]   commit_offset,
    input  wire [7:0]    commit_flags,
    input  wire [17:0]   commit_entry,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 13:10 and 8:0 are reserved in the binding word.
    input  wire [35:0]   commit_binding,
    /* verilator lint_on UNUSEDSIGNAL */

    // ---- Event to the queue engine --------------------------------------------
    output reg           ev_valid,
    input  wire          ev_ready,
    output reg  [255:0]  ev_data,
    output reg  [3:0]    ev_queue,

    // ---- Register target ------------------------------------------------------
    input  wire          binding_reg_valid,
    input  wire          binding_reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    // The register block decodes bits 15:10 before it selects this target.
    input  wire [15:0]   binding_reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]   binding_reg_wdata,
    output wire          binding_reg_ready,
    output reg           binding_reg_rdata_valid,
    output reg  [31:0]   binding_reg_rdata
);

    // ---- Port enable after reset ------------------------------------------------
    reg running;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            running <= 1'b0;
        else
            running <= 1'b1;

    // ---- Host access slot ---------------------------------------------------------
    // A host access takes both table ports for one cycle, and never two cycles
    // in a row, so a stream of register reads cannot stop the commit stream.
    reg  host_last;
    wire host_grant    = running && binding_reg_valid && !host_last;
    wire host_write    = host_grant && binding_reg_write;
    wire host_trigger  = binding_reg_addr[10];
    wire host_buffer   = binding_reg_addr[9];
    wire [8:0] host_index = binding_reg_addr[8:0];

    assign binding_reg_ready = host_grant;

    // ---- Pipeline control -------------------------------------------------------
    reg  s1_valid;
    wire s1_held;
    wire s1_move      = s1_valid && !host_grant && !s1_held;
    wire commit_fire  = commit_valid && commit_ready;

    assign commit_ready = running && !host_grant && (!s1_valid || s1_move);

    // ---- Tables -----------------------------------------------------------------
    wire [8:0]  commit_counter = commit_binding[35:27];
    wire [8:0]  commit_buffer  = commit_binding[22:14];

    reg  [8:0]  s1_counter;
    reg  [8:0]  s1_buffer;
    reg         s1_managed;
    wire [31:0] count_rd_data;
    wire [31:0] buffer_rd_data;
    wire [31:0] count_next;
    wire [31:0] buffer_sum;

    wire        table_rd_en   = commit_fire || host_grant;
    wire [8:0]  counter_rd_addr = host_grant ? host_index : commit_counter;
    wire [8:0]  buffer_rd_addr  = host_grant ? host_index : commit_buffer;

    wire        count_wr_en   = s1_move || (host_write && !host_trigger && !host_buffer);
    wire [8:0]  count_wr_addr = s1_move ? s1_counter : host_index;
    wire [31:0] count_wr_data = s1_move ? count_next : binding_reg_wdata;

    wire        buffer_wr_en   = (s1_move && s1_managed) || (host_write && !host_trigger && host_buffer);
    wire [8:0]  buffer_wr_addr = s1_move ? s1_buffer : host_index;
    wire [31:0] buffer_wr_data = s1_move ? buffer_sum : binding_reg_wdata;

    mem_1r1w #(
        .WIDTH    (32),
        .DEPTH    (512),
        .BIT_MASK (0)
    ) u_counter_table (
        .clk      (clk_core),
        .wr_en    (count_wr_en),
        .wr_addr  (count_wr_addr),
        .wr_data  (count_wr_data),
        .wr_mask  (32'hFFFF_FFFF),
        .rd_en    (table_rd_en),
        .rd_addr  (counter_rd_addr),
        .rd_data  (count_rd_data)
    );

    mem_1r1w #(
        .WIDTH    (32),
        .DEPTH    (512),
        .BIT_MASK (0)
    ) u_buffer_table (
        .clk      (clk_core),
        .wr_en    (buffer_wr_en),
        .wr_addr  (buffer_wr_addr),
        .wr_data  (buffer_wr_data),
        .wr_mask  (32'hFFFF_FFFF),
        .rd_en    (table_rd_en),
        .rd_addr  (buffer_rd_addr),
        .rd_data  (buffer_rd_data)
    );

    // ---- Last write forwarding ----------------------------------------------------
    // The table read in the accept cycle misses a write made in that same cycle,
    // so the item takes the value from this register instead.
    reg         last_count_valid;
    reg  [8:0]  last_count_addr;
    reg  [31:0] last_count_data;
    reg         last_buffer_valid;
    reg  [8:0]  last_buffer_addr;
    reg  [31:0] last_buffer_data;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            last_count_valid  <= 1'b0;
            last_buffer_valid <= 1'b0;
        end else begin
            last_count_valid  <= count_wr_en;
            last_buffer_valid <= buffer_wr_en;
        end

    always @(posedge clk_core) begin
        last_count_addr  <= count_wr_addr;
        last_count_data  <= count_wr_data;
        last_buffer_addr <= buffer_wr_addr;
        last_buffer_data <= buffer_wr_data;
    end

    // ---- Stage 1 operands -------------------------------------------------------
    // An item held in stage 1 keeps its operands in registers, and a host write
    // to the same counter or buffer replaces them, so the write is ordered
    // ahead of that item and is never overwritten by an older increment.
    reg         s1_fresh;
    reg  [31:0] count_held;
    reg  [31:0] buffer_held;

    wire count_forward  = last_count_valid  && last_count_addr  == s1_counter;
    wire buffer_forward = last_buffer_valid && last_buffer_addr == s1_buffer;

    wire [31:0] count_now  = !s1_fresh     ? count_held      :
                             count_forward ? last_count_data : count_rd_data;
    wire [31:0] buffer_now = !s1_fresh      ? buffer_held      :
                             buffer_forward ? last_buffer_data : buffer_rd_data;

    wire host_hits_count  = host_write && !host_trigger && !host_buffer && host_index == s1_counter;
    wire host_hits_buffer = host_write && !host_trigger &&  host_buffer && host_index == s1_buffer;

    always @(posedge clk_core) begin
        count_held  <= host_hits_count  ? binding_reg_wdata : count_now;
        buffer_held <= host_hits_buffer ? binding_reg_wdata : buffer_now;
    end

    // ---- Stage 1 item -------------------------------------------------------------
    reg  [31:0] s1_header;
    reg  [7:0]  s1_type;
    reg  [15:0] s1_handler;
    reg  [23:0] s1_match;
    reg  [15:0] s1_source;
    reg  [15:0] s1_length;
    reg  [31:0] s1_offset;
    reg  [7:0]  s1_flags;
    reg  [17:0] s1_entry;
    reg  [3:0]  s1_queue;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            s1_valid <= 1'b0;
            s1_fresh <= 1'b0;
        end else begin
            s1_fresh <= commit_fire;
            if (commit_fire)
                s1_valid <= 1'b1;
            else if (s1_move)
                s1_valid <= 1'b0;
        end

    always @(posedge clk_core)
        if (commit_fire) begin
            s1_header  <= commit_header;
            s1_type    <= commit_type;
            s1_handler <= commit_handler;
            s1_match   <= commit_match;
            s1_source  <= commit_source;
            s1_length  <= commit_length;
            s1_offset  <= commit_offset;
            s1_flags   <= commit_flags;
            s1_entry   <= commit_entry;
            s1_counter <= commit_counter;
            s1_queue   <= commit_binding[26:23];
            s1_buffer  <= commit_buffer;
            s1_managed <= commit_binding[9];
        end

    // ---- Update ---------------------------------------------------------------------
    assign count_next = count_now + 32'd1;
    assign buffer_sum = buffer_now + (s1_managed ? {16'd0, s1_length} : s1_offset);

    wire [31:0] target = s1_managed ? buffer_now : buffer_sum;

    // ---- Threshold trigger ------------------------------------------------------------
    // A host write lands between two items like a counter write. The counter
    // number is compared as the item leaves stage 1, and the threshold in the
    // next cycle against the event register, in which no host write can land.
    reg         trigger_armed;
    reg  [8:0]  trigger_counter;
    reg  [3:0]  trigger_queue;
    reg  [31:0] trigger_threshold;
    reg  [3:0]  second_queue;
    reg         candidate;
    reg         second_due;
    reg         second_phase;

    wire host_arm       = host_write && host_trigger && !binding_reg_addr[0];
    wire host_threshold = host_write && host_trigger &&  binding_reg_addr[0];
    wire match_counter  = s1_counter == trigger_counter;

    // Pairwise compare kept as nets of its own, because the mapper otherwise
    // chains the 32 bits at one bit per LUT.
    (* keep *) wire [15:0] threshold_pair;

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : compare
            assign threshold_pair[pair] =
                ev_data[97 + 2 * pair -: 2] == trigger_threshold[2 * pair + 1 -: 2];
        end
    endgenerate

    wire fire        = candidate && &threshold_pair;
    wire ev_taken    = ev_valid && ev_ready;
    wire load_second = ev_taken && !second_phase && (fire || second_due);

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            trigger_armed <= 1'b0;
            candidate     <= 1'b0;
            second_due    <= 1'b0;
            second_phase  <= 1'b0;
        end else begin
            candidate <= s1_move && trigger_armed && match_counter;

            if (host_arm)
                trigger_armed <= binding_reg_wdata[31];
            else if (fire)
                trigger_armed <= 1'b0;

            if (load_second)
                second_due <= 1'b0;
            else if (fire)
                second_due <= 1'b1;

            if (load_second)
                second_phase <= 1'b1;
            else if (ev_taken)
                second_phase <= 1'b0;
        end

    // Counter, queue and threshold are kept through a core reset, which also
    // clears the host request flops on an untimed path, so it is a data term.
    always @(posedge clk_core) begin
        if (host_arm && !rst_core) begin
            trigger_counter <= binding_reg_wdata[8:0];
            trigger_queue   <= binding_reg_wdata[19:16];
        end
        if (host_threshold && !rst_core)
            trigger_threshold <= binding_reg_wdata;
        if (s1_move)
            second_queue <= trigger_queue;
    end

    // An item waits behind a trigger candidate until its compare is done, and
    // behind a firing completion until the trigger event is loaded.
    assign s1_held = ev_valid && (!ev_ready || candidate || second_due);

    // ---- Event ------------------------------------------------------------------------
    // A firing item leaves two events: its completion, then the same words with
    // flag trigger set, on the trigger's queue.
    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            ev_valid <= 1'b0;
        else if (s1_move || load_second)
            ev_valid <= 1'b1;
        else if (ev_ready)
            ev_valid <= 1'b0;

    always @(posedge clk_core)
        if (s1_move) begin
            ev_queue <= s1_queue;
            ev_data  <= {
                s1_counter, s1_buffer, 14'd0,
                8'd0, s1_match,
                s1_source, s1_length,
                target,
                count_next,
                s1_queue, 10'd0, s1_entry,
                s1_header,
                s1_type, s1_flags, s1_handler
            };
        end else if (load_second) begin
            ev_queue    <= second_queue;
            ev_data[21] <= 1'b1;
        end

    // ---- Host read data -----------------------------------------------------------------
    reg host_rd_pending;
    reg host_rd_buffer;
    reg host_rd_trigger;
    reg host_rd_threshold;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            host_last               <= 1'b0;
            host_rd_pending         <= 1'b0;
            binding_reg_rdata_valid <= 1'b0;
        end else begin
            host_last               <= host_grant;
            host_rd_pending         <= host_grant && !binding_reg_write;
            binding_reg_rdata_valid <= host_rd_pending;
        end

    always @(posedge clk_core) begin
        if (host_grant) begin
            host_rd_buffer    <= host_buffer;
            host_rd_trigger   <= host_trigger;
            host_rd_threshold <= binding_reg_addr[0];
        end
        if (host_rd_pending)
            binding_reg_rdata <= !host_rd_trigger ? (host_rd_buffer ? buffer_rd_data : count_rd_data) :
                                 {trigger_armed && !host_rd_threshold, 31'd0};
    end

endmodule
