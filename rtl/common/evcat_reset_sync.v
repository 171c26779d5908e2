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
    // the domain follow the rst_n pad, which the tester holds inactive.
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
