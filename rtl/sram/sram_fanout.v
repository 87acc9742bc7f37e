// ============================================================================
// sram_fanout.v
// Two-stage read response fanout to the port FIFOs
// ============================================================================

module sram_fanout #(
    parameter PORTS = 10
) (
    input                       clk,
    input                       rst,

    input                       rsp_valid,
    input  [3:0]                rsp_port,
    input  [35:0]               rsp_data,

    output reg [PORTS-1:0]      port_valid,
    output [PORTS*36-1:0]       port_data,

    output                      busy
);

    // Each register loads only for its own ports, so the copies have distinct
    // enables and synthesis keeps them apart. Ports 2g and 2g+1 share the
    // first-stage copy g. Only the valid flags are reset, because a data
    // register is read only with its flag.
    localparam GROUPS = (PORTS + 1) / 2;

    // ---- Stage one ---------------------------------------------------------
    reg [2*GROUPS-1:0]  group_valid;
    reg [36*GROUPS-1:0] group_data;

    genvar copy;
    generate
        for (copy = 0; copy < GROUPS; copy = copy + 1) begin : first
            localparam [2:0] PAIR = copy;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    group_valid[2*copy +: 2] <= 2'b00;
                end else begin
                    group_valid[2*copy]   <= rsp_valid && rsp_port == {PAIR, 1'b0};
                    group_valid[2*copy+1] <= rsp_valid && rsp_port == {PAIR, 1'b1};
                end

            always @(posedge clk)
                if (rsp_valid && rsp_port[3:1] == PAIR)
                    group_data[36*copy +: 36] <= rsp_data;
        end
    endgenerate

    // ---- Stage two ---------------------------------------------------------
    reg [36*PORTS-1:0] final_data;

    generate
        for (copy = 0; copy < PORTS; copy = copy + 1) begin : second
            always @(posedge clk or posedge rst)
                if (rst)
                    port_valid[copy] <= 1'b0;
                else
                    port_valid[copy] <= group_valid[copy];

            always @(posedge clk)
                if (group_valid[copy])
                    final_data[36*copy +: 36] <= group_data[36*(copy/2) +: 36];
        end
    endgenerate

    assign port_data = final_data;
    assign busy      = (|group_valid) || (|port_valid);

endmodule
