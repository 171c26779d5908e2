// Partition: one sensor lane, its time surface and event engines
module evcat_quad #(
    parameter ENGINES = 2
) (
    input  wire        lane_clk,
    input  wire [3:0]  lane_data,
    input  wire        lane_frame,
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out,
    input  wire        cfg_wr,
    input  wire        cfg_rd,
    input  wire [3:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    output wire [31:0] stat_rdata,
    output wire        evt_admit,
    output wire        evt_valid,
    output wire [5:0]  evt_x,
    output wire [5:0]  evt_y,
    output wire [14:0] evt_t,
    output wire        evt_pol,
    output wire        evt_corner,
    output wire [12:0] evt_flow_x,
    output wire [12:0] evt_flow_y
);

    // chains are stitched after placement
    assign scan_out = 10'd0;

    wire core_rst_n;

    evcat_reset_sync u_reset_sync (
        .clk      (core_clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // registers
    wire        lane_reset;
    wire [13:0] age_limit;
    wire [13:0] fresh_window;
    wire        surface_ready;
    wire        now_time_valid;
    wire [31:0] dropped_words;
    wire [31:0] gap_words;

    evcat_quad_registers u_registers (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .cfg_wr       (cfg_wr),
        .cfg_rd       (cfg_rd),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .stat_rdata   (stat_rdata),
        .lane_reset   (lane_reset),
        .age_limit    (age_limit),
        .fresh_window (fresh_window),
        .surface_ready(surface_ready),
        .time_known   (now_time_valid),
        .dropped_words(dropped_words),
        .gap_words    (gap_words)
    );

    // lane capture, FIFO and decoder
    wire        event_valid;
    wire [5:0]  event_x;
    wire [5:0]  event_y;
    wire [14:0] event_t;
    wire        event_pol;
    wire        event_take;
    wire [14:0] now_time;

    evcat_lane u_lane (
        .lane_clk      (lane_clk),
        .lane_data     (lane_data),
        .lane_frame    (lane_frame),
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .lane_reset    (lane_reset),
        .event_valid   (event_valid),
        .event_x       (event_x),
        .event_y       (event_y),
        .event_t       (event_t),
        .event_pol     (event_pol),
        .event_take    (event_take),
        .now_time      (now_time),
        .now_time_valid(now_time_valid),
        .dropped_words (dropped_words),
        .gap_words     (gap_words)
    );

    // surface and engines
    evcat_quad_surface #(
        .ENGINES(ENGINES)
    ) u_surface (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .lane_reset    (lane_reset),
        .age_limit     (age_limit),
        .fresh_window  (fresh_window),
        .event_valid   (event_valid),
        .event_x       (event_x),
        .event_y       (event_y),
        .event_t       (event_t),
        .event_pol     (event_pol),
        .event_take    (event_take),
        .now_time      (now_time),
        .now_time_valid(now_time_valid),
        .surface_ready (surface_ready),
        .evt_admit     (evt_admit),
        .evt_valid     (evt_valid),
        .evt_x         (evt_x),
        .evt_y         (evt_y),
        .evt_t         (evt_t),
        .evt_pol       (evt_pol),
        .evt_corner    (evt_corner),
        .evt_flow_x    (evt_flow_x),
        .evt_flow_y    (evt_flow_y)
    );

endmodule
