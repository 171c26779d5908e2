// Unit testbench of the reduction units and the event engine arithmetic against a behavioural model
`timescale 1ns / 1ps

// Reduction units and arithmetic joined as in an engine: every pixel is
// reduced against the event's bounds, cleared where it is clipped, and
// registered ahead of the arithmetic's start.
module evcat_event_math_reduced (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire [81*15-1:0]   patch_time,
    input  wire [80:0]        patch_inside,
    input  wire [14:0]        event_t,
    input  wire [13:0]        age_limit,
    input  wire [13:0]        fresh_window,
    output wire               done,
    output wire               corner,
    output wire signed [12:0] flow_x,
    output wire signed [12:0] flow_y
);

    // event bounds
    // A pixel is fresh below the smaller of the fresh window and the age
    // limit, so the fresh bound takes that one.
    logic [14:0] event_time;
    logic [15:0] fresh_bound;
    logic [15:0] limit_bound;

    always @(posedge clk) begin
        event_time <= event_t;
        limit_bound <= {1'b0, event_t} - {2'b00, age_limit};
        fresh_bound <= {1'b0, event_t} - {2'b00, (fresh_window < age_limit) ? fresh_window : age_limit};
    end

    // one reduction unit per pixel
    wire [80:0]        pixel_fresh;
    wire [81*14-1:0]   pixel_age;
    logic [80:0]       reduced_fresh;
    logic [81*14-1:0]  reduced_age;
    logic [80:0]       reduced_inside;
    logic              reduced_start;

    genvar i;
    generate
        for (i = 0; i < 81; i = i + 1) begin : g_pixel
            evcat_pixel_age u_reduce (
                .event_t    (event_time),
                .fresh_bound(fresh_bound),
                .limit_bound(limit_bound),
                .pixel_t    (patch_time[15*i +: 15]),
                .fresh      (pixel_fresh[i]),
                .age        (pixel_age[14*i +: 14])
            );

            always @(posedge clk) begin
                reduced_fresh[i] <= patch_inside[i] & pixel_fresh[i];
                reduced_age[14*i +: 14] <= patch_inside[i] ? pixel_age[14*i +: 14] : 14'd0;
                reduced_inside[i] <= patch_inside[i];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reduced_start <= 1'b0;
        else
            reduced_start <= start;
    end

    evcat_event_math u_math (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (reduced_start),
        .patch_fresh (reduced_fresh),
        .patch_age   (reduced_age),
        .patch_inside(reduced_inside),
        .done        (done),
        .corner      (corner),
        .flow_x      (flow_x),
        .flow_y      (flow_y)
    );

endmodule

module evcat_event_math_tb;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              start = 1'b0;
    logic [81*15-1:0]  patch_time = '0;
    logic [80:0]       patch_inside = '0;
    logic [14:0]       event_t = '0;
    logic [13:0]       age_limit = 14'd12000;
    logic [13:0]       fresh_window = 14'd1000;
    wire               done;
    wire               corner;
    wire signed [12:0] flow_x;
    wire signed [12:0] flow_y;

    always #3.2 clk = ~clk;

    // Watchdog
    initial begin
        #2ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    // The reduction takes the event's time and thresholds a cycle before
    // the patch, as the engine holds them from admission, so the start and
    // the patch reach it through one register here.
    logic              dut_start = 1'b0;
    logic [81*15-1:0]  dut_patch_time = '0;
    logic [80:0]       dut_patch_inside = '0;

    always @(posedge clk) begin
        dut_start <= start;
        dut_patch_time <= patch_time;
        dut_patch_inside <= patch_inside;
    end

    evcat_event_math_reduced dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (dut_start),
        .patch_time   (dut_patch_time),
        .patch_inside (dut_patch_inside),
        .event_t      (event_t),
        .age_limit    (age_limit),
        .fresh_window (fresh_window),
        .done         (done),
        .corner       (corner),
        .flow_x       (flow_x),
        .flow_y       (flow_y)
    );

    // circles, clockwise from the top
    int circle3_dx[16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
    int circle3_dy[16] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};
    int circle4_dx[20] = '{0, 1, 2, 3, 4, 4, 4, 3, 2, 1, 0, -1, -2, -3, -4, -4, -4, -3, -2, -1};
    int circle4_dy[20] = '{-4, -4, -3, -2, -1, 0, 1, 2, 3, 4, 4, 4, 3, 2, 1, 0, -1, -2, -3, -4};

    // patch under construction
    int pixel_time[81];
    bit pixel_inside[81];
    int time_now;
    int limit;
    int window;

    // expected results in start order
    bit expected_corner[$];
    int expected_flow_x[$];
    int expected_flow_y[$];

    int events;
    int errors;
    int corners;
    int pass_count[2];
    int touch_rejects;
    int stale_in_plane;
    int wrapped_ages;
    int saturated_high;
    int saturated_low;

    function automatic int index_of(int dx, int dy);
        return (dy + 4) * 9 + dx + 4;
    endfunction

    function automatic int age_of(int index);
        return (time_now - pixel_time[index]) & 32767;
    endfunction

    function automatic bit is_fresh(int index);
        return pixel_inside[index] && age_of(index) < window && age_of(index) < limit;
    endfunction

    function automatic int circle_size(int radius);
        return (radius == 3) ? 16 : 20;
    endfunction

    function automatic int circle_pixel(int radius, int k);
        if (radius == 3) begin
            return index_of(circle3_dx[k], circle3_dy[k]);
        end
        return index_of(circle4_dx[k], circle4_dy[k]);
    endfunction

    // model of the arc rule, counting starts and fresh pixels
    function automatic bit model_circle(int radius, output bit touched);
        int  size;
        int  starts;
        int  count;
        bit  fresh[20];
        bit  clipped[20];
        size = circle_size(radius);
        starts = 0;
        count = 0;
        touched = 0;
        for (int k = 0; k < size; k++) begin
            fresh[k] = is_fresh(circle_pixel(radius, k));
            clipped[k] = !pixel_inside[circle_pixel(radius, k)];
        end
        for (int k = 0; k < size; k++) begin
            if (fresh[k]) begin
                count++;
            end
            if (fresh[k] && !fresh[(k + size - 1) % size]) begin
                starts++;
                if (clipped[(k + size - 1) % size]) begin
                    touched = 1;
                end
            end
            if (fresh[k] && !fresh[(k + 1) % size] && clipped[(k + 1) % size]) begin
                touched = 1;
            end
        end
        if (radius == 3) begin
            return starts == 1 && count >= 3 && count <= 6 && !touched;
        end
        return starts == 1 && count >= 4 && count <= 8 && !touched;
    endfunction

    function automatic int saturate(int value);
        if (value > 4095) begin
            saturated_high++;
            return 4095;
        end
        if (value < -4096) begin
            saturated_low++;
            return -4096;
        end
        return value;
    endfunction

    // model of the plane fit
    task automatic model_plane(output int sum_x, output int sum_y);
        sum_x = 0;
        sum_y = 0;
        for (int dy = -2; dy <= 2; dy++) begin
            for (int dx = -2; dx <= 2; dx++) begin
                int index;
                index = index_of(dx, dy);
                if ((dx != 0 || dy != 0) && pixel_inside[index]) begin
                    if (age_of(index) < limit) begin
                        sum_x += dx * age_of(index);
                        sum_y += dy * age_of(index);
                        if (pixel_time[index] > time_now) begin
                            wrapped_ages++;
                        end
                    end else begin
                        stale_in_plane++;
                    end
                end
            end
        end
    endtask

    // ages by class
    function automatic int fresh_age();
        int top;
        top = (window < limit) ? window : limit;
        if (top == 0) begin
            return stale_age();
        end
        return $urandom_range(top - 1, 0);
    endfunction

    function automatic int middle_age();
        if (window >= limit) begin
            return stale_age();
        end
        return $urandom_range(limit - 1, window);
    endfunction

    function automatic int stale_age();
        return $urandom_range(32767, limit);
    endfunction

    function automatic int random_age();
        case ($urandom_range(3, 0))
            0: return fresh_age();
            1: return middle_age();
            2: return stale_age();
            default: return $urandom_range(32767, 0);
        endcase
    endfunction

    function automatic void set_age(int index, int age);
        pixel_time[index] = (time_now - age) & 32767;
    endfunction

    // patch setup
    function automatic void place(int x, int y);
        for (int dy = -4; dy <= 4; dy++) begin
            for (int dx = -4; dx <= 4; dx++) begin
                pixel_inside[index_of(dx, dy)] = (x + dx >= 0) && (x + dx <= 63) && (y + dy >= 0) && (y + dy <= 63);
            end
        end
    endfunction

    function automatic void fill_random();
        for (int i = 0; i < 81; i++) begin
            set_age(i, random_age());
        end
    endfunction

    function automatic void fill_background();
        for (int i = 0; i < 81; i++) begin
            set_age(i, ($urandom_range(1, 0) == 1) ? middle_age() : stale_age());
        end
    endfunction

    function automatic void set_arc(int radius, int first, int length);
        int size;
        size = circle_size(radius);
        for (int k = 0; k < size; k++) begin
            if (((k - first + size) % size) < length) begin
                set_age(circle_pixel(radius, k), fresh_age());
            end else begin
                set_age(circle_pixel(radius, k), ($urandom_range(1, 0) == 1) ? middle_age() : stale_age());
            end
        end
    endfunction

    function automatic void set_random_config();
        case ($urandom_range(7, 0))
            0: begin
                limit = $urandom_range(16383, 0);
                window = $urandom_range(16383, 0);
            end
            1: begin
                limit = 16383;
                window = 16383;
            end
            2: begin
                limit = $urandom_range(16383, 1);
                window = $urandom_range(16383, limit);
            end
            default: begin
                limit = $urandom_range(16383, 2000);
                window = $urandom_range(1999, 1);
            end
        endcase
        time_now = $urandom_range(32767, 0);
    endfunction

    function automatic void set_typical_config();
        limit = 12000;
        window = 1000;
        time_now = $urandom_range(32767, 0);
    endfunction

    // one event from a falling edge, held for gap cycles
    task automatic run_event(int gap);
        bit pass3;
        bit pass4;
        bit touched3;
        bit touched4;
        int sum_x;
        int sum_y;
        for (int i = 0; i < 81; i++) begin
            patch_time[15*i +: 15] = pixel_time[i][14:0];
            patch_inside[i] = pixel_inside[i];
        end
        event_t = time_now[14:0];
        age_limit = limit[13:0];
        fresh_window = window[13:0];
        start = 1'b1;

        pass3 = model_circle(3, touched3);
        pass4 = model_circle(4, touched4);
        model_plane(sum_x, sum_y);
        expected_corner.push_back(pass3 && pass4);
        expected_flow_x.push_back(saturate(sum_x));
        expected_flow_y.push_back(saturate(sum_y));
        events++;
        pass_count[0] += pass3;
        pass_count[1] += pass4;
        corners += pass3 && pass4;
        touch_rejects += int'(touched3) + int'(touched4);

        @(negedge clk);
        start = 1'b0;
        repeat (gap - 1) @(negedge clk);
    endtask

    // result checks on every cycle
    logic [6:1]        start_history = '0;
    logic              last_corner;
    logic signed [12:0] last_flow_x;
    logic signed [12:0] last_flow_y;

    always @(posedge clk) begin
        if (rst_n) begin
            if (done !== start_history[6]) begin
                $error("done %b where the start six cycles earlier was %b", done, start_history[6]);
                errors++;
            end
            if (done === 1'b1) begin
                if (expected_corner.size() == 0) begin
                    $error("done with no event in flight");
                    errors++;
                end else begin
                    bit want_corner;
                    int want_x;
                    int want_y;
                    want_corner = expected_corner.pop_front();
                    want_x = expected_flow_x.pop_front();
                    want_y = expected_flow_y.pop_front();
                    if (corner !== want_corner || flow_x !== 13'(want_x) || flow_y !== 13'(want_y)) begin
                        $error("event result corner %b flow (%0d, %0d), expected %b (%0d, %0d)", corner, flow_x, flow_y, want_corner, want_x, want_y);
                        errors++;
                    end
                end
            end else if (corner !== last_corner || flow_x !== last_flow_x || flow_y !== last_flow_y) begin
                $error("result changed without done");
                errors++;
            end
        end
        last_corner <= corner;
        last_flow_x <= flow_x;
        last_flow_y <= flow_y;
        start_history <= rst_n ? {start_history[5:1], dut_start} : '0;
    end

    initial begin
        int gap;
        events = 0;
        errors = 0;
        corners = 0;
        pass_count = '{0, 0};
        touch_rejects = 0;
        stale_in_plane = 0;
        wrapped_ages = 0;
        saturated_high = 0;
        saturated_low = 0;

        // outputs after reset
        repeat (3) @(negedge clk);
        if (done !== 1'b0 || corner !== 1'b0 || flow_x !== 13'sd0 || flow_y !== 13'sd0) begin
            $error("outputs not 0 in reset");
            errors++;
        end
        rst_n = 1'b1;

        // full patch, arcs of every length and start on each circle
        for (int radius = 3; radius <= 4; radius++) begin
            for (int length = 0; length <= circle_size(radius); length++) begin
                for (int first = 0; first < circle_size(radius); first++) begin
                    set_typical_config();
                    place(31, 31);
                    fill_background();
                    set_arc(radius, first, length);
                    set_arc(7 - radius, $urandom_range(circle_size(7 - radius) - 1, 0), (radius == 3) ? 6 : 4);
                    run_event(8);
                end
            end
        end

        // clipped at every edge and corner, arcs at every start
        foreach (circle3_dx[i]) begin
            int offsets[11];
            offsets = '{0, 1, 2, 3, 4, 31, 59, 60, 61, 62, 63};
            foreach (offsets[j]) begin
                foreach (offsets[m]) begin
                    set_typical_config();
                    place(offsets[j], offsets[m]);
                    fill_background();
                    set_arc(3, i, $urandom_range(6, 3));
                    set_arc(4, $urandom_range(19, 0), $urandom_range(8, 4));
                    if ($urandom_range(1, 0) == 1) begin
                        set_arc(4, i + $urandom_range(4, 0), $urandom_range(8, 4));
                    end
                    run_event(8);
                end
            end
        end

        // thresholds on and beside the age limit and the fresh window
        for (int trial = 0; trial < 200; trial++) begin
            set_random_config();
            place($urandom_range(63, 0), $urandom_range(63, 0));
            for (int i = 0; i < 81; i++) begin
                int age;
                case ($urandom_range(5, 0))
                    0: age = window;
                    1: age = window - 1;
                    2: age = limit;
                    3: age = limit - 1;
                    4: age = 0;
                    default: age = 32767;
                endcase
                set_age(i, age & 32767);
            end
            run_event(8);
        end

        // saturation of both sums and the largest exact values
        for (int trial = 0; trial < 64; trial++) begin
            set_typical_config();
            limit = 16383;
            place(31, 31);
            for (int dy = -4; dy <= 4; dy++) begin
                for (int dx = -4; dx <= 4; dx++) begin
                    int age;
                    case (trial % 4)
                        0: age = (dx + 2) * 4095;
                        1: age = (2 - dx) * 4095;
                        2: age = (dy + 2) * 4095;
                        default: age = (2 - dy) * 4095;
                    endcase
                    set_age(index_of(dx, dy), (age > 16382) ? 16382 : age);
                end
            end
            if (trial >= 4) begin
                for (int i = 0; i < 81; i++) begin
                    set_age(i, ($urandom_range(3, 0) == 0) ? stale_age() : 0);
                end
                case (trial % 4)
                    0: set_age(index_of(1, $urandom_range(2, 0) - 1), 4094 + trial / 4 % 4);
                    1: set_age(index_of(-1, $urandom_range(2, 0) - 1), 4094 + trial / 4 % 4);
                    2: set_age(index_of(2, 2 - $urandom_range(4, 0)), 2046 + trial / 4 % 4);
                    default: set_age(index_of(-2, 2 - $urandom_range(4, 0)), 2046 + trial / 4 % 4);
                endcase
            end
            run_event(8);
        end

        // wrap of the 15-bit age
        for (int trial = 0; trial < 200; trial++) begin
            set_typical_config();
            time_now = $urandom_range(40, 0);
            place($urandom_range(63, 0), $urandom_range(63, 0));
            fill_random();
            set_arc(3, $urandom_range(15, 0), $urandom_range(7, 2));
            set_arc(4, $urandom_range(19, 0), $urandom_range(9, 3));
            run_event(8);
        end

        // random patches and settings
        for (int trial = 0; trial < 1200; trial++) begin
            set_random_config();
            if ($urandom_range(1, 0) == 1) begin
                place($urandom_range(63, 0), $urandom_range(63, 0));
            end else begin
                for (int i = 0; i < 81; i++) begin
                    pixel_inside[i] = ($urandom_range(7, 0) != 0);
                end
            end
            fill_random();
            if ($urandom_range(1, 0) == 1) begin
                set_arc(3, $urandom_range(15, 0), $urandom_range(8, 1));
                set_arc(4, $urandom_range(19, 0), $urandom_range(10, 2));
            end
            gap = ($urandom_range(3, 0) == 0) ? $urandom_range(12, 9) : 8;
            run_event(gap);
        end

        // back-to-back starts, new inputs every cycle
        for (int trial = 0; trial < 64; trial++) begin
            set_random_config();
            place($urandom_range(63, 0), $urandom_range(63, 0));
            fill_random();
            set_arc(3, $urandom_range(15, 0), $urandom_range(6, 3));
            set_arc(4, $urandom_range(19, 0), $urandom_range(8, 4));
            run_event(1);
        end
        repeat (8) @(negedge clk);

        // reset with events in flight, then a start in the first cycle after it
        set_typical_config();
        place(31, 31);
        fill_random();
        run_event(3);
        rst_n = 1'b0;
        expected_corner.delete();
        expected_flow_x.delete();
        expected_flow_y.delete();
        @(negedge clk);
        if (done !== 1'b0 || corner !== 1'b0 || flow_x !== 13'sd0 || flow_y !== 13'sd0) begin
            $error("outputs not 0 in reset");
            errors++;
        end
        set_typical_config();
        place(31, 31);
        fill_background();
        set_arc(3, 2, 5);
        set_arc(4, 3, 6);
        // The reset ends on the falling edge after the start is registered,
        // so that the start reaches the design at the first rising edge out
        // of reset. A release at that rising edge itself would race the
        // design's flops.
        fork
            run_event(8);
            begin
                @(negedge clk);
                rst_n = 1'b1;
            end
        join
        repeat (8) @(negedge clk);

        if (expected_corner.size() != 0) begin
            $error("%0d results never came", expected_corner.size());
            errors++;
        end

        // every directed group must have been reached
        $display("events %0d, corners %0d, circle passes %0d and %0d, clipped-neighbour rejects %0d", events, corners, pass_count[0], pass_count[1], touch_rejects);
        $display("stale plane pixels %0d, wrapped ages %0d, saturated high %0d, low %0d", stale_in_plane, wrapped_ages, saturated_high, saturated_low);
        if (corners == 0 || touch_rejects == 0 || stale_in_plane == 0 || wrapped_ages == 0 || saturated_high == 0 || saturated_low == 0) begin
            $error("a directed group was never reached");
            errors++;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

endmodule
