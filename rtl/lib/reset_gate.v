// ============================================================================
// reset_gate.v
// Domain reset taken on its own clock edges
// ============================================================================

module reset_gate #(
    parameter STAGES = 3
) (
    input       clk,
    input       rst_power,
    input       rst_request,
    output      rst_out
);

    // The first two stages synchronize the request. rst_power sets every
    // stage at once, so it is kept for sources under which no clock edge
    // can come.
    reg [STAGES-1:0] chain;

    always @(posedge clk or posedge rst_power)
        if (rst_power)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], rst_request};

    assign rst_out = chain[STAGES-1];

endmodule
