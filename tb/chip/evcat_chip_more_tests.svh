// Runs counters, test_mode and track_search of the chip bench

  localparam int HOST_FIFO_REQUESTS = 16;
  localparam int FILL_WRITES = 20;
  localparam int COUNTER_ROUNDS = 257;
  localparam int TRACK_GRID = 13;
  localparam int TRACK_STEP = 120;
  localparam int CORNER_IDLE = 16;

  // Malformed packets of causes 0 to 5
  // Frames are as short as each cause allows. Most are reads of a scratch
  // register, so that a wrong acceptance shows as an unasked reply.
  function automatic evcat_packet malformed_packet(int cause, int round);
    evcat_packet packet;
    logic [31:0] words[$];
    logic [15:0] address;
    address = ADDR_SCRATCH + 16'(round % 8);
    if (round % 8 == 0) begin
      words.push_back(32'hBAD0_0000 + 32'(round));
      packet = write_packet(receiver.expected_sequence, address, words);
    end else begin
      packet = read_packet(receiver.expected_sequence, address);
    end
    case (cause)
      CAUSE_HEADER: begin
        if (round % 2 == 1)
          packet.header = PACKET_HEADER ^ 8'(1 + next_random() % 255);
        packet.frame_nibbles = 1 + round % 2;
      end
      CAUSE_TYPE: begin
        if (round % 2 == 1) begin
          packet.kind = 8'(next_random());
          if (packet.kind == TYPE_WRITE || packet.kind == TYPE_READ)
            packet.kind ^= 8'h80;
          packet.frame_nibbles = 8;
        end else begin
          packet.frame_nibbles = 5;
        end
      end
      CAUSE_LENGTH: begin
        packet.set_length(packet.natural_length() + 1 + round % 40);
        packet.frame_nibbles = 8;
      end
      CAUSE_FRAME: packet.frame_nibbles = 8 + round % 8;
      CAUSE_CHECK: packet.check_flip = 16'(1 << (round % 16));
      default: packet.sequence_number = receiver.expected_sequence + 8'(1 + round % 255);
    endcase
    return packet;
  endfunction

  task automatic check_malformed();
    for (int c = 0; c < CAUSES; c++)
      host_read(ADDR_MALFORMED + 16'(c));
    wait_replies();
  endtask

  // Overruns behind a waiting read
  // The output path is held, so a first read waits at the core for reply
  // space, a second read waits at the head of the host FIFO, and the
  // single-word writes behind it fill the FIFO. Past a full FIFO, OVERRUN
  // and SEQUENCE alternate, OVERRUN first. An out-of-sequence read then
  // sets the expected number, and every further read with that number is an
  // overrun. A break empties the FIFO at the end.
  // The FIFO's 16 entries take the second read and 15 writes, or 16 writes
  // where the read has already left the FIFO for the core. Whichever it is,
  // every phase must find the same.
  int fill_accepted;

  task automatic overrun_phase(int target);
    int packets;
    int accepted;
    logic [7:0] first;
    logic [7:0] held;
    logic [7:0] sequence_faults;
    logic [7:0] overruns;
    logic [31:0] value;
    logic [31:0] words[$];

    packets = target - int'(registers.malformed[CAUSE_OVERRUN]) - (FILL_WRITES - HOST_FIFO_REQUESTS) / 2;
    host_write(ADDR_CONTROL, 32'd1);
    host_read(ADDR_SCRATCH + 6);
    send_discarded(read_packet(receiver.expected_sequence, ADDR_SCRATCH + 5));
    first = receiver.expected_sequence;
    for (int i = 0; i < FILL_WRITES; i++) begin
      words.delete();
      words.push_back(32'h0F11_0000 + 32'(i));
      send_nibbles(write_packet(first + 8'(i), ADDR_SCRATCH + 7, words).nibbles());
    end
    held = first + 8'd128;
    send_nibbles(read_packet(held, ADDR_ID).nibbles());
    for (int i = 0; i < packets; i++)
      send_nibbles(read_packet(held + 8'd1, ADDR_ID).nibbles());

    host_break();
    host_write(ADDR_CONTROL, 32'd0);
    wait_replies();
    read_now(ADDR_MALFORMED + CAUSE_SEQUENCE, value);
    sequence_faults = value[7:0] - registers.malformed[CAUSE_SEQUENCE] - 8'd1;
    read_now(ADDR_MALFORMED + CAUSE_OVERRUN, value);
    overruns = value[7:0] - registers.malformed[CAUSE_OVERRUN] - 8'(packets);
    accepted = FILL_WRITES - int'(sequence_faults) - int'(overruns);
    checks++;
    if (overruns - sequence_faults > 8'd1 || accepted < HOST_FIFO_REQUESTS - 1 || accepted > HOST_FIFO_REQUESTS
        || (fill_accepted >= 0 && accepted != fill_accepted))
      fail($sformatf("%0d writes into a full FIFO: %0d overrun and %0d out of sequence before %0d overruns",
                     FILL_WRITES, overruns, sequence_faults, packets));
    if (fill_accepted < 0)
      fill_accepted = accepted;
    registers.malformed[CAUSE_SEQUENCE] += sequence_faults + 8'd1;
    registers.malformed[CAUSE_OVERRUN] += overruns + 8'(packets);
    check_malformed();
    check_register(ADDR_SCRATCH + 7);
  endtask

  // Every malformed counter through 16 and past its wrap at 256
  task automatic run_counters();
    int read_points[$] = '{1, 15, 16, 17, 21, 85, 170, 255, 256, 257};
    int overrun_targets[$] = '{21, 85, 170, 257};

    fill_accepted = -1;

    for (int i = 0; i < 8; i++)
      host_write(ADDR_SCRATCH + 16'(i), next_random());

    for (int round = 1; round <= COUNTER_ROUNDS; round++) begin
      for (int c = CAUSE_HEADER; c <= CAUSE_SEQUENCE; c++)
        send_packet(malformed_packet(c, round));
      if (round inside {read_points})
        check_malformed();
    end
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SCRATCH + 16'(i));

    foreach (overrun_targets[i])
      overrun_phase(overrun_targets[i]);
    $display("counters: the host FIFO took %0d writes behind the waiting read", fill_accepted);
    check_counters();
  endtask

  // Return lane in test mode, sampled on core_clk
  int core_edges;

  initial begin
    core_edges = 0;
    forever begin
      @(posedge core_clk);
      core_edges++;
    end
  end

  task automatic send_nibbles_core(nibble_queue_t nibbles);
    foreach (nibbles[i]) begin
      @(posedge core_clk);
      #(core_period / 2);
      rx_frame = 1;
      rx_data = nibbles[i];
    end
    @(posedge core_clk);
    #(core_period / 2);
    rx_frame = 0;
    rx_data = 0;
    repeat (2)
      @(posedge core_clk);
  endtask

  task automatic send_write_core(evcat_packet packet);
    nibble_queue_t nibbles;
    int outcome;
    nibbles = packet.nibbles();
    outcome = receiver.classify(nibbles);
    send_nibbles_core(nibbles);
    if (outcome >= 0)
      registers.count_malformed(outcome);
    else
      foreach (packet.data[i])
        model_write(packet.address + 16'(i), packet.data[i]);
  endtask

  // test_mode changes only where no clock mux can pass on an extra rising
  // edge: core_clk low and tx_clk2x low on the way in, both high on the way
  // out. tx_clk toggles as tx_clk2x falls, which gives the bench its phase.
  int test_mode_entry;

  task automatic enter_test_mode();
    @(tx_clk);
    @(negedge core_clk);
    #(core_period / 4);
    test_mode = 1;
    test_mode_entry = core_edges;
  endtask

  task automatic leave_test_mode();
    @(posedge core_clk);
    #(core_period / 4);
    if ((core_edges - test_mode_entry) % 2 == 0) begin
      @(posedge core_clk);
      #(core_period / 4);
    end
    test_mode = 0;
  endtask

  task automatic run_test_mode();
    logic [31:0] words[$];
    evcat_packet packet;

    // Counts, sequence and registers
    for (int i = 0; i < 8; i++)
      host_write(ADDR_SCRATCH + 16'(i), next_random());
    for (int c = CAUSE_HEADER; c <= CAUSE_SEQUENCE; c++)
      send_packet(malformed_packet(c, c + 1));
    check_host_registers();
    #2000;

    // Writes and a bad check in test mode
    enter_test_mode();
    repeat (20)
      @(posedge core_clk);
    words.delete();
    for (int i = 0; i < 3; i++)
      words.push_back(32'h7E57_0000 + 32'(i));
    send_write_core(write_packet(receiver.expected_sequence, ADDR_SCRATCH + 3, words));
    words.delete();
    words.push_back(32'h7E57_00FF);
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH, words);
    packet.check_flip = 16'h0040;
    send_write_core(packet);
    words.delete();
    words.push_back(32'd17);
    send_write_core(write_packet(receiver.expected_sequence, ADDR_TRACK_RADIUS, words));
    repeat (40)
      @(posedge core_clk);
    leave_test_mode();

    // Link and lanes after test mode
    check_host_registers();
    for (int n = 0; n < 4; n++) begin
      lane_time[n] = 1500 + 100 * n;
      lane_time_advance(n, 0);
      lane_corner(n, 20 + 6 * n, 30, n % 2, 2);
      lane_random_traffic(n, 4);
    end
    settle();
    check_counters();
  endtask

  // Track search
  // Each layout puts the 64 tracks on a grid of 13 pixels, and four moves
  // then meet every track from the right, below, left and above. A layout
  // shifts the grid by 6 pixels, so its corners replace the tracks in order
  // and each track takes another column and row. With a fresh window of 100
  // ticks and 120 ticks between corners, no older pixel joins an arc. A
  // corner is 16 words and 17 events, so idle cycles after each keep the
  // lane FIFO from filling.
  int track_point_x[16][4];
  int track_point_y[16][4];

  task automatic track_corners(int steps[$], int move_x, int move_y);
    int step;
    foreach (steps[i]) begin
      step = steps[i];
      for (int n = 0; n < 4; n++) begin
        track_point_x[step][n] += move_x;
        track_point_y[step][n] += move_y;
        lane_time_advance(n, TRACK_STEP);
        lane_corner(n, track_point_x[step][n], track_point_y[step][n], (step + n) % 2, 1);
        lane_idle(n, CORNER_IDLE);
      end
    end
  endtask

  task automatic run_track_search();
    int steps[$];
    int inner_steps[$] = '{5, 6, 9, 10};
    int moves_x[4] = '{3, 0, -2, -1};
    int moves_y[4] = '{0, 2, 1, -2};
    int beyond_x[4] = '{4, -3, 1, 0};
    int beyond_y[4] = '{0, 1, -3, -4};
    int matched;
    int replaced;

    host_write(ADDR_TRACK_RADIUS, 32'd3);
    host_write(ADDR_ALL_PARTITIONS + REG_FRESH_WINDOW, 32'd100);
    for (int n = 0; n < 4; n++) begin
      lane_time[n] = 4000 + 50 * n;
      lane_time_advance(n, 0);
    end
    for (int step = 0; step < 16; step++)
      steps.push_back(step);

    for (int layout = 0; layout < 4; layout++) begin
      matched = tracker.match_count;
      replaced = tracker.replacements;
      for (int step = 0; step < 16; step++)
        for (int n = 0; n < 4; n++) begin
          track_point_x[step][n] = 6 + TRACK_GRID * ((step + layout) % 4) + 6 * (layout % 2);
          track_point_y[step][n] = 6 + TRACK_GRID * ((step / 4 + layout) % 4) + 6 * (layout / 2);
        end
      track_corners(steps, 0, 0);
      foreach (moves_x[i])
        track_corners(steps, moves_x[i], moves_y[i]);
      settle();
      checks++;
      if (tracker.used() != TRACKS || tracker.match_count - matched != 4 * TRACKS
          || tracker.replacements - replaced != ((layout == 0) ? 0 : TRACKS))
        fail($sformatf("layout %0d: %0d tracks used, %0d matched, %0d replaced", layout, tracker.used(),
                       tracker.match_count - matched, tracker.replacements - replaced));
    end

    // Corners one pixel beyond the radius
    matched = tracker.match_count;
    replaced = tracker.replacements;
    foreach (beyond_x[i])
      track_corners('{inner_steps[i]}, beyond_x[i], beyond_y[i]);
    settle();
    checks++;
    if (tracker.match_count != matched || tracker.replacements - replaced != 16)
      fail($sformatf("beyond the radius: %0d matched, %0d replaced", tracker.match_count - matched,
                     tracker.replacements - replaced));
    $display("track search: %0d tracks used, %0d matched, %0d replaced", tracker.used(), tracker.match_count,
             tracker.replacements);
    check_counters();
    run_edge_tracks();
  endtask

  // Tracks moved across a partition edge
  // A corner moves an edge track 11 pixels into its own partition while a
  // corner of the neighbouring partition, in the same frame, lands 11 pixels
  // from the track's old place and 22 from its new one. Whichever reaches
  // the tracker first, the second must not match the track's stale key. Each
  // round starts from rst_n with 16 tracks a round inside the quadrants, so
  // that its 16 edge tracks take the next 16 numbers, and the four rounds
  // give every track number an edge track. TRACK_RADIUS is 12, so the
  // corners keep 4 pixels from every edge of their quadrant.
  int edge_track_x[16] = '{58, 58, 58, 58, 58, 58, 58, 58, 58, 58, 4, 17, 30, 82, 95, 108};
  int edge_track_y[16] = '{4, 17, 30, 43, 56, 69, 82, 95, 108, 121, 58, 58, 58, 58, 58, 58};

  task automatic chip_corner(int column, int row);
    int n;
    n = column / 64 + 2 * (row / 64);
    lane_time_advance(n, TRACK_STEP);
    lane_corner(n, column % 64, row % 64, 0, 1);
    lane_idle(n, CORNER_IDLE);
  endtask

  task automatic run_edge_tracks();
    int tracks;
    int matched;
    int replaced;

    for (int round = 0; round < 4; round++) begin
      chip_reset();
      host_write(ADDR_ALL_PARTITIONS + REG_FRESH_WINDOW, 32'd100);
      host_write(ADDR_TRACK_RADIUS, 32'd3);
      for (int n = 0; n < 4; n++) begin
        lane_time[n] = 6000 + 50 * n;
        lane_time_advance(n, 0);
      end

      // Inner tracks, 10 pixels apart and at least 13 from every edge track
      for (int i = 0; i < 16 * round; i++) begin
        int n;
        int k;
        n = i % 4;
        k = i / 4;
        chip_corner(64 * (n % 2) + ((n % 2 == 0) ? 4 : 29) + 10 * (k % 4),
                    64 * (n / 2) + ((n / 2 == 0) ? 4 : 29) + 10 * (k / 4));
      end
      settle();
      host_write(ADDR_TRACK_RADIUS, 32'd12);
      foreach (edge_track_x[s])
        chip_corner(edge_track_x[s], edge_track_y[s]);
      settle();

      // The move and the neighbour's corner, one pair at a time
      tracks = tracker.used();
      matched = tracker.match_count;
      replaced = tracker.replacements;
      foreach (edge_track_x[s]) begin
        if (edge_track_x[s] == 58) begin
          chip_corner(47, edge_track_y[s]);
          chip_corner(69, edge_track_y[s]);
        end else begin
          chip_corner(edge_track_x[s], 47);
          chip_corner(edge_track_x[s], 69);
        end
        while (!lanes_idle())
          #100;
        #400;
      end
      settle();
      checks++;
      if (tracks != 16 * round + 16 || tracker.used() + tracker.replacements - replaced != tracks + 16
          || tracker.match_count - matched != 16)
        fail($sformatf("edge tracks, round %0d: %0d tracks before the moves, %0d after, %0d replaced, %0d matched",
                       round, tracks, tracker.used(), tracker.replacements - replaced,
                       tracker.match_count - matched));
    end
    $display("edge tracks: %0d tracks used, %0d matched", tracker.used(), tracker.match_count);
    check_counters();
    for (int offset = -2; offset <= 2; offset++)
      run_edge_seconds(offset);
  endtask

  // A group's second across a partition edge
  // Group g of four key units holds tracks 4g to 4g + 3 on row y: track
  // 4g + 2 on the edge at (58, y), 4g + 1 at (81, y), 4g + 3 at (35, y)
  // and 4g far to the west. Corners at (47, y) and (69, y) come in the same
  // frame, each 11 pixels from the edge track. The first takes it, and for
  // the second the edge track is still the best key of its group, so the
  // group's second must stand in: 4g + 1 at 12 pixels from (69, y), or
  // 4g + 3 from (47, y). The eight rows cover the groups of the first half.
  // Whether a pair meets in one frame depends on the phases of the two
  // lanes, so the whole set runs five times, with the east lane from two
  // lane cycles ahead of the west one to two behind it.
  int second_rows[8] = '{4, 17, 30, 43, 56, 69, 82, 95};

  task automatic add_track(int column, int row);
    chip_corner(column, row);
    while (!lanes_idle())
      #100;
    #1500;
  endtask

  task automatic run_edge_seconds(int offset);
    int matched;

    chip_reset();
    host_write(ADDR_ALL_PARTITIONS + REG_FRESH_WINDOW, 32'd100);
    host_write(ADDR_TRACK_RADIUS, 32'd3);
    for (int n = 0; n < 4; n++) begin
      lane_time[n] = 9000 + 50 * n;
      lane_time_advance(n, 0);
    end
    foreach (second_rows[g]) begin
      add_track(8, second_rows[g]);
      add_track(81, second_rows[g]);
      add_track(58, second_rows[g]);
      add_track(35, second_rows[g]);
    end
    settle();
    host_write(ADDR_TRACK_RADIUS, 32'd12);

    matched = tracker.match_count;
    foreach (second_rows[g]) begin
      if (offset < 0)
        lane_idle(2 * (second_rows[g] / 64), -offset);
      if (offset > 0)
        lane_idle(1 + 2 * (second_rows[g] / 64), offset);
      chip_corner(47, second_rows[g]);
      chip_corner(69, second_rows[g]);
      while (!lanes_idle())
        #100;
      #400;
    end
    settle();
    checks++;
    if (tracker.used() != 32 || tracker.match_count - matched != 16)
      fail($sformatf("group seconds: %0d tracks used, %0d matched of 16", tracker.used(),
                     tracker.match_count - matched));
    $display("group seconds: %0d tracks used, %0d matched", tracker.used(), tracker.match_count - matched);
    check_counters();
  endtask
