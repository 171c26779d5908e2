// Proof harness of the lane's read-side enable with both clocks stepped from the solver's clock
module evcat_lane_enable_formal #(
    parameter LANE_HALF_MIN = 3,
    parameter LANE_HALF_MAX = 4,
    parameter LANE_RESET_MIN = 32
) (
    input  wire       lane_toggle,
    input  wire       rst_n,
    input  wire       lane_reset_next,
    input  wire [3:0] lane_data,
    input  wire       lane_frame,
    input  wire       event_take
);

    reg       lane_clk;
    reg       core_clk;
    reg [7:0] lane_steps;
    reg       started = 1'b0;

    // Clocks
    // A step is 3.2 ns: core_clk toggles every step, and each half period
    // of lane_clk takes 3 or 4 steps, which covers every phase and drift of
    // 20 ns against 6.4 ns.
    always @($global_clock) begin
        started <= 1'b1;
        core_clk <= !core_clk;
        if (lane_toggle) begin
            lane_clk <= !lane_clk;
            lane_steps <= 8'd1;
        end else begin
            lane_steps <= lane_steps + 8'd1;
        end
    end

    always @(*) begin
        assume (lane_steps >= 8'd1 && lane_steps <= LANE_HALF_MAX);
        if (lane_steps < LANE_HALF_MIN) assume (!lane_toggle);
        if (lane_steps == LANE_HALF_MAX) assume (lane_toggle);
        if (!started) assume (!rst_n);
    end

    // Lane reset bit
    // It is a core register cleared by rst_n, as in the register block, and
    // once set it stays set for LANE_RESET_MIN core cycles.
    reg       lane_reset;
    reg [5:0] reset_cycles;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_reset <= 1'b0;
            reset_cycles <= 6'd0;
        end else begin
            lane_reset <= lane_reset_next;
            if (!lane_reset)
                reset_cycles <= 6'd0;
            else if (reset_cycles != 6'd63)
                reset_cycles <= reset_cycles + 6'd1;
        end
    end

    always @(*) begin
        if (lane_reset && reset_cycles < LANE_RESET_MIN - 1)
            assume (lane_reset_next);
    end

    // Lane
    wire core_up;
    wire clear;
    wire side_up;
    wire seen_down;
    wire enabled;

    evcat_lane_probe u_probe (
        .lane_clk   (lane_clk),
        .lane_data  (lane_data),
        .lane_frame (lane_frame),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .lane_reset (lane_reset),
        .event_take (event_take),
        .core_up    (core_up),
        .clear      (clear),
        .side_up    (side_up),
        .seen_down  (seen_down),
        .enabled    (enabled)
    );

    // The read side never sees the lane side up, out of a lane reset,
    // before it has seen that side down.
    always @(*) begin
        assert (!(core_up && !clear && side_up && !seen_down));
    end

    // A whole lane reset can end and the read side come up again, so the
    // assumptions leave the case that matters open.
    reg clear_before = 1'b0;
    reg reset_done = 1'b0;

    always @($global_clock) begin
        clear_before <= clear;
        if (clear_before && !clear && core_up)
            reset_done <= 1'b1;
    end

    always @(*) begin
        cover (reset_done && enabled);
    end

endmodule
