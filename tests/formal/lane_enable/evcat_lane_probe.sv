// Lane with the read side's enable condition brought out for the proof
module evcat_lane_probe (
    input  wire       lane_clk,
    input  wire [3:0] lane_data,
    input  wire       lane_frame,
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       lane_reset,
    input  wire       event_take,
    output wire       core_up,
    output wire       clear,
    output wire       side_up,
    output wire       seen_down,
    output wire       enabled
);

    wire        event_valid;
    wire [5:0]  event_x;
    wire [5:0]  event_y;
    wire [14:0] event_t;
    wire        event_pol;
    wire [14:0] now_time;
    wire        now_time_valid;
    wire [31:0] dropped_words;
    wire [31:0] gap_words;

    evcat_lane dut (
        .lane_clk       (lane_clk),
        .lane_data      (lane_data),
        .lane_frame     (lane_frame),
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .lane_reset     (lane_reset),
        .event_valid    (event_valid),
        .event_x        (event_x),
        .event_y        (event_y),
        .event_t        (event_t),
        .event_pol      (event_pol),
        .event_take     (event_take),
        .now_time       (now_time),
        .now_time_valid (now_time_valid),
        .dropped_words  (dropped_words),
        .gap_words      (gap_words)
    );

    assign core_up = dut.core_rst_n;
    assign clear = dut.u_read.clear;
    assign side_up = dut.u_read.side_up;
    assign seen_down = dut.u_read.seen_down;
    assign enabled = dut.u_read.enabled;

endmodule
