// Unit testbench of the sensor lane
`timescale 1ns / 1ps

module evcat_lane_tb;

    localparam real CORE_HALF = 3.2;
    localparam real LANE_QUARTER = 4.993;

    // Word types
    localparam [3:0] ROW = 4'h0;
    localparam [3:0] SINGLE = 4'h2;
    localparam [3:0] BASE = 4'h3;
    localparam [3:0] VECTOR = 4'h4;
    localparam [3:0] TIME = 4'h6;
    localparam [3:0] GAP = 4'hE;

    logic        lane_clk = 1'b0;
    logic [3:0]  lane_data = 4'd0;
    logic        lane_frame = 1'b0;
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        lane_reset = 1'b0;
    logic        event_take = 1'b0;
    wire         event_valid;
    wire  [5:0]  event_x;
    wire  [5:0]  event_y;
    wire  [14:0] event_t;
    wire         event_pol;
    wire  [14:0] now_time;
    wire         now_time_valid;
    wire  [31:0] dropped_words;
    wire  [31:0] gap_words;

    evcat_lane dut (
        .lane_clk       (lane_clk),
        .lane_data      (lane_data),
        .lane_frame     (lane_frame),
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .lane_reset     (lane_reset),
        .event_valid    (event_valid),
        .event_x        (event_x),
        .event_y        (event_y),
        .event_t        (event_t),
        .event_pol      (event_pol),
        .event_take     (event_take),
        .now_time       (now_time),
        .now_time_valid (now_time_valid),
        .dropped_words  (dropped_words),
        .gap_words      (gap_words)
    );

    int errors = 0;

    // Watchdog
    initial begin
        #2ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    always #(CORE_HALF) core_clk = ~core_clk;

    // Lane driver: data changes a quarter cycle before each edge
    logic [15:0] send_queue[$];
    logic [15:0] sending;
    int          send_half = 0;
    event        lane_set_point;

    initial begin
        logic [3:0] rise_nibble;
        logic [3:0] fall_nibble;
        #1.7;
        forever begin
            -> lane_set_point;
            if (send_half == 1) begin
                lane_frame = 1'b0;
                rise_nibble = sending[7:4];
                fall_nibble = sending[3:0];
                send_half = 0;
            end else if (send_queue.size() > 0) begin
                sending = send_queue.pop_front();
                lane_frame = 1'b1;
                rise_nibble = sending[15:12];
                fall_nibble = sending[11:8];
                send_half = 1;
            end else begin
                lane_frame = 1'b0;
                rise_nibble = 4'($urandom_range(15, 0));
                fall_nibble = 4'($urandom_range(15, 0));
            end
            lane_data = rise_nibble;
            #(LANE_QUARTER);
            lane_clk = 1'b1;
            #(LANE_QUARTER);
            lane_data = fall_nibble;
            #(LANE_QUARTER);
            lane_clk = 1'b0;
            #(LANE_QUARTER);
        end
    end

    // Reference decoder
    typedef struct packed {
        logic [5:0]  x;
        logic [5:0]  y;
        logic [14:0] t;
        logic        pol;
    } lane_event_t;

    lane_event_t expected[$];
    logic [5:0]  model_row;
    logic        model_row_valid;
    logic [11:0] model_time_low;
    logic [2:0]  model_time_high;
    logic        model_time_valid;
    logic        model_time_known;
    int          model_base;
    logic        model_base_valid;
    logic        model_pol;

    task automatic model_reset();
        model_row_valid = 1'b0;
        model_time_valid = 1'b0;
        model_time_known = 1'b0;
        model_base_valid = 1'b0;
        model_time_high = 3'd0;
        model_time_low = 12'd0;
        expected.delete();
    endtask

    task automatic model_word(input logic [15:0] word);
        lane_event_t e;
        case (word[15:12])
            ROW: begin
                model_row = word[5:0];
                model_row_valid = 1'b1;
            end
            SINGLE: begin
                if (model_row_valid && model_time_valid) begin
                    e.x = word[5:0];
                    e.y = model_row;
                    e.t = {model_time_high, model_time_low};
                    e.pol = word[11];
                    expected.push_back(e);
                end
            end
            BASE: begin
                model_base = int'(word[5:0]);
                model_pol = word[11];
                model_base_valid = 1'b1;
            end
            VECTOR: begin
                if (model_row_valid && model_time_valid && model_base_valid) begin
                    for (int i = 0; i < 12; i++) begin
                        if (word[i] && model_base + i < 64) begin
                            e.x = 6'(model_base + i);
                            e.y = model_row;
                            e.t = {model_time_high, model_time_low};
                            e.pol = model_pol;
                            expected.push_back(e);
                        end
                    end
                    model_base = model_base + 12;
                end else begin
                    model_base_valid = 1'b0;
                end
            end
            TIME: begin
                if (model_time_known && word[11:0] < model_time_low) begin
                    model_time_high = model_time_high + 3'd1;
                end
                if (!model_time_known) begin
                    model_time_high = 3'd0;
                end
                model_time_low = word[11:0];
                model_time_valid = 1'b1;
                model_time_known = 1'b1;
            end
            GAP: begin
                model_row_valid = 1'b0;
                model_time_valid = 1'b0;
                model_base_valid = 1'b0;
            end
            default: begin
            end
        endcase
    endtask

    task automatic send(input logic [15:0] word);
        send_queue.push_back(word);
        model_word(word);
    endtask

    // Event consumer
    // take_mode 0 takes every event at once, 1 only in every eighth cycle.
    int          take_mode = 0;
    bit          checking = 1'b1;
    longint      cycle = 0;
    int          slots = 0;
    int          slots_missed = 0;
    bit          count_slots = 1'b0;
    lane_event_t taken[$];
    int          matched = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge core_clk) begin
        lane_event_t e;
        bit take;
        take = 1'b0;
        if (take_mode == 0) begin
            take = event_valid;
        end else if (cycle % 8 == 0) begin
            take = event_valid;
            if (count_slots) begin
                slots++;
                if (!event_valid) begin
                    slots_missed++;
                end
            end
        end
        event_take = take;
        if (take) begin
            e.x = event_x;
            e.y = event_y;
            e.t = event_t;
            e.pol = event_pol;
            if (checking) begin
                if (expected.size() == 0) begin
                    $display("ERROR: unexpected event x=%0d y=%0d t=%0h pol=%0d", e.x, e.y, e.t, e.pol);
                    errors++;
                end else if (expected[0] !== e) begin
                    $display("ERROR: event x=%0d y=%0d t=%0h pol=%0d, expected x=%0d y=%0d t=%0h pol=%0d",
                             e.x, e.y, e.t, e.pol, expected[0].x, expected[0].y, expected[0].t, expected[0].pol);
                    errors++;
                    void'(expected.pop_front());
                end else begin
                    void'(expected.pop_front());
                    matched++;
                end
            end else begin
                taken.push_back(e);
            end
        end
    end

    task automatic core_cycles(input int n);
        repeat (n) @(posedge core_clk);
    endtask

    task automatic wait_drained(input int limit);
        int waited;
        waited = 0;
        while ((send_queue.size() != 0 || send_half != 0 || expected.size() != 0) && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        core_cycles(40);
        if (expected.size() != 0) begin
            $display("ERROR: %0d expected events never shown", expected.size());
            errors++;
            expected.delete();
        end
    endtask

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            $display("ERROR: %s", what);
            errors++;
        end
    endtask

    // Overload group g: TIME, ROW, BASE, VECTOR with a full mask
    function automatic logic [15:0] group_word(input int g, input int k);
        case (k)
            0: group_word = {TIME, 12'(7 * g)};
            1: group_word = {ROW, 6'd0, 6'(g % 64)};
            2: group_word = {BASE, 1'(g % 2), 5'd0, 6'(g % 53)};
            default: group_word = {VECTOR, 12'hFFF};
        endcase
    endfunction

    int group_count[int];
    int last_group;
    int last_x;

    task automatic check_overload_event(input lane_event_t e);
        int g;
        int x;
        int y;
        int pol;
        x = int'(e.x);
        y = int'(e.y);
        pol = int'(e.pol);
        if (e.t % 7 != 0) begin
            $display("ERROR: overload event with time %0d", e.t);
            errors++;
            return;
        end
        g = int'(e.t) / 7;
        if (y != g % 64 || pol != g % 2 || x < g % 53 || x > g % 53 + 11) begin
            $display("ERROR: overload event x=%0d y=%0d pol=%0d does not belong to group %0d", e.x, e.y, e.pol, g);
            errors++;
        end
        if (g < last_group || (g == last_group && x <= last_x)) begin
            $display("ERROR: overload event of group %0d column %0d out of order", g, e.x);
            errors++;
        end
        last_group = g;
        last_x = x;
        if (group_count.exists(g)) begin
            group_count[g]++;
        end else begin
            group_count[g] = 1;
        end
    endtask

    // Release the lane reset on a core edge just ahead of a lane set point,
    // so that the next word starts in the first lane cycle after it.
    task automatic release_lane_reset_before_word(input logic [15:0] word);
        @(lane_set_point);
        #(4.0 * LANE_QUARTER - 2.0 * CORE_HALF - 0.5);
        @(posedge core_clk);
        #0.1;
        lane_reset = 1'b0;
        send(word);
    endtask

    logic [15:0] w;
    int          groups_sent;
    int          complete_groups;

    initial begin
        model_reset();
        #(500);
        rst_n = 1'b1;
        core_cycles(20);

        // Every word type and the validity rules
        send({SINGLE, 1'b1, 5'd0, 6'd3});
        send({VECTOR, 12'hFFF});
        send({ROW, 6'h2A, 6'd5});
        send({SINGLE, 1'b1, 5'd0, 6'd3});
        send({TIME, 12'h100});
        send({SINGLE, 1'b1, 5'h1F, 6'd3});
        send({VECTOR, 12'h00F});
        send({BASE, 1'b0, 5'h15, 6'd10});
        send({VECTOR, 12'h805});
        send({VECTOR, 12'h001});
        send({BASE, 1'b1, 5'd0, 6'd60});
        send({VECTOR, 12'hFFF});
        send({VECTOR, 12'hFFF});
        send({VECTOR, 12'hFFF});
        for (int k = 0; k < 16; k++) begin
            if (!(k inside {0, 2, 3, 4, 6, 14})) begin
                send({4'(k), 12'hABC});
            end
        end
        send({TIME, 12'h050});
        send({ROW, 6'd0, 6'd63});
        send({BASE, 1'b0, 5'd0, 6'd0});
        send({VECTOR, 12'h001});
        send({VECTOR, 12'h000});
        send({VECTOR, 12'h801});
        send({GAP, 12'h000});
        send({SINGLE, 1'b0, 5'd0, 6'd7});
        send({ROW, 6'd0, 6'd9});
        send({SINGLE, 1'b0, 5'd0, 6'd7});
        send({BASE, 1'b0, 5'd0, 6'd20});
        send({VECTOR, 12'h003});
        send({TIME, 12'h060});
        send({VECTOR, 12'h003});
        send({SINGLE, 1'b0, 5'd0, 6'd7});
        send({BASE, 1'b1, 5'd0, 6'd30});
        send({VECTOR, 12'h003});
        for (int k = 0; k < 12; k++) begin
            send({TIME, 12'(4000 - 1000 * (k % 4))});
            send({SINGLE, 1'b0, 5'd0, 6'(k)});
        end
        wait_drained(20000);
        check(now_time_valid == 1'b1, "time not known after TIME words");
        check(now_time == {model_time_high, model_time_low}, "now_time differs from the last TIME word");
        check(dropped_words == 0 && gap_words == 0, "counters moved without overload");

        // Random words at random spacing, core taking at once
        for (int n = 0; n < 300; n++) begin
            w = 16'($urandom());
            if ($urandom_range(3, 0) == 0) begin
                w[15:12] = VECTOR;
            end else if ($urandom_range(3, 0) == 0) begin
                w[15:12] = GAP;
            end else begin
                w[15:12] = 4'($urandom_range(7, 0));
            end
            send(w);
            if ($urandom_range(2, 0) == 0) begin
                core_cycles($urandom_range(20, 1));
            end
        end
        wait_drained(40000);
        $display("INFO: word types and validity: %0d events matched, %0d errors", matched, errors);

        // Line-rate overload with the core taking one event per 8 cycles
        lane_reset = 1'b1;
        core_cycles(32);
        lane_reset = 1'b0;
        core_cycles(20);
        checking = 1'b0;
        take_mode = 1;
        last_group = -1;
        last_x = -1;
        groups_sent = 0;
        fork
            begin
                for (int g = 0; g < 400; g++) begin
                    for (int k = 0; k < 4; k++) begin
                        send_queue.push_back(group_word(g, k));
                    end
                    groups_sent++;
                    while (send_queue.size() > 8) @(posedge core_clk);
                end
            end
            begin
                wait (event_valid);
                core_cycles(16);
                count_slots = 1'b1;
                wait (groups_sent == 400);
                count_slots = 1'b0;
            end
        join
        while (taken.size() > 0) begin
            check_overload_event(taken.pop_front());
        end
        complete_groups = 0;
        foreach (group_count[g]) begin
            if (group_count[g] == 12) begin
                complete_groups++;
            end else if (g != last_group) begin
                $display("ERROR: group %0d shows %0d of its 12 events", g, group_count[g]);
                errors++;
            end
        end
        $display("INFO: overload: %0d slots, %0d missed, %0d groups shown, dropped_words %0d, gap_words %0d",
                 slots, slots_missed, complete_groups, dropped_words, gap_words);
        $display("FIGURE lane_cycles_per_event %0.2f", 8.0 * slots / (slots - slots_missed));
        check(slots > 1000, "too few take slots measured");
        check(slots_missed == 0, "the core found no event in a take slot");
        check(dropped_words > 0, "no word dropped in overload");
        check(gap_words >= 2, "fewer than two gap words in overload");
        check(dropped_words >= 128 * gap_words, "drop episodes shorter than the hysteresis allows");

        // Lane reset in mid-traffic, then a word in the first lane cycle after it
        for (int g = 400; g < 440; g++) begin
            for (int k = 0; k < 4; k++) begin
                send_queue.push_back(group_word(g, k));
            end
        end
        core_cycles(100);
        lane_reset = 1'b1;
        core_cycles(3);
        check(event_valid == 1'b0, "event shown during the lane reset");
        check(now_time_valid == 1'b0, "time still known during the lane reset");
        send_queue.delete();
        core_cycles(29);
        check(event_valid == 1'b0, "event shown during the lane reset");
        taken.delete();
        model_reset();
        checking = 1'b1;
        take_mode = 0;
        release_lane_reset_before_word({TIME, 12'h123});
        send({ROW, 6'd0, 6'd17});
        send({BASE, 1'b1, 5'd0, 6'd40});
        send({VECTOR, 12'h0A1});
        send({SINGLE, 1'b0, 5'd0, 6'd2});
        wait_drained(20000);
        check(now_time_valid == 1'b1 && now_time == 15'h0123, "first word after the lane reset lost");
        check(dropped_words >= 128 * gap_words && gap_words >= 2, "counters changed by the lane reset");
        $display("INFO: after the lane reset: %0d events matched in all", matched);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

endmodule
