// Unit testbench of the surface pipeline against the partition reference model
`timescale 1ns / 1ps

module evcat_quad_surface_tb;

    import evcat_model_pkg::*;

    parameter ENGINES = 2;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        lane_reset = 1'b0;
    logic [13:0] age_limit = 14'd12000;
    logic [13:0] fresh_window = 14'd1000;
    logic        event_valid = 1'b0;
    logic [5:0]  event_x = '0;
    logic [5:0]  event_y = '0;
    logic [14:0] event_t = '0;
    logic        event_pol = 1'b0;
    logic        now_time_valid = 1'b0;
    wire         event_take;
    wire         surface_ready;
    wire         evt_admit;
    wire         evt_valid;
    wire [5:0]   evt_x;
    wire [5:0]   evt_y;
    wire [14:0]  evt_t;
    wire         evt_pol;
    wire         evt_corner;
    wire [12:0]  evt_flow_x;
    wire [12:0]  evt_flow_y;

    always #3.2 clk = ~clk;

    // Watchdog
    initial begin
        #10ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    longint true_now = 0;
    logic [14:0] now_time = '0;

    // Design inputs
    // The initial block sets these copies and the time at a rising edge, and
    // the inputs follow on the falling edge after it (the last block of the
    // module), so that the design never sees a change at the edge where the
    // initial block made it. Verilator runs
    // a nonblocking assignment in an initial block as a blocking one, and the
    // time is a blocking update anyway.
    logic        next_rst_n = 1'b0;
    logic        next_lane_reset = 1'b0;
    logic        time_known = 1'b0;

    evcat_quad_surface #(
        .ENGINES(ENGINES)
    ) dut (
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

    evcat_surface   model;
    sensor_event_t  pending[$];
    sensor_event_t  taken[$];
    sensor_event_t  admitted[$];
    event_result_t  expected[$];
    longint         admit_cycle[$];
    longint         cycle = 0;
    longint         last_admit = -1;
    int             show_gap = 0;
    int             gap_left = 0;
    int             errors = 0;
    int             results = 0;
    int             corners = 0;
    int             tight_gaps = 0;
    int             gap_checks = 0;
    int             expected_gap = (ENGINES == 1) ? 16 : 8;
    bit             check_rate = 0;

    // lane stand-in: one event shown at a time, the next after show_gap cycles
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (event_valid && event_take) begin
            taken.push_back(pending.pop_front());
            event_valid <= 1'b0;
            gap_left <= show_gap;
        end else if (!event_valid && pending.size() > 0 && !lane_reset) begin
            if (gap_left > 0) begin
                gap_left <= gap_left - 1;
            end else begin
                event_valid <= 1'b1;
                event_x <= pending[0].x[5:0];
                event_y <= pending[0].y[5:0];
                event_t <= pending[0].true_time[14:0];
                event_pol <= pending[0].polarity;
            end
        end
    end

    // admissions and results
    always @(posedge clk) begin
        if (evt_admit) begin
            sensor_event_t e;
            if (taken.size() == 0) begin
                $error("admission with no event taken");
                errors++;
            end else begin
                e = taken.pop_front();
                admitted.push_back(e);
                expected.push_back(model.process(e));
                admit_cycle.push_back(cycle);
                if (check_rate && last_admit >= 0) begin
                    gap_checks++;
                    if (cycle - last_admit != expected_gap) begin
                        $error("admission %0d cycles after the previous one", cycle - last_admit);
                        errors++;
                    end else begin
                        tight_gaps++;
                    end
                end
                last_admit = cycle;
            end
        end
        if (evt_valid) begin
            sensor_event_t e;
            event_result_t r;
            longint admitted_at;
            if (expected.size() == 0) begin
                $error("result with no admission");
                errors++;
            end else begin
                e = admitted.pop_front();
                r = expected.pop_front();
                admitted_at = admit_cycle.pop_front();
                results++;
                if (evt_corner)
                    corners++;
                if (cycle - admitted_at != 16) begin
                    $error("result %0d cycles after admission", cycle - admitted_at);
                    errors++;
                end
                if (evt_x != e.x[5:0] || evt_y != e.y[5:0] || evt_t != e.true_time[14:0] || evt_pol != e.polarity
                    || evt_corner != r.corner || $signed(evt_flow_x) != r.flow_x || $signed(evt_flow_y) != r.flow_y) begin
                    $error("event %s: got (%0d,%0d) t=%0d corner=%0d flow=(%0d,%0d), expected %s",
                           event_text(e), evt_x, evt_y, evt_t, evt_corner, $signed(evt_flow_x), $signed(evt_flow_y),
                           result_text(r));
                    errors++;
                end
            end
        end else if (evt_x != 0 || evt_y != 0 || evt_t != 0 || evt_corner != 0 || evt_flow_x != 0 || evt_flow_y != 0) begin
            $error("result fields not 0 without evt_valid");
            errors++;
        end
    end

    task automatic push(int x, int y, longint t, bit polarity);
        sensor_event_t e;
        e.x = x;
        e.y = y;
        e.t = int'(t % TIME_WRAP);
        e.polarity = polarity;
        e.true_time = t;
        e.word_index = 0;
        pending.push_back(e);
        if (t > true_now)
            true_now = t;
    endtask

    task automatic drain();
        while (pending.size() > 0 || taken.size() > 0 || expected.size() > 0 || event_valid)
            @(posedge clk);
        repeat (4) @(posedge clk);
    endtask

    task automatic wait_ready();
        int waited;
        waited = 0;
        while (!surface_ready) begin
            @(posedge clk);
            waited++;
            if (waited > 2000) begin
                $error("surface not ready");
                errors++;
                return;
            end
        end
    endtask

    // full-rate pair or burst: events must be admitted every frame
    task automatic burst_check(string name);
        check_rate = 1;
        last_admit = -1;
        tight_gaps = 0;
        gap_checks = 0;
        drain();
        check_rate = 0;
        $display("%s: %0d of %0d admissions at full rate", name, tight_gaps, gap_checks);
    endtask

    int x;
    int y;
    int cx;
    int cy;
    longint t;
    int wait_cycles;

    initial begin
        model = new();
        repeat (5) @(posedge clk);
        next_rst_n = 1'b1;

        // no admission before the first time
        true_now = 5000;
        push(5, 5, 5000, 1);
        repeat (100) @(posedge clk);
        if (surface_ready || expected.size() != 0) begin
            $error("event admitted before the surface was initialized");
            errors++;
        end
        time_known = 1'b1;
        wait_ready();
        $display("surface ready at cycle %0d", cycle);
        drain();

        // directed pairs at full rate
        push(10, 20, 5010, 0);
        push(30, 40, 5010, 1);
        burst_check("(10,20) then (30,40)");
        push(0, 4, 5020, 1);
        push(8, 8, 5020, 0);
        burst_check("(0,4) then (8,8)");
        for (int i = 0; i < 32; i++)
            push(20, 20, 5030 + i / 4, i % 2);
        burst_check("32 events at (20,20)");

        // clustered traffic: neighbours within the hazard window, fresh arcs
        t = 6000;
        for (int burst = 0; burst < 60; burst++) begin
            cx = $urandom_range(0, 63);
            cy = $urandom_range(0, 63);
            for (int i = 0; i < 40; i++) begin
                x = cx + $urandom_range(0, 6) - 3;
                y = cy + $urandom_range(0, 6) - 3;
                if (x < 0 || x > 63 || y < 0 || y > 63)
                    continue;
                t = t + $urandom_range(0, 3);
                push(x, y, t, $urandom_range(0, 1));
            end
        end
        burst_check("clustered traffic");

        // edge sweeps make corners: a moving corner of an L-shaped edge
        for (int step = 0; step < 12; step++) begin
            t = t + 20;
            for (int i = 0; i < 8; i++) begin
                push(30 + step, 30 + i, t, 1);
                push(30 + i, 30 + step, t, 1);
            end
        end
        drain();

        // gaps in the lane: the next event shown up to 8 cycles late
        for (int i = 0; i < 300; i++) begin
            show_gap = $urandom_range(0, 8);
            t = t + $urandom_range(0, 2);
            push($urandom_range(0, 63), $urandom_range(0, 63), t, 0);
            if ($urandom_range(0, 3) == 0)
                repeat ($urandom_range(1, 12)) @(posedge clk);
        end
        drain();
        show_gap = 0;

        // pixels just under the age limit while the decoder's time runs ahead
        // of the events: the scrubber must not restamp them early
        t = t + 100;
        for (int i = 0; i < 81; i++)
            push(36 + i % 9, 36 + i / 9, t, 1);
        drain();
        wait_cycles = 0;
        while (wait_cycles < 2 * (int'(age_limit) - 400)) begin
            @(posedge clk);
            wait_cycles++;
            if (wait_cycles % 2 == 0) begin
                t = t + 1;
                true_now = t;
            end
        end
        for (int i = 0; i < 400; i++)
            push(36 + $urandom_range(0, 8), 36 + $urandom_range(0, 8), t + i, 0);
        t = t + 400;
        burst_check("ages near the limit");

        // lane reset in mid-traffic: the surface is written again
        for (int i = 0; i < 50; i++) begin
            t = t + 1;
            push(($urandom_range(0, 15)) + 20, ($urandom_range(0, 15)) + 20, t, 1);
        end
        repeat (60) @(posedge clk);
        next_lane_reset = 1'b1;
        time_known = 1'b0;
        repeat (2) @(posedge clk);

        // The lane stand-in runs at the rising edge, so the queues are
        // emptied and the shown event withdrawn on the falling edge after it.
        @(negedge clk);
        model.reset();
        pending.delete();
        taken.delete();
        event_valid = 1'b0;
        repeat (32) @(posedge clk);
        if (surface_ready) begin
            $error("surface ready during a lane reset");
            errors++;
        end
        next_lane_reset = 1'b0;
        repeat (10) @(posedge clk);
        t = t + 100;
        true_now = t;
        time_known = 1'b1;
        wait_ready();
        for (int i = 0; i < 200; i++) begin
            t = t + $urandom_range(0, 2);
            push(($urandom_range(0, 15)) + 20, ($urandom_range(0, 15)) + 20, t, 0);
        end
        drain();

        // two timestamp wraps with a static background: time runs at one
        // tick per 4 cycles and the scrubber must keep old pixels stale
        wait_cycles = 0;
        while (t < 6000 + 2 * 32768 + 4000) begin
            @(posedge clk);
            wait_cycles++;
            if (wait_cycles % 4 == 0) begin
                t = t + 1;
                true_now = t;
            end
            if (wait_cycles % 997 == 0)
                push($urandom_range(0, 63), $urandom_range(0, 63), t, 1);
        end
        drain();

        $display("%0d results, %0d corners", results, corners);
        if (corners == 0) begin
            $error("no corner seen");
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

    // Input drive
    // Each process takes its random seed in the order of declaration, so
    // this block stands after the initial block to leave the stimulus its
    // own seed.
    always @(negedge clk) begin
        rst_n <= next_rst_n;
        lane_reset <= next_lane_reset;
        now_time <= true_now[14:0];
        now_time_valid <= time_known;
    end

endmodule
