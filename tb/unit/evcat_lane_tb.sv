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
        #12ms;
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
    // take_mode 0 takes every event at once, 1 only in every eighth cycle,
    // 2 only while take_grants is above zero.
    int          take_mode = 0;
    int          take_grants = 0;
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
        end else if (take_mode == 2) begin
            take = event_valid && take_grants > 0;
            if (take) begin
                take_grants--;
            end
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

    // Clock periods in ps
    localparam longint CORE_PERIOD_PS = longint'(2000.0 * CORE_HALF);
    localparam longint LANE_PERIOD_PS = longint'(4000.0 * LANE_QUARTER);
    localparam longint WORD_PERIOD_PS = 2 * LANE_PERIOD_PS;

    // $realtime is read into a variable first, because Verilator 5.046
    // truncates it to whole ns inside a longer expression.
    function automatic longint now_ps();
        realtime now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    function automatic logic [3:0] gray4(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    // Counter window model
    // A lane reset reaches the write side at a core edge, so it can move a
    // count enable within WINDOW_PS of a lane edge, and each flop of the
    // counter behind it can then settle on its own. Zero-delay simulation
    // hides that, so after such an edge every bit is set at random to its
    // held or its stepped value. A change in the timestep of the edge is
    // clock to output and does not count.
    localparam longint WINDOW_PS = 300;

    longint drop_change_ps = -1;
    longint drop_change_before_ps = -1;
    longint gap_change_ps = -1;
    longint gap_change_before_ps = -1;
    longint drop_edge_ps = -1;
    longint gap_rise_ps = -1;
    longint counts_moved_ps = 0;
    int     drop_reference = 0;
    int     gap_reference = 0;
    int     drop_ambiguous = 0;
    int     gap_ambiguous = 0;
    int     gray_mismatches = 0;
    bit     drop_gray_wrong = 1'b0;
    bit     gap_gray_wrong = 1'b0;

    function automatic bit changed_before(input longint edge_ps, input longint change_ps, input longint change_before_ps);
        longint last;
        last = (change_ps == edge_ps) ? change_before_ps : change_ps;
        return last >= 0 && edge_ps - last < WINDOW_PS;
    endfunction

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

    // Overload feed
    bit feeding = 1'b0;
    int feed_column = 0;

    task automatic fill_lane_fifo(input int trial);
        longint start;
        int     waited;
        core_cycles(32);
        start = now_ps();
        send_queue.push_back({TIME, 12'(5 * trial)});
        send_queue.push_back({ROW, 6'd0, 6'(trial % 64)});
        feeding = 1'b1;
        waited = 0;
        while (drop_edge_ps < start && waited < 4000) begin
            @(posedge core_clk);
            waited++;
        end
        if (drop_edge_ps < start) begin
            $display("ERROR: trial %0d: no word dropped after %0d core cycles of overload", trial, waited);
            errors++;
        end
    endtask

    function automatic longint word_phase(input longint time_ps);
        return (time_ps - drop_edge_ps) % WORD_PERIOD_PS;
    endfunction

    function automatic longint centred(input longint value, input longint period);
        longint folded;
        folded = value % period;
        if (folded < -period / 2) begin
            folded += period;
        end else if (folded >= period / 2) begin
            folded -= period;
        end
        return folded;
    endfunction

    // Core counters against the reference once the lane is quiet
    // An excess is reported when it first appears, since it stays until rst_n.
    longint drop_excess_shown = 0;
    longint gap_excess_shown = 0;

    task automatic check_lane_counts(input string when, input bit show_always);
        int     waited;
        longint drop_excess;
        longint gap_excess;
        waited = 0;
        while (now_ps() - counts_moved_ps < 16 * CORE_PERIOD_PS && waited < 400) begin
            @(posedge core_clk);
            waited++;
        end
        drop_excess = longint'(dropped_words) - drop_reference;
        gap_excess = longint'(gap_words) - gap_reference;
        if (drop_excess < 0 || drop_excess > drop_ambiguous) begin
            if (show_always || drop_excess != drop_excess_shown) begin
                $display("ERROR: %s: dropped_words %0d, reference %0d with %0d ambiguous edges",
                         when, dropped_words, drop_reference, drop_ambiguous);
                errors++;
            end
            drop_excess_shown = drop_excess;
        end else begin
            drop_excess_shown = 0;
        end
        if (gap_excess < 0 || gap_excess > gap_ambiguous) begin
            if (show_always || gap_excess != gap_excess_shown) begin
                $display("ERROR: %s: gap_words %0d, reference %0d with %0d ambiguous edges",
                         when, gap_words, gap_reference, gap_ambiguous);
                errors++;
            end
            gap_excess_shown = gap_excess;
        end else begin
            gap_excess_shown = 0;
        end
    endtask

    // Lane reset from the next core edge for at least the minimum length
    // Called just after a core edge. The counters are checked while the
    // lane side is held.
    localparam int LANE_RESET_CYCLES = 32;

    task automatic pulse_lane_reset(input string when);
        #0.1;
        lane_reset = 1'b1;
        feeding = 1'b0;
        send_queue.delete();
        take_grants = 0;
        core_cycles(LANE_RESET_CYCLES + 1);
        check_lane_counts(when, 1'b0);
        #0.1;
        lane_reset = 1'b0;
        taken.delete();
    endtask

    localparam int PHASE_STEPS = 400;
    localparam int GAP_TRIALS = 48;
    localparam longint TAKE_TOLERANCE_PS = 20;

    bit     phase_swept[PHASE_STEPS];
    longint reset_ps;
    longint phase;
    longint step;
    int     errors_before_sweep;
    int     gap_takes;
    longint gap_start_ps;
    longint take_ps;
    longint take_phase;
    longint take_miss;
    longint target_phase;
    longint count_edge_ps;
    longint lead_ps;
    longint lead_goal_ps;
    longint reference_phase;
    longint reference_lead;
    bit     reference_known;
    int     gaps_early;
    int     gaps_missed;
    int     gaps_aimed;
    int     gaps_in_window;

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

        // Lane reset at every phase of the word period in overload
        // Each trial fills the FIFO with the core taking nothing. The core
        // edge that sets lane_reset_held is then the first one whose phase
        // after a dropped word falls in a step not yet swept. The clocks run
        // on, so the edge is found from their known periods, and one that
        // lands exactly on a lane edge is passed over.
        check_lane_counts("before the lane reset sweep", 1'b1);
        errors_before_sweep = errors;
        checking = 1'b0;
        take_mode = 2;
        step = WORD_PERIOD_PS / PHASE_STEPS;
        for (int trial = 0; trial < PHASE_STEPS; trial++) begin
            fill_lane_fifo(trial);
            do begin
                @(posedge core_clk);
                reset_ps = now_ps() + CORE_PERIOD_PS;
                phase = word_phase(reset_ps);
            end while (phase_swept[phase * PHASE_STEPS / WORD_PERIOD_PS] || phase % (LANE_PERIOD_PS / 2) == 0);
            phase_swept[phase * PHASE_STEPS / WORD_PERIOD_PS] = 1'b1;
            pulse_lane_reset($sformatf("drop trial %0d, phase %0d ps", trial, phase));
        end

        // Lane reset in the cycle of a gap word
        // Every SINGLE word in the FIFO makes one event, so each take frees
        // one place. The takes stop one short of 128 free places, and the
        // last one is placed at a chosen phase of the word period. The lane
        // reset follows on the last core edge before the lane edge that
        // counts the gap. Its lead on that edge moves with the phase of the
        // last take, so each trial corrects the phase from the lead seen in
        // the trial before, and the leads step from 10 to 610 ps.
        gap_takes = 128;
        reference_known = 1'b0;
        gaps_early = 0;
        gaps_missed = 0;
        gaps_aimed = 0;
        gaps_in_window = 0;
        for (int trial = 0; trial < GAP_TRIALS; trial++) begin
            fill_lane_fifo(PHASE_STEPS + trial);
            gap_start_ps = now_ps();
            take_grants = gap_takes - 1;
            while (take_grants > 0) begin
                @(posedge core_clk);
            end
            core_cycles(64);
            if (gap_rise_ps > gap_start_ps) begin
                gaps_early++;
                gap_takes--;
                @(posedge core_clk);
                pulse_lane_reset($sformatf("gap trial %0d, gap before the aimed take", trial));
                continue;
            end

            // Aimed take
            lead_goal_ps = 10 + 40 * (trial % 16);
            for (int extra = 0; extra < 8 && gap_rise_ps < gap_start_ps; extra++) begin
                if (extra > 0) begin
                    gap_takes++;
                end
                target_phase = centred(reference_phase + centred(reference_lead - lead_goal_ps, CORE_PERIOD_PS), WORD_PERIOD_PS);
                do begin
                    @(posedge core_clk);
                    take_ps = now_ps() + CORE_PERIOD_PS;
                    take_phase = word_phase(take_ps);
                    take_miss = centred(take_phase - target_phase, WORD_PERIOD_PS);
                end while (reference_known && (take_miss > TAKE_TOLERANCE_PS || take_miss < -TAKE_TOLERANCE_PS));
                #0.1;
                take_grants = 1;
                for (int waited = 0; waited < 64 && gap_rise_ps < take_ps; waited++) begin
                    @(posedge core_clk);
                end
            end
            if (gap_rise_ps < gap_start_ps) begin
                gaps_missed++;
                pulse_lane_reset($sformatf("gap trial %0d, no gap word", trial));
                continue;
            end

            // Last core edge before the counting lane edge
            count_edge_ps = gap_rise_ps + LANE_PERIOD_PS;
            while (now_ps() + 2 * CORE_PERIOD_PS < count_edge_ps) begin
                @(posedge core_clk);
            end
            lead_ps = count_edge_ps - (now_ps() + CORE_PERIOD_PS);
            reference_phase = take_phase;
            reference_lead = lead_ps;
            reference_known = 1'b1;
            gaps_aimed++;
            if (lead_ps < WINDOW_PS) begin
                gaps_in_window++;
            end
            pulse_lane_reset($sformatf("gap trial %0d, reset %0d ps before the counting edge", trial, lead_ps));
        end

        check_lane_counts("after the lane reset sweep", 1'b1);
        $display("INFO: lane reset sweep: %0d drop trials in steps of %0d ps, %0d gap trials (%0d aimed, %0d within %0d ps, %0d early, %0d without a gap)",
                 PHASE_STEPS, step, GAP_TRIALS, gaps_aimed, gaps_in_window, WINDOW_PS, gaps_early, gaps_missed);
        $display("INFO: lane reset sweep: %0d ambiguous drop edges, %0d ambiguous gap edges, %0d Gray mismatches, %0d errors",
                 drop_ambiguous, gap_ambiguous, gray_mismatches, errors - errors_before_sweep);
        $display("INFO: lane reset sweep: dropped_words %0d, reference %0d; gap_words %0d, reference %0d",
                 dropped_words, drop_reference, gap_words, gap_reference);
        check(gaps_in_window > 0, "no lane reset landed in the window before a gap edge");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

    // Window model and overload feed
    // These processes stand after the main sequence because the simulator
    // seeds each process in order of declaration, and the earlier cases
    // keep their random stimulus that way.

    // Enable changes
    always @(dut.u_write.drop_word) begin
        if (now_ps() != drop_change_ps) begin
            drop_change_before_ps = drop_change_ps;
        end
        drop_change_ps = now_ps();
    end

    always @(dut.u_write.store_gap) begin
        if (now_ps() != gap_change_ps) begin
            gap_change_before_ps = gap_change_ps;
        end
        gap_change_ps = now_ps();
    end

    always @(posedge dut.u_write.store_gap) begin
        gap_rise_ps = now_ps();
    end

    // Counters at each lane edge
    always @(posedge lane_clk) begin
        longint     edge_ps;
        bit         counting;
        bit         drop_enable;
        bit         gap_enable;
        bit         drop_unsure;
        bit         gap_unsure;
        logic [3:0] drop_count_before;
        logic [3:0] drop_gray_before;
        logic [3:0] gap_count_before;
        logic [3:0] gap_gray_before;
        logic [3:0] drop_step;
        logic [3:0] gap_step;
        logic [3:0] pick;

        // Values ahead of the edge
        edge_ps = now_ps();
        counting = (rst_n === 1'b1);
        drop_enable = (dut.u_write.drop_word === 1'b1);
        gap_enable = (dut.u_write.store_gap === 1'b1);
        drop_count_before = dut.u_write.drop_count;
        drop_gray_before = dut.u_write.drop_gray;
        gap_count_before = dut.u_write.gap_count;
        gap_gray_before = dut.u_write.gap_gray;
        drop_step = drop_count_before + 4'd1;
        gap_step = gap_count_before + 4'd1;
        drop_unsure = changed_before(edge_ps, drop_change_ps, drop_change_before_ps);
        gap_unsure = changed_before(edge_ps, gap_change_ps, gap_change_before_ps);
        if (drop_enable) begin
            drop_edge_ps = edge_ps;
        end

        // Gray coding
        if (counting) begin
            if (drop_gray_before !== gray4(drop_count_before)) begin
                if (!drop_gray_wrong) begin
                    $display("ERROR: drop_gray %b is not the Gray code of drop_count %b at %0d ps",
                             drop_gray_before, drop_count_before, edge_ps);
                    errors++;
                    gray_mismatches++;
                end
                drop_gray_wrong = 1'b1;
            end else begin
                drop_gray_wrong = 1'b0;
            end
            if (gap_gray_before !== gray4(gap_count_before)) begin
                if (!gap_gray_wrong) begin
                    $display("ERROR: gap_gray %b is not the Gray code of gap_count %b at %0d ps",
                             gap_gray_before, gap_count_before, edge_ps);
                    errors++;
                    gray_mismatches++;
                end
                gap_gray_wrong = 1'b1;
            end else begin
                gap_gray_wrong = 1'b0;
            end
        end

        // Window closed
        #(WINDOW_PS / 1000.0);
        drop_unsure = drop_unsure || (drop_change_ps > edge_ps);
        gap_unsure = gap_unsure || (gap_change_ps > edge_ps);
        if (counting && rst_n === 1'b1) begin
            if (drop_unsure) begin
                drop_ambiguous++;
                pick = 4'($urandom());
                dut.u_write.drop_count = (drop_step & pick) | (drop_count_before & ~pick);
                pick = 4'($urandom());
                dut.u_write.drop_gray = (gray4(drop_step) & pick) | (drop_gray_before & ~pick);
            end else begin
                if (drop_enable) begin
                    drop_reference++;
                end
                if ({dut.u_write.drop_count, dut.u_write.drop_gray}
                    !== (drop_enable ? {drop_step, gray4(drop_step)} : {drop_count_before, drop_gray_before})) begin
                    $display("ERROR: drop counter %b/%b after drop_word %0d from %b/%b at %0d ps",
                             dut.u_write.drop_count, dut.u_write.drop_gray, drop_enable,
                             drop_count_before, drop_gray_before, edge_ps);
                    errors++;
                end
            end
            if (gap_unsure) begin
                gap_ambiguous++;
                pick = 4'($urandom());
                dut.u_write.gap_count = (gap_step & pick) | (gap_count_before & ~pick);
                pick = 4'($urandom());
                dut.u_write.gap_gray = (gray4(gap_step) & pick) | (gap_gray_before & ~pick);
            end else begin
                if (gap_enable) begin
                    gap_reference++;
                end
                if ({dut.u_write.gap_count, dut.u_write.gap_gray}
                    !== (gap_enable ? {gap_step, gray4(gap_step)} : {gap_count_before, gap_gray_before})) begin
                    $display("ERROR: gap counter %b/%b after store_gap %0d from %b/%b at %0d ps",
                             dut.u_write.gap_count, dut.u_write.gap_gray, gap_enable,
                             gap_count_before, gap_gray_before, edge_ps);
                    errors++;
                end
            end
            if (drop_unsure || gap_unsure || drop_enable || gap_enable) begin
                counts_moved_ps = now_ps();
            end
        end
    end

    // Overload feed
    always @(posedge core_clk) begin
        if (feeding && send_queue.size() < 4) begin
            send_queue.push_back({SINGLE, 1'b0, 5'd0, 6'(feed_column % 64)});
            feed_column++;
        end
    end

endmodule
