// Top clock roots, test clock muxes and reset synchronizers
module evcat_clocks (
    input  wire core_clk,
    input  wire host_clk_pad,
    input  wire rst_n,
    input  wire test_mode,
    output wire core_rst_n,
    output wire tx_clk2x,
    output wire tx_toggle_clk,
    output wire tx_rst_n,
    output wire tx_toggle_rst_n,
    output wire host_clk
);

    // core_clk / 2
    reg divider;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            divider <= 1'b0;
        else
            divider <= ~divider;
    end

    // The tx_clk register works on the falling edge of tx_clk2x. We invert
    // ahead of its test mux, so that in shift it is a rising-edge flop on
    // core_clk like every other top register.
    wire divider_inverted = ~divider;

    evcat_clock_mux u_tx_clk2x_mux (
        .func_clk (divider),
        .test_clk (core_clk),
        .test_mode(test_mode),
        .clk_out  (tx_clk2x)
    );

    evcat_clock_mux u_tx_toggle_mux (
        .func_clk (divider_inverted),
        .test_clk (core_clk),
        .test_mode(test_mode),
        .clk_out  (tx_toggle_clk)
    );

    evcat_clock_mux u_host_clk_mux (
        .func_clk (host_clk_pad),
        .test_clk (core_clk),
        .test_mode(test_mode),
        .clk_out  (host_clk)
    );

    // Reset release per domain
    evcat_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    evcat_reset_sync u_tx_reset (
        .clk      (tx_clk2x),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(tx_rst_n)
    );

    evcat_reset_sync u_tx_toggle_reset (
        .clk      (tx_toggle_clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(tx_toggle_rst_n)
    );

endmodule
