// Corner test and plane fit of one event engine
//
// The first stage reduces every pixel that a test reads to a few bits: fresh
// and in-quadrant flags for the 36 circle pixels, and the age, or 0 where the
// pixel is clipped or stale, for the 24 pixels around the centre. The second
// stage applies the arc rule to both circles and adds up the positive and the
// negative plane terms, the third takes their difference and saturates it.
// Every stage registers on every clock, so the result appears exactly six
// cycles after start and is held in the outputs until the next one. The
// event's time and thresholds are taken in the cycle before start (the engine
// holds them from admission), so that their bounds are registered ahead.
module evcat_event_math (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              start,
    input  wire [81*15-1:0]  patch_time,
    input  wire [80:0]       patch_inside,
    input  wire [14:0]       event_t,
    input  wire [13:0]       age_limit,
    input  wire [13:0]       fresh_window,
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
    reg [5:1] stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 5'd0;
        end else begin
            stage_valid <= {stage_valid[4:1], start};
        end
    end

    // stage 0, threshold bounds of the event
    // The fresh bound belongs to the smaller of the fresh window and the age
    // limit, so one test covers both.
    wire [15:0] limit_bound;
    wire [15:0] window_bound;
    wire [15:0] fresh_bound;

    assign limit_bound = {1'b0, event_t} - {2'b00, age_limit};
    assign window_bound = {1'b0, event_t} - {2'b00, fresh_window};
    assign fresh_bound = (fresh_window < age_limit) ? window_bound : limit_bound;

    // stage 0, copies of the time and bound
    // Each group of seven to ten pixels gets its own registered copy, because
    // one copy for all 60 tests needs a buffer tree of over a nanosecond.
    // Synthesis keeps every register as written, so the copies stay apart.
    localparam CIRCLE_GROUPS = 4;
    localparam PLANE_GROUPS = 3;

    reg [14:0] circle_time [0:CIRCLE_GROUPS-1];
    reg [15:0] circle_bound [0:CIRCLE_GROUPS-1];
    reg [14:0] plane_time [0:PLANE_GROUPS-1];
    reg [15:0] plane_bound [0:PLANE_GROUPS-1];
    integer group;

    always @(posedge clk) begin
        for (group = 0; group < CIRCLE_GROUPS; group = group + 1) begin
            circle_time[group] <= event_t;
            circle_bound[group] <= fresh_bound;
        end
        for (group = 0; group < PLANE_GROUPS; group = group + 1) begin
            plane_time[group] <= event_t;
            plane_bound[group] <= limit_bound;
        end
    end

    // stage 1, circle pixels
    wire [15:0] fresh3_next;
    wire [19:0] fresh4_next;
    reg  [15:0] fresh3;
    reg  [19:0] fresh4;
    reg  [15:0] in_quadrant3;
    reg  [19:0] in_quadrant4;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : ring3
            evcat_pixel_age u_age (
                .event_t      (circle_time[k / 8]),
                .pixel_t      (patch_time[15*circle3(k) +: 15]),
                .in_quadrant  (patch_inside[circle3(k)]),
                .bound        (circle_bound[k / 8]),
                .below        (fresh3_next[k]),
                .age          ()
            );

            always @(posedge clk) begin
                in_quadrant3[k] <= patch_inside[circle3(k)];
            end
        end

        for (k = 0; k < 20; k = k + 1) begin : ring4
            evcat_pixel_age u_age (
                .event_t      (circle_time[2 + k / 10]),
                .pixel_t      (patch_time[15*circle4(k) +: 15]),
                .in_quadrant  (patch_inside[circle4(k)]),
                .bound        (circle_bound[2 + k / 10]),
                .below        (fresh4_next[k]),
                .age          ()
            );

            always @(posedge clk) begin
                in_quadrant4[k] <= patch_inside[circle4(k)];
            end
        end
    endgenerate

    always @(posedge clk) begin
        fresh3 <= fresh3_next;
        fresh4 <= fresh4_next;
    end

    // stage 1, plane pixels at plane_age[14*(5*(dy+2) + dx+2)]
    wire [25*14-1:0] plane_age_next;
    reg  [25*14-1:0] plane_age;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 5; row = row + 1) begin : plane_row
            for (column = 0; column < 5; column = column + 1) begin : plane_column
                if (row == 2 && column == 2) begin : centre
                    assign plane_age_next[14*12 +: 14] = 14'd0;
                end else begin : around
                    wire        usable;
                    wire [13:0] age;

                    evcat_pixel_age u_age (
                        .event_t      (plane_time[(5*row+column) / 9]),
                        .pixel_t      (patch_time[15*pixel(column-2, row-2) +: 15]),
                        .in_quadrant  (patch_inside[pixel(column-2, row-2)]),
                        .bound        (plane_bound[(5*row+column) / 9]),
                        .below        (usable),
                        .age          (age)
                    );

                    assign plane_age_next[14*(5*row+column) +: 14] = usable ? age : 14'd0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        plane_age <= plane_age_next;
    end

    // stage 2, arc rule
    wire pass3;
    wire pass4;
    reg  [5:2] corner_stage;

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
        corner_stage <= {corner_stage[4:2], pass3 & pass4};
    end

    // stages 2 to 5, plane sums by column (x) and by row (y)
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
            assign column_plus_near[14*line +: 14] = plane_age[14*(line*5+3) +: 14];
            assign column_plus_far[14*line +: 14] = plane_age[14*(line*5+4) +: 14];
            assign column_minus_near[14*line +: 14] = plane_age[14*(line*5+1) +: 14];
            assign column_minus_far[14*line +: 14] = plane_age[14*(line*5) +: 14];
            assign row_plus_near[14*line +: 14] = plane_age[14*(3*5+line) +: 14];
            assign row_plus_far[14*line +: 14] = plane_age[14*(4*5+line) +: 14];
            assign row_minus_near[14*line +: 14] = plane_age[14*(1*5+line) +: 14];
            assign row_minus_far[14*line +: 14] = plane_age[14*line +: 14];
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

    // stage 6, results held until the next event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            corner <= 1'b0;
            flow_x <= 13'sd0;
            flow_y <= 13'sd0;
        end else begin
            done <= stage_valid[5];
            if (stage_valid[5]) begin
                corner <= corner_stage[5];
                flow_x <= plane_x;
                flow_y <= plane_y;
            end
        end
    end

endmodule
