// ============================================================================
// sram_arbiter.v
// Round-robin arbiter with a registered one-hot grant
// ============================================================================

module sram_arbiter #(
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

    // The grant is chosen one cycle ahead from the sources expected to hold a
    // request in the next cycle, so it reaches the request multiplexer and the
    // head registers straight from a flop. A source is a candidate when base
    // is set, or extra without block. The last source goes first whenever it
    // is a candidate and urgent is set.

    // The choice is built from four kept levels of at most four inputs per
    // output, one LUT each. Synthesis of the whole design otherwise maps the
    // prefix terms as a chain twelve LUTs deep, because ABC relaxes every path
    // to the depth of the slowest core path.
    reg  [SOURCES-1:0] after_last;

    wire [SOURCES-1:0] candidate;
    wire [SOURCES-1:0] masked;
    wire               pressing;

    sram_arbiter_request #(
        .SOURCES    (SOURCES)
    ) request_level (
        .base       (base),
        .extra      (extra),
        .block      (block),
        .after_last (after_last),
        .urgent     (urgent),
        .candidate  (candidate),
        .masked     (masked),
        .pressing   (pressing)
    );

    localparam GROUPS = (SOURCES + 3) / 4;

    wire [SOURCES-1:0] first_any;
    wire [SOURCES-1:0] first_masked;
    wire [SOURCES-1:0] below_any;
    wire [SOURCES-1:0] below_masked;
    wire [GROUPS-2:0]  group_any;
    wire [GROUPS-1:0]  group_masked;

    sram_arbiter_group #(
        .SOURCES      (SOURCES)
    ) group_level (
        .candidate    (candidate),
        .masked       (masked),
        .first_any    (first_any),
        .first_masked (first_masked),
        .below_any    (below_any),
        .below_masked (below_masked),
        .group_any    (group_any),
        .group_masked (group_masked)
    );

    wire [SOURCES-1:0] win_any;
    wire [SOURCES-1:0] win_masked;
    wire [SOURCES-1:0] before_any;
    wire [SOURCES-1:0] before_masked;
    wire               any_masked;

    sram_arbiter_rank #(
        .SOURCES       (SOURCES)
    ) rank_level (
        .first_any     (first_any),
        .first_masked  (first_masked),
        .below_any     (below_any),
        .below_masked  (below_masked),
        .group_any     (group_any),
        .group_masked  (group_masked),
        .win_any       (win_any),
        .win_masked    (win_masked),
        .before_any    (before_any),
        .before_masked (before_masked),
        .any_masked    (any_masked)
    );

    wire [SOURCES-1:0] choice;
    wire [SOURCES-1:0] after;

    sram_arbiter_pick #(
        .SOURCES       (SOURCES)
    ) pick_level (
        .pressing      (pressing),
        .any_masked    (any_masked),
        .win_any       (win_any),
        .win_masked    (win_masked),
        .before_any    (before_any),
        .before_masked (before_masked),
        .choice        (choice),
        .after         (after)
    );

    // ---- Grant and pointer -------------------------------------------------
    // The mask clears in a cycle without candidates, which only matters when
    // the arbiter is idle. A held grant keeps its source first in line while
    // the slot waits out a bus turnaround.
    always @(posedge clk or posedge rst)
        if (rst) begin
            grant      <= {SOURCES{1'b0}};
            after_last <= {SOURCES{1'b0}};
        end else if (!hold) begin
            grant      <= choice;
            after_last <= after;
        end

endmodule

// The four levels sit in this file with their only user, so the file lists
// need no entry.
/* verilator lint_off DECLFILENAME */

// ---- Candidates ---------------------------------------------------------------
// masked marks the candidates after the source granted last, and pressing is
// the urgent last source.
(* keep_hierarchy *)
module sram_arbiter_request #(
    parameter SOURCES = 11
) (
    input  [SOURCES-1:0]    base,
    input  [SOURCES-1:0]    extra,
    input  [SOURCES-1:0]    block,
    input  [SOURCES-1:0]    after_last,
    input                   urgent,
    output [SOURCES-1:0]    candidate,
    output [SOURCES-1:0]    masked,
    output                  pressing
);

    assign candidate = base | (extra & ~block);
    assign masked    = candidate & after_last;
    assign pressing  = candidate[SOURCES-1] && urgent;

endmodule

// ---- Groups of four ---------------------------------------------------------
// Inside each group of four sources, the first set bit of each vector, the
// bits set below each source and whether any bit is set. The last group's
// candidates precede no other group, so their summary is not needed.
(* keep_hierarchy *)
module sram_arbiter_group #(
    parameter SOURCES = 11,
    parameter GROUPS  = (SOURCES + 3) / 4
) (
    input  [SOURCES-1:0]    candidate,
    input  [SOURCES-1:0]    masked,
    output [SOURCES-1:0]    first_any,
    output [SOURCES-1:0]    first_masked,
    output [SOURCES-1:0]    below_any,
    output [SOURCES-1:0]    below_masked,
    output [GROUPS-2:0]     group_any,
    output [GROUPS-1:0]     group_masked
);

    genvar source, group;
    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : sources
            localparam START = source - source % 4;

            if (source == START) begin : leading
                assign below_any[source]    = 1'b0;
                assign below_masked[source] = 1'b0;
            end else begin : trailing
                assign below_any[source]    = |candidate[source-1:START];
                assign below_masked[source] = |masked[source-1:START];
            end

            assign first_any[source]    = candidate[source] && !below_any[source];
            assign first_masked[source] = masked[source] && !below_masked[source];
        end

        for (group = 0; group < GROUPS; group = group + 1) begin : groups
            localparam LAST = (4 * group + 3 < SOURCES) ? 4 * group + 3 : SOURCES - 1;

            if (group < GROUPS - 1) begin : leading
                assign group_any[group] = |candidate[LAST:4*group];
            end

            assign group_masked[group] = |masked[LAST:4*group];
        end
    endgenerate

endmodule

// ---- Across the groups --------------------------------------------------------
// A source wins a vector when it is first in its group and no earlier group
// has a bit set. before_x marks the sources with a bit of x below them.
(* keep_hierarchy *)
module sram_arbiter_rank #(
    parameter SOURCES = 11,
    parameter GROUPS  = (SOURCES + 3) / 4
) (
    input  [SOURCES-1:0]    first_any,
    input  [SOURCES-1:0]    first_masked,
    input  [SOURCES-1:0]    below_any,
    input  [SOURCES-1:0]    below_masked,
    input  [GROUPS-2:0]     group_any,
    input  [GROUPS-1:0]     group_masked,
    output [SOURCES-1:0]    win_any,
    output [SOURCES-1:0]    win_masked,
    output [SOURCES-1:0]    before_any,
    output [SOURCES-1:0]    before_masked,
    output                  any_masked
);

    assign any_masked = |group_masked;

    genvar source;
    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : sources
            localparam GROUP = source / 4;

            if (GROUP == 0) begin : leading
                assign win_any[source]       = first_any[source];
                assign win_masked[source]    = first_masked[source];
                assign before_any[source]    = below_any[source];
                assign before_masked[source] = below_masked[source];
            end else begin : trailing
                wire earlier_any    = |group_any[GROUP-1:0];
                wire earlier_masked = |group_masked[GROUP-1:0];

                assign win_any[source]       = first_any[source] && !earlier_any;
                assign win_masked[source]    = first_masked[source] && !earlier_masked;
                assign before_any[source]    = below_any[source] || earlier_any;
                assign before_masked[source] = below_masked[source] || earlier_masked;
            end
        end
    endgenerate

endmodule

// ---- Choice and pointer -------------------------------------------------------
// The first masked candidate wins when there is one, and the first candidate
// otherwise. The pointer marks every source after the winner, and is empty
// after an urgent grant, so the ports start again from source 0.
(* keep_hierarchy *)
module sram_arbiter_pick #(
    parameter SOURCES = 11
) (
    input                   pressing,
    input                   any_masked,
    input  [SOURCES-1:0]    win_any,
    input  [SOURCES-1:0]    win_masked,
    input  [SOURCES-1:0]    before_any,
    input  [SOURCES-1:0]    before_masked,
    output [SOURCES-1:0]    choice,
    output [SOURCES-1:0]    after
);

    wire [SOURCES-1:0] round = win_masked | (win_any & {SOURCES{!any_masked}});

    assign choice = pressing ? {1'b1, {(SOURCES-1){1'b0}}} : round;
    assign after  = {SOURCES{!pressing}} & (before_masked | (before_any & {SOURCES{!any_masked}}));

endmodule
/* verilator lint_on DECLFILENAME */
