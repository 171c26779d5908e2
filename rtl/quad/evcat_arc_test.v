// Arc rule of one circle, pixels given clockwise from the top
//
// A circle passes when its fresh pixels form one contiguous arc of MIN_LENGTH
// to MAX_LENGTH pixels and no clipped pixel touches that arc. We count arc
// starts with a small any/many tree rather than an adder, and check the length
// with runs of ones: with a single arc, a run of MIN_LENGTH must exist and a
// run of MAX_LENGTH + 1 must not. A clipped pixel is never fresh, so any
// clipped pixel beside a fresh one sits just outside the arc.
module evcat_arc_test #(
    parameter SIZE       = 16,
    parameter MIN_LENGTH = 3,
    parameter MAX_LENGTH = 6
) (
    input  wire [SIZE-1:0] fresh,
    input  wire [SIZE-1:0] in_quadrant,
    output wire            pass
);

    localparam LEAVES = 32;

    // neighbours around the circle
    wire [SIZE-1:0]   fresh_before;
    wire [SIZE-1:0]   fresh_after;
    wire [2*SIZE-1:0] fresh_twice;

    assign fresh_before = {fresh[SIZE-2:0], fresh[SIZE-1]};
    assign fresh_after = {fresh[0], fresh[SIZE-1:1]};
    assign fresh_twice = {fresh, fresh};

    // arc starts
    wire [SIZE-1:0] start;

    assign start = fresh & ~fresh_before;

    // one start exactly, heap-ordered tree with leaves from LEAVES up
    wire [2*LEAVES-1:1] any_start;
    wire [2*LEAVES-1:1] many_starts;

    genvar node;
    generate
        for (node = LEAVES; node < 2 * LEAVES; node = node + 1) begin : leaf
            if (node - LEAVES < SIZE) begin : used
                assign any_start[node] = start[node-LEAVES];
            end else begin : unused
                assign any_start[node] = 1'b0;
            end
            assign many_starts[node] = 1'b0;
        end

        for (node = 1; node < LEAVES; node = node + 1) begin : branch
            assign any_start[node] = any_start[2*node] | any_start[2*node+1];
            assign many_starts[node] = many_starts[2*node] | many_starts[2*node+1] | (any_start[2*node] & any_start[2*node+1]);
        end
    endgenerate

    // arc length from runs of ones
    wire [SIZE-1:0] short_run;
    wire [SIZE-1:0] long_run;

    genvar position;
    generate
        for (position = 0; position < SIZE; position = position + 1) begin : run
            assign short_run[position] = &fresh_twice[position +: MIN_LENGTH];
            assign long_run[position] = &fresh_twice[position +: MAX_LENGTH+1];
        end
    endgenerate

    // clipped pixel beside the arc
    wire touching;

    assign touching = |(~in_quadrant & (fresh_before | fresh_after));

    assign pass = any_start[1] & ~many_starts[1] & (|short_run) & ~(|long_run) & ~touching;

endmodule
