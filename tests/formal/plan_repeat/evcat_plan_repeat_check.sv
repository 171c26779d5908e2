// Assumptions and assertions of the repeated-read proof, outside the harness so that the RTL's own assertions stay out
module evcat_plan_repeat_check #(
    parameter STEADY = 0
) (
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
    input  wire        now_time_valid
);

    wire [3:0] words_alike;
    wire [1:0] patch_alike;
    wire [7:0] surface_held;
    wire [7:0] copy_held;
    wire       schedules_alike;
    wire [1:0] engines_alike;

    evcat_plan_repeat_formal u_harness (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_reset     (lane_reset),
        .age_limit      (age_limit),
        .fresh_window   (fresh_window),
        .event_valid    (event_valid),
        .event_x        (event_x),
        .event_y        (event_y),
        .event_t        (event_t),
        .event_pol      (event_pol),
        .now_time       (now_time),
        .now_time_valid (now_time_valid),
        .words_alike    (words_alike),
        .patch_alike    (patch_alike),
        .surface_held   (surface_held),
        .copy_held      (copy_held),
        .schedules_alike(schedules_alike),
        .engines_alike  (engines_alike)
    );

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
            assume (patch_alike == 2'b11);
        end
        assume (words_alike == 4'hF);
    end

    // A trace that is to break the check needs no second reset, no lane
    // reset and no idle lane, so the task that looks for one takes them out
    // to find it sooner.
    always @(*) begin
        if (STEADY != 0 && started) begin
            assume (rst_n);
            assume (!lane_reset);
            assume (now_time_valid);
            assume (event_valid);
        end
    end

    // Every patch register is the same in both
    always @(*) begin
        if (started)
            assert (patch_alike == 2'b11);
    end

    // Invariants, left out by the task that looks for a trace
    always @(*) begin
        if (rst_n && STEADY == 0) begin
            assert (surface_held == 8'hFF);
            assert (copy_held == 8'hFF);
            assert (schedules_alike);
            assert (engines_alike == 2'b11);
        end
    end

endmodule
