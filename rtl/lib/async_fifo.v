// ============================================================================
// async_fifo.v
// Dual-clock FIFO with Gray pointers and first-word fall-through
// ============================================================================

module async_fifo #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2  = 4,
    parameter FLOPS      = 0
) (
    input                       rst_power,

    input                       wr_clk,
    input                       wr_rst,
    input                       wr_valid,
    output                      wr_ready,
    input  [WIDTH-1:0]          wr_data,
    output [DEPTH_LOG2:0]       wr_count,
    output                      wr_logic_rst,

    input                       rd_clk,
    input                       rd_rst,
    output                      rd_valid,
    input                       rd_ready,
    output [WIDTH-1:0]          rd_data,
    output [DEPTH_LOG2+1:0]     rd_count,
    output                      rd_mask
);

    localparam PTR = DEPTH_LOG2 + 1;

    // ---- Reset bridge ------------------------------------------------------
    wire wr_active;
    wire rd_logic_rst;
    wire rd_active;
    wire rd_mask_next;

    fifo_reset_bridge bridge (
        .rst_power    (rst_power),
        .wr_clk       (wr_clk),
        .wr_rst       (wr_rst),
        .wr_logic_rst (wr_logic_rst),
        .wr_active    (wr_active),
        .rd_clk       (rd_clk),
        .rd_rst       (rd_rst),
        .rd_mask      (rd_mask),
        .rd_mask_next (rd_mask_next),
        .rd_logic_rst (rd_logic_rst),
        .rd_active    (rd_active)
    );

    // ---- Pointers ----------------------------------------------------------
    // Each side keeps its pointer in binary and in Gray code, and the Gray
    // code one step ahead, so that no adder sits between a handshake and the
    // Gray registers or the full compare.
    reg  [PTR-1:0] wr_ptr;
    reg  [PTR-1:0] wr_gray;
    reg  [PTR-1:0] wr_gray_step;
    reg  [PTR-1:0] rd_ptr;
    reg  [PTR-1:0] rd_gray;
    reg  [PTR-1:0] rd_gray_step;

    localparam [PTR-1:0] STEP_TWO = 2;

    wire [PTR-1:0] wr_ptr_next  = wr_ptr + 1'b1;
    wire [PTR-1:0] wr_ptr_after = wr_ptr + STEP_TWO;
    wire [PTR-1:0] rd_ptr_next  = rd_ptr + 1'b1;
    wire [PTR-1:0] rd_ptr_after = rd_ptr + STEP_TWO;

    // The Gray code is full when its two top bits are the inverse of the
    // other side's and the rest equal.
    localparam [PTR-1:0] FULL_FLIP = 3 << (PTR - 2);

    // ---- Write side --------------------------------------------------------
    // The synchronized read pointer is decoded and compared into registers,
    // so the block RAM write enable is one gate from flops and wr_valid. Both
    // registers follow the same synchronized sample, which keeps wr_count and
    // wr_full in step, and both lag it by one clock, which can only hold
    // wr_ready low for one clock longer.
    wire [PTR-1:0] rd_gray_at_wr;
    wire [PTR-1:0] rd_ptr_decoded;
    reg  [PTR-1:0] rd_ptr_at_wr;
    reg            wr_full;

    wire           wr_fire = wr_valid && wr_ready;

    assign wr_count = wr_ptr - rd_ptr_at_wr;
    assign wr_ready = wr_active && !wr_full;

    sync_bit #(
        .WIDTH    (PTR)
    ) rd_gray_sync (
        .clk      (wr_clk),
        .rst      (wr_logic_rst),
        .data_in  (rd_gray),
        .data_out (rd_gray_at_wr)
    );

    gray_to_binary #(
        .WIDTH    (PTR)
    ) rd_decode (
        .gray     (rd_gray_at_wr),
        .binary   (rd_ptr_decoded)
    );

    wire [PTR-1:0] full_pattern = rd_gray_at_wr ^ FULL_FLIP;

    always @(posedge wr_clk or posedge wr_logic_rst)
        if (wr_logic_rst) begin
            wr_ptr       <= {PTR{1'b0}};
            wr_gray      <= {PTR{1'b0}};
            wr_gray_step <= {{(PTR-1){1'b0}}, 1'b1};
            rd_ptr_at_wr <= {PTR{1'b0}};
            wr_full      <= 1'b0;
        end else begin
            if (wr_fire) begin
                wr_ptr       <= wr_ptr_next;
                wr_gray      <= wr_gray_step;
                wr_gray_step <= wr_ptr_after ^ (wr_ptr_after >> 1);
            end
            rd_ptr_at_wr <= rd_ptr_decoded;
            wr_full      <= wr_fire ? (wr_gray_step == full_pattern) : (wr_gray == full_pattern);
        end

    // ---- Storage -----------------------------------------------------------
    // A slot is read only after its write pointer has crossed, and written
    // only after its read pointer has crossed back, so the two ports never
    // meet on one address.
    wire             ram_rd_en;
    wire [WIDTH-1:0] ram_rd_data;

    mem_1r1w_2c #(
        .WIDTH   (WIDTH),
        .DEPTH   (1 << DEPTH_LOG2),
        .FLOPS   (FLOPS)
    ) storage (
        .wr_clk  (wr_clk),
        .wr_en   (wr_fire),
        .wr_addr (wr_ptr[DEPTH_LOG2-1:0]),
        .wr_data (wr_data),
        .rd_clk  (rd_clk),
        .rd_en   (ram_rd_en),
        .rd_addr (rd_ptr[DEPTH_LOG2-1:0]),
        .rd_data (ram_rd_data)
    );

    // ---- Read side ---------------------------------------------------------
    // The RAM output register holds the head word, so rd_data is the RAM
    // output itself and out_valid marks it as not yet taken. The RAM reads
    // the slot at rd_ptr whenever the output is free, whether or not that
    // slot holds a word yet, and the Gray compare decides only whether the
    // word is kept. The compare therefore feeds flops alone, and the RAM read
    // enable is one gate from out_valid and rd_ready. A registered compare
    // would add a clock to every word that meets an empty FIFO.
    wire [PTR-1:0] wr_gray_at_rd;
    wire [PTR-1:0] wr_ptr_at_rd;
    reg            out_valid;

    sync_bit #(
        .WIDTH    (PTR)
    ) wr_gray_sync (
        .clk      (rd_clk),
        .rst      (rd_logic_rst),
        .data_in  (wr_gray),
        .data_out (wr_gray_at_rd)
    );

    gray_to_binary #(
        .WIDTH    (PTR)
    ) wr_decode (
        .gray     (wr_gray_at_rd),
        .binary   (wr_ptr_at_rd)
    );

    wire ram_has = rd_active && (wr_gray_at_rd != rd_gray);
    wire take    = ram_rd_en && ram_has;

    // out_valid is cleared in the clock in which the read end masks and
    // cannot be set while it is masked, because take needs rd_active. So
    // out_valid alone is rd_valid, and the valid reaches the reader straight
    // from a flip-flop, which the engines' response paths need.
    assign rd_valid  = out_valid;
    assign ram_rd_en = !out_valid || rd_ready;
    assign rd_data   = ram_rd_data;
    assign rd_count  = rd_mask ? {(PTR+1){1'b0}}
                               : {1'b0, wr_ptr_at_rd - rd_ptr} + {{PTR{1'b0}}, out_valid};

    always @(posedge rd_clk or posedge rd_logic_rst)
        if (rd_logic_rst) begin
            rd_ptr       <= {PTR{1'b0}};
            rd_gray      <= {PTR{1'b0}};
            rd_gray_step <= {{(PTR-1){1'b0}}, 1'b1};
            out_valid    <= 1'b0;
        end else begin
            if (take) begin
                rd_ptr       <= rd_ptr_next;
                rd_gray      <= rd_gray_step;
                rd_gray_step <= rd_ptr_after ^ (rd_ptr_after >> 1);
            end
            if (rd_mask_next)
                out_valid <= 1'b0;
            else if (take)
                out_valid <= 1'b1;
            else if (rd_ready)
                out_valid <= 1'b0;
        end

endmodule
