// Event engine: one event from admission to its result, on its own gated clock
//
// The engine counts the cycles of its event from admission (phase 1 in the
// cycle after). Its patch registers take the reduced pixels from the
// registered class bus in phases 4 to 10, and the corner test and plane fit
// start in phase 11 and finish in phase 16, when the result and the
// write-back request leave. The clock runs only while an event is held.
module evcat_quad_engine (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               admit,
    input  wire [5:0]         admit_x,
    input  wire [5:0]         admit_y,
    input  wire [14:0]        admit_t,
    input  wire               admit_pol,
    input  wire [13:0]        admit_age_limit,
    input  wire [13:0]        admit_fresh_window,
    input  wire               hazard_hit,
    input  wire [3:0]         hazard_dx,
    input  wire [3:0]         hazard_dy,
    input  wire [14:0]        hazard_t,
    input  wire [4*60-1:0]    class_stamp,
    output reg  [4:0]         phase,
    output reg  [5:0]         event_x,
    output reg  [5:0]         event_y,
    output reg  [14:0]        event_t,
    output reg                event_pol,
    output wire               result_valid,
    output wire               result_corner,
    output wire signed [12:0] result_flow_x,
    output wire signed [12:0] result_flow_y
);

    wire engine_clk;
    wire busy;

    assign busy = (phase != 5'd0);

    evcat_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (admit | busy),
        .test_enable(scan_en),
        .gated_clk  (engine_clk)
    );

    // phase counter
    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 5'd0;
        else if (admit)
            phase <= 5'd1;
        else if (phase == 5'd16)
            phase <= 5'd0;
        else if (busy)
            phase <= phase + 5'd1;
    end

    // event registers
    reg [13:0] age_limit;
    reg [13:0] fresh_window;
    reg        forward;
    reg [3:0]  forward_dx;
    reg [3:0]  forward_dy;
    reg [14:0] forward_stamp;

    always @(posedge engine_clk) begin
        if (admit) begin
            event_x <= admit_x;
            event_y <= admit_y;
            event_t <= admit_t;
            event_pol <= admit_pol;
            age_limit <= admit_age_limit;
            fresh_window <= admit_fresh_window;
            forward <= hazard_hit;
            forward_dx <= hazard_dx;
            forward_dy <= hazard_dy;
            forward_stamp <= hazard_t;
        end
    end

    // quadrant clipping
    wire [80:0] patch_inside;
    wire [8:0]  column_inside;
    wire [8:0]  row_inside;

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_inside
            wire [6:0] column;
            wire [6:0] row;
            assign column = {1'b0, event_x} + i[6:0] - 7'd4;
            assign row = {1'b0, event_y} + i[6:0] - 7'd4;
            assign column_inside[i] = (column[6] == 1'b0);
            assign row_inside[i] = (row[6] == 1'b0);
        end
        for (i = 0; i < 81; i = i + 1) begin : g_pixel
            assign patch_inside[i] = column_inside[i % 9] & row_inside[i / 9];
        end
    endgenerate

    // patch
    wire [80:0]      patch_fresh;
    wire [81*14-1:0] patch_age;

    evcat_quad_patch u_patch (
        .clk          (engine_clk),
        .phase        (phase),
        .column_phase (event_x[1:0]),
        .event_t      (event_t),
        .age_limit    (age_limit),
        .fresh_window (fresh_window),
        .patch_inside (patch_inside),
        .class_stamp  (class_stamp),
        .forward      (forward),
        .forward_dx   (forward_dx),
        .forward_dy   (forward_dy),
        .forward_stamp(forward_stamp),
        .patch_fresh  (patch_fresh),
        .patch_age    (patch_age)
    );

    // corner test and plane fit
    wire done;

    evcat_event_math u_math (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .start       (phase == 5'd11),
        .patch_fresh (patch_fresh),
        .patch_age   (patch_age),
        .patch_inside(patch_inside),
        .done        (done),
        .corner      (result_corner),
        .flow_x      (result_flow_x),
        .flow_y      (result_flow_y)
    );

    assign result_valid = (phase == 5'd16);

    assert property (@(posedge clk) disable iff (!rst_n) done == result_valid)
        else $error("event math not done in cycle 16");

endmodule
