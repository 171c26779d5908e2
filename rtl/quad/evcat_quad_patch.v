// Patch registers of one engine, holding each pixel as the tests read it
//
// The registered class bus arrives with its lanes turned so that pixel dx
// always sits in lane dx mod 4, and one reduction unit per lane turns each
// timestamp into a fresh flag and an age against this event's bounds. A
// circle pixel keeps the flag, a 5 x 5 pixel the age, and a pixel on both
// keeps both, loaded in phases 4 to 10 from one of two words picked by the
// column phase x mod 4. In phase 10 the hazard forward overwrites the one
// pixel of the previous event through a reduction unit of its own.
module evcat_quad_patch (
    input  wire             clk,
    input  wire [4:0]       phase,
    input  wire [1:0]       column_phase,
    input  wire [14:0]      event_t,
    input  wire [13:0]      age_limit,
    input  wire [13:0]      fresh_window,
    input  wire [80:0]      patch_inside,
    input  wire [4*60-1:0]  class_stamp,
    input  wire             forward,
    input  wire [3:0]       forward_dx,
    input  wire [3:0]       forward_dy,
    input  wire [14:0]      forward_stamp,
    output wire [80:0]      patch_fresh,
    output wire [81*14-1:0] patch_age
);

    // offset on the radius 3 or radius 4 circle
    function on_circle;
        input integer dx;
        input integer dy;
        integer near;
        integer far;
        begin
            near = (dx < 0) ? -dx : dx;
            far = (dy < 0) ? -dy : dy;
            if (near > far) begin
                near = far;
                far = (dx < 0) ? -dx : dx;
            end
            on_circle = (far == 3 && near <= 1) || (far == 2 && near == 2)
                     || (far == 4 && near <= 1) || (far == 3 && near == 2);
        end
    endfunction

    // offset in the 5 x 5 of the plane fit, centre left out
    function in_plane;
        input integer dx;
        input integer dy;
        begin
            in_plane = (dx >= -2 && dx <= 2 && dy >= -2 && dy <= 2 && (dx != 0 || dy != 0));
        end
    endfunction

    // Frame cycle of the read of word dw in row dy: each class reads its rows
    // top to bottom, one per cycle from cycle 1.
    function integer read_cycle;
        input integer dy;
        input integer dw;
        integer k;
        integer row;
        begin
            k = (dy + dw) & 3;
            read_cycle = 1;
            for (row = -4; row < dy; row = row + 1) begin
                if (((k - row) & 3) != 2)
                    read_cycle = read_cycle + 1;
            end
        end
    endfunction

    // Class and load cycle of word dw in row dy: registered at the bank pins
    // two cycles after the read, on the class bus one cycle later
    function [6:0] source;
        input integer dy;
        input integer dw;
        integer k;
        integer cycle;
        begin
            k = (dy + dw) & 3;
            cycle = read_cycle(dy, dw) + 3;
            source = {k[1:0], cycle[4:0]};
        end
    endfunction

    // event bounds
    // The fresh bound belongs to the smaller of the fresh window and the age
    // limit, so one test covers both. The inputs hold from admission and the
    // bounds are first read in phase 4. Each half of the reduction units has
    // its own copy, because one copy for all of them needs a buffer tree of
    // over half a nanosecond ahead of their carry chains.
    localparam COPIES = 2;

    wire [15:0] limit_bound_next;
    wire [15:0] window_bound_next;
    wire [15:0] fresh_bound_next;
    reg  [14:0] event_time [0:COPIES-1];
    reg  [15:0] fresh_bound [0:COPIES-1];
    reg  [15:0] limit_bound [0:COPIES-1];
    integer copy;

    assign limit_bound_next = {1'b0, event_t} - {2'b00, age_limit};
    assign window_bound_next = {1'b0, event_t} - {2'b00, fresh_window};
    assign fresh_bound_next = (fresh_window < age_limit) ? window_bound_next : limit_bound_next;

    always @(posedge clk) begin
        for (copy = 0; copy < COPIES; copy = copy + 1) begin
            event_time[copy] <= event_t;
            fresh_bound[copy] <= fresh_bound_next;
            limit_bound[copy] <= limit_bound_next;
        end
    end

    // reduction units, one per bus lane
    wire [15:0]      lane_fresh;
    wire [16*14-1:0] lane_age;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            evcat_pixel_age u_reduce (
                .event_t    (event_time[lane * COPIES / 16]),
                .fresh_bound(fresh_bound[lane * COPIES / 16]),
                .limit_bound(limit_bound[lane * COPIES / 16]),
                .pixel_t    (class_stamp[15*lane +: 15]),
                .fresh      (lane_fresh[lane]),
                .age        (lane_age[14*lane +: 14])
            );
        end
    endgenerate

    // forwarded pixel
    // The previous event lies in this quadrant, so its pixel is never clipped.
    wire        forward_fresh;
    wire [13:0] forward_age;

    evcat_pixel_age u_forward (
        .event_t    (event_time[0]),
        .fresh_bound(fresh_bound[0]),
        .limit_bound(limit_bound[0]),
        .pixel_t    (forward_stamp),
        .fresh      (forward_fresh),
        .age        (forward_age)
    );

    // pixels
    genvar row;
    genvar column;
    generate
        for (row = 0; row < 9; row = row + 1) begin : g_row
            for (column = 0; column < 9; column = column + 1) begin : g_column
                localparam integer DX = column - 4;
                localparam integer DY = row - 4;
                localparam integer INDEX = 9 * row + column;
                localparam CIRCLE = on_circle(DX, DY);
                localparam PLANE = in_plane(DX, DY);

                if (CIRCLE || PLANE) begin : g_pixel
                    // The word left of x holds dx at low phases, the next
                    // word from phase 4 - (dx mod 4) on.
                    localparam integer LANE = (DX + 4) % 4;
                    localparam integer WORD = (DX + 4) / 4 - 1;
                    localparam [6:0] LOW = source(DY, WORD);
                    localparam [6:0] HIGH = source(DY, WORD + 1);
                    localparam [2:0] FIRST_HIGH = 4 - LANE;
                    localparam integer LOW_LANE = 4 * LOW[6:5] + LANE;
                    localparam integer HIGH_LANE = 4 * HIGH[6:5] + LANE;
                    localparam [3:0] OFFSET_X = DX;
                    localparam [3:0] OFFSET_Y = DY;

                    // One-hot selects, all known early in the cycle, so
                    // that a reduced value passes one AND-OR to the register.
                    wire high;
                    wire in_quadrant;
                    wire hit;
                    wire take_high;
                    wire take_low;
                    wire keep;

                    assign high = ({1'b0, column_phase} >= FIRST_HIGH);
                    assign in_quadrant = patch_inside[INDEX];
                    assign hit = forward & (phase == 5'd10) & (forward_dx == OFFSET_X) & (forward_dy == OFFSET_Y);
                    assign take_high = ~hit & high & (phase == HIGH[4:0]);
                    assign take_low = ~hit & ~high & (phase == LOW[4:0]);
                    assign keep = ~hit & ~take_high & ~take_low;

                    // A clipped word arrives as zero, which would reduce to
                    // a valid age, so the pixel's own position clears it.
                    if (CIRCLE) begin : g_fresh
                        reg fresh;

                        always @(posedge clk) begin
                            fresh <= (hit & forward_fresh)
                                   | (take_high & in_quadrant & lane_fresh[HIGH_LANE])
                                   | (take_low & in_quadrant & lane_fresh[LOW_LANE])
                                   | (keep & fresh);
                        end

                        assign patch_fresh[INDEX] = fresh;
                    end else begin : g_no_fresh
                        assign patch_fresh[INDEX] = 1'b0;
                    end

                    if (PLANE) begin : g_age
                        reg [13:0] age;

                        always @(posedge clk) begin
                            age <= ({14{hit}} & forward_age)
                                 | ({14{take_high & in_quadrant}} & lane_age[14*HIGH_LANE +: 14])
                                 | ({14{take_low & in_quadrant}} & lane_age[14*LOW_LANE +: 14])
                                 | ({14{keep}} & age);
                        end

                        assign patch_age[14*INDEX +: 14] = age;
                    end else begin : g_no_age
                        assign patch_age[14*INDEX +: 14] = 14'd0;
                    end
                end else begin : g_unused
                    assign patch_fresh[INDEX] = 1'b0;
                    assign patch_age[14*INDEX +: 14] = 14'd0;
                end
            end
        end
    endgenerate

endmodule
