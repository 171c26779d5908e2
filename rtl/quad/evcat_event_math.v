// Corner test and plane fit of one event engine
//
// The patch arrives reduced and indexed by 9 * (dy + 4) + dx + 4: a fresh
// flag on both circles and a 14-bit age on the 5 x 5 less its centre, each
// already 0 where the pixel is clipped or stale, and the in-quadrant flags
// for the arc rule, all read in the cycle that start is high. The first stage
// applies the arc rule and adds up the positive and the negative plane terms,
// the second takes their difference and saturates it. done is high exactly
// five cycles after start, and the results are held until the next one.
module evcat_event_math (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              start,
    input  wire [80:0]       patch_fresh,
    input  wire [81*14-1:0]  patch_age,
    input  wire [80:0]       patch_inside,
    output reg               done,
    output reg               corner,
    output reg signed [12:0] flow_x,
    output reg signed [12:0] flow_y
);

    // patch index of offset (dx, dy)
    function integer pixel;
        input integer dx;
        input integer dy;
        begin
            pixel = (dy + 4) * 9 + dx + 4;
        end
    endfunction

    // radius 3 circle, clockwise from the top
    function integer circle3;
        input integer k;
        begin
            case (k)
                0:       circle3 = pixel(0, -3);
                1:       circle3 = pixel(1, -3);
                2:       circle3 = pixel(2, -2);
                3:       circle3 = pixel(3, -1);
                4:       circle3 = pixel(3, 0);
                5:       circle3 = pixel(3, 1);
                6:       circle3 = pixel(2, 2);
                7:       circle3 = pixel(1, 3);
                8:       circle3 = pixel(0, 3);
                9:       circle3 = pixel(-1, 3);
                10:      circle3 = pixel(-2, 2);
                11:      circle3 = pixel(-3, 1);
                12:      circle3 = pixel(-3, 0);
                13:      circle3 = pixel(-3, -1);
                14:      circle3 = pixel(-2, -2);
                default: circle3 = pixel(-1, -3);
            endcase
        end
    endfunction

    // radius 4 circle, clockwise from the top
    function integer circle4;
        input integer k;
        begin
            case (k)
                0:       circle4 = pixel(0, -4);
                1:       circle4 = pixel(1, -4);
                2:       circle4 = pixel(2, -3);
                3:       circle4 = pixel(3, -2);
                4:       circle4 = pixel(4, -1);
                5:       circle4 = pixel(4, 0);
                6:       circle4 = pixel(4, 1);
                7:       circle4 = pixel(3, 2);
                8:       circle4 = pixel(2, 3);
                9:       circle4 = pixel(1, 4);
                10:      circle4 = pixel(0, 4);
                11:      circle4 = pixel(-1, 4);
                12:      circle4 = pixel(-2, 3);
                13:      circle4 = pixel(-3, 2);
                14:      circle4 = pixel(-4, 1);
                15:      circle4 = pixel(-4, 0);
                16:      circle4 = pixel(-4, -1);
                17:      circle4 = pixel(-3, -2);
                18:      circle4 = pixel(-2, -3);
                default: circle4 = pixel(-1, -4);
            endcase
        end
    endfunction

    // valid along the pipeline
    reg [4:1] stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[3:1], start};
        end
    end

    // circle pixels clockwise from the top
    wire [15:0] fresh3;
    wire [19:0] fresh4;
    wire [15:0] in_quadrant3;
    wire [19:0] in_quadrant4;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : ring3
            assign fresh3[k] = patch_fresh[circle3(k)];
            assign in_quadrant3[k] = patch_inside[circle3(k)];
        end

        for (k = 0; k < 20; k = k + 1) begin : ring4
            assign fresh4[k] = patch_fresh[circle4(k)];
            assign in_quadrant4[k] = patch_inside[circle4(k)];
        end
    endgenerate

    // stage 1, arc rule
    wire pass3;
    wire pass4;
    reg  [4:1] corner_stage;

    evcat_arc_test #(
        .SIZE       (16),
        .MIN_LENGTH (3),
        .MAX_LENGTH (6)
    ) u_arc3 (
        .fresh       (fresh3),
        .in_quadrant (in_quadrant3),
        .pass        (pass3)
    );

    evcat_arc_test #(
        .SIZE       (20),
        .MIN_LENGTH (4),
        .MAX_LENGTH (8)
    ) u_arc4 (
        .fresh       (fresh4),
        .in_quadrant (in_quadrant4),
        .pass        (pass4)
    );

    always @(posedge clk) begin
        corner_stage <= {corner_stage[3:1], pass3 & pass4};
    end

    // stages 1 to 4, plane sums by column (x) and by row (y)
    wire [5*14-1:0] column_plus_near;
    wire [5*14-1:0] column_plus_far;
    wire [5*14-1:0] column_minus_near;
    wire [5*14-1:0] column_minus_far;
    wire [5*14-1:0] row_plus_near;
    wire [5*14-1:0] row_plus_far;
    wire [5*14-1:0] row_minus_near;
    wire [5*14-1:0] row_minus_far;
    wire signed [12:0] plane_x;
    wire signed [12:0] plane_y;

    genvar line;
    generate
        for (line = 0; line < 5; line = line + 1) begin : plane_line
            assign column_plus_near[14*line +: 14] = patch_age[14*pixel(1, line-2) +: 14];
            assign column_plus_far[14*line +: 14] = patch_age[14*pixel(2, line-2) +: 14];
            assign column_minus_near[14*line +: 14] = patch_age[14*pixel(-1, line-2) +: 14];
            assign column_minus_far[14*line +: 14] = patch_age[14*pixel(-2, line-2) +: 14];
            assign row_plus_near[14*line +: 14] = patch_age[14*pixel(line-2, 1) +: 14];
            assign row_plus_far[14*line +: 14] = patch_age[14*pixel(line-2, 2) +: 14];
            assign row_minus_near[14*line +: 14] = patch_age[14*pixel(line-2, -1) +: 14];
            assign row_minus_far[14*line +: 14] = patch_age[14*pixel(line-2, -2) +: 14];
        end
    endgenerate

    evcat_plane_sum u_sum_x (
        .clk         (clk),
        .plus_near   (column_plus_near),
        .plus_far    (column_plus_far),
        .minus_near  (column_minus_near),
        .minus_far   (column_minus_far),
        .flow        (plane_x)
    );

    evcat_plane_sum u_sum_y (
        .clk         (clk),
        .plus_near   (row_plus_near),
        .plus_far    (row_plus_far),
        .minus_near  (row_minus_near),
        .minus_far   (row_minus_far),
        .flow        (plane_y)
    );

    // stage 5, results held until the next event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            corner <= 1'b0;
            flow_x <= 13'sd0;
            flow_y <= 13'sd0;
        end else begin
            done <= stage_valid[4];
            if (stage_valid[4]) begin
                corner <= corner_stage[4];
                flow_x <= plane_x;
                flow_y <= plane_y;
            end
        end
    end

endmodule
