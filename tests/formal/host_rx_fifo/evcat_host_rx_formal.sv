// Proof harness of the return-lane receiver with both clocks stepped from the solver's clock
module evcat_host_rx_formal #(
    parameter HOST_HALF_MIN = 6,
    parameter HOST_HALF_MAX = 7,
    parameter CORE_HALF_MIN = 1,
    parameter CORE_HALF_MAX = 1
) (
    input  wire       host_toggle,
    input  wire       core_toggle,
    input  wire       rst_n,
    input  wire [3:0] rx_data,
    input  wire       rx_frame,
    input  wire       req_take
);

    reg        host_clk;
    reg        core_clk;
    reg  [7:0] host_steps;
    reg  [7:0] core_steps;
    reg        started = 1'b0;

    wire       req_valid;
    wire       releasing;
    wire       break_active;

    // Clocks
    // Each half period of either clock lasts MIN to MAX solver steps and may
    // change from one half period to the next, so the solver explores every
    // phase and drift of the two asynchronous clocks within those bounds.
    always @($global_clock) begin
        started <= 1'b1;
        if (host_toggle) begin
            host_clk <= !host_clk;
            host_steps <= 8'd1;
        end else begin
            host_steps <= host_steps + 8'd1;
        end
        if (core_toggle) begin
            core_clk <= !core_clk;
            core_steps <= 8'd1;
        end else begin
            core_steps <= core_steps + 8'd1;
        end
    end

    always @(*) begin
        assume (host_steps >= 8'd1 && host_steps <= HOST_HALF_MAX);
        assume (core_steps >= 8'd1 && core_steps <= CORE_HALF_MAX);
        if (host_steps < HOST_HALF_MIN) assume (!host_toggle);
        if (host_steps == HOST_HALF_MAX) assume (host_toggle);
        if (core_steps < CORE_HALF_MIN) assume (!core_toggle);
        if (core_steps == CORE_HALF_MAX) assume (core_toggle);
    end

    // Pins
    // rst_n starts asserted and is free afterwards. A request is taken only
    // while one is shown, as the register block does.
    always @(*) begin
        if (!started) assume (!rst_n);
        assume (!req_take || req_valid);
    end

    evcat_host_rx_probe u_probe (
        .host_clk        (host_clk),
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .rx_data         (rx_data),
        .rx_frame        (rx_frame),
        .req_take        (req_take),
        .req_valid       (req_valid),
        .releasing       (releasing),
        .break_active    (break_active)
    );

    // No break during the release
    always @(*) begin
        assert (!(releasing && break_active));
    end

endmodule
