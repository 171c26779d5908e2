// Surface pipeline: bank scheduler, four banks, the event engines and the result port
module evcat_quad_surface #(
    parameter ENGINES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        lane_reset,
    input  wire [13:0] age_limit,
    input  wire [13:0] fresh_window,
    input  wire        event_valid,
    input  wire [5:0]  event_x,
    input  wire [5:0]  event_y,
    input  wire [14:0] event_t,
    input  wire        event_pol,
    output wire        event_take,
    input  wire [14:0] now_time,
    input  wire        now_time_valid,
    output wire        surface_ready,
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

    wire                   admit;
    wire [ENGINES-1:0]     admit_engine;
    wire [5:0]             input_x;
    wire [5:0]             input_y;
    wire [14:0]            input_t;
    wire                   input_pol;
    wire                   hazard_hit;
    wire [3:0]             hazard_dx;
    wire [3:0]             hazard_dy;
    wire [14:0]            hazard_t;
    wire [ENGINES*5-1:0]   engine_phase;
    wire [ENGINES*6-1:0]   engine_x;
    wire [ENGINES*6-1:0]   engine_y;
    wire [ENGINES*15-1:0]  engine_t;
    wire [ENGINES-1:0]     engine_pol;
    wire [ENGINES-1:0]     result_valid;
    wire [ENGINES-1:0]     result_corner;
    wire [ENGINES*13-1:0]  result_flow_x;
    wire [ENGINES*13-1:0]  result_flow_y;
    wire [3:0]             bank_enable;
    wire [3:0]             bank_write;
    wire [3:0]             bank_event;
    wire [4*8-1:0]         bank_addr;
    wire [4*15-1:0]        bank_stamp;
    wire [3:0]             bank_polarity;
    wire [4*4-1:0]         bank_lanes;
    wire [3:0]             bank_polarity_enable;
    wire [4*64-1:0]        bank_data;
    wire [3:0]             bank_data_valid;
    wire [3:0]             bank_data_event;
    wire [4*60-1:0]        class_stamp;

    evcat_quad_scheduler #(
        .ENGINES(ENGINES)
    ) u_scheduler (
        .clk                 (clk),
        .rst_n               (rst_n),
        .lane_reset          (lane_reset),
        .age_limit           (age_limit),
        .event_valid         (event_valid),
        .event_x             (event_x),
        .event_y             (event_y),
        .event_t             (event_t),
        .event_pol           (event_pol),
        .event_take          (event_take),
        .now_time            (now_time),
        .now_time_valid      (now_time_valid),
        .admit               (admit),
        .admit_engine        (admit_engine),
        .input_x             (input_x),
        .input_y             (input_y),
        .input_t             (input_t),
        .input_pol           (input_pol),
        .hazard_hit          (hazard_hit),
        .hazard_dx           (hazard_dx),
        .hazard_dy           (hazard_dy),
        .hazard_t            (hazard_t),
        .surface_ready       (surface_ready),
        .engine_phase        (engine_phase),
        .engine_x            (engine_x),
        .engine_y            (engine_y),
        .engine_t            (engine_t),
        .engine_pol          (engine_pol),
        .bank_enable         (bank_enable),
        .bank_write          (bank_write),
        .bank_event          (bank_event),
        .bank_addr           (bank_addr),
        .bank_stamp          (bank_stamp),
        .bank_polarity       (bank_polarity),
        .bank_lanes          (bank_lanes),
        .bank_polarity_enable(bank_polarity_enable),
        .bank_data           (bank_data),
        .bank_data_valid     (bank_data_valid),
        .bank_data_event     (bank_data_event),
        .class_stamp         (class_stamp)
    );

    // banks
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bank
            evcat_quad_bank u_bank (
                .clk                 (clk),
                .rst_n               (rst_n),
                .next_enable         (bank_enable[g]),
                .next_write          (bank_write[g]),
                .next_event          (bank_event[g]),
                .next_addr           (bank_addr[8*g +: 8]),
                .next_stamp          (bank_stamp[15*g +: 15]),
                .next_polarity       (bank_polarity[g]),
                .next_lanes          (bank_lanes[4*g +: 4]),
                .next_polarity_enable(bank_polarity_enable[g]),
                .data                (bank_data[64*g +: 64]),
                .data_valid          (bank_data_valid[g]),
                .data_event          (bank_data_event[g])
            );
        end
    endgenerate

    // engines
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : g_engine
            evcat_quad_engine u_engine (
                .clk               (clk),
                .rst_n             (rst_n),
                .scan_en           (scan_en),
                .admit             (admit_engine[g]),
                .admit_x           (input_x),
                .admit_y           (input_y),
                .admit_t           (input_t),
                .admit_pol         (input_pol),
                .admit_age_limit   (age_limit),
                .admit_fresh_window(fresh_window),
                .hazard_hit        (hazard_hit),
                .hazard_dx         (hazard_dx),
                .hazard_dy         (hazard_dy),
                .hazard_t          (hazard_t),
                .class_stamp       (class_stamp),
                .phase             (engine_phase[5*g +: 5]),
                .event_x           (engine_x[6*g +: 6]),
                .event_y           (engine_y[6*g +: 6]),
                .event_t           (engine_t[15*g +: 15]),
                .event_pol         (engine_pol[g]),
                .result_valid      (result_valid[g]),
                .result_corner     (result_corner[g]),
                .result_flow_x     (result_flow_x[13*g +: 13]),
                .result_flow_y     (result_flow_y[13*g +: 13])
            );
        end
    endgenerate

    evcat_quad_result #(
        .ENGINES(ENGINES)
    ) u_result (
        .clk          (clk),
        .rst_n        (rst_n),
        .admit        (admit),
        .result_valid (result_valid),
        .result_x     (engine_x),
        .result_y     (engine_y),
        .result_t     (engine_t),
        .result_pol   (engine_pol),
        .result_corner(result_corner),
        .result_flow_x(result_flow_x),
        .result_flow_y(result_flow_y),
        .evt_admit    (evt_admit),
        .evt_valid    (evt_valid),
        .evt_x        (evt_x),
        .evt_y        (evt_y),
        .evt_t        (evt_t),
        .evt_pol      (evt_pol),
        .evt_corner   (evt_corner),
        .evt_flow_x   (evt_flow_x),
        .evt_flow_y   (evt_flow_y)
    );

endmodule
