// Corner merge and tracker: four partitions' results with read replies between them
`timescale 1ns / 1ps

module evcat_merge_tb;

  typedef evcat_chip_model_pkg::corner_t corner_t;
  typedef evcat_chip_model_pkg::evcat_tracker track_model_t;

  localparam int PARTITIONS = 4;
  localparam int QUEUE = 4;
  localparam int LATENCY = 16;
  localparam int FRAME = 8;

  // A waiting corner or reply older than this must have been seen by the
  // merge, which registers the results at the partition pins and offers a
  // request only in the tracker's entry slots.
  localparam int SEEN_CYCLES = 6;

  logic clk = 0;
  logic rst_n = 0;

  logic [3:0] evt_admit = 0;
  logic [3:0] evt_valid = 0;
  logic [4*6-1:0] evt_x = 0;
  logic [4*6-1:0] evt_y = 0;
  logic [4*15-1:0] evt_t = 0;
  logic [3:0] evt_pol = 0;
  logic [3:0] evt_corner = 0;
  logic [4*13-1:0] evt_flow_x = 0;
  logic [4*13-1:0] evt_flow_y = 0;
  logic [3:0] admitted;
  logic [3:0] cornered;
  logic [3:0] dropped;
  logic reply_request = 0;
  logic tracker_ready;
  logic merge_valid;
  logic merge_reply_slot;
  logic [6:0] merge_x;
  logic [6:0] merge_y;
  logic [14:0] merge_t;
  logic merge_pol;
  logic [12:0] merge_flow_x;
  logic [12:0] merge_flow_y;
  logic record_valid;
  logic record_reply_slot;
  logic [63:0] record;

  evcat_merge dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .evt_admit     (evt_admit),
      .evt_valid     (evt_valid),
      .evt_x         (evt_x),
      .evt_y         (evt_y),
      .evt_t         (evt_t),
      .evt_pol       (evt_pol),
      .evt_corner    (evt_corner),
      .evt_flow_x    (evt_flow_x),
      .evt_flow_y    (evt_flow_y),
      .admitted      (admitted),
      .cornered      (cornered),
      .dropped       (dropped),
      .reply_request (reply_request),
      .tracker_ready (tracker_ready),
      .out_valid     (merge_valid),
      .out_reply_slot(merge_reply_slot),
      .out_x         (merge_x),
      .out_y         (merge_y),
      .out_t         (merge_t),
      .out_pol       (merge_pol),
      .out_flow_x    (merge_flow_x),
      .out_flow_y    (merge_flow_y)
  );

  evcat_tracker u_tracker (
      .clk           (clk),
      .rst_n         (rst_n),
      .radius        (7'(evcat_chip_model_pkg::TRACK_RADIUS_RESET)),
      .ready         (tracker_ready),
      .in_valid      (merge_valid),
      .in_reply_slot (merge_reply_slot),
      .in_x          (merge_x),
      .in_y          (merge_y),
      .in_t          (merge_t),
      .in_pol        (merge_pol),
      .in_flow_x     (merge_flow_x),
      .in_flow_y     (merge_flow_y),
      .out_valid     (record_valid),
      .out_reply_slot(record_reply_slot),
      .out_record    (record)
  );

  always #3.2 clk = ~clk;

  typedef struct {
    int x;
    int y;
    int t;
    bit polarity;
    int flow_x;
    int flow_y;
    bit corner;
    int due;
  } result_t;

  typedef struct {
    corner_t corner;
    int arrival;
    int waiting;
  } waiting_t;

  track_model_t model = new();
  int cycle = 0;
  int errors = 0;
  string phase_name = "reset";

  function automatic void fail(string text);
    if (errors < 12)
      $display("ERROR %s at cycle %0d: %s", phase_name, cycle, text);
    errors++;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Partition streams
  // Every partition admits at most one event a frame, and its result
  // follows exactly LATENCY cycles later, as at the partition's pins.
  localparam int STREAM_OFF = 0;
  localparam int STREAM_FULL = 1;
  localparam int STREAM_RANDOM = 2;

  int stream_mode = STREAM_OFF;
  int stream_phase[PARTITIONS] = '{0, 0, 0, 0};
  int admit_percent = 100;
  int corner_percent = 100;
  int last_admit[PARTITIONS] = '{-100, -100, -100, -100};
  result_t in_flight[PARTITIONS][$];
  int admits_sent[PARTITIONS];
  int corners_sent[PARTITIONS];

  function automatic result_t make_result(int due, bit corner);
    result_t result;
    result.x = $urandom_range(63);
    result.y = $urandom_range(63);
    result.t = $urandom_range(32767);
    result.polarity = $urandom_range(1);
    result.flow_x = $urandom_range(8191) - 4096;
    result.flow_y = $urandom_range(8191) - 4096;
    result.corner = corner;
    result.due = due;
    return result;
  endfunction

  always @(negedge clk) begin
    evt_admit = 0;
    evt_valid = 0;
    evt_corner = 0;
    evt_x = 0;
    evt_y = 0;
    evt_t = 0;
    evt_pol = 0;
    evt_flow_x = 0;
    evt_flow_y = 0;
    if (rst_n) begin
      for (int n = 0; n < PARTITIONS; n++) begin
        bit admit;
        case (stream_mode)
          STREAM_FULL: admit = (cycle - stream_phase[n]) % FRAME == 0;
          STREAM_RANDOM: admit = $urandom_range(99) < admit_percent;
          default: admit = 0;
        endcase
        if (admit && cycle - last_admit[n] >= FRAME) begin
          evt_admit[n] = 1;
          last_admit[n] = cycle;
          admits_sent[n]++;
          in_flight[n].push_back(make_result(cycle + LATENCY, $urandom_range(99) < corner_percent));
        end
        if (in_flight[n].size() != 0 && in_flight[n][0].due == cycle) begin
          result_t result;
          result = in_flight[n].pop_front();
          evt_valid[n] = 1;
          evt_corner[n] = result.corner;
          evt_x[6*n +: 6] = 6'(result.x);
          evt_y[6*n +: 6] = 6'(result.y);
          evt_t[15*n +: 15] = 15'(result.t);
          evt_pol[n] = result.polarity;
          evt_flow_x[13*n +: 13] = 13'(result.flow_x);
          evt_flow_y[13*n +: 13] = 13'(result.flow_y);
          corners_sent[n] += result.corner;
        end
      end
    end
  end

  function automatic bit streams_idle();
    foreach (in_flight[n])
      if (in_flight[n].size() != 0)
        return 0;
    return 1;
  endfunction

  // Read replies
  // A new request waits until the reply slot of the last one has left the
  // tracker, as the register block does.
  int replies_wanted = 0;
  int reply_spacing = 0;
  int next_reply = 0;
  bit reply_granted = 0;
  bit reply_outstanding = 0;
  int reply_since = 0;
  int replies_granted = 0;
  int reply_slots_out = 0;

  always @(negedge clk) begin
    if (reply_granted) begin
      reply_request = 0;
      reply_granted = 0;
    end
    if (rst_n && replies_wanted > 0 && !reply_outstanding && cycle >= next_reply) begin
      reply_request = 1;
      reply_outstanding = 1;
      reply_since = cycle;
      replies_wanted--;
      next_reply = cycle + reply_spacing;
    end
  end

  // Merge model
  // The bench keeps each partition's corners from its pins until they
  // leave the merge or are dropped, with the number that waited ahead of
  // each on arrival. That number is never below what the merge's queue
  // holds, so a drop needs at least QUEUE ahead, and a corner with fewer
  // than QUEUE ahead must not be dropped.
  waiting_t waiting[PARTITIONS][$];
  int last_taken = PARTITIONS - 1;
  int drops[PARTITIONS];
  int admitted_count[PARTITIONS];
  int cornered_count[PARTITIONS];
  int dropped_count[PARTITIONS];
  int taken[PARTITIONS];
  int most_waiting = 0;
  int kept_below_full = 0;
  int dropped_at_full = 0;
  logic [63:0] expected[$];
  bit reply_expected[$];
  int records = 0;

  function automatic corner_t pin_corner(int n);
    corner_t corner;
    corner.x = evcat_chip_model_pkg::sensor_column(n, int'(evt_x[6*n +: 6]));
    corner.y = evcat_chip_model_pkg::sensor_row(n, int'(evt_y[6*n +: 6]));
    corner.t = int'(evt_t[15*n +: 15]);
    corner.polarity = evt_pol[n];
    corner.flow_x = evcat_chip_model_pkg::signed13(evt_flow_x[13*n +: 13]);
    corner.flow_y = evcat_chip_model_pkg::signed13(evt_flow_y[13*n +: 13]);
    return corner;
  endfunction

  function automatic bit same_corner(corner_t a, corner_t b);
    return a.x == b.x && a.y == b.y && a.t == b.t && a.polarity == b.polarity && a.flow_x == b.flow_x
        && a.flow_y == b.flow_y;
  endfunction

  function automatic string corner_text(corner_t corner);
    return $sformatf("(%0d, %0d) t %0d pol %0d flow (%0d, %0d)", corner.x, corner.y, corner.t, corner.polarity,
                     corner.flow_x, corner.flow_y);
  endfunction

  // Corner out of the merge, in round-robin order after a waiting reply
  function automatic void take_corner();
    corner_t corner;
    int n;
    corner.x = int'(merge_x);
    corner.y = int'(merge_y);
    corner.t = int'(merge_t);
    corner.polarity = merge_pol;
    corner.flow_x = evcat_chip_model_pkg::signed13(merge_flow_x);
    corner.flow_y = evcat_chip_model_pkg::signed13(merge_flow_y);
    n = evcat_chip_model_pkg::partition_of(corner.x, corner.y);
    if (waiting[n].size() == 0) begin
      fail($sformatf("corner %s from partition %0d, which has none waiting", corner_text(corner), n));
      return;
    end
    if (!same_corner(corner, waiting[n][0].corner))
      fail($sformatf("partition %0d: got %s, want %s", n, corner_text(corner), corner_text(waiting[n][0].corner)));
    for (int step = 1; step < PARTITIONS; step++) begin
      int other = (last_taken + step) % PARTITIONS;
      if (other == n)
        break;
      if (waiting[other].size() != 0 && cycle - waiting[other][0].arrival >= SEEN_CYCLES)
        fail($sformatf("partition %0d taken after %0d, passing over partition %0d's corner of cycle %0d", n,
                       last_taken, other, waiting[other][0].arrival));
    end
    if (reply_request && !reply_granted && cycle - reply_since >= SEEN_CYCLES)
      fail($sformatf("a corner taken while a reply waits since cycle %0d", reply_since));
    last_taken = n;
    taken[n]++;
    kept_below_full += waiting[n][0].waiting == QUEUE - 1;
    void'(waiting[n].pop_front());
    expected.push_back(model.record(corner, evcat_chip_model_pkg::TRACK_RADIUS_RESET));
    reply_expected.push_back(0);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // Merge output
      if (merge_valid && merge_reply_slot)
        fail("a corner and a reply slot together");
      if (merge_valid)
        take_corner();
      if (merge_reply_slot) begin
        if (!reply_request || reply_granted) begin
          fail("a reply slot with no reply waiting");
        end else begin
          reply_granted = 1;
          replies_granted++;
          reply_expected.push_back(1);
        end
      end

      // Corners at the partition pins
      for (int n = 0; n < PARTITIONS; n++) begin
        if (evt_valid[n] && evt_corner[n]) begin
          waiting_t entry;
          entry.corner = pin_corner(n);
          entry.arrival = cycle;
          entry.waiting = waiting[n].size();
          waiting[n].push_back(entry);
        end
      end

      // Drops and counts
      for (int n = 0; n < PARTITIONS; n++) begin
        admitted_count[n] += admitted[n];
        cornered_count[n] += cornered[n];
        if (dropped[n]) begin
          dropped_count[n]++;
          if (waiting[n].size() == 0 || cycle - waiting[n][waiting[n].size() - 1].arrival > FRAME) begin
            fail($sformatf("partition %0d drops a corner that did not just arrive", n));
          end else begin
            waiting_t entry;
            entry = waiting[n].pop_back();
            if (entry.waiting < QUEUE)
              fail($sformatf("partition %0d drops %s of cycle %0d with %0d ahead of it", n,
                             corner_text(entry.corner), entry.arrival, entry.waiting));
            drops[n]++;
            dropped_at_full += entry.waiting == QUEUE;
          end
        end
      end
      most_waiting = (waiting_total() > most_waiting) ? waiting_total() : most_waiting;
    end
  end

  // Records in merge order
  always @(posedge clk) begin
    if (rst_n && record_valid) begin
      if (expected.size() == 0 || reply_expected[0]) begin
        fail($sformatf("unexpected record %s", evcat_chip_model_pkg::record_text(record)));
      end else begin
        logic [63:0] want;
        void'(reply_expected.pop_front());
        want = expected.pop_front();
        if (record !== want)
          fail($sformatf("record %0d: got %s, want %s", records, evcat_chip_model_pkg::record_text(record),
                         evcat_chip_model_pkg::record_text(want)));
        records++;
      end
    end
    if (rst_n && record_reply_slot) begin
      if (reply_expected.size() == 0 || !reply_expected[0]) begin
        fail("unexpected reply slot out of the tracker");
      end else begin
        void'(reply_expected.pop_front());
        reply_slots_out++;
        reply_outstanding = 0;
      end
    end
  end

  // Phases
  function automatic int total(int counts[PARTITIONS]);
    int sum = 0;
    foreach (counts[n])
      sum += counts[n];
    return sum;
  endfunction

  function automatic int waiting_total();
    int sum = 0;
    foreach (waiting[n])
      sum += waiting[n].size();
    return sum;
  endfunction

  task automatic settle();
    int cycles = 0;
    stream_mode = STREAM_OFF;
    while (cycles < 400 && (!streams_idle() || replies_wanted != 0 || reply_outstanding || expected.size() != 0
                            || reply_expected.size() != 0 || waiting_total() != 0)) begin
      @(negedge clk);
      cycles++;
    end
    repeat (8) @(negedge clk);
    if (cycles >= 400)
      fail($sformatf("%0d corners, %0d records and %0d replies still waiting", waiting_total(), expected.size(),
                     replies_wanted + reply_outstanding));
  endtask

  // One phase: streams and replies, then everything drained
  task automatic run_phase(string name, int mode, int phases[PARTITIONS], int cycles, int replies, int spacing,
                           int expect_drops);
    int dropped_before = total(drops);
    int granted_before = replies_granted;
    phase_name = name;
    most_waiting = 0;
    stream_phase = phases;
    stream_mode = mode;
    replies_wanted = replies;
    reply_spacing = spacing;
    next_reply = cycle + 4 * FRAME;
    repeat (cycles) @(negedge clk);
    settle();
    $display("%s: %0d dropped, %0d replies, at most %0d corners waiting", name, total(drops) - dropped_before,
             replies_granted - granted_before, most_waiting);
    if (replies_granted - granted_before != replies)
      fail($sformatf("%0d of %0d replies granted", replies_granted - granted_before, replies));
    if (expect_drops == 0 && total(drops) != dropped_before)
      fail("corners dropped with room in their queues");
    if (expect_drops > 0 && total(drops) == dropped_before)
      fail("no corner dropped in an overflow");
    if (total(drops) - dropped_before > replies)
      fail("more corners dropped than slots given to replies");
  endtask

  initial begin
    $display("merge bench");
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);

    // Four corners every frame
    corner_percent = 100;
    run_phase("aligned", STREAM_FULL, '{0, 0, 0, 0}, 800, 0, 0, 0);
    run_phase("staggered by two", STREAM_FULL, '{0, 2, 4, 6}, 800, 0, 0, 0);
    run_phase("staggered by one", STREAM_FULL, '{3, 2, 1, 0}, 800, 0, 0, 0);
    run_phase("staggered unevenly", STREAM_FULL, '{5, 0, 7, 2}, 800, 0, 0, 0);

    // Replies take slots, and the backlog of each stays until the streams stop
    run_phase("one reply", STREAM_FULL, '{0, 0, 0, 0}, 1600, 1, 0, 0);
    run_phase("four replies", STREAM_FULL, '{0, 0, 0, 0}, 1600, 4, 50, 0);
    run_phase("four replies, staggered", STREAM_FULL, '{0, 2, 4, 6}, 1600, 4, 50, 0);
    run_phase("four replies, close", STREAM_FULL, '{1, 4, 6, 3}, 1600, 4, 0, 0);
    run_phase("overflow", STREAM_FULL, '{0, 0, 0, 0}, 2400, 40, 40, 1);
    run_phase("overflow, staggered", STREAM_FULL, '{0, 3, 5, 6}, 2400, 40, 24, 1);

    // Random streams with results that are not corners
    admit_percent = 60;
    corner_percent = 70;
    run_phase("random", STREAM_RANDOM, '{0, 0, 0, 0}, 3000, 30, 60, -1);
    admit_percent = 100;
    corner_percent = 90;
    run_phase("random, busy", STREAM_RANDOM, '{0, 0, 0, 0}, 3000, 60, 30, -1);
    run_phase("replies alone", STREAM_OFF, '{0, 0, 0, 0}, 200, 10, 0, 0);

    for (int n = 0; n < PARTITIONS; n++) begin
      if (admitted_count[n] != admits_sent[n] || cornered_count[n] != corners_sent[n]
          || dropped_count[n] != drops[n] || taken[n] + drops[n] != corners_sent[n])
        fail($sformatf("partition %0d: %0d admitted of %0d, %0d cornered of %0d, %0d dropped, %0d taken", n,
                       admitted_count[n], admits_sent[n], cornered_count[n], corners_sent[n], dropped_count[n],
                       taken[n]));
    end
    $display("corners %0d, records %0d, DROPPED_RECORDS %0d, reply slots %0d", total(corners_sent), records,
             total(dropped_count), reply_slots_out);
    $display("corners kept with %0d ahead %0d, dropped with %0d ahead %0d", QUEUE - 1, kept_below_full, QUEUE,
             dropped_at_full);
    if (kept_below_full < 8 || dropped_at_full < 8) begin
      $display("the streams missed their cases");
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
    #2ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
