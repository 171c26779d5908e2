// Pixel reduction for the proof: the stamp itself, bit 14 as the fresh flag and bits 13 to 0 as the age
// The macros' read data is free and no control of the pipelines depends on
// it, so a word that reaches a patch register differently in the two can be
// chosen to differ in every bit, and then it changes that register whether
// the pixel keeps a flag, an age or both. Equal words reduce alike in the
// real unit, whose bounds come from the same event registers in both.
module evcat_pixel_age (
    input  wire [14:0] event_t,
    input  wire [15:0] fresh_bound,
    input  wire [15:0] limit_bound,
    input  wire [14:0] pixel_t,
    output wire        fresh,
    output wire [13:0] age
);

    assign fresh = pixel_t[14];
    assign age = pixel_t[13:0];

endmodule
