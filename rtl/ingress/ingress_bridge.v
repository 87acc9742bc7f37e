// ============================================================================
// ingress_bridge.v
// 512-header bridge from the rx clock to the core clock
// ============================================================================

module ingress_bridge (
    input               rst_power,

    // rx side
    input               clk_rx,
    input               hdr_wr_en,
    input       [3:0]   hdr_wr_index,
    input      [31:0]   hdr_wr_data,
    input               hdr_commit,
    input               hdr_pending,
    output              rx_ready,
    output              rx_full,
    output reg [15:0]   expected_seq,

    // core side
    input               clk_core,
    input               rst_core,
    output              hdr_available,
    input               hdr_rd_en,
    input       [2:0]   hdr_rd_row,
    output     [63:0]   hdr_rd_data,
    input               hdr_release,
    output reg [31:0]   accepted_count,
    output reg [31:0]   header_credit,

    // joint crossing resets for the other rx to core crossings
    output              rx_logic_rst,
    output              core_logic_rst,
    output              core_active
);

    // ---- Joint reset -------------------------------------------------------
    // Only a core reset clears the bridge, at both ends. An rx reset, like a
    // lost rx clock, leaves every committed header and both pointers. A core
    // reset without an rx clock holds the core end masked until the rx clock
    // is back and the rx end has cleared.
    wire rx_active;

    // The mask outputs serve FIFO read ends, not this crossing.
    /* verilator lint_off UNUSEDSIGNAL */
    wire core_mask;
    wire mask_next;
    /* verilator lint_on UNUSEDSIGNAL */

    fifo_reset_bridge joint_reset (
        .rst_power    (rst_power),
        .wr_clk       (clk_rx),
        .wr_rst       (1'b0),
        .wr_logic_rst (rx_logic_rst),
        .wr_active    (rx_active),
        .rd_clk       (clk_core),
        .rd_rst       (rst_core),
        .rd_mask      (core_mask),
        .rd_mask_next (mask_next),
        .rd_logic_rst (core_logic_rst),
        .rd_active    (core_active)
    );

    // ---- Committed write pointer, rx side ----------------------------------
    // A header is written into the slot at the committed pointer and becomes
    // visible only when the pointer moves past it after its CRC word.
    reg  [9:0]  wr_ptr;
    reg  [9:0]  wr_gray;
    reg  [9:0]  rd_gray;
    wire [9:0]  rd_gray_rx;
    wire [9:0]  rd_ptr_rx;
    wire [9:0]  wr_ptr_next = wr_ptr + 10'd1;

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            wr_ptr  <= 10'd0;
            wr_gray <= 10'd0;
        end else if (hdr_commit && rx_active) begin
            wr_ptr  <= wr_ptr_next;
            wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end

    sync_bit #(
        .WIDTH    (10)
    ) rd_to_rx (
        .clk      (clk_rx),
        .rst      (rx_logic_rst),
        .data_in  (rd_gray),
        .data_out (rd_gray_rx)
    );

    gray_to_binary #(
        .WIDTH    (10)
    ) rd_decode (
        .gray     (rd_gray_rx),
        .binary   (rd_ptr_rx)
    );

    // The slot count in the rx clock is registered twice, so it lags both
    // the core's releases and its own commits. A header from its verdict
    // until its commit reaches the count is therefore counted as taken.
    reg  [9:0] rd_ptr_q;
    reg        used_all;
    reg        used_all_but_one;
    reg        commit_seen;

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst) begin
            rd_ptr_q         <= 10'd0;
            used_all         <= 1'b0;
            used_all_but_one <= 1'b0;
            commit_seen      <= 1'b0;
        end else begin
            rd_ptr_q         <= rd_ptr_rx;
            used_all         <= wr_ptr - rd_ptr_q == 10'd512;
            used_all_but_one <= wr_ptr - rd_ptr_q == 10'd511;
            commit_seen      <= hdr_commit;
        end

    assign rx_ready = rx_active;
    assign rx_full  = used_all ||
                      (used_all_but_one && (hdr_pending || hdr_commit || commit_seen));

    always @(posedge clk_rx or posedge rx_logic_rst)
        if (rx_logic_rst)
            expected_seq <= 16'd0;
        else if (hdr_commit && rx_active)
            expected_seq <= expected_seq + 16'd1;

    // ---- Header memory -----------------------------------------------------
    // Even words go to the low bank and odd words to the high bank, so a row
    // of the core read port is one address of both banks.
    reg         bank_wr_en [0:1];
    reg  [11:0] bank_wr_addr;
    reg  [31:0] bank_wr_data;
    reg  [9:0]  rd_ptr;
    wire [11:0] bank_rd_addr = {rd_ptr[8:0], hdr_rd_row};

    // Writes take two extra clocks here, so the first write of a header that
    // follows another at once takes its slot after the earlier commit has
    // moved the pointer. The last write of a header still lands a clock
    // before its commit.
    reg  [1:0]  wr_en_q;
    reg  [3:0]  wr_index_q [0:1];
    reg  [31:0] wr_data_q  [0:1];

    always @(posedge clk_rx) begin
        wr_en_q       <= {wr_en_q[0], hdr_wr_en};
        wr_index_q[0] <= hdr_wr_index;
        wr_index_q[1] <= wr_index_q[0];
        wr_data_q[0]  <= hdr_wr_data;
        wr_data_q[1]  <= wr_data_q[0];
        bank_wr_en[0] <= wr_en_q[1] && !wr_index_q[1][0];
        bank_wr_en[1] <= wr_en_q[1] &&  wr_index_q[1][0];
        bank_wr_addr  <= {wr_ptr[8:0], wr_index_q[1][3:1]};
        bank_wr_data  <= wr_data_q[1];
    end

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            mem_1r1w_2c #(
                .WIDTH   (32),
                .DEPTH   (4096)
            ) ram (
                .wr_clk  (clk_rx),
                .wr_en   (bank_wr_en[bank]),
                .wr_addr (bank_wr_addr),
                .wr_data (bank_wr_data),
                .rd_clk  (clk_core),
                .rd_en   (hdr_rd_en),
                .rd_addr (bank_rd_addr),
                .rd_data (hdr_rd_data[32*bank +: 32])
            );
        end
    endgenerate

    // ---- Read pointer, core side -------------------------------------------
    reg  [31:0] released;
    wire [9:0]  wr_gray_core;
    wire [9:0]  wr_ptr_core;
    wire [9:0]  rd_ptr_next = rd_ptr + 10'd1;

    sync_bit #(
        .WIDTH    (10)
    ) wr_to_core (
        .clk      (clk_core),
        .rst      (core_logic_rst),
        .data_in  (wr_gray),
        .data_out (wr_gray_core)
    );

    gray_to_binary #(
        .WIDTH    (10)
    ) wr_decode (
        .gray     (wr_gray_core),
        .binary   (wr_ptr_core)
    );

    wire [9:0] core_used = core_active ? wr_ptr_core - rd_ptr : 10'd0;
    wire       take      = hdr_release && hdr_available;

    assign hdr_available = core_used != 10'd0;

    always @(posedge clk_core or posedge core_logic_rst)
        if (core_logic_rst) begin
            rd_ptr  <= 10'd0;
            rd_gray <= 10'd0;
        end else if (take) begin
            rd_ptr  <= rd_ptr_next;
            rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
        end

    // ---- Cumulative counts -------------------------------------------------
    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            released       <= 32'd0;
            accepted_count <= 32'd0;
            header_credit  <= 32'd512;
        end else begin
            if (take)
                released <= released + 32'd1;
            accepted_count <= released + {22'd0, core_used};
            header_credit  <= released + 32'd512;
        end

endmodule
