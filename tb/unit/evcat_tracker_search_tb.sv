// Tracker search at the full corner rate against the reference model
`timescale 1ns / 1ps

module evcat_tracker_search_tb;

  typedef evcat_chip_model_pkg::corner_t corner_t;
  typedef evcat_chip_model_pkg::evcat_tracker track_model_t;

  localparam int TRACKS = 64;
  localparam int RADIUS = 8;
  localparam int NO_TRACK = -1;
  localparam int LATENCY = 7;

  logic clk = 0;
  logic rst_n = 0;
  logic [6:0] radius = 7'(RADIUS);
  logic ready;
  logic in_valid = 0;
  logic in_reply_slot = 0;
  logic [6:0] in_x = 0;
  logic [6:0] in_y = 0;
  logic [14:0] in_t = 0;
  logic in_pol = 0;
  logic [12:0] in_flow_x = 0;
  logic [12:0] in_flow_y = 0;
  logic out_valid;
  logic out_reply_slot;
  logic [63:0] out_record;

  evcat_tracker dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .radius        (radius),
      .ready         (ready),
      .in_valid      (in_valid),
      .in_reply_slot (in_reply_slot),
      .in_x          (in_x),
      .in_y          (in_y),
      .in_t          (in_t),
      .in_pol        (in_pol),
      .in_flow_x     (in_flow_x),
      .in_flow_y     (in_flow_y),
      .out_valid     (out_valid),
      .out_reply_slot(out_reply_slot),
      .out_record    (out_record)
  );

  always #3.2 clk = ~clk;

  track_model_t model = new();
  logic [63:0] expected[$];
  bit reply_expected[$];
  int due[$];
  int errors = 0;
  int records = 0;
  int replies = 0;
  int cases = 0;
  string case_name = "reset";

  // Tracks written by the corners in the two slots ahead
  // Entry 0 is the slot just ahead. A track of NO_TRACK marks a slot with
  // no corner; the saved fields are the track's state before that write.
  int ahead_track[2] = '{NO_TRACK, NO_TRACK};
  bit ahead_valid[2];
  int ahead_x[2];
  int ahead_y[2];
  int hazards[2] = '{0, 0};

  function automatic void fail(string text);
    if (errors < 12)
      $display("ERROR %s", text);
    errors++;
  endfunction

  // Core cycles, counted at rising edges
  // A process woken by the same edge still reads the count before it.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Record check, in order and at exactly LATENCY cycles after entry
  function automatic void check_latency(string what);
    int entry = due.pop_front();
    if (cycle - entry != LATENCY)
      fail($sformatf("%s, %s %0d cycles after its entry, want %0d", case_name, what, cycle - entry, LATENCY));
  endfunction

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0 || reply_expected[0]) begin
        fail($sformatf("unexpected record %s", evcat_chip_model_pkg::record_text(out_record)));
      end else begin
        logic [63:0] want;
        void'(reply_expected.pop_front());
        check_latency($sformatf("record %0d", records));
        want = expected.pop_front();
        if (out_record !== want)
          fail($sformatf("%s, record %0d: got %s, want %s", case_name, records,
                         evcat_chip_model_pkg::record_text(out_record), evcat_chip_model_pkg::record_text(want)));
        records++;
      end
    end
    if (rst_n && out_reply_slot) begin
      if (reply_expected.size() == 0 || !reply_expected[0]) begin
        fail("unexpected reply slot");
      end else begin
        void'(reply_expected.pop_front());
        check_latency("reply slot");
        replies++;
      end
    end
  end

  // One request in every other cycle
  int ready_run = 0;
  int since_reset = 0;

  always @(posedge clk) begin
    since_reset <= rst_n ? since_reset + 1 : 0;
    if (rst_n && since_reset > 4) begin
      if (ready && ready_run != 1)
        fail($sformatf("ready again after %0d cycles", ready_run + 1));
      if (!ready && ready_run > 1)
        fail("ready low for two cycles");
    end
    ready_run <= ready ? 0 : ready_run + 1;
  end

  // Slots
  // Inputs change only at falling edges, where ready has settled. Every
  // call takes the next slot, so calls back to back run at the full rate.
  task automatic next_slot();
    do begin
      @(negedge clk);
      in_valid = 0;
      in_reply_slot = 0;
    end while (!ready);
  endtask

  task automatic shift_ahead(int track, bit valid, int x, int y);
    ahead_track[1] = ahead_track[0];
    ahead_valid[1] = ahead_valid[0];
    ahead_x[1] = ahead_x[0];
    ahead_y[1] = ahead_y[0];
    ahead_track[0] = track;
    ahead_valid[0] = valid;
    ahead_x[0] = x;
    ahead_y[0] = y;
  endtask

  // Counts a corner whose track differs when one write ahead is undone
  function automatic void count_hazards(corner_t corner, int track);
    for (int d = 0; d < 2; d++) begin
      track_model_t probe;
      int other = ahead_track[1 - d];
      if (ahead_track[d] == NO_TRACK || ahead_track[d] == other)
        continue;
      probe = new model;
      probe.valid[ahead_track[d]] = ahead_valid[d];
      probe.x[ahead_track[d]] = ahead_x[d];
      probe.y[ahead_track[d]] = ahead_y[d];
      if (probe.update(corner, int'(radius)) != track)
        hazards[d]++;
    end
  endfunction

  // Returns the model's track for the corner
  task automatic give(corner_t corner, output int track);
    track_model_t probe;
    bit previous_valid;
    int previous_x;
    int previous_y;
    next_slot();
    in_valid = 1;
    in_x = 7'(corner.x);
    in_y = 7'(corner.y);
    in_t = 15'(corner.t);
    in_pol = corner.polarity;
    in_flow_x = 13'(corner.flow_x);
    in_flow_y = 13'(corner.flow_y);

    probe = new model;
    track = probe.update(corner, int'(radius));
    count_hazards(corner, track);
    previous_valid = model.valid[track];
    previous_x = model.x[track];
    previous_y = model.y[track];
    expected.push_back(model.record(corner, int'(radius)));
    reply_expected.push_back(0);
    due.push_back(cycle + 1);
    shift_ahead(track, previous_valid, previous_x, previous_y);
  endtask

  task automatic give_reply_slot();
    next_slot();
    in_reply_slot = 1;
    reply_expected.push_back(1);
    due.push_back(cycle + 1);
    shift_ahead(NO_TRACK, 0, 0, 0);
  endtask

  task automatic idle(int slots);
    repeat (slots) begin
      next_slot();
      shift_ahead(NO_TRACK, 0, 0, 0);
    end
  endtask

  task automatic drain();
    int cycles = 0;
    next_slot();
    shift_ahead(NO_TRACK, 0, 0, 0);
    while ((expected.size() != 0 || reply_expected.size() != 0) && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() != 0 || reply_expected.size() != 0) begin
      fail($sformatf("%0d records never came out", reply_expected.size()));
      expected.delete();
      reply_expected.delete();
      due.delete();
    end
  endtask

  // Empty tracks in the model and the tracker
  task automatic restart(string name);
    drain();
    case_name = name;
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    model.reset();
    shift_ahead(NO_TRACK, 0, 0, 0);
    shift_ahead(NO_TRACK, 0, 0, 0);
    repeat (2) @(negedge clk);
  endtask

  function automatic corner_t make_corner(int x, int y);
    corner_t corner;
    corner.x = x;
    corner.y = y;
    corner.t = $urandom_range(32767);
    corner.polarity = $urandom_range(1);
    corner.flow_x = $urandom_range(8191) - 4096;
    corner.flow_y = $urandom_range(8191) - 4096;
    return corner;
  endfunction

  // Point of a directed case, turned half a circle about the centre when mirrored
  function automatic corner_t at(int x, int y, bit mirror);
    return mirror ? make_corner(127 - x, 127 - y) : make_corner(x, y);
  endfunction

  // Fillers sit 9 apart in rows 45 to 81, out of reach of the case points
  // at radius 8, which lie in rows 0 to 36 and, mirrored, 91 to 127.
  function automatic corner_t filler(int index);
    return make_corner(4 + 9 * (index % 14), 45 + 9 * (index / 14));
  endfunction

  // Edge fillers sit 9 apart in rows 4 to 22 and 105 to 123, out of reach
  // of case points in rows 30 to 97.
  function automatic corner_t edge_filler(int index);
    int row = index / 14;
    return make_corner(4 + 9 * (index % 14), (row < 3) ? 4 + 9 * row : 105 + 9 * (row - 3));
  endfunction

  task automatic expect_track(string name, int got, int want);
    cases++;
    if (got != want)
      fail($sformatf("case %s: the model gives track %0d, the case was built for %0d", name, got, want));
  endtask

  // Tracks given numbers
  // The listed points start the listed tracks and fillers take the other
  // numbers below them, since a new track takes the lowest free number.
  task automatic place(int numbers[$], corner_t points[$], bit edge_fillers = 0);
    int top = -1;
    int track;
    foreach (numbers[i])
      top = (numbers[i] > top) ? numbers[i] : top;
    for (int number = 0; number <= top; number++) begin
      int chosen = -1;
      foreach (numbers[i])
        if (numbers[i] == number)
          chosen = i;
      if (chosen >= 0) begin
        give(points[chosen], track);
        expect_track("place", track, number);
      end else begin
        give(edge_fillers ? edge_filler(number) : filler(number), track);
      end
    end
  endtask

  // Best of a half taken ahead
  // Tracks a and b start at (50,50) and (40,50), and b moves to (44,50).
  // Corner k - 1, or k - 2 with a new track or a reply slot as k - 1, moves
  // a to (57,50). The corner at (48,50) is then 2 from a's old place, which
  // its keys can still hold, 9 from its new one and 4 from b, so it must
  // take b.
  task automatic best_taken(int a, int b, int between, bit mirror);
    int track;
    string betweens[3] = '{"just ahead", "two ahead, a new track between", "two ahead, a reply slot between"};
    string name = $sformatf("best taken %s, tracks %0d and %0d%s", betweens[between], a, b,
                            mirror ? " mirrored" : "");
    restart(name);
    place('{a, b}, '{at(50, 50, mirror), at(40, 50, mirror)}, 1);
    give(at(44, 50, mirror), track);
    expect_track(name, track, b);
    idle(2);
    give(at(57, 50, mirror), track);
    expect_track(name, track, a);
    if (between == 1)
      give(at(100, 35, mirror), track);
    else if (between == 2)
      give_reply_slot();
    give(at(48, 50, mirror), track);
    expect_track(name, track, b);
    drain();
  endtask

  // One track moved by both corners ahead, nearest at its older place
  // Track t starts at (60,50) and steps to (50,50), so that track b at
  // (49,52) stays the farther. The corners at (55,50) and (60,50), or at
  // (57,50) and (64,50), move t twice, and the corner at (53,50) is then 2
  // or 4 from t's place after the first move, 7 or 11 from its last, and 6
  // from b. It must take b. Without b, only the far moves are run, and the
  // corner must start a new track.
  task automatic twice_moved(int t, int b, bit far, bit mirror);
    int track;
    int approach[3] = '{55, 52, 50};
    int steps[2];
    string name = $sformatf("twice moved %s, track %0d, %s%s", far ? "far" : "near", t,
                            (b == NO_TRACK) ? "no other track" : $sformatf("other track %0d", b),
                            mirror ? " mirrored" : "");
    steps = far ? '{57, 64} : '{55, 60};
    restart(name);
    if (b == NO_TRACK)
      place('{t}, '{at(60, 50, mirror)}, 1);
    else
      place('{t, b}, '{at(60, 50, mirror), at(49, 52, mirror)}, 1);
    foreach (approach[i]) begin
      give(at(approach[i], 50, mirror), track);
      expect_track(name, track, t);
    end
    idle(2);
    foreach (steps[i]) begin
      give(at(steps[i], 50, mirror), track);
      expect_track(name, track, t);
    end
    give(at(53, 50, mirror), track);
    expect_track(name, track, (b == NO_TRACK) ? t + 1 : b);
    drain();
  endtask

  // Second corner ahead
  // The track moved by corner k is matched by corner k + 2 at distance 6,
  // while its old position is 13 away. With ahead 2, corner k + 1 is a
  // reply slot instead of a new track.
  task automatic second_ahead(int number, bit mirror, int gap, int middle);
    int track;
    string middles[3] = '{"a new track", "a reply slot", "the same track"};
    string name = $sformatf("second ahead, track %0d%s, %s between", number, mirror ? " mirrored" : "",
                            middles[middle]);
    restart(name);
    place('{number}, '{at(55, 20, mirror)});
    idle(gap);
    give(at(62, 20, mirror), track);
    expect_track(name, track, number);
    if (middle == 0) begin
      give(at(120, 10, mirror), track);
    end else if (middle == 1) begin
      give_reply_slot();
    end else begin
      give(at(62, 23, mirror), track);
      expect_track(name, track, number);
    end
    give(at(62, 26, mirror), track);
    expect_track(name, track, number);
    drain();
  endtask

  // Both corners ahead move tracks
  // Tracks a and b start at (20,10) and (40,10). Corner k moves a to
  // (25,12), corner k + 1 moves b to (35,12), and the third corner lies 4
  // and 6, 6 and 4, or 5 and 5 from them, but 9 or more from the old places.
  task automatic both_ahead(int a, int b, bit mirror);
    int track;
    int third_x[3] = '{29, 31, 30};
    int want[3];
    want = '{a, b, (a < b) ? a : b};
    for (int c = 0; c < 3; c++) begin
      string name = $sformatf("both ahead %0d, tracks %0d and %0d%s", c, a, b, mirror ? " mirrored" : "");
      restart(name);
      place('{a, b}, '{at(20, 10, mirror), at(40, 10, mirror)});
      give(at(25, 12, mirror), track);
      expect_track(name, track, a);
      give(at(35, 12, mirror), track);
      expect_track(name, track, b);
      give(at(third_x[c], 12, mirror), track);
      expect_track(name, track, want[c]);
      drain();
    end
  endtask

  // Both corners ahead move tracks away
  // Tracks a and b at (20,10) and (29,10) move to (20,3) and (29,17), so a
  // corner at (24,10), 4 and 5 from the old places, starts a new track.
  task automatic both_away(int a, int b, bit mirror);
    int track;
    int fresh = ((a > b) ? a : b) + 1;
    string name = $sformatf("both away, tracks %0d and %0d%s", a, b, mirror ? " mirrored" : "");
    restart(name);
    place('{a, b}, '{at(20, 10, mirror), at(29, 10, mirror)});
    give(at(20, 3, mirror), track);
    expect_track(name, track, a);
    give(at(29, 17, mirror), track);
    expect_track(name, track, b);
    give(at(24, 10, mirror), track);
    expect_track(name, track, fresh);
    drain();
  endtask

  // One track moved by both corners ahead, 6 a step
  task automatic same_track(int a, bit mirror);
    int track;
    string name = $sformatf("same track %0d%s", a, mirror ? " mirrored" : "");
    restart(name);
    place('{a}, '{at(20, 10, mirror)});
    for (int step = 1; step <= 3; step++) begin
      give(at(20 + 6 * step, 10, mirror), track);
      expect_track(name, track, a);
    end
    drain();
  endtask

  // New tracks back to back, then a new track matched by the next two corners
  task automatic new_tracks(int first, bit mirror);
    int track;
    string name = $sformatf("new tracks from %0d%s", first, mirror ? " mirrored" : "");
    restart(name);
    for (int i = 0; i < first; i++)
      give(filler(i), track);
    give(at(100, 30, mirror), track);
    expect_track(name, track, first);
    give(at(110, 30, mirror), track);
    expect_track(name, track, first + 1);
    give(at(90, 30, mirror), track);
    expect_track(name, track, first + 2);
    give(at(70, 30, mirror), track);
    expect_track(name, track, first + 3);
    give(at(74, 30, mirror), track);
    expect_track(name, track, first + 3);
    give(at(79, 30, mirror), track);
    expect_track(name, track, first + 3);
    drain();
  endtask

  // Replacement ahead
  // With every track taken, corner k restarts track 0 at (60,20), so a
  // corner beside its old place restarts track 1, and one beside (60,20)
  // matches track 0.
  task automatic replaced_ahead();
    int track;
    restart("replacement ahead");
    for (int i = 0; i < TRACKS; i++)
      give(filler(i), track);
    give(make_corner(60, 20), track);
    expect_track("replacement ahead", track, 0);
    give(make_corner(4, 44), track);
    expect_track("replacement ahead", track, 1);
    give(make_corner(62, 22), track);
    expect_track("replacement ahead", track, 0);
    drain();
  endtask

  // Tie between a moved track and an unmoved one
  // Track u stays at (60,30) and track a moves to (48,30), both 6 from the
  // corner at (54,30), so the lower number wins. Track a starts at (40,30),
  // out of range of that corner, or at (52,27), nearer to it than u. The
  // move is made by corner k, or by corner k + 1 after a new track at
  // (110,20).
  task automatic moved_tie(int a, int u, bit near_start, bit second, bit mirror);
    int track;
    string name = $sformatf("tie, moved %0d, unmoved %0d, start %s, ahead %0d%s", a, u,
                            near_start ? "near" : "far", second ? 2 : 1, mirror ? " mirrored" : "");
    restart(name);
    place('{a, u}, '{near_start ? at(52, 27, mirror) : at(40, 30, mirror), at(60, 30, mirror)});
    give(at(48, 30, mirror), track);
    expect_track(name, track, a);
    if (second) begin
      give(at(110, 20, mirror), track);
    end
    give(at(54, 30, mirror), track);
    expect_track(name, track, (a < u) ? a : u);
    drain();
  endtask

  // Moved away, one or two corners ahead
  // Track a at (20,10) moves to (20,3), then a corner at (20,12), 2 from
  // the old place and 9 from the new one, starts a new track. With ahead
  // 2 a new track at (110,20) comes between, and two idle slots keep the
  // write that placed a out of the way. Every number is tried, so the mask
  // of every key unit is needed in both halves.
  task automatic moved_away(int a, bit second, bit mirror);
    int track;
    string name = $sformatf("moved away, track %0d, ahead %0d%s", a, second ? 2 : 1, mirror ? " mirrored" : "");
    restart(name);
    place('{a}, '{at(20, 10, mirror)});
    idle(2);
    give(at(20, 3, mirror), track);
    expect_track(name, track, a);
    if (second) begin
      give(at(110, 20, mirror), track);
      expect_track(name, track, a + 1);
    end
    give(at(20, 12, mirror), track);
    expect_track(name, track, second ? a + 2 : a + 1);
    drain();
  endtask

  // Second choice standing in for a moved best
  // In the first half the corner just ahead is masked only after the
  // keys are reduced, so the best's track is replaced by the runner-up of
  // its quarter, from its own group of four keys or from another group.
  // Track a at (20,10) is 3 from the corner at (23,10) and track b at
  // (29,10) is 6 from it, but corner k first moves a to (14,10), 9 away.
  // Two idle slots after the tracks are placed keep their own writes out
  // of the way.
  task automatic stand_in(int a, int b, bit mirror);
    int track;
    string name = $sformatf("stand-in, best %0d, runner-up %0d%s", a, b, mirror ? " mirrored" : "");
    restart(name);
    place('{a, b}, '{at(20, 10, mirror), at(29, 10, mirror)});
    idle(2);
    give(at(14, 10, mirror), track);
    expect_track(name, track, a);
    give(at(23, 10, mirror), track);
    expect_track(name, track, b);
    drain();
  endtask

  // Random streams with no idle slot
  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  task automatic clustered(int count, int features, int low, int high, int reply_percent);
    int fx[8];
    int fy[8];
    int track;
    for (int f = 0; f < features; f++) begin
      fx[f] = $urandom_range(high, low);
      fy[f] = $urandom_range(high, low);
    end
    for (int i = 0; i < count; i++) begin
      int f = $urandom_range(features - 1);
      fx[f] = clamp(fx[f] + $urandom_range(6) - 3, low, high);
      fy[f] = clamp(fy[f] + $urandom_range(6) - 3, low, high);
      if ($urandom_range(99) < reply_percent)
        give_reply_slot();
      give(make_corner(clamp(fx[f] + $urandom_range(4) - 2, low, high),
                       clamp(fy[f] + $urandom_range(4) - 2, low, high)), track);
    end
  endtask

  task automatic scattered(int count);
    int track;
    for (int i = 0; i < count; i++)
      give(make_corner($urandom_range(127), $urandom_range(127)), track);
  endtask

  int sweep[$] = '{0, 1, 3, 31, 32, 35, 62, 63};

  // Pairs in one group of four, one group of 16, both groups of a half, and
  // both halves
  int taken_pairs[$][2] = '{'{1, 2}, '{2, 1}, '{3, 4}, '{4, 3}, '{3, 9}, '{9, 3}, '{3, 20}, '{20, 3},
                            '{16, 31}, '{33, 34}, '{34, 33}, '{35, 36}, '{36, 35}, '{35, 41}, '{41, 35},
                            '{35, 52}, '{52, 35}, '{3, 35}, '{35, 3}, '{0, 62}, '{62, 0}};
  int moved_pairs[$][2] = '{'{3, 4}, '{4, 3}, '{3, 9}, '{3, 20}, '{35, 36}, '{36, 35}, '{35, 52},
                            '{3, 35}, '{35, 3}, '{0, 62}, '{62, 0}};

  initial begin
    $display("tracker search bench");
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    for (int mirror = 0; mirror < 2; mirror++) begin
      foreach (taken_pairs[i])
        for (int between = 0; between < 3; between++)
          best_taken(taken_pairs[i][0], taken_pairs[i][1], between, mirror);
      foreach (moved_pairs[i]) begin
        twice_moved(moved_pairs[i][0], moved_pairs[i][1], 0, mirror);
        twice_moved(moved_pairs[i][0], moved_pairs[i][1], 1, mirror);
      end
      twice_moved(3, NO_TRACK, 1, mirror);
      twice_moved(35, NO_TRACK, 1, mirror);
    end

    for (int number = 0; number < TRACKS; number++)
      for (int mirror = 0; mirror < 2; mirror++) begin
        second_ahead(number, mirror, 0, 0);
        second_ahead(number, mirror, 3, 0);
      end
    foreach (sweep[i])
      for (int mirror = 0; mirror < 2; mirror++) begin
        second_ahead(sweep[i], mirror, 0, 1);
        second_ahead(sweep[i], mirror, 0, 2);
      end

    for (int mirror = 0; mirror < 2; mirror++) begin
      both_ahead(3, 4, mirror);
      both_ahead(4, 3, mirror);
      both_ahead(3, 35, mirror);
      both_ahead(35, 3, mirror);
      both_ahead(34, 35, mirror);
      both_ahead(31, 32, mirror);
      both_ahead(0, 63, mirror);
      both_ahead(63, 0, mirror);
      both_away(3, 4, mirror);
      both_away(35, 34, mirror);
      both_away(31, 32, mirror);
      same_track(3, mirror);
      same_track(35, mirror);
      new_tracks(0, mirror);
      new_tracks(30, mirror);
      new_tracks(60, mirror);
      foreach (sweep[i])
        for (int second = 0; second < 2; second++)
          for (int near_start = 0; near_start < 2; near_start++) begin
            automatic int other = sweep[i] ^ 32;
            moved_tie(sweep[i], other, near_start, second, mirror);
            moved_tie(other, sweep[i], near_start, second, mirror);
            moved_tie(sweep[i], sweep[i] ^ 1, near_start, second, mirror);
          end
    end
    replaced_ahead();

    for (int mirror = 0; mirror < 2; mirror++) begin
      for (int number = 0; number < TRACKS - 2; number++)
        for (int second = 0; second < 2; second++)
          moved_away(number, second, mirror);

      // Every order of best and runner-up in each group of four
      for (int group = 0; group < 8; group++)
        for (int best = 0; best < 4; best++)
          for (int runner = 0; runner < 4; runner++)
            if (runner != best)
              stand_in(4 * group + best, 4 * group + runner, mirror);

      // Runner-up from another group of the same quarter
      for (int quarter = 0; quarter < 2; quarter++)
        for (int first = 0; first < 4; first++)
          for (int other = 0; other < 4; other++)
            if (other != first)
              stand_in(16 * quarter + 4 * first + other, 16 * quarter + 4 * other + first, mirror);
    end
    $display("directed cases %0d, records %0d", cases, records);

    restart("random, two features");
    hazards = '{0, 0};
    clustered(3000, 2, 40, 64, 0);
    clustered(3000, 4, 0, 127, 3);
    restart("random, eight features");
    clustered(2000, 8, 30, 90, 5);
    scattered(400);
    clustered(1000, 3, 0, 127, 0);

    // The radius changes only while no corner is in flight
    drain();
    radius = 7'd3;
    scattered(300);
    drain();
    radius = 7'd16;
    clustered(1000, 6, 20, 100, 2);
    drain();
    radius = 7'(RADIUS);
    $display("records %0d, reply slots %0d, replacements %0d, matches %0d", records, replies,
             model.replacements, model.match_count);
    $display("random corners changed by the write one ahead %0d, two ahead %0d", hazards[0], hazards[1]);
    if (hazards[0] < 200 || hazards[1] < 200 || model.replacements < 100) begin
      $display("the random streams missed their cases");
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

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
