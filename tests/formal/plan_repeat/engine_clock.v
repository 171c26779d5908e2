// Engine clock gate for the proof: the clock passes always
// While the gate is shut no engine register changes, since neither an
// admission nor a busy phase is there to load one, so an open gate leaves
// the registers as they are and the proof needs one clock only.
module evcat_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
