// ============================================================================
// arbiter_reference.v
// Flat round-robin arbiter for the equivalence proof
// ============================================================================

// The choice as a plain prefix over all sources. The kept-level arbiter must
// equal it in every state. Internal names carry a reference prefix so that
// only the ports and the two registers are matched.
module sram_arbiter_reference #(
    parameter SOURCES = 11
) (
    input                       clk,
    input                       rst,
    input  [SOURCES-1:0]        base,
    input  [SOURCES-1:0]        extra,
    input  [SOURCES-1:0]        block,
    input                       urgent,
    input                       hold,
    output reg [SOURCES-1:0]    grant
);

    reg  [SOURCES-1:0] after_last;

    wire [SOURCES-1:0] reference_candidate = base | (extra & ~block);
    wire [SOURCES-1:0] reference_urgent    = {urgent, {(SOURCES-1){1'b0}}};
    wire [SOURCES-1:0] reference_pressing  = reference_candidate & reference_urgent;
    wire [SOURCES-1:0] reference_masked    = reference_candidate & after_last;

    reg  [SOURCES-1:0] reference_below_pressing;
    reg  [SOURCES-1:0] reference_below_masked;
    reg  [SOURCES-1:0] reference_below_any;
    integer            position;

    always @(*) begin
        reference_below_pressing = {SOURCES{1'b0}};
        reference_below_masked   = {SOURCES{1'b0}};
        reference_below_any      = {SOURCES{1'b0}};
        for (position = 1; position < SOURCES; position = position + 1) begin
            reference_below_pressing[position] = reference_below_pressing[position-1] | reference_pressing[position-1];
            reference_below_masked[position]   = reference_below_masked[position-1]   | reference_masked[position-1];
            reference_below_any[position]      = reference_below_any[position-1]      | reference_candidate[position-1];
        end
    end

    wire [SOURCES-1:0] reference_choice =
        (|reference_pressing) ? (reference_pressing  & ~reference_below_pressing) :
        (|reference_masked)   ? (reference_masked    & ~reference_below_masked)   :
                                (reference_candidate & ~reference_below_any);
    wire [SOURCES-1:0] reference_after =
        (|reference_pressing) ? reference_below_pressing :
        (|reference_masked)   ? reference_below_masked   :
                                reference_below_any;

    always @(posedge clk or posedge rst)
        if (rst) begin
            grant      <= {SOURCES{1'b0}};
            after_last <= {SOURCES{1'b0}};
        end else if (!hold) begin
            grant      <= reference_choice;
            after_last <= reference_after;
        end

endmodule
