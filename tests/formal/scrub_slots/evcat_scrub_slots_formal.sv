// Proof harness of the bank scheduler's free slots, with two engines counting their phases
module evcat_scrub_slots_formal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lane_reset,
    input  wire [13:0] age_limit,
    input  wire        event_valid,
    input  wire [5:0]  event_x,
    input  wire [5:0]  event_y,
    input  wire [14:0] event_t,
    input  wire        event_pol,
    input  wire [14:0] now_time,
    input  wire        now_time_valid,
    input  wire [255:0] bank_data,
    input  wire [3:0]  bank_data_valid,
    input  wire [3:0]  bank_data_event,
    output wire [3:0]  schedule_dry,
    output wire [3:0]  copy_dry,
    output wire [3:0]  copy_differs,
    output wire [7:0]  schedule_held,
    output wire [7:0]  copy_held,
    output wire        copy_admits_alike
);

    localparam ENGINES = 2;

    // Scheduler
    wire                 event_take;
    wire                 admit;
    wire [ENGINES-1:0]   admit_engine;
    wire [5:0]           input_x;
    wire [5:0]           input_y;
    wire [14:0]          input_t;
    wire                 input_pol;
    wire                 hazard_hit;
    wire [3:0]           hazard_dx;
    wire [3:0]           hazard_dy;
    wire [14:0]          hazard_t;
    wire                 surface_ready;
    wire [ENGINES*5-1:0] engine_phase;
    wire [ENGINES*6-1:0] engine_x;
    wire [ENGINES*6-1:0] engine_y;
    wire [ENGINES*15-1:0] engine_t;
    wire [ENGINES-1:0]   engine_pol;
    wire [3:0]           bank_enable;
    wire [3:0]           bank_write;
    wire [3:0]           bank_event;
    wire [4*8-1:0]       bank_addr;
    wire [4*15-1:0]      bank_stamp;
    wire [3:0]           bank_polarity;
    wire [4*4-1:0]       bank_lanes;
    wire [3:0]           bank_polarity_enable;
    wire [4*60-1:0]      class_stamp;

    evcat_quad_scheduler u_scheduler (
        .clk                  (clk),
        .rst_n                (rst_n),
        .lane_reset           (lane_reset),
        .age_limit            (age_limit),
        .event_valid          (event_valid),
        .event_x              (event_x),
        .event_y              (event_y),
        .event_t              (event_t),
        .event_pol            (event_pol),
        .event_take           (event_take),
        .now_time             (now_time),
        .now_time_valid       (now_time_valid),
        .admit                (admit),
        .admit_engine         (admit_engine),
        .input_x              (input_x),
        .input_y              (input_y),
        .input_t              (input_t),
        .input_pol            (input_pol),
        .hazard_hit           (hazard_hit),
        .hazard_dx            (hazard_dx),
        .hazard_dy            (hazard_dy),
        .hazard_t             (hazard_t),
        .surface_ready        (surface_ready),
        .engine_phase         (engine_phase),
        .engine_x             (engine_x),
        .engine_y             (engine_y),
        .engine_t             (engine_t),
        .engine_pol           (engine_pol),
        .bank_enable          (bank_enable),
        .bank_write           (bank_write),
        .bank_event           (bank_event),
        .bank_addr            (bank_addr),
        .bank_stamp           (bank_stamp),
        .bank_polarity        (bank_polarity),
        .bank_lanes           (bank_lanes),
        .bank_polarity_enable (bank_polarity_enable),
        .bank_data            (bank_data),
        .bank_data_valid      (bank_data_valid),
        .bank_data_event      (bank_data_event),
        .class_stamp          (class_stamp)
    );

    // The copy that plans reads in every read cycle, on the same inputs and
    // engines
    wire [3:0] copy_enable;
    wire [3:0] copy_event;
    wire [3:0] copy_polarity_enable;

    evcat_quad_scheduler_every u_copy (
        .clk                  (clk),
        .rst_n                (rst_n),
        .lane_reset           (lane_reset),
        .age_limit            (age_limit),
        .event_valid          (event_valid),
        .event_x              (event_x),
        .event_y              (event_y),
        .event_t              (event_t),
        .event_pol            (event_pol),
        .event_take           (),
        .now_time             (now_time),
        .now_time_valid       (now_time_valid),
        .admit                (),
        .admit_engine         (),
        .input_x              (),
        .input_y              (),
        .input_t              (),
        .input_pol            (),
        .hazard_hit           (),
        .hazard_dx            (),
        .hazard_dy            (),
        .hazard_t             (),
        .surface_ready        (),
        .engine_phase         (engine_phase),
        .engine_x             (engine_x),
        .engine_y             (engine_y),
        .engine_t             (engine_t),
        .engine_pol           (engine_pol),
        .bank_enable          (copy_enable),
        .bank_write           (),
        .bank_event           (copy_event),
        .bank_addr            (),
        .bank_stamp           (),
        .bank_polarity        (),
        .bank_lanes           (),
        .bank_polarity_enable (copy_polarity_enable),
        .bank_data            (bank_data),
        .bank_data_valid      (bank_data_valid),
        .bank_data_event      (bank_data_event),
        .class_stamp          ()
    );

    // Engines: the phase counter and event registers of each, as the
    // engine has them
    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : g_engine
            reg [4:0]  phase;
            reg [5:0]  x;
            reg [5:0]  y;
            reg [14:0] t;
            reg        pol;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    phase <= 5'd0;
                else if (admit_engine[e])
                    phase <= 5'd1;
                else if (phase == 5'd16)
                    phase <= 5'd0;
                else if (phase != 5'd0)
                    phase <= phase + 5'd1;
            end

            always @(posedge clk) begin
                if (admit_engine[e]) begin
                    x <= input_x;
                    y <= input_y;
                    t <= input_t;
                    pol <= input_pol;
                end
            end

            assign engine_phase[5*e +: 5] = phase;
            assign engine_x[6*e +: 6] = x;
            assign engine_y[6*e +: 6] = y;
            assign engine_t[15*e +: 15] = t;
            assign engine_pol[e] = pol;
        end
    endgenerate

    // Frames without a free slot, bank by bank
    // The frame counter runs from reset as the scheduler's does. A bank's
    // controls are registered at its pins, so the window of a frame's
    // decisions is one cycle ahead of its accesses. While the surface is
    // ready, the scrubber is offered every slot that neither a read nor a
    // write-back takes.
    reg [2:0] frame;
    reg       window_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 3'd0;
            window_open <= 1'b0;
        end else begin
            frame <= frame + 3'd1;
            if (frame == 3'd7)
                window_open <= 1'b1;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            evcat_scrub_slots_frame u_schedule_frames (
                .clk          (clk),
                .rst_n        (rst_n),
                .frame        (frame),
                .window_open  (window_open),
                .surface_ready(surface_ready),
                .lane_reset   (lane_reset),
                .taken        (bank_event[b] | bank_polarity_enable[b]),
                .dry          (schedule_dry[b])
            );

            evcat_scrub_slots_frame u_copy_frames (
                .clk          (clk),
                .rst_n        (rst_n),
                .frame        (frame),
                .window_open  (window_open),
                .surface_ready(surface_ready),
                .lane_reset   (lane_reset),
                .taken        (copy_event[b] | copy_polarity_enable[b]),
                .dry          (copy_dry[b])
            );

            assign copy_differs[b] = (copy_event[b] != bank_event[b]);
        end
    endgenerate

    // Read plan of each scheduler
    // These invariants tie the scheduler's registers to the engines, so
    // that k-induction closes within one frame instead of searching the
    // states that no reset reaches. The hierarchical references name
    // registers of the RTL and fail to elaborate if one is renamed.
    evcat_read_plan_formal #(
        .EVERY(0)
    ) u_schedule_plan (
        .frame         (frame),
        .engine_phase  (engine_phase),
        .engine_x      (engine_x),
        .engine_y      (engine_y),
        .own_frame     (u_scheduler.frame),
        .turn          (u_scheduler.turn),
        .input_valid   (u_scheduler.input_valid),
        .input_x       (u_scheduler.input_x),
        .input_y       (u_scheduler.input_y),
        .first_read    (u_scheduler.first_read),
        .read_phase    (u_scheduler.read_phase),
        .read_x        (u_scheduler.read_x),
        .read_y        (u_scheduler.read_y),
        .plan_read     (u_scheduler.plan_read),
        .held          (schedule_held)
    );

    evcat_read_plan_formal #(
        .EVERY(1)
    ) u_copy_plan (
        .frame         (frame),
        .engine_phase  (engine_phase),
        .engine_x      (engine_x),
        .engine_y      (engine_y),
        .own_frame     (u_copy.frame),
        .turn          (u_copy.turn),
        .input_valid   (u_copy.input_valid),
        .input_x       (u_copy.input_x),
        .input_y       (u_copy.input_y),
        .first_read    (u_copy.first_read),
        .read_phase    (u_copy.read_phase),
        .read_x        (u_copy.read_x),
        .read_y        (u_copy.read_y),
        .plan_read     (u_copy.plan_read),
        .held          (copy_held)
    );

    // The copy differs only in its plan enable, so its admission state is
    // the scheduler's. The input register has no reset and is compared
    // only while it holds an event.
    assign copy_admits_alike = (u_copy.input_valid == u_scheduler.input_valid)
                             & (!u_scheduler.input_valid | ((u_copy.input_x == u_scheduler.input_x)
                                                          & (u_copy.input_y == u_scheduler.input_y)
                                                          & (u_copy.first_read == u_scheduler.first_read)))
                             & (u_copy.surface == u_scheduler.surface)
                             & (u_copy.init_addr == u_scheduler.init_addr)
                             & (u_copy.turn == u_scheduler.turn)
                             & (u_copy.read_phase == u_scheduler.read_phase)
                             & (u_copy.read_x == u_scheduler.read_x)
                             & (u_copy.read_y == u_scheduler.read_y);

endmodule

// One bank's frames: set for good once a frame leaves no slot free
module evcat_scrub_slots_frame (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [2:0] frame,
    input  wire       window_open,
    input  wire       surface_ready,
    input  wire       lane_reset,
    input  wire       taken,
    output reg        dry
);

    wire free_now;
    reg  free_seen;

    assign free_now = !taken || !surface_ready || lane_reset || !window_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_seen <= 1'b0;
            dry <= 1'b0;
        end else if (frame == 3'd7) begin
            free_seen <= 1'b0;
            if (!free_seen && !free_now)
                dry <= 1'b1;
        end else begin
            free_seen <= free_seen | free_now;
        end
    end

endmodule
