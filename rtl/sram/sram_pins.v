// ============================================================================
// sram_pins.v
// ZBT pin pipeline, read capture and write forwarding
// ============================================================================

module sram_pins (
    input                       clk,
    input                       clk_shifted,
    input                       rst,
    input                       rst_tag,

    input                       issue_read,
    input                       issue_write,
    input  [19:0]               issue_addr,
    input  [35:0]               issue_wdata,
    input  [3:0]                issue_port,
    output                      hold,

    output                      lookup_valid,
    output [19:0]               lookup_addr,
    input                       queue_hit,
    input  [35:0]               queue_data,

    output                      rsp_valid,
    output [3:0]                rsp_port,
    output [35:0]               rsp_data,

    output                      busy,

    output [19:0]               sram_addr,
    inout  [35:0]               sram_data,
    output                      sram_clk,
    output                      sram_we_n,
    output                      sram_ce_n,
    output                      sram_adv_ld
);

    // ---- Slot ----------------------------------------------------------------
    // The access chosen by the arbiter is registered here, next to the
    // logic, and reaches the pins one cycle later through the flops of the
    // I/O cells, because the I/O ring is too far from the arbiter for a
    // single cycle. Every cycle is a load cycle, so ADV/LD stays low and an
    // empty slot is a deselect. The fabric registers carry keep, because
    // yosys would otherwise merge a copy with the same input into a pad
    // flop, which then drives the fabric and no longer fits in its I/O cell.
    reg        slot_read;
    reg        slot_write;
    reg [19:0] slot_addr;
    reg [35:0] slot_wdata;
    reg [3:0]  slot_port;
    reg        late_write;
    reg        turnaround;

    // An access is held in the slot for one cycle when the access on the
    // pins ahead of it goes the other way, so the pins carry a deselect
    // between a write and a read in either order. The bus then has a free
    // cycle between the two drivers. After a write, the tristate flops
    // release the bus up to 4.7 ns after the SRAM edge that takes the write
    // data, while the SRAM drives a read from 1.0 ns after the following
    // edge. After a read, the SRAM releases the bus up to 3.5 ns after the
    // edge that follows its data cycle, while the pad flops drive write
    // data from 3.2 ns after the next clk edge, which comes before it
    // without the deselect. turnaround equals (late_write && slot_read) ||
    // (read on the pins && slot_write), registered ahead from the values that
    // load them, where the read on the pins is the slot read that left in the
    // cycle before. tag1_read is not that read, because a core reset clears it
    // (rst_tag) while the read still runs on the pins. In the held cycle the
    // slot keeps its access, so the flag clears.
    wire read_behind_write = slot_write && issue_read;
    wire write_behind_read = slot_read && issue_write;

    assign hold = turnaround;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            slot_read  <= 1'b0;
            slot_write <= 1'b0;
            slot_addr  <= 20'd0;
            slot_wdata <= 36'd0;
            slot_port  <= 4'd0;
            turnaround <= 1'b0;
        end else begin
            turnaround <= !turnaround && (read_behind_write || write_behind_read);
            if (!turnaround) begin
                slot_read  <= issue_read;
                slot_write <= issue_write;
                slot_addr  <= issue_addr;
                slot_wdata <= issue_wdata;
                slot_port  <= issue_port;
            end
        end

    // ---- Address and control pins ------------------------------------------
    io_output_reg #(
        .WIDTH       (20)
    ) address_pads (
        .clk         (clk),
        .rst         (rst),
        .out_data    (slot_addr),
        .pad         (sram_addr)
    );

    io_output_reg #(
        .WIDTH       (2),
        .RESET_VALUE (2'b11)
    ) control_pads (
        .clk         (clk),
        .rst         (rst),
        .out_data    ({!(slot_write && !turnaround), !((slot_read || slot_write) && !turnaround)}),
        .pad         ({sram_we_n, sram_ce_n})
    );

    io_output #(
        .WIDTH    (1)
    ) advance_pad (
        .out_data (1'b0),
        .pad      (sram_adv_ld)
    );

    // The clock leaves through the I/O cell of its own pin, as the other
    // outputs do, so that only the PLL phase sets their relation.
    io_clock_forward clock_pad (
        .clk (clk_shifted),
        .pad (sram_clk)
    );

    // ---- Write data and read capture ---------------------------------------
    // An access that leaves the slot in cycle k is on the pins in cycle k+1.
    // Its write data is on the bus in cycle k+3, and its read data is taken
    // by the input flops of the I/O cells at the start of cycle k+4, which
    // the phase of the shifted clock has to allow for. bus_data is loaded
    // into the pad flops, and bus_held follows the bus drive for the busy
    // flag.
    reg [35:0] late_data;
    reg        bus_driving;
    reg [35:0] bus_data;
    reg        bus_held;
    wire [35:0] captured;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            late_write  <= 1'b0;
            late_data   <= 36'd0;
            bus_driving <= 1'b0;
            bus_data    <= 36'd0;
            bus_held    <= 1'b0;
        end else begin
            late_write  <= slot_write && !turnaround;
            late_data   <= slot_wdata;
            bus_driving <= late_write;
            bus_data    <= late_data;
            bus_held    <= bus_driving;
        end

    io_bidir_reg #(
        .WIDTH      (36)
    ) data_pads (
        .clk        (clk),
        .rst        (rst),
        .pad        (sram_data),
        .out_data   (bus_data),
        .out_enable ({36{bus_driving}}),
        .in_data    (captured)
    );

    // ---- Forwarding lookup -------------------------------------------------
    // A read leaving the slot is compared with the pending queue entries,
    // which answer two cycles later. A write ahead of it on the pins is at
    // least two slots ahead because of the turnaround, so the SRAM has taken
    // it before the read's output register loads.
    wire leaving_read = slot_read && !turnaround;

    assign lookup_valid = leaving_read;
    assign lookup_addr  = slot_addr;

    reg        tag1_read;
    reg [3:0]  tag1_port;
    reg        tag2_read;
    reg [3:0]  tag2_port;
    reg        tag3_read;
    reg [3:0]  tag3_port;
    reg        tag3_hit;
    reg [35:0] tag3_data;
    reg        tag4_read;
    reg [3:0]  tag4_port;
    reg        tag4_hit;
    reg [35:0] tag4_data;

    always @(posedge clk or posedge rst_tag)
        if (rst_tag) begin
            tag1_read <= 1'b0;
            tag2_read <= 1'b0;
            tag3_read <= 1'b0;
            tag4_read <= 1'b0;
        end else begin
            tag1_read <= leaving_read;
            tag2_read <= tag1_read;
            tag3_read <= tag2_read;
            tag4_read <= tag3_read;
        end

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            tag1_port <= 4'd0;
            tag2_port <= 4'd0;
            tag3_port <= 4'd0;
            tag3_hit  <= 1'b0;
            tag3_data <= 36'd0;
            tag4_port <= 4'd0;
            tag4_hit  <= 1'b0;
            tag4_data <= 36'd0;
        end else begin
            tag1_port <= slot_port;
            tag2_port <= tag1_port;

            tag3_port <= tag2_port;
            tag3_hit  <= queue_hit;
            tag3_data <= queue_data;

            tag4_port <= tag3_port;
            tag4_hit  <= tag3_hit;
            tag4_data <= tag3_data;
        end

    // ---- Response ----------------------------------------------------------
    // The merge is left to the first fanout stage to register, which keeps
    // the read latency of the pipeline before the pins were moved into the
    // I/O cells.
    assign rsp_valid = tag4_read;
    assign rsp_port  = tag4_port;
    assign rsp_data  = tag4_hit ? tag4_data : captured;

    assign busy = slot_read || slot_write || late_write || bus_driving || bus_held ||
                  tag1_read || tag2_read || tag3_read || tag4_read;

endmodule
