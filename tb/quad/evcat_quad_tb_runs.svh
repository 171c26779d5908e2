// Runs of the partition testbench, included in evcat_quad_tb

  // Sustained rate over the whole quadrant
  typedef struct {
    int x;
    int y;
    int width;
    int height;
    int vx;
    int vy;
  } shape_t;

  function automatic real cycles_per_event(int first, int last);
    return real'(admit_log[last] - admit_log[first]) / real'(last - first);
  endfunction

  task automatic run_workload();
    shape_t shapes[$];
    bit     covered[QUADRANT_SIZE][QUADRANT_SIZE];
    bit     next_covered[QUADRANT_SIZE][QUADRANT_SIZE];
    bit     arriving[QUADRANT_SIZE];
    bit     leaving[QUADRANT_SIZE];
    int     target;
    int     first;
    int     last;
    real    measured;

    target = 3000;
    void'($value$plusargs("events=%d", target));

    // Fresh pixels are the last four frames of each moving edge
    set_ages(AGE_LIMIT_RESET, 100);
    start_surface(3900);

    shapes.push_back('{x: 2, y: 3, width: 12, height: 9, vx: 1, vy: 1});
    shapes.push_back('{x: 40, y: 6, width: 10, height: 14, vx: -1, vy: 1});
    shapes.push_back('{x: 10, y: 40, width: 16, height: 8, vx: 1, vy: 0});
    shapes.push_back('{x: 44, y: 44, width: 9, height: 11, vx: 0, vy: -1});
    shapes.push_back('{x: 28, y: 24, width: 7, height: 7, vx: -1, vy: -1});
    for (int x = 0; x < QUADRANT_SIZE; x++)
      for (int y = 0; y < QUADRANT_SIZE; y++)
        covered[x][y] = 0;

    while (source_decoder.events.size() < target) begin
      send_time(now_ticks + 25);

      // Move and bounce
      foreach (shapes[i]) begin
        if (shapes[i].x + shapes[i].vx < 0 || shapes[i].x + shapes[i].width + shapes[i].vx > QUADRANT_SIZE)
          shapes[i].vx = -shapes[i].vx;
        if (shapes[i].y + shapes[i].vy < 0 || shapes[i].y + shapes[i].height + shapes[i].vy > QUADRANT_SIZE)
          shapes[i].vy = -shapes[i].vy;
        shapes[i].x += shapes[i].vx;
        shapes[i].y += shapes[i].vy;
      end
      for (int x = 0; x < QUADRANT_SIZE; x++)
        for (int y = 0; y < QUADRANT_SIZE; y++)
          next_covered[x][y] = 0;
      foreach (shapes[i])
        for (int x = shapes[i].x; x < shapes[i].x + shapes[i].width; x++)
          for (int y = shapes[i].y; y < shapes[i].y + shapes[i].height; y++)
            next_covered[x][y] = 1;

      // Edges that arrive fire ON, edges that leave fire OFF
      for (int y = 0; y < QUADRANT_SIZE; y++) begin
        for (int x = 0; x < QUADRANT_SIZE; x++) begin
          arriving[x] = next_covered[x][y] && !covered[x][y];
          leaving[x] = covered[x][y] && !next_covered[x][y];
        end
        throttle(48);
        send_row(y, arriving, 1);
        send_row(y, leaving, 0);
      end

      // Sensor noise
      repeat (3) begin
        throttle(48);
        send_event(int'($urandom_range(63)), int'($urandom_range(63)), 1'($urandom_range(1)));
      end
      covered = next_covered;
    end

    finish_run();

    first = 64;
    last = admit_log.size() - 65;
    check(last > first + 1000, $sformatf("only %0d admissions measured", last - first));
    measured = cycles_per_event(first, last);
    $display("FIGURE cycles_per_event %0.3f", measured);
    $display("FIGURE measured_events %0d", last - first);
    $display("FIGURE flows %0d", flows_seen);
    check(measured <= 8.0, $sformatf("%0.3f cycles per event, more than 8", measured));
    check(corners_seen > 0 && flows_seen > 0, "the workload made no corner or no flow");
  endtask

  // Back-to-back events and the one-bank stream
  int pair_first[$];
  int pair_second[$];

  function automatic int last_event();
    return source_decoder.events.size() - 1;
  endfunction

  // B at (qx, qy) right after A at (qx + dx, qy + dy), both at one time
  task automatic send_pair(int qx, int qy, int dx, int dy, int filler_row);
    int     ax;
    int     ay;
    int     on3;
    int     on4;
    int     start;
    bit     in_plane;
    longint t1;

    ax = qx + dx;
    ay = qy + dy;
    on3 = circle_index(3, dx, dy);
    on4 = circle_index(4, dx, dy);
    in_plane = dx >= -2 && dx <= 2 && dy >= -2 && dy <= 2;
    t1 = now_ticks + 320;

    // A's pixel holds an older value: stale where only a circle sees it, in range for the plane fit
    send_time(in_plane ? t1 - 150 : t1 - 310);
    send_event(ax, ay, 0);

    // A completes an arc on its circle, the other circle has a whole one
    send_time(t1 - 50);
    if (on3 >= 0) begin
      for (int i = 1; i < 3; i++)
        send_event(qx + circle_dx(3, on3 + i), qy + circle_dy(3, on3 + i), 1);
      start = int'($urandom_range(CIRCLE4_SIZE - 1));
      for (int i = 0; i < 4; i++)
        send_event(qx + circle_dx(4, start + i), qy + circle_dy(4, start + i), 1);
    end else if (on4 >= 0) begin
      for (int i = 1; i < 4; i++)
        send_event(qx + circle_dx(4, on4 + i), qy + circle_dy(4, on4 + i), 1);
      start = int'($urandom_range(CIRCLE3_SIZE - 1));
      for (int i = 0; i < 3; i++)
        send_event(qx + circle_dx(3, start + i), qy + circle_dy(3, start + i), 1);
    end

    send_filler(filler_row);
    send_time(t1);
    send_event(ax, ay, 1);
    pair_first.push_back(last_event());
    send_event(qx, qy, 1);
    pair_second.push_back(last_event());
    throttle(40);
  endtask

  // Random fresh pixels around a point
  task automatic send_background(int cx, int cy, int count);
    int x;
    int y;
    repeat (count) begin
      x = cx + int'($urandom_range(8)) - 4;
      y = cy + int'($urandom_range(8)) - 4;
      if (in_quadrant(x, y) && !(x == cx && y == cy))
        send_event(x, y, 1'($urandom_range(1)));
    end
  endtask

  task automatic send_wedge(int cx, int cy, int sx, int sy);
    for (int dy = 1; dy <= 4; dy++)
      for (int dx = 1; dx <= 4; dx++)
        if (in_quadrant(cx + sx * dx, cy + sy * dy))
          send_event(cx + sx * dx, cy + sy * dy, 1);
  endtask

  function automatic int back_to_back_pairs();
    int count;
    count = 0;
    foreach (pair_first[i])
      if (event_admit_cycle.exists(pair_first[i]) && event_admit_cycle.exists(pair_second[i]) &&
          event_admit_cycle[pair_second[i]] - event_admit_cycle[pair_first[i]] == FRAME)
        count++;
    return count;
  endfunction

  task automatic run_hazard();
    int     grid[5];
    int     cases;
    int     stream_first;
    int     full_rate;
    longint t0;

    grid = '{8, 20, 32, 44, 55};
    set_ages(300, 100);
    start_surface(1000);

    // Every patch offset that a circle or the plane fit uses, as a back-to-back pair
    cases = 0;
    for (int dy = -4; dy <= 4; dy++)
      for (int dx = -4; dx <= 4; dx++) begin
        if ((dx == 0 && dy == 0) ||
            !((dx >= -2 && dx <= 2 && dy >= -2 && dy <= 2) || circle_index(3, dx, dy) >= 0 || circle_index(4, dx, dy) >= 0))
          continue;
        send_pair(grid[cases % 5], grid[(cases / 5) % 5], dx, dy, (grid[(cases / 5) % 5] + 30) % 64);
        cases++;
      end

    // Review cases: (10,20) then (30,40), and (0,4) then (8,8)
    t0 = now_ticks + 320;
    send_time(t0 - 60);
    send_background(10, 20, 20);
    send_background(30, 40, 20);
    send_background(0, 4, 20);
    send_background(8, 8, 20);
    send_filler(60);
    send_time(t0);
    send_event(10, 20, 1);
    pair_first.push_back(last_event());
    send_event(30, 40, 0);
    pair_second.push_back(last_event());
    send_filler(60);
    send_time(t0 + 10);
    send_event(0, 4, 1);
    pair_first.push_back(last_event());
    send_event(8, 8, 1);
    pair_second.push_back(last_event());

    // One pixel twice in a row, then a neighbour that sees the second write
    send_filler(60);
    send_time(t0 + 20);
    send_event(33, 33, 1);
    pair_first.push_back(last_event());
    send_time(t0 + 27);
    send_event(33, 33, 0);
    pair_second.push_back(last_event());

    // Neighbours that read the pixels written above
    send_time(t0 + 40);
    send_event(11, 20, 1);
    send_event(10, 21, 1);
    send_event(31, 40, 1);
    send_event(30, 39, 1);
    send_event(1, 4, 1);
    send_event(0, 5, 1);
    send_event(9, 8, 1);
    send_event(8, 9, 1);
    send_event(34, 33, 1);
    send_event(33, 34, 1);
    finish_run();
    $display("FIGURE hazard_pairs %0d", pair_first.size());
    $display("FIGURE back_to_back_pairs %0d", back_to_back_pairs());
    check(back_to_back_pairs() == pair_first.size(), "a hazard pair was not admitted in consecutive frames");

    // 32 events on one pixel, and so one bank, while a corner wedge ages past two AGE_LIMITs
    t0 = now_ticks + 400;
    send_time(t0);
    send_wedge(20, 20, 1, -1);
    repeat (6)
      send_filler(50);
    stream_first = source_decoder.events.size();
    for (int i = 1; i <= 32; i++) begin
      send_time(t0 + 20 * i);
      send_event(20, 20, 1'(i));
    end
    finish_run();
    full_rate = 0;
    for (int i = stream_first + 1; i < stream_first + 32; i++)
      if (event_admit_cycle[i] - event_admit_cycle[i - 1] == FRAME)
        full_rate++;
    $display("FIGURE one_bank_full_rate_steps %0d", full_rate);
    check(full_rate == 31, "the one-bank events were not admitted every 8 cycles");

    // A long one-bank stream across two wraps; the wedge must stay stale, so the scrubber needs its slots.
    // Time runs at 3.2 ticks a cycle, so a sweep of at most 4,096 cycles still restamps in time.
    set_ages(AGE_LIMIT_RESET, FRESH_WINDOW_RESET);
    t0 = now_ticks + 100;
    send_time(t0);
    send_wedge(18, 20, -1, 1);
    for (int group = 1; group <= 700; group++) begin
      throttle(60);
      send_time(t0 + 102 * group);
      repeat (4)
        send_event(18, 20, 1);
    end
    finish_run();
    $display("FIGURE stream_ticks %0d", now_ticks - t0);
    $display("FIGURE flows %0d", flows_seen);
  endtask

  // Line-rate overload of the FIFO: TIME, ROW, BASE and a 12-event VECTOR, one word every 40 ns
  task automatic send_burst_group();
    wait (lane_queue.size() < 4);
    send_time(now_ticks + 2);
    send(row_word(int'($urandom_range(63))));
    send(base_word(int'($urandom_range(60)), 1'($urandom_range(1))));
    send(vector_word($urandom_range(7) == 0 ? 12'($urandom) | 12'h001 : 12'hFFF));
  endtask

  task automatic run_overflow();
    int unsigned burst_end;
    int          first;
    int          last;
    logic [31:0] dropped;
    logic [31:0] gaps;
    int          burst_cycles;
    int          final_region;
    int          drop_low;
    int          drop_high;

    burst_cycles = 9000;
    void'($value$plusargs("burst_cycles=%d", burst_cycles));
    start_surface(100);
    start_poller();
    skips_allowed = 1;

    burst_end = cycle + burst_cycles;
    while (cycle < burst_end)
      send_burst_group();
    drain();
    stop_poller();

    // Events lost at the end of the burst also need a drop after the last word taken
    final_region = 0;
    if (next_event < expected_decoder.events.size()) begin
      check(dropped_seen > (last_word < 0 ? 0 : word_dropped_seen[last_word]), "events lost at the end with no drop");
      skipped_events += expected_decoder.events.size() - next_event;
      next_event = expected_decoder.events.size();
      final_region = expected_decoder.word_count - last_word - 1;
    end

    cfg_read(REG_DROPPED_WORDS, dropped);
    cfg_read(REG_GAP_WORDS, gaps);
    $display("FIGURE dropped_words %0d", dropped);
    $display("FIGURE gap_words %0d", gaps);
    $display("FIGURE skipped_events %0d", skipped_events);
    $display("FIGURE skip_regions %0d", skip_regions);
    check(dropped > 0 && gaps > 0, "the burst did not overflow the FIFO");
    check(skipped_events > 0, "no event was lost");

    // Between two vectors that came out, the words lost are the drops, at most three words of the
    // group that was cut, at most three after the gap word, and never the next vector's own three
    drop_low = 0;
    drop_high = final_region;
    if (final_region > 6)
      drop_low = final_region - 6;
    foreach (region_words[i]) begin
      if (region_words[i] > 9)
        drop_low += region_words[i] - 9;
      drop_high += region_words[i] - 3;
      check(region_words[i] >= 64, $sformatf("a run of %0d lost words is too short for a FIFO that drops until half empty",
                                             region_words[i]));
    end
    check(dropped >= drop_low && dropped <= drop_high,
          $sformatf("DROPPED_WORDS %0d outside %0d to %0d, from the words that made no result", dropped, drop_low, drop_high));

    first = 32;
    last = admit_log.size() - 33;
    $display("FIGURE overflow_cycles_per_event %0.3f", cycles_per_event(first, last));

    // A clean tail after the overload: no more drops, every event out
    skips_allowed = 0;
    for (int group = 0; group < 20; group++) begin
      throttle(40);
      send_time(now_ticks + 3);
      send(row_word(int'($urandom_range(63))));
      send(base_word(int'($urandom_range(52)), 1));
      send(vector_word(12'($urandom)));
    end
    finish_run();
    cfg_read(REG_DROPPED_WORDS, dropped);
    check(dropped == dropped_seen, $sformatf("DROPPED_WORDS rose to %0d in the tail", dropped));

    // Every gap word ends one run of lost words, the last one before the tail at the latest
    cfg_read(REG_GAP_WORDS, gaps);
    check(gaps == skip_regions + (final_region > 0 ? 1 : 0),
          $sformatf("%0d gap words for %0d runs of lost words", gaps, skip_regions + (final_region > 0 ? 1 : 0)));

    // Decoder rules after the overload: a sensor GAP, invalid state, ignored bits and types
    send_decoder_rules();
    finish_run();

    // rst_n while the write side drops: both counters restart from 0 and stay there under light traffic
    skips_allowed = 1;
    start_poller();
    while (dropped_seen <= dropped)
      send_burst_group();
    stop_poller();
    wait (lane_queue.size() <= 1);
    reset_in_traffic();
    skips_allowed = 0;
    repeat (40) begin
      throttle(30);
      send_traffic_group(2);
      expect_read(REG_DROPPED_WORDS, 32'd0, "DROPPED_WORDS after rst_n");
      expect_read(REG_GAP_WORDS, 32'd0, "GAP_WORDS after rst_n");
    end
    finish_run();
  endtask

  // Random bits in every ignored field
  function automatic logic [15:0] noisy(logic [15:0] word);
    case (word[15:12])
      WORD_ROW:    return {word[15:12], 6'($urandom), word[5:0]};
      WORD_SINGLE: return {word[15:11], 5'($urandom), word[5:0]};
      WORD_BASE:   return {word[15:11], 5'($urandom), word[5:0]};
      WORD_GAP:    return {word[15:12], 12'($urandom)};
      default:     return word;
    endcase
  endfunction

  task automatic send_ignored_types();
    logic [3:0] kind;
    repeat (4) begin
      kind = 4'($urandom);
      if (kind inside {WORD_ROW, WORD_SINGLE, WORD_BASE, WORD_VECTOR, WORD_TIME, WORD_GAP})
        kind = 4'hF;
      send({kind, 12'($urandom)});
    end
  endtask

  task automatic send_decoder_rules();
    for (int round = 0; round < 8; round++) begin
      throttle(20);
      send(gap_word());
      send(noisy(single_word(10, 1)));
      send(noisy(row_word(12 + round)));
      send(noisy(single_word(11, 1)));
      send(vector_word(12'hFFF));
      send_ignored_types();
      send_time(now_ticks + 40);
      send(noisy(single_word(13, 0)));
      send(vector_word(12'h0F0));
      send(noisy(base_word(20 + round, 1)));
      send_ignored_types();
      send(vector_word(12'($urandom)));
      send(vector_word(12'($urandom)));
      send(noisy(single_word(round, 0)));
      send(noisy(base_word(50 + round, round % 2)));
      send(vector_word(12'hFFF));
      send(vector_word(12'hFFF));
      send(vector_word(12'hFFF));
      send(noisy(gap_word()));
      send_time(now_ticks + 1);
      send(vector_word(12'hFFF));
      send(noisy(row_word(40 - round)));
      send(noisy(single_word(30, 1)));
      send(noisy(base_word(30, 0)));
      send(vector_word(12'h00F));
    end
  endtask

  // Static background across two timestamp wraps
  task automatic run_wrap();
    int     centre_x[5];
    int     centre_y[5];
    int     probe_ages[$];
    int     fresh_probes;
    longint background;
    int     background_corners;

    centre_x = '{12, 44, 12, 44, 28};
    centre_y = '{12, 12, 44, 44, 30};
    probe_ages = '{20, 600, 5000, 11990, 12000, 20000};

    // A pixel that the scrubber restamps once and then misses looks fresh 16,384 ticks later.
    // The first restamp comes between ages 12,000 and 22,240, so probes 900 ticks apart catch it.
    for (int age = 28000; age <= 40000; age += 900)
      probe_ages.push_back(age);
    probe_ages.push_back(32788);
    probe_ages.push_back(65556);
    for (int age = 60000; age <= 72000; age += 900)
      probe_ages.push_back(age);
    probe_ages.sort();
    set_ages(AGE_LIMIT_RESET, FRESH_WINDOW_RESET);
    start_surface(1000);

    background = 1010;
    send_time(background);
    foreach (centre_x[i])
      send_wedge(centre_x[i], centre_y[i], (i % 2) ? -1 : 1, (i / 2 % 2) ? -1 : 1);
    drain();
    background_corners = corners_seen;

    fresh_probes = 0;
    foreach (probe_ages[p]) begin
      advance_time(background + probe_ages[p]);
      foreach (centre_x[i])
        send_event(centre_x[i], centre_y[i], 1'(p));
      if (probe_ages[p] < FRESH_WINDOW_RESET)
        fresh_probes += 5;
      drain();
    end
    finish_run();
    $display("FIGURE wrap_ticks %0d", now_ticks - background);
    check(corners_seen - background_corners == fresh_probes,
          $sformatf("%0d corners where only the %0d fresh probes are corners", corners_seen - background_corners, fresh_probes));
  endtask

  // Clipped patches at the quadrant edges and corners
  function automatic int edge_coordinate();
    return $urandom_range(1) ? int'($urandom_range(4)) : 59 + int'($urandom_range(4));
  endfunction

  task automatic send_arc(int px, int py, int radius, int start, int length);
    int x;
    int y;
    for (int i = 0; i < length; i++) begin
      x = px + circle_dx(radius, start + i);
      y = py + circle_dy(radius, start + i);
      if (in_quadrant(x, y))
        send_event(x, y, 1);
    end
  endtask

  // An arc that starts right after a clipped pixel of its circle, or anywhere
  function automatic int arc_start(int px, int py, int radius);
    int size;
    size = circle_size(radius);
    if ($urandom_range(1))
      for (int i = 0; i < size; i++)
        if (!in_quadrant(px + circle_dx(radius, i), py + circle_dy(radius, i)) &&
            in_quadrant(px + circle_dx(radius, i + 1), py + circle_dy(radius, i + 1)))
          return i + 1;
    return int'($urandom_range(size - 1));
  endfunction

  task automatic send_edge_case(int px, int py, int start3, int length3, int start4, int length4);
    longint t1;
    t1 = now_ticks + 320;
    send_time(t1 - 150);
    for (int dy = -2; dy <= 2; dy++)
      for (int dx = -2; dx <= 2; dx++)
        if (in_quadrant(px + dx, py + dy) && !(dx == 0 && dy == 0) && $urandom_range(3) == 0)
          send_event(px + dx, py + dy, 0);
    send_time(t1 - 50);
    send_arc(px, py, 3, start3, length3);
    send_arc(px, py, 4, start4, length4);
    send_time(t1);
    send_event(px, py, 1);
    throttle(40);
  endtask

  // One legal arc on a circle, clear of the clipped part, or -1
  function automatic int clear_arc(int px, int py, int radius, int length);
    bit clear;
    for (int start = 0; start < circle_size(radius); start++) begin
      clear = 1;
      for (int i = -1; i <= length; i++)
        if (!in_quadrant(px + circle_dx(radius, start + circle_size(radius) + i),
                         py + circle_dy(radius, start + circle_size(radius) + i)))
          clear = 0;
      if (clear)
        return start;
    end
    return -1;
  endfunction

  // Edge events with a corner away from the clipped part, right after two events with fresh patches.
  // Each edge event comes twice, so that both engines see it.
  task automatic send_clipped_cases();
    bit row[QUADRANT_SIZE];
    int px;
    int py;

    for (int x = 0; x < QUADRANT_SIZE; x++)
      row[x] = x >= 28 && x <= 36;
    send_time(now_ticks + 10);
    for (int y = 28; y <= 36; y++)
      send_row(y, row, 1);

    for (int i = 0; i < 28; i++) begin
      px = 8 + 8 * (i % 7);
      py = i / 7 % 2 == 0 ? 0 : 63;
      py += i / 14 == 0 ? 0 : (py == 0 ? 2 : -2);
      if (i % 2) begin
        int swap;
        swap = px;
        px = py;
        py = swap;
      end
      throttle(20);
      send_time(now_ticks + 3);
      send_arc(px, py, 3, clear_arc(px, py, 3, 4), 4);
      send_arc(px, py, 4, clear_arc(px, py, 4, 5), 5);
      send_event(32, 32, 1);
      send_event(32, 32, 0);
      send_event(px, py, 1);
      send_event(px, py, 1);
    end
    finish_run();
  endtask

  task automatic run_edges();
    int px;
    int py;
    int cases;

    cases = 160;
    void'($value$plusargs("cases=%d", cases));

    // A clipped pixel whose register holds 0 or a recent time would look fresh under this window,
    // because the times stay within the first 16,000 ticks
    set_ages(16383, 16000);
    start_surface(500);
    send_clipped_cases();
    set_ages(300, 100);

    // Arcs that end beside a clipped pixel fail; the same arcs one step away pass
    for (int y = 10; y <= 50; y += 40) begin
      send_edge_case(3, y, 0, 3, 10, 4);
      send_edge_case(3, y, 0, 3, 9, 4);
      send_edge_case(60, y, 8, 3, 0, 4);
      send_edge_case(60, y, 8, 3, 19, 4);
    end
    for (int x = 10; x <= 50; x += 40) begin
      send_edge_case(x, 3, 4, 3, 15, 4);
      send_edge_case(x, 3, 4, 3, 14, 4);
      send_edge_case(x, 60, 12, 3, 5, 4);
      send_edge_case(x, 60, 12, 3, 4, 4);
    end

    // The quadrant corners, then random places near the edges
    send_edge_case(0, 0, 4, 4, 5, 5);
    send_edge_case(63, 0, 8, 4, 10, 5);
    send_edge_case(0, 63, 0, 4, 0, 5);
    send_edge_case(63, 63, 12, 4, 15, 5);
    for (int i = 0; i < cases; i++) begin
      px = edge_coordinate();
      py = $urandom_range(1) ? edge_coordinate() : int'($urandom_range(63));
      if (i % 2) begin
        int swap;
        swap = px;
        px = py;
        py = swap;
      end
      send_edge_case(px, py, arc_start(px, py, 3), 2 + int'($urandom_range(5)),
                     arc_start(px, py, 4), 3 + int'($urandom_range(6)));
    end
    finish_run();
    $display("FIGURE edge_corners %0d", edge_corners_seen);
    check(edge_corners_seen >= 4, "too few corners near the edges to test clipping");
  endtask

  // Lane reset in mid-traffic
  task automatic send_traffic_group(int events);
    send_time(now_ticks + 3);
    send(row_word(int'($urandom_range(63))));
    send(base_word(int'($urandom_range(52)), 1'($urandom_range(1))));
    send(vector_word(12'($urandom) & 12'($urandom)));
    repeat (events)
      send(single_word(int'($urandom_range(63)), 1'($urandom_range(1))));
  endtask

  task automatic run_lane_reset();
    int unsigned set_cycle;
    realtime     first_edge;
    realtime     lead;
    logic [31:0] status;
    int          waited;
    int          resets;
    bit          fell;

    resets = 5;
    start_surface(200);

    for (int r = 0; r < resets; r++) begin
      // Traffic before the reset, with events still in the FIFO when it comes
      repeat (20) begin
        throttle(30);
        send_traffic_group(2);
      end
      wait_cycles(int'($urandom_range(7)));
      send_traffic_group(1);
      wait (lane_queue.size() <= 1);

      // Set the lane reset; it acts two cycles after the write
      @(negedge core_clk);
      set_cycle = cycle;
      lane_reset_from = $realtime + 1.5 * core_period;
      lane_reset_until = 1.0e18;
      // The admission strobe is registered, so an event taken just before the reset acts can still show in its first cycle
      lane_reset_first_cycle = cycle + 3;
      lane_reset_end_cycle = 32'hFFFF_FFFF;
      lane_reset_seen = 1;
      segment_open = 1;
      segment_jump = 1;
      cfg_wr = 1;
      cfg_addr = REG_LANE_CONTROL;
      cfg_wdata = 16'h0001;
      @(negedge core_clk);
      cfg_wr = 0;

      // Words sent in reset are lost; the lane then goes quiet before the reset ends
      send(row_word(7));
      send(base_word(3, 1));
      wait_cycles(6);
      cfg_read(REG_STATUS, status);
      check(status[1:0] == 2'b00, $sformatf("STATUS %0h during the lane reset", status));
      wait (lane_queue.size() == 0 && !lane_busy);
      check(cycle < set_cycle + 32, "lane still busy at the end of the reset");
      wait (cycle == set_cycle + 32);

      // Clear after 32 cycles; the next word starts in the first lane cycle after the reset ends
      @(negedge core_clk);
      lane_reset_until = $realtime + 1.5 * core_period;
      lane_reset_end_cycle = cycle + 2;
      cfg_wr = 1;
      cfg_addr = REG_LANE_CONTROL;
      cfg_wdata = 16'h0000;
      first_edge = lane_offset + 5.0;
      while (first_edge <= lane_reset_until)
        first_edge += 20.0;
      lead = first_edge - lane_reset_until;
      lane_queue.push_back('{word: time_word(now_ticks + 3), not_before: first_edge});
      void'(source_decoder.decode(time_word(now_ticks + 3)));
      now_ticks += 3;
      @(negedge core_clk);
      cfg_wr = 0;
      $display("lane reset %0d: cycles %0d to %0d, first word %0.1f ns after the end", r, lane_reset_first_cycle,
               lane_reset_end_cycle, lead);

      // The decoder starts empty: no event until ROW, TIME and BASE are new
      send(single_word(5, 1));
      send(base_word(9, 1));
      send(vector_word(12'hFFF));
      send(row_word(int'($urandom_range(63))));
      send(single_word(int'($urandom_range(63)), 1));

      // STATUS[0] falls with the reset and rises once the surface is written again
      fell = 0;
      waited = 0;
      status = '0;
      while (status[0] !== 1'b1) begin
        cfg_read(REG_STATUS, status);
        waited += 3;
        if (status[0] === 1'b0)
          fell = 1;
        check(waited < 1000, "STATUS[0] did not rise after the lane reset");
      end
      check(fell, "STATUS[0] never read low after the lane reset");
      check(status[1] === 1'b1, "STATUS[1] low after the first TIME word");
      drain();

      repeat (10) begin
        throttle(30);
        send_traffic_group(2);
      end
      drain();
    end
    chip_reset_in_traffic();
    finish_run();
    $display("FIGURE lane_resets %0d", resets);
    $display("FIGURE words_lost_in_reset %0d", words_lost_in_reset);
    check(words_lost_in_reset > 0, "no word was sent during a lane reset");
  endtask

  // rst_n for its minimum 400 ns in mid-traffic: events in flight are lost, registers and counters return to reset
  task automatic chip_reset_in_traffic();
    repeat (10) begin
      throttle(30);
      send_traffic_group(2);
    end
    wait (lane_queue.size() <= 1);
    reset_in_traffic();
    repeat (10) begin
      throttle(30);
      send_traffic_group(2);
    end
  endtask

  task automatic reset_in_traffic();
    logic [31:0] value;
    @(negedge core_clk);
    monitor_on = 0;
    rst_n = 0;
    lane_reset_from = $realtime;
    lane_reset_until = 1.0e18;
    lane_reset_first_cycle = cycle;
    lane_reset_end_cycle = 32'hFFFF_FFFF;
    segment_open = 1;
    segment_jump = 1;
    send(row_word(9));
    send(base_word(4, 1));
    wait_cycles(63);
    rst_n = 1;

    // The lane stays quiet until its synchronizer has released the lane side
    wait_cycles(8);
    lane_reset_until = $realtime;
    lane_reset_end_cycle = cycle;
    admit_cycles.delete();
    any_admit = 0;
    expected_surface.age_limit = AGE_LIMIT_RESET;
    expected_surface.fresh_window = FRESH_WINDOW_RESET;
    monitor_on = 1;
    for (int a = 0; a < 16; a++) begin
      cfg_read(a, value);
      check(value === (a == REG_AGE_LIMIT ? AGE_LIMIT_RESET : a == REG_FRESH_WINDOW ? FRESH_WINDOW_RESET : 0),
            $sformatf("register %0d read %0h after rst_n", a, value));
    end

    dropped_seen = 0;
    gaps_seen = 0;
    send(single_word(3, 1));
    start_surface(now_ticks + 3);

    // Events still waiting at the reset never come out
    if (next_event < segment_first_event)
      next_event = segment_first_event;
  endtask

  // Lane capture on core_clk in test mode, with rst_n high and scan_en low
  task automatic set_test_mode(bit value);
    wait (lane_queue.size() == 0 && !lane_busy);
    if (value) begin
      lane_on_core = 1;
      wait_cycles(4);
    end

    // Both clocks are low at the switch
    @(negedge core_clk);
    #(core_period / 8);
    test_mode = value;
    lane_on_core = value;
    wait_cycles(4);
  endtask

  // A scan shift with nothing in flight. In the RTL it only runs the engines' gated clocks while they are idle,
  // but in the routed netlist it loads every chain with random bits, so only what follows rst_n is judged.
  task automatic scan_shift(int cycles);
    drain();
    @(negedge core_clk);
    monitor_on = 0;
    scan_en = 1;
    repeat (cycles) begin
      scan_in = 10'($urandom);
      @(negedge core_clk);
    end
    scan_en = 0;
    scan_in = '0;
    wait_cycles(4);
  endtask

  task automatic run_test_mode();
    int corners_before;
    int words_before;

    start_surface(400);
    repeat (10) begin
      throttle(30);
      send_traffic_group(2);
    end
    drain();

    // A corner and random traffic, every word taken on core_clk
    set_test_mode(1);
    corners_before = corners_seen;
    words_before = words_sent;
    send_time(now_ticks + 20);
    send_wedge(40, 20, -1, 1);
    send_time(now_ticks + 5);
    send_event(40, 20, 1);
    finish_run();
    check(corners_seen > corners_before, "no corner from the words taken in test mode");
    repeat (30) begin
      throttle(30);
      send_traffic_group(2);
    end
    finish_run();
    $display("FIGURE test_mode_words %0d", words_sent - words_before);

    // Back on lane_clk
    set_test_mode(0);
    repeat (10) begin
      throttle(30);
      send_traffic_group(2);
    end
    finish_run();

    // A whole shift of every chain, then rst_n at its minimum in functional mode. The chains hold
    // under 500 flops each, so 600 cycles leave no flop with its functional value.
    set_test_mode(1);
    scan_shift(600);
    set_test_mode(0);
    reset_in_traffic();
    corners_before = corners_seen;
    send_time(now_ticks + 20);
    send_wedge(24, 44, 1, -1);
    send_time(now_ticks + 5);
    send_event(24, 44, 1);
    repeat (10) begin
      throttle(30);
      send_traffic_group(2);
    end
    finish_run();
    check(corners_seen > corners_before, "no corner after the scan shift and rst_n");
  endtask

  // Registers
  task automatic expect_read(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(address, value);
    check(value === expected, $sformatf("%s: register %0d read %0h, expected %0h", what, address, value, expected));
  endtask

  task automatic run_registers();
    logic [31:0] reset_values[16];
    logic [31:0] masks[16];
    logic [31:0] value;

    for (int a = 0; a < 16; a++) begin
      reset_values[a] = '0;
      masks[a] = '0;
    end
    reset_values[REG_AGE_LIMIT] = AGE_LIMIT_RESET;
    reset_values[REG_FRESH_WINDOW] = FRESH_WINDOW_RESET;
    masks[REG_LANE_CONTROL] = 32'h0001;
    masks[REG_AGE_LIMIT] = 32'h3FFF;
    masks[REG_FRESH_WINDOW] = 32'h3FFF;

    // Reset values, with the read data held until the next read
    for (int a = 0; a < 16; a++)
      expect_read(a, reset_values[a], "reset value");
    cfg_read(REG_AGE_LIMIT, value);
    repeat (5) begin
      @(negedge core_clk);
      check(stat_rdata === 32'(AGE_LIMIT_RESET), "read data not held until the next read");
    end

    // Write ones, then a pattern, then the reset value back; read-only and unused addresses ignore writes
    for (int a = 0; a < 16; a++) begin
      cfg_write(a, 16'hFFFF);
      expect_read(a, masks[a] == 0 ? reset_values[a] : masks[a], "all ones");
      cfg_write(a, 16'h2A5A);
      expect_read(a, masks[a] == 0 ? reset_values[a] : (32'h2A5A & masks[a]), "pattern");
      cfg_write(a, 16'h1000);
      expect_read(a, masks[a] == 0 ? reset_values[a] : (32'h1000 & masks[a]), "pattern");
      cfg_write(a, 16'(reset_values[a]));
      expect_read(a, reset_values[a], "restored");
    end

    // A read and a write in one cycle: the read returns the old value, the next read the new one
    @(negedge core_clk);
    cfg_rd = 1;
    cfg_wr = 1;
    cfg_addr = REG_AGE_LIMIT;
    cfg_wdata = 16'd777;
    @(negedge core_clk);
    cfg_rd = 0;
    cfg_wr = 0;
    cfg_addr = REG_FRESH_WINDOW;
    cfg_wdata = 16'd0;
    @(negedge core_clk);
    check(stat_rdata === 32'(AGE_LIMIT_RESET), $sformatf("read beside a write returned %0h", stat_rdata));
    expect_read(REG_AGE_LIMIT, 32'd777, "after the write");

    // Back-to-back write and read: the read in the next cycle sees the new value
    @(negedge core_clk);
    cfg_wr = 1;
    cfg_addr = REG_FRESH_WINDOW;
    cfg_wdata = 16'd55;
    @(negedge core_clk);
    cfg_wr = 0;
    cfg_rd = 1;
    @(negedge core_clk);
    cfg_rd = 0;
    cfg_addr = '0;
    @(negedge core_clk);
    check(stat_rdata === 32'd55, $sformatf("read after a write returned %0h", stat_rdata));

    // A write leaves the shown read data alone
    cfg_write(REG_FRESH_WINDOW, 16'd66);
    repeat (3) @(negedge core_clk);
    check(stat_rdata === 32'd55, "read data changed without a read");

    // STATUS through the first TIME word, and the written ages at work
    expect_read(REG_STATUS, 32'd0, "STATUS before any TIME word");
    expected_surface.age_limit = 777;
    expected_surface.fresh_window = 66;
    start_surface(300);
    expect_read(REG_STATUS, 32'd3, "STATUS after initialization");
    send_wedge(30, 30, 1, 1);
    for (int i = 1; i <= 16; i++) begin
      send_time(now_ticks + 60);
      send_event(30, 30, 1);
    end
    finish_run();
    check(corners_seen > 0 && flows_seen > 0, "the written ages made no corner or no flow");
    expect_read(REG_DROPPED_WORDS, 32'd0, "DROPPED_WORDS after light traffic");
    expect_read(REG_GAP_WORDS, 32'd0, "GAP_WORDS after light traffic");
  endtask
