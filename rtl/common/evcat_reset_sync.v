// Reset synchronizer: asynchronous assertion, release after two clock edges
module evcat_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In scan shift the synchronizer is bypassed so that the reset pins of
    // the domain follow the rst_n pad, which the tester holds inactive. The
    // bypass is a kit mux, so that synthesis cannot merge the raw reset
    // into the domain's reset logic in functional mode.
    sg13g2_mux2_2 u_bypass (
        .A0 (stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
