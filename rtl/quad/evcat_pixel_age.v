// Reduction of one pixel timestamp to a fresh flag and an age
//
// A threshold test would normally subtract the pixel time and then compare the
// age. We take each bound as (event_t - threshold) mod 2^16 once per event
// instead, so a test is one comparison with the pixel time: bit 15 of
// (bound - pixel_t) mod 2^16, inverted when the age wraps (event_t < pixel_t),
// is 1 exactly when the age is below the threshold.
module evcat_pixel_age (
    input  wire [14:0] event_t,
    input  wire [15:0] fresh_bound,
    input  wire [15:0] limit_bound,
    input  wire [14:0] pixel_t,
    output wire        fresh,
    output wire [13:0] age
);

    // age modulo 2^15
    wire [15:0] difference;
    wire        ahead;

    assign difference = {1'b0, event_t} - {1'b0, pixel_t};
    assign ahead = ~difference[15];

    // threshold tests
    wire [15:0] fresh_margin;
    wire [15:0] limit_margin;
    wire        usable;

    assign fresh_margin = fresh_bound - {1'b0, pixel_t};
    assign limit_margin = limit_bound - {1'b0, pixel_t};
    assign fresh = fresh_margin[15] ~^ ahead;
    assign usable = limit_margin[15] ~^ ahead;

    // Bit 14 is 0 wherever the age is below the age limit.
    assign age = usable ? difference[13:0] : 14'd0;

endmodule
