// Proof harness of the repeated cycle-1 reads: the surface pipeline beside a copy whose plan runs in every read cycle
module evcat_plan_repeat_formal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lane_reset,
    input  wire [13:0] age_limit,
    input  wire [13:0] fresh_window,
    input  wire        event_valid,
    input  wire [5:0]  event_x,
    input  wire [5:0]  event_y,
    input  wire [14:0] event_t,
    input  wire        event_pol,
    input  wire [14:0] now_time,
    input  wire        now_time_valid,
    output wire [3:0]  words_alike,
    output wire [1:0]  patch_alike,
    output wire [7:0]  surface_held,
    output wire [7:0]  copy_held,
    output wire        schedules_alike,
    output wire [1:0]  engines_alike
);

    // Both pipelines on the same inputs
    evcat_quad_surface u_surface (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .lane_reset    (lane_reset),
        .age_limit     (age_limit),
        .fresh_window  (fresh_window),
        .event_valid   (event_valid),
        .event_x       (event_x),
        .event_y       (event_y),
        .event_t       (event_t),
        .event_pol     (event_pol),
        .event_take    (),
        .now_time      (now_time),
        .now_time_valid(now_time_valid),
        .surface_ready (),
        .evt_admit     (),
        .evt_valid     (),
        .evt_x         (),
        .evt_y         (),
        .evt_t         (),
        .evt_pol       (),
        .evt_corner    (),
        .evt_flow_x    (),
        .evt_flow_y    ()
    );

    evcat_quad_surface_every u_copy (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .lane_reset    (lane_reset),
        .age_limit     (age_limit),
        .fresh_window  (fresh_window),
        .event_valid   (event_valid),
        .event_x       (event_x),
        .event_y       (event_y),
        .event_t       (event_t),
        .event_pol     (event_pol),
        .event_take    (),
        .now_time      (now_time),
        .now_time_valid(now_time_valid),
        .surface_ready (),
        .evt_admit     (),
        .evt_valid     (),
        .evt_x         (),
        .evt_y         (),
        .evt_t         (),
        .evt_pol       (),
        .evt_corner    (),
        .evt_flow_x    (),
        .evt_flow_y    ()
    );

    // Surface words
    // The macros' read data is free, but a word that both pipelines read
    // at one address in one cycle must come back equal on both. The
    // scrubbers are the only writers that the two can order differently,
    // and their restamps are left out of this proof.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            reg same_read;

            always @(posedge clk) begin
                same_read <= u_surface.g_bank[b].u_bank.enable & ~u_surface.g_bank[b].u_bank.write
                           & u_copy.g_bank[b].u_bank.enable & ~u_copy.g_bank[b].u_bank.write
                           & (u_surface.g_bank[b].u_bank.addr == u_copy.g_bank[b].u_bank.addr);
            end

            assign words_alike[b] = !same_read
                                  | (u_surface.g_bank[b].u_bank.rdata == u_copy.g_bank[b].u_bank.rdata);
        end
    endgenerate

    // Patch registers
    // They have no reset and start equal in both, which the check assumes.
    // A change would show in any later cycle, and the corner test and plane
    // fit read them from phase 11 on, when every pixel of the event has been
    // loaded.
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_engine
            wire [4:0] phase;

            assign phase = u_surface.g_engine[e].u_engine.phase;
            assign patch_alike[e] = (u_surface.g_engine[e].u_engine.patch_fresh == u_copy.g_engine[e].u_engine.patch_fresh)
                                  & (u_surface.g_engine[e].u_engine.patch_age == u_copy.g_engine[e].u_engine.patch_age);

            // An engine's event registers are loaded on admission and are
            // compared while it is busy, its forward only when it has one.
            assign engines_alike[e] = (phase == u_copy.g_engine[e].u_engine.phase)
                                    & ((phase == 5'd0)
                                     | ((u_surface.g_engine[e].u_engine.event_x == u_copy.g_engine[e].u_engine.event_x)
                                      & (u_surface.g_engine[e].u_engine.event_y == u_copy.g_engine[e].u_engine.event_y)
                                      & (u_surface.g_engine[e].u_engine.event_t == u_copy.g_engine[e].u_engine.event_t)
                                      & (u_surface.g_engine[e].u_engine.age_limit == u_copy.g_engine[e].u_engine.age_limit)
                                      & (u_surface.g_engine[e].u_engine.fresh_window == u_copy.g_engine[e].u_engine.fresh_window)
                                      & (u_surface.g_engine[e].u_engine.forward == u_copy.g_engine[e].u_engine.forward)
                                      & (!u_surface.g_engine[e].u_engine.forward
                                       | ((u_surface.g_engine[e].u_engine.forward_dx == u_copy.g_engine[e].u_engine.forward_dx)
                                        & (u_surface.g_engine[e].u_engine.forward_dy == u_copy.g_engine[e].u_engine.forward_dy)
                                        & (u_surface.g_engine[e].u_engine.forward_stamp == u_copy.g_engine[e].u_engine.forward_stamp)))));
        end
    endgenerate

    // Read plan invariants of each pipeline, against its own engines
    evcat_read_plan_formal #(
        .EVERY(0)
    ) u_surface_plan (
        .frame         (u_surface.u_scheduler.frame),
        .engine_phase  (u_surface.engine_phase),
        .engine_x      (u_surface.engine_x),
        .engine_y      (u_surface.engine_y),
        .own_frame     (u_surface.u_scheduler.frame),
        .turn          (u_surface.u_scheduler.turn),
        .input_valid   (u_surface.u_scheduler.input_valid),
        .input_x       (u_surface.u_scheduler.input_x),
        .input_y       (u_surface.u_scheduler.input_y),
        .first_read    (u_surface.u_scheduler.first_read),
        .read_phase    (u_surface.u_scheduler.read_phase),
        .read_x        (u_surface.u_scheduler.read_x),
        .read_y        (u_surface.u_scheduler.read_y),
        .plan_read     (u_surface.u_scheduler.plan_read),
        .held          (surface_held)
    );

    evcat_read_plan_formal #(
        .EVERY(1)
    ) u_copy_plan (
        .frame         (u_surface.u_scheduler.frame),
        .engine_phase  (u_copy.engine_phase),
        .engine_x      (u_copy.engine_x),
        .engine_y      (u_copy.engine_y),
        .own_frame     (u_copy.u_scheduler.frame),
        .turn          (u_copy.u_scheduler.turn),
        .input_valid   (u_copy.u_scheduler.input_valid),
        .input_x       (u_copy.u_scheduler.input_x),
        .input_y       (u_copy.u_scheduler.input_y),
        .first_read    (u_copy.u_scheduler.first_read),
        .read_phase    (u_copy.u_scheduler.read_phase),
        .read_x        (u_copy.u_scheduler.read_x),
        .read_y        (u_copy.u_scheduler.read_y),
        .plan_read     (u_copy.u_scheduler.plan_read),
        .held          (copy_held)
    );

    // Admission and reader state of both schedulers. Registers without a
    // reset are compared only while they hold an event.
    wire holding;
    wire hazard_held;

    assign holding = u_surface.u_scheduler.input_valid;
    assign hazard_held = u_surface.u_scheduler.admitted_last_frame;

    assign schedules_alike = (u_copy.u_scheduler.input_valid == holding)
                           & (u_copy.u_scheduler.surface == u_surface.u_scheduler.surface)
                           & (u_copy.u_scheduler.init_addr == u_surface.u_scheduler.init_addr)
                           & (u_copy.u_scheduler.turn == u_surface.u_scheduler.turn)
                           & (u_copy.u_scheduler.read_phase == u_surface.u_scheduler.read_phase)
                           & (u_copy.u_scheduler.read_x == u_surface.u_scheduler.read_x)
                           & (u_copy.u_scheduler.read_y == u_surface.u_scheduler.read_y)
                           & (u_copy.u_scheduler.admitted_last_frame == hazard_held)
                           & (!holding | ((u_copy.u_scheduler.input_x == u_surface.u_scheduler.input_x)
                                        & (u_copy.u_scheduler.input_y == u_surface.u_scheduler.input_y)
                                        & (u_copy.u_scheduler.input_t == u_surface.u_scheduler.input_t)
                                        & (u_copy.u_scheduler.first_read == u_surface.u_scheduler.first_read)
                                        & (u_copy.u_scheduler.first_addr == u_surface.u_scheduler.first_addr)))
                           & (!hazard_held | ((u_copy.u_scheduler.last_x == u_surface.u_scheduler.last_x)
                                            & (u_copy.u_scheduler.last_y == u_surface.u_scheduler.last_y)
                                            & (u_copy.u_scheduler.last_t == u_surface.u_scheduler.last_t)));

endmodule
