// Age test of one patch pixel against one threshold
//
// A threshold test would normally subtract the pixel time and then compare the
// age. We take the bound as (event_t - threshold) mod 2^16 once per event
// instead, so a test is one comparison with the pixel time: bit 15 of
// (bound - pixel_t) mod 2^16, inverted when the age wraps (event_t < pixel_t),
// is 1 exactly when the age is below the threshold.
module evcat_pixel_age (
    input  wire [14:0] event_t,
    input  wire [14:0] pixel_t,
    input  wire        in_quadrant,
    input  wire [15:0] bound,
    output wire        below,
    output wire [13:0] age
);

    // age modulo 2^15
    wire [15:0] difference;
    wire        ahead;

    assign difference = {1'b0, event_t} - {1'b0, pixel_t};
    assign ahead = ~difference[15];

    // threshold test
    wire [15:0] margin;

    assign margin = bound - {1'b0, pixel_t};
    assign below = in_quadrant & (margin[15] ~^ ahead);

    // The age is read only where it is below the age limit, so bit 14 is 0.
    assign age = difference[13:0];

endmodule
