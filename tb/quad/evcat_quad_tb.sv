`timescale 1ns/1ps

// Self-checking testbench of the partition evcat_quad
module evcat_quad_tb;
  import evcat_model_pkg::*;

  localparam int LATENCY = 16;
  localparam int FRAME = 8;

  // Run settings
  realtime core_period = 6.4;
  realtime lane_offset = 7.3;
  string   test_name = "workload";
  int      seed = 1;
  bit      trace = 0;

  // Ports
  logic        core_clk = 0;
  logic        lane_clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [9:0]  scan_in = '0;
  logic [3:0]  lane_data = '0;
  logic        lane_frame = 0;
  logic        cfg_wr = 0;
  logic        cfg_rd = 0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire  [9:0]  scan_out;
  wire  [31:0] stat_rdata;
  wire         evt_admit;
  wire         evt_valid;
  wire  [5:0]  evt_x;
  wire  [5:0]  evt_y;
  wire  [14:0] evt_t;
  wire         evt_pol;
  wire         evt_corner;
  wire  [12:0] evt_flow_x;
  wire  [12:0] evt_flow_y;

  evcat_quad dut (
    .lane_clk   (lane_clk),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .stat_rdata (stat_rdata),
    .evt_admit  (evt_admit),
    .evt_valid  (evt_valid),
    .evt_x      (evt_x),
    .evt_y      (evt_y),
    .evt_t      (evt_t),
    .evt_pol    (evt_pol),
    .evt_corner (evt_corner),
    .evt_flow_x (evt_flow_x),
    .evt_flow_y (evt_flow_y)
  );

  // Core clock and cycle count
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("lane_offset_ns=%f", lane_offset));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  int unsigned cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Failure and figures
  function automatic void fail(string reason);
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition)
      fail(reason);
  endfunction

  // Scoreboard state
  evcat_decoder  expected_decoder = new();
  evcat_surface  expected_surface = new();
  evcat_decoder  source_decoder = new();
  int            next_event = 0;
  int            last_word = -1;
  bit            skips_allowed = 0;
  int unsigned   admit_cycles[$];
  int unsigned   event_admit_cycle[int];
  int            results_seen = 0;
  int            corners_seen = 0;
  int            flows_seen = 0;
  int            edge_corners_seen = 0;
  int            skipped_events = 0;
  int            skip_regions = 0;
  int            region_words[$];
  int            max_latency = 0;
  int unsigned   last_admit = 0;
  bit            any_admit = 0;
  int unsigned   admit_log[$];
  bit            monitor_on = 0;

  // Latest counter values that the poller read, and their value when each word ended
  int unsigned   dropped_seen = 0;
  int unsigned   gaps_seen = 0;
  int unsigned   word_dropped_seen[$];
  int unsigned   word_gaps_seen[$];

  // Lane reset bookkeeping, in simulation time and core cycles
  realtime       lane_reset_from = 1.0e18;
  realtime       lane_reset_until = 1.0e18;
  int unsigned   lane_reset_first_cycle = 0;
  int unsigned   lane_reset_end_cycle = 0;
  bit            lane_reset_seen = 0;
  bit            segment_open = 0;
  bit            segment_jump = 0;
  int            segment_first_event = 0;
  int            words_lost_in_reset = 0;

  // Lane driver
  typedef struct {
    logic [15:0] word;
    realtime     not_before;
  } lane_item_t;

  lane_item_t  lane_queue[$];
  bit          lane_busy = 0;
  int          words_sent = 0;

  function automatic void word_ended(logic [15:0] word);
    realtime now;
    now = $realtime;
    words_sent++;

    // Words that end while the lane is held in reset are lost
    if (now >= lane_reset_from && now < lane_reset_until) begin
      words_lost_in_reset++;
      return;
    end

    // The first word after a lane reset starts a new segment of the model
    if (now >= lane_reset_until && segment_open) begin
      expected_decoder.reset();
      segment_first_event = expected_decoder.events.size();
      segment_open = 0;
      lane_reset_from = 1.0e18;
      lane_reset_until = 1.0e18;
    end

    word_dropped_seen.push_back(dropped_seen);
    word_gaps_seen.push_back(gaps_seen);
    void'(expected_decoder.decode(word));
  endfunction

  // Each word takes two lane cycles; data changes 5 ns before each edge, so it is centred on it.
  // With lane_on_core set, lane_clk stops and the data is centred on the core_clk edges instead.
  bit lane_on_core = 0;

  initial begin
    logic [15:0] word;
    bit          second;
    bit          on_core;
    word = '0;
    second = 0;
    #(lane_offset);
    forever begin
      on_core = lane_on_core;
      if (!lane_busy && lane_queue.size() > 0 && $realtime + 5.0 >= lane_queue[0].not_before) begin
        word = lane_queue.pop_front().word;
        lane_busy = 1;
        second = 0;
      end
      lane_frame = lane_busy && !second;
      lane_data = !lane_busy ? 4'h0 : second ? word[7:4] : word[15:12];
      if (on_core) begin
        @(posedge core_clk);
        #(core_period / 4);
      end else begin
        #5.0;
        lane_clk = 1;
        #5.0;
      end
      lane_data = !lane_busy ? 4'h0 : second ? word[3:0] : word[11:8];
      if (on_core) begin
        @(negedge core_clk);
      end else begin
        #5.0;
        lane_clk = 0;
      end
      if (lane_busy && second) begin
        lane_busy = 0;
        word_ended(word);
      end else if (lane_busy) begin
        second = 1;
      end
      #(on_core ? core_period / 4 : 5.0);
    end
  end

  // Result check against the model
  function automatic bit same_event(sensor_event_t e);
    return evt_x == 6'(e.x) && evt_y == 6'(e.y) && evt_t == 15'(e.t) && evt_pol == e.polarity;
  endfunction

  function automatic string result_seen_text();
    return $sformatf("(%0d,%0d) t=%0d pol=%0d corner=%0d flow=(%0d,%0d)", evt_x, evt_y, evt_t, evt_pol,
                     evt_corner, $signed(evt_flow_x), $signed(evt_flow_y));
  endfunction

  function automatic void check_result(int unsigned admit_cycle);
    int            limit;
    int            found;
    sensor_event_t e;
    event_result_t expected;

    // After a lane reset the next results belong to the new segment, on a fresh surface
    if (lane_reset_seen && admit_cycle >= lane_reset_first_cycle && admit_cycle < lane_reset_end_cycle)
      fail($sformatf("event admitted in cycle %0d while the lane was in reset", admit_cycle));
    if (segment_jump && admit_cycle >= lane_reset_first_cycle) begin
      check(!segment_open, $sformatf("result %s admitted after the lane reset before any word was taken",
                                     result_seen_text()));
      next_event = segment_first_event;
      expected_surface.reset();
      segment_jump = 0;
    end

    limit = (segment_jump && !segment_open) ? segment_first_event : expected_decoder.events.size();
    found = -1;
    if (skips_allowed) begin
      for (int k = next_event; k < limit; k++)
        if (same_event(expected_decoder.events[k])) begin
          found = k;
          break;
        end
    end else if (next_event < limit && same_event(expected_decoder.events[next_event])) begin
      found = next_event;
    end

    if (found < 0) begin
      if (next_event < limit)
        fail($sformatf("result %s does not match the expected event %s", result_seen_text(),
                       event_text(expected_decoder.events[next_event])));
      else
        fail($sformatf("result %s with no expected event left", result_seen_text()));
    end

    // Skipped events need a dropped word and a gap word after the last word taken
    if (found > next_event) begin
      int unsigned dropped_before;
      int unsigned gaps_before;
      dropped_before = last_word < 0 ? 0 : word_dropped_seen[last_word];
      gaps_before = last_word < 0 ? 0 : word_gaps_seen[last_word];
      check(dropped_seen > dropped_before,
            $sformatf("events %0d to %0d skipped but DROPPED_WORDS stayed at %0d", next_event, found - 1, dropped_seen));
      check(gaps_seen > gaps_before,
            $sformatf("events %0d to %0d skipped but GAP_WORDS stayed at %0d", next_event, found - 1, gaps_seen));
      skipped_events += found - next_event;
      skip_regions++;
      region_words.push_back(expected_decoder.events[found].word_index - last_word - 1);
    end

    e = expected_decoder.events[found];
    expected = expected_surface.process(e);
    if (evt_corner != expected.corner || $signed(evt_flow_x) != expected.flow_x || $signed(evt_flow_y) != expected.flow_y)
      fail($sformatf("result %s for event %s, expected %s", result_seen_text(), event_text(e), result_text(expected)));

    if (trace)
      $display("result %0d admitted %0d: %s %s", found, admit_cycle, event_text(e), result_text(expected));
    event_admit_cycle[found] = admit_cycle;
    next_event = found + 1;
    last_word = e.word_index;
    results_seen++;
    if (expected.corner)
      corners_seen++;
    if (expected.flow_x != 0 || expected.flow_y != 0)
      flows_seen++;
    if (expected.corner && (e.x < 4 || e.y < 4 || e.x > 59 || e.y > 59))
      edge_corners_seen++;
  endfunction

  // Output monitor, sampled mid-cycle
  always @(negedge core_clk) begin
    if (monitor_on) begin
      if ($isunknown({evt_admit, evt_valid}))
        fail("evt_admit or evt_valid unknown");

      if (evt_admit) begin
        if (any_admit && (cycle - last_admit) % FRAME != 0)
          fail($sformatf("admissions %0d cycles apart, not in one frame cycle", cycle - last_admit));
        any_admit = 1;
        last_admit = cycle;
        admit_cycles.push_back(cycle);
        admit_log.push_back(cycle);
      end

      if (evt_valid) begin
        int unsigned admitted;
        if ($isunknown({evt_x, evt_y, evt_t, evt_pol, evt_corner, evt_flow_x, evt_flow_y}))
          fail("result fields unknown");
        if (admit_cycles.size() == 0)
          fail($sformatf("result %s with no admission", result_seen_text()));
        admitted = admit_cycles.pop_front();
        if (int'(cycle - admitted) > max_latency)
          max_latency = int'(cycle - admitted);
        if (cycle - admitted != LATENCY)
          fail($sformatf("result %s came %0d cycles after its admission", result_seen_text(), cycle - admitted));
        check_result(admitted);
      end else if ({evt_x, evt_y, evt_t, evt_pol, evt_corner, evt_flow_x, evt_flow_y} !== '0) begin
        fail("result fields not 0 without evt_valid");
      end

      if (admit_cycles.size() > 0 && cycle - admit_cycles[0] > LATENCY)
        fail($sformatf("no result for the event admitted in cycle %0d", admit_cycles[0]));
    end
  end

  // Register port
  task automatic cfg_write(input int address, input logic [15:0] data);
    @(negedge core_clk);
    cfg_wr = 1;
    cfg_addr = 4'(address);
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_wr = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic cfg_read(input int address, output logic [31:0] data);
    @(negedge core_clk);
    cfg_rd = 1;
    cfg_addr = 4'(address);
    @(negedge core_clk);
    cfg_rd = 0;
    cfg_addr = '0;
    @(negedge core_clk);
    data = stat_rdata;
  endtask

  // Counter poller
  bit poll_on = 0;
  bit poll_busy = 0;

  task automatic poll_counters();
    logic [31:0] value;
    poll_busy = 1;
    while (poll_on) begin
      cfg_read(REG_DROPPED_WORDS, value);
      check(!$isunknown(value) && value >= dropped_seen, $sformatf("DROPPED_WORDS read %0h after %0d", value, dropped_seen));
      dropped_seen = value;
      cfg_read(REG_GAP_WORDS, value);
      check(!$isunknown(value) && value >= gaps_seen, $sformatf("GAP_WORDS read %0h after %0d", value, gaps_seen));
      gaps_seen = value;
    end
    poll_busy = 0;
  endtask

  task automatic start_poller();
    poll_on = 1;
    fork
      poll_counters();
    join_none
  endtask

  task automatic stop_poller();
    poll_on = 0;
    wait (!poll_busy);
  endtask

  // Stimulus
  longint now_ticks = 0;
  int     source_row = -1;

  task automatic send(logic [15:0] word);
    lane_queue.push_back('{word: word, not_before: 0.0});
    if (word[15:12] == WORD_ROW)
      source_row = int'(word[5:0]);
    void'(source_decoder.decode(word));
  endtask

  task automatic send_time(longint ticks);
    check(ticks >= now_ticks && ticks - now_ticks < TIME_LOW_WRAP, $sformatf("time step from %0d to %0d", now_ticks, ticks));
    now_ticks = ticks;
    send(time_word(ticks));
  endtask

  task automatic send_event(int x, int y, bit polarity);
    if (y != source_row)
      send(row_word(y));
    send(single_word(x, polarity));
  endtask

  // Keep the FIFO fed without letting it fill
  task automatic throttle(int outstanding);
    wait (expected_decoder.events.size() - next_event <= outstanding && lane_queue.size() < 4);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Every word sent, every admitted event finished, and the partition quiet
  task automatic drain();
    int quiet;
    wait (lane_queue.size() == 0 && !lane_busy);
    quiet = 0;
    while (quiet < 400) begin
      @(negedge core_clk);
      if (evt_admit || evt_valid || admit_cycles.size() > 0)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Time runs at most 2.5 ticks a cycle, so a sweep of the scrubber covers under 10,240 ticks
  task automatic advance_time(longint target);
    longint step;
    while (now_ticks < target) begin
      step = target - now_ticks;
      if (step > 2000)
        step = 2000;
      send_time(now_ticks + step);
      wait_cycles(int'(step * 2 / 5) + 1);
    end
  endtask

  task automatic set_ages(int age_limit, int fresh_window);
    drain();

    // A pixel that the scrubber restamped under the lower limit stays stale under a higher one,
    // so every pixel is aged past the new limit first and none depends on the scrubber's phase.
    if (age_limit > expected_surface.age_limit && expected_decoder.events.size() > 0) begin
      advance_time(now_ticks + age_limit);
      drain();
    end

    cfg_write(REG_AGE_LIMIT, 16'(age_limit));
    cfg_write(REG_FRESH_WINDOW, 16'(fresh_window));
    wait_cycles(4);
    expected_surface.age_limit = age_limit;
    expected_surface.fresh_window = fresh_window;
  endtask

  task automatic wait_ready(int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    status = '0;
    while (status[0] !== 1'b1) begin
      cfg_read(REG_STATUS, status);
      waited += 3;
      if (waited > limit)
        fail($sformatf("STATUS[0] not set within %0d cycles, STATUS %0h", limit, status));
    end
  endtask

  task automatic start_surface(longint ticks);
    send_time(ticks);
    wait_ready(1000);
  endtask

  task automatic chip_reset();
    rst_n = 0;
    wait_cycles(70);
    rst_n = 1;
    wait_cycles(8);
    monitor_on = 1;
  endtask

  // Every expected event came out, and nothing is left in flight
  task automatic finish_run();
    drain();
    check(next_event == expected_decoder.events.size(),
          $sformatf("%0d of %0d expected events came out", next_event, expected_decoder.events.size()));
    check(admit_cycles.size() == 0, "admissions without results at the end");
  endtask

  // Shapes and circles for stimulus
  function automatic int circle_size(int radius);
    return radius == 3 ? CIRCLE3_SIZE : CIRCLE4_SIZE;
  endfunction

  function automatic int circle_dx(int radius, int index);
    return radius == 3 ? CIRCLE3_DX[index % CIRCLE3_SIZE] : CIRCLE4_DX[index % CIRCLE4_SIZE];
  endfunction

  function automatic int circle_dy(int radius, int index);
    return radius == 3 ? CIRCLE3_DY[index % CIRCLE3_SIZE] : CIRCLE4_DY[index % CIRCLE4_SIZE];
  endfunction

  function automatic int circle_index(int radius, int dx, int dy);
    for (int i = 0; i < circle_size(radius); i++)
      if (circle_dx(radius, i) == dx && circle_dy(radius, i) == dy)
        return i;
    return -1;
  endfunction

  function automatic bit in_quadrant(int x, int y);
    return x >= 0 && y >= 0 && x < QUADRANT_SIZE && y < QUADRANT_SIZE;
  endfunction

  // Pixels of one row as ROW, SINGLE, BASE and VECTOR words
  task automatic send_row(int y, bit columns[QUADRANT_SIZE], bit polarity);
    int first;
    int last;
    int count;
    logic [11:0] mask;
    first = -1;
    last = -1;
    count = 0;
    for (int x = 0; x < QUADRANT_SIZE; x++)
      if (columns[x]) begin
        if (first < 0)
          first = x;
        last = x;
        count++;
      end
    if (count == 0)
      return;
    if (y != source_row)
      send(row_word(y));
    if (count <= 2) begin
      for (int x = first; x <= last; x++)
        if (columns[x])
          send(single_word(x, polarity));
      return;
    end
    send(base_word(first, polarity));
    for (int base = first; base <= last; base += 12) begin
      mask = '0;
      for (int i = 0; i < 12; i++)
        if (base + i < QUADRANT_SIZE && columns[base + i])
          mask[i] = 1;
      send(vector_word(mask));
    end
  endtask

  // Twelve events in a far row keep the FIFO ahead of the partition
  task automatic send_filler(int y);
    send(row_word(y));
    send(base_word(26, 1));
    send(vector_word(12'hFFF));
  endtask

  // Runs
  `include "evcat_quad_tb_runs.svh"

  // Watchdog
  initial begin
    realtime limit;
    limit = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog after %0.0f ns", limit));
  end

  initial begin
    chip_reset();
    case (test_name)
      "workload":   run_workload();
      "hazard":     run_hazard();
      "overflow":   run_overflow();
      "wrap":       run_wrap();
      "edges":      run_edges();
      "lane_reset": run_lane_reset();
      "registers":  run_registers();
      "test_mode":  run_test_mode();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE events %0d", results_seen);
    $display("FIGURE corners %0d", corners_seen);
    $display("FIGURE words %0d", words_sent);
    $display("BENCH PASS");
    $finish;
  end

endmodule
