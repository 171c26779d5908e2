// Self-checking testbench of evcat_chip against the reference models.
`timescale 1ns / 1ps

module evcat_chip_tb;

  import evcat_model_pkg::*;
  import evcat_chip_model_pkg::*;

  localparam real LANE_PERIOD = 20.0;
  localparam real HOST_PERIOD = 40.0;
  localparam real EVENT_NS = 8 * 6.4;
  localparam real INIT_NS = 1800.0;
  localparam real RESET_NS = 400.0;
  localparam real LANE_RESET_SETTLE = 320.0;
  localparam int OVERRUN_PACKETS = 24;
  localparam int STALE_STEP = 1100;

  // Clocks and pins
  real core_period;

  logic core_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;
  logic [3:0] lane_clk;
  wire [15:0] lane_data;
  wire [3:0] lane_frame;
  wire tx_clk;
  wire [7:0] tx_data;
  wire tx_frame;
  logic host_clk;
  logic [3:0] rx_data;
  logic rx_frame;

  logic [3:0] lane_nibble[4];
  logic lane_frame_bit[4];

  assign lane_data = {lane_nibble[3], lane_nibble[2], lane_nibble[1], lane_nibble[0]};
  assign lane_frame = {lane_frame_bit[3], lane_frame_bit[2], lane_frame_bit[1], lane_frame_bit[0]};

  evcat_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_clk(lane_clk),
    .lane_data(lane_data),
    .lane_frame(lane_frame),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_frame(tx_frame),
    .host_clk(host_clk),
    .rx_data(rx_data),
    .rx_frame(rx_frame)
  );

  initial begin
    core_period = 6.4;
    if ($value$plusargs("period_ns=%f", core_period))
      core_period = core_period;
    core_clk = 0;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  // Lane clocks each with their own phase, all asynchronous to the core
  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      lane_clk[n] = 0;
      #(1.3 + 4.9 * n);
      forever #(LANE_PERIOD / 2) lane_clk[n] = ~lane_clk[n];
    end
  end

  initial begin
    host_clk = 0;
    #7.7;
    forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
  end

  // Scan input noise
  // In the functional mode scan_en holds every chain still, so the scan
  // inputs may change at any time. The noise run gives them a new random
  // value at each falling core_clk edge, from a stream of its own so that
  // the traffic stays the same.
  bit scan_noise;
  logic [31:0] noise_state;
  int scan_in_changes;

  initial begin
    noise_state = 32'h2545_F491;
    scan_in_changes = 0;
    wait (scan_noise);
    forever begin
      @(negedge core_clk);
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      if (scan_in != noise_state[9:0])
        scan_in_changes++;
      scan_in = noise_state[9:0];
    end
  end

  // Bench state
  string test_name;
  int unsigned seed;
  int errors;
  int checks;

  evcat_decoder decoder[4];
  evcat_surface surface[4];
  evcat_tracker tracker;
  evcat_receiver receiver;
  evcat_chip_registers registers;

  corner_t expected[4][$];
  longint lane_time[4];
  bit lane_time_known[4];
  real lane_ready[4];

  // Checking modes: exact order per partition, or skips allowed where records can be dropped
  bit allow_skips;
  int tracker_partition;
  bit tracker_valid;
  bit truncation_allowed;
  int skipped_corners;
  int truncated_records;
  int track_of_position[int];

  int received_records;
  int received_corners;
  int received_replies;
  real last_record_time;
  bit monitor_enable;

  logic [15:0] pending_address[$];
  logic [31:0] pending_value[$];
  bit pending_compare[$];
  logic [31:0] reply_data[$];

  // Random numbers of the bench's own, so a run repeats on any simulator
  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Failures
  task automatic fail(string message);
    errors++;
    $display("%0t ns MISMATCH: %s", $realtime, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0 && pending_address.size() != 0)
      fail($sformatf("%0d read replies never arrived", pending_address.size()));
    $display("%0t ns %s: %0d checks, %0d records (%0d corners, %0d replies), %0d errors", $realtime, test_name,
             checks, received_records, received_corners, received_replies, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Models
  task automatic reset_models();
    for (int n = 0; n < 4; n++) begin
      decoder[n] = new();
      surface[n] = new();
      expected[n].delete();
      lane_time_known[n] = 0;
      lane_ready[n] = 0.0;
    end
    tracker.reset();
    tracker_valid = 1;
    receiver.reset();
    registers.reset();
    track_of_position.delete();
  endtask

  // Feeds one word to the partition model; returns the number of events it made
  function automatic int model_word(int n, logic [15:0] word);
    int made;
    made = decoder[n].decode(word);
    while (decoder[n].events.size() > 0) begin
      sensor_event_t sensor_event;
      event_result_t result;
      sensor_event = decoder[n].events.pop_front();
      result = surface[n].process(sensor_event);
      registers.events[n] = registers.events[n] + 1;
      if (result.corner) begin
        corner_t corner;
        registers.corners[n] = registers.corners[n] + 1;
        corner.x = sensor_column(n, sensor_event.x);
        corner.y = sensor_row(n, sensor_event.y);
        corner.t = sensor_event.t;
        corner.polarity = sensor_event.polarity;
        corner.flow_x = result.flow_x;
        corner.flow_y = result.flow_y;
        expected[n].push_back(corner);
      end
    end
    registers.status[n] = decoder[n].time_known ? 3 : 0;
    return made;
  endfunction

  // Lane drivers: a word item, idle cycles, or idle until a time
  typedef struct {
    int kind;
    logic [15:0] word;
    int events;
    bit starts_surface;
    real until_time;
  } lane_item_t;

  localparam int ITEM_WORD = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_UNTIL = 2;

  lane_item_t lane_items[4][$];
  bit lane_busy[4];

  task automatic lane_word(int n, logic [15:0] word);
    lane_item_t item;
    bit first_time;
    first_time = (word[15:12] == WORD_TIME) && !decoder[n].time_known;
    item.kind = ITEM_WORD;
    item.word = word;
    item.events = model_word(n, word);
    item.starts_surface = first_time;
    item.until_time = 0.0;
    lane_items[n].push_back(item);
  endtask

  task automatic lane_idle(int n, int cycles);
    lane_item_t item;
    item.kind = ITEM_IDLE;
    item.word = 0;
    item.events = cycles;
    item.starts_surface = 0;
    item.until_time = 0.0;
    lane_items[n].push_back(item);
  endtask

  task automatic lane_until(int n, real until_time);
    lane_item_t item;
    item.kind = ITEM_UNTIL;
    item.word = 0;
    item.events = 0;
    item.starts_surface = 0;
    item.until_time = until_time;
    lane_items[n].push_back(item);
  endtask

  for (genvar n = 0; n < 4; n++) begin : lane_driver
    initial begin
      lane_item_t item;
      lane_nibble[n] = 0;
      lane_frame_bit[n] = 0;
      lane_busy[n] = 0;
      forever begin
        // Each level is set a quarter period after an edge, so it is centred on the next edge
        @(negedge lane_clk[n]);
        #(LANE_PERIOD / 4);
        while (lane_items[n].size() > 0 && lane_items[n][0].kind == ITEM_UNTIL
               && $realtime + LANE_PERIOD / 4 >= lane_items[n][0].until_time)
          void'(lane_items[n].pop_front());
        if (lane_items[n].size() == 0 || lane_items[n][0].kind != ITEM_WORD) begin
          lane_frame_bit[n] = 0;
          lane_nibble[n] = 0;
          if (lane_items[n].size() > 0 && lane_items[n][0].kind == ITEM_IDLE) begin
            lane_items[n][0].events--;
            if (lane_items[n][0].events <= 0)
              void'(lane_items[n].pop_front());
          end
          lane_busy[n] = lane_items[n].size() > 0;
          continue;
        end
        item = lane_items[n].pop_front();
        lane_busy[n] = 1;
        lane_frame_bit[n] = 1;
        lane_nibble[n] = item.word[15:12];
        @(posedge lane_clk[n]);
        #(LANE_PERIOD / 4);
        lane_nibble[n] = item.word[11:8];
        @(negedge lane_clk[n]);
        #(LANE_PERIOD / 4);
        lane_frame_bit[n] = 0;
        lane_nibble[n] = item.word[7:4];
        @(posedge lane_clk[n]);
        #(LANE_PERIOD / 4);
        lane_nibble[n] = item.word[3:0];
        if (lane_ready[n] < $realtime + 200.0)
          lane_ready[n] = $realtime + 200.0;
        lane_ready[n] += item.events * EVENT_NS + (item.starts_surface ? INIT_NS : 0.0);
      end
    end
  end

  // Word stream helpers
  function automatic logic [15:0] filler_word();
    logic [3:0] kinds[10] = '{4'h1, 4'h5, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hF};
    logic [3:0] kind;
    kind = kinds[next_random() % 10];
    return {kind, 12'(next_random())};
  endfunction

  task automatic lane_time_advance(int n, int ticks);
    lane_time[n] += ticks;
    lane_word(n, time_word(lane_time[n]));
  endtask

  task automatic lane_filler(int n, int count);
    for (int i = 0; i < count; i++)
      lane_word(n, filler_word());
  endtask

  // A fresh wedge above and right of (x, y), then repeated events at (x, y): each of these is a corner
  task automatic lane_corner(int n, int x, int y, bit polarity, int repeats);
    for (int dy = -4; dy <= -1; dy++) begin
      lane_word(n, row_word(y + dy));
      lane_word(n, base_word(x + 1, polarity));
      lane_word(n, vector_word(12'h00F));
    end
    lane_time_advance(n, 3);
    lane_word(n, row_word(y));
    for (int i = 0; i < repeats; i++)
      lane_word(n, single_word(x, polarity));
  endtask

  // Twelve events in a row from a random base
  task automatic lane_line(int n, int y, int base, bit polarity, logic [11:0] mask);
    lane_word(n, row_word(y));
    lane_word(n, base_word(base, polarity));
    lane_word(n, vector_word(mask));
  endtask

  // Each random draw is its own statement, so every simulator makes the same stream
  task automatic lane_random_line(int n, logic [11:0] mask);
    int y;
    int base;
    bit polarity;
    y = random_range(0, 63);
    base = random_range(0, 52);
    polarity = next_random() % 2;
    lane_line(n, y, base, polarity, mask);
  endtask

  task automatic lane_random_traffic(int n, int groups);
    logic [11:0] mask;
    for (int i = 0; i < groups; i++) begin
      if (i % 4 == 0)
        lane_time_advance(n, random_range(1, 40));
      mask = 12'(next_random());
      mask &= 12'(next_random());
      lane_random_line(n, mask);
    end
  endtask

  function automatic bit lanes_idle();
    for (int n = 0; n < 4; n++)
      if (lane_items[n].size() != 0 || lane_busy[n])
        return 0;
    return 1;
  endfunction

  function automatic real latest_ready();
    real latest = 0.0;
    for (int n = 0; n < 4; n++)
      if (lane_ready[n] > latest)
        latest = lane_ready[n];
    return latest;
  endfunction

  function automatic int expected_left();
    int count = 0;
    for (int n = 0; n < 4; n++)
      count += expected[n].size();
    return count;
  endfunction

  // Waits until the lanes are sent, their events are done and every record has left
  task automatic settle();
    while (!lanes_idle())
      #100;
    while ($realtime < latest_ready())
      #(latest_ready() - $realtime + 1.0);
    #500;
    if (!allow_skips)
      wait_corners(60000.0);
    while ($realtime - last_record_time < 2000.0)
      #(2000.0 - ($realtime - last_record_time) + 1.0);
    if (allow_skips) begin
      for (int n = 0; n < 4; n++) begin
        skipped_corners += expected[n].size();
        while (expected[n].size() > 0)
          skip_expected(n);
      end
    end
  endtask

  task automatic wait_corners(real limit);
    real start;
    start = $realtime;
    while (expected_left() > 0 && $realtime - start < limit)
      #100;
    if (expected_left() > 0)
      for (int n = 0; n < 4; n++)
        if (expected[n].size() > 0)
          fail($sformatf("partition %0d: %0d corners never arrived, first at (%0d, %0d) t %0d", n,
                         expected[n].size(), expected[n][0].x, expected[n][0].y, expected[n][0].t));
  endtask

  // Return lane
  task automatic send_nibbles(nibble_queue_t nibbles);
    foreach (nibbles[i]) begin
      @(posedge host_clk);
      #(HOST_PERIOD / 2);
      rx_frame = 1;
      rx_data = nibbles[i];
    end
    @(posedge host_clk);
    #(HOST_PERIOD / 2);
    rx_frame = 0;
    rx_data = 0;
  endtask

  // Sends a frame and applies its outcome to the models; reads are queued for their replies
  task automatic send_frame(nibble_queue_t nibbles, bit compare = 1);
    int outcome;
    int count;
    logic [15:0] address;
    outcome = receiver.classify(nibbles);
    send_nibbles(nibbles);
    if (outcome >= 0) begin
      registers.count_malformed(outcome);
      return;
    end
    address = 16'(evcat_receiver::field(nibbles, 8, 4));
    if (evcat_receiver::field(nibbles, 6, 2) == TYPE_READ) begin
      pending_address.push_back(address);
      pending_value.push_back(expected_read(address));
      pending_compare.push_back(compare);
      return;
    end
    count = (nibbles.size() - 16) / 8;
    for (int i = 0; i < count; i++)
      model_write(16'(address + i), 32'(evcat_receiver::field(nibbles, 12 + 8 * i, 8)));
  endtask

  task automatic send_packet(evcat_packet packet, bit compare = 1);
    send_frame(packet.nibbles(), compare);
  endtask

  function automatic logic [31:0] expected_read(logic [15:0] address);
    registers.records_sent = received_records;
    return registers.read(address);
  endfunction

  // A write reaches the partition models too
  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    registers.write(address, data);
    for (int n = 0; n < 4; n++) begin
      surface[n].age_limit = int'(registers.age_limit[n]);
      surface[n].fresh_window = int'(registers.fresh_window[n]);
    end
  endfunction

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] words[$];
    words.push_back(data);
    send_packet(write_packet(receiver.expected_sequence, address, words));
  endtask

  task automatic host_read(logic [15:0] address, bit compare = 1);
    send_packet(read_packet(receiver.expected_sequence, address), compare);
  endtask

  task automatic wait_replies(real limit = 20000.0);
    real start;
    start = $realtime;
    while (pending_address.size() > 0 && $realtime - start < limit)
      #50;
    if (pending_address.size() > 0) begin
      fail($sformatf("no reply to the read of 0x%04h", pending_address[0]));
      pending_address.delete();
      pending_value.delete();
      pending_compare.delete();
    end
  endtask

  task automatic read_now(logic [15:0] address, output logic [31:0] data);
    reply_data.delete();
    host_read(address, 0);
    wait_replies();
    data = (reply_data.size() > 0) ? reply_data[0] : 32'hDEAD_DEAD;
    reply_data.delete();
  endtask

  task automatic check_register(logic [15:0] address);
    host_read(address);
    wait_replies();
  endtask

  // Counters as the models predict, once traffic has settled
  task automatic check_counters();
    logic [31:0] dropped;
    for (int n = 0; n < 4; n++) begin
      host_read(ADDR_EVENTS + 16'(n));
      host_read(ADDR_CORNERS + 16'(n));
    end
    for (int c = 0; c < CAUSES; c++)
      host_read(ADDR_MALFORMED + 16'(c));
    wait_replies();
    read_now(ADDR_DROPPED_RECORDS, dropped);
    checks++;
    if (!allow_skips && tracker_valid && truncated_records == 0) begin
      if (dropped != skipped_corners)
        fail($sformatf("DROPPED_RECORDS %0d, expected %0d", dropped, skipped_corners));
    end else if (dropped > skipped_corners + truncated_records) begin
      fail($sformatf("DROPPED_RECORDS %0d, but only %0d corners went missing", dropped,
                     skipped_corners + truncated_records));
    end
    registers.dropped_records = dropped;
    check_records_sent();
  endtask

  task automatic check_records_sent();
    logic [31:0] sent;
    int count_before;
    count_before = received_records;
    read_now(ADDR_RECORDS_SENT, sent);
    checks++;
    if (sent < count_before || sent > count_before + truncated_records)
      fail($sformatf("RECORDS_SENT %0d, expected %0d (%0d records cut short)", sent, count_before, truncated_records));
  endtask

  // Host output: one byte on each tx_clk edge, sampled at the edge, in the middle of the eye
  logic [63:0] record_shift;
  int record_bytes;

  initial begin
    record_bytes = 0;
    record_shift = 0;
  end

  always @(tx_clk) begin
    if (!monitor_enable) begin
      record_bytes = 0;
    end else if ($isunknown({tx_clk, tx_frame, tx_data})) begin
      fail($sformatf("host output unknown: tx_clk %b tx_frame %b tx_data %h", tx_clk, tx_frame, tx_data));
    end else if (record_bytes == 0) begin
      if (tx_frame && tx_clk) begin
        record_shift = {56'd0, tx_data};
        record_bytes = 1;
      end else if ((tx_frame || tx_data != 0) && !truncation_allowed) begin
        fail($sformatf("host output not idle between records: tx_frame %b tx_data %h", tx_frame, tx_data));
      end
    end else if (tx_frame != (record_bytes == 1) || tx_clk != (record_bytes % 2 == 0)) begin
      if (!truncation_allowed)
        fail($sformatf("record framing: byte %0d with tx_frame %b on a %s edge", record_bytes, tx_frame,
                       tx_clk ? "rising" : "falling"));
      record_bytes = 0;
      truncated_records++;
    end else begin
      record_shift = {record_shift[55:0], tx_data};
      record_bytes++;
      if (record_bytes == 8) begin
        record_bytes = 0;
        take_record(record_shift);
      end
    end
  end

  function automatic bit same_corner(corner_t corner, record_t record);
    return corner.x == record.x && corner.y == record.y && corner.t == record.t && corner.polarity == record.polarity;
  endfunction

  function automatic void skip_expected(int n);
    corner_t corner;
    corner = expected[n].pop_front();
    if (tracker_partition == n && tracker_valid)
      void'(tracker.update(corner, int'(registers.track_radius)));
  endfunction

  task automatic take_record(logic [63:0] word);
    record_t record;
    int n;
    int position;
    record = unpack_record(word);
    last_record_time = $realtime;
    checks++;
    if (!record_decodes(word)) begin
      if (truncation_allowed)
        truncated_records++;
      else
        fail($sformatf("record does not decode: 0x%016h", word));
      return;
    end
    received_records++;

    // Read reply
    if (record.kind == RECORD_REPLY) begin
      received_replies++;
      if (pending_address.size() == 0) begin
        fail($sformatf("reply that no read asked for: %s", record_text(word)));
        return;
      end
      if (record.address != pending_address[0])
        fail($sformatf("reply to 0x%04h, expected a reply to 0x%04h", record.address, pending_address[0]));
      else if (pending_compare[0] && record.data !== pending_value[0])
        fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", record.address, record.data,
                       pending_value[0]));
      reply_data.push_back(record.data);
      void'(pending_address.pop_front());
      void'(pending_value.pop_front());
      void'(pending_compare.pop_front());
      return;
    end

    // Corner record: its position gives the partition
    received_corners++;
    n = partition_of(record.x, record.y);
    if (record.x > 127 || record.y > 127) begin
      fail($sformatf("corner outside the sensor: %s", record_text(word)));
      return;
    end
    if (allow_skips) begin
      position = -1;
      for (int i = 0; i < expected[n].size(); i++)
        if (same_corner(expected[n][i], record)) begin
          position = i;
          break;
        end
      if (position < 0) begin
        if (truncation_allowed)
          truncated_records++;
        else
          fail($sformatf("corner that partition %0d never made, or out of order: %s", n, record_text(word)));
        return;
      end
      skipped_corners += position;
      for (int i = 0; i < position; i++)
        skip_expected(n);
    end else if (expected[n].size() == 0 || !same_corner(expected[n][0], record)) begin
      if (truncation_allowed) begin
        truncated_records++;
        return;
      end
      if (expected[n].size() == 0)
        fail($sformatf("corner that partition %0d never made: %s", n, record_text(word)));
      else
        fail($sformatf("partition %0d corner %s, expected (%0d, %0d) t %0d pol %0d", n, record_text(word),
                       expected[n][0].x, expected[n][0].y, expected[n][0].t, expected[n][0].polarity));
      return;
    end

    // Track and flow, where the tracker's order is known
    begin
      corner_t corner;
      logic [63:0] model_record;
      corner = expected[n].pop_front();
      if (tracker_valid && (!allow_skips || tracker_partition == n)) begin
        model_record = tracker.record(corner, int'(registers.track_radius));
        if (word !== model_record && !(truncation_allowed && (word & ~model_record) == 0))
          fail($sformatf("tracker: %s, expected %s", record_text(word), record_text(model_record)));
      end else begin
        tracker_valid = 0;
        position = record.x * 128 + record.y;
        if (track_of_position.exists(position) && track_of_position[position] != record.track)
          fail($sformatf("corners at (%0d, %0d) moved from track %0d to %0d", record.x, record.y,
                         track_of_position[position], record.track));
        track_of_position[position] = record.track;
      end
    end
  endtask

  // Resets
  task automatic assert_reset();
    rst_n = 0;
    monitor_enable = 0;
    reset_models();
    pending_address.delete();
    pending_value.delete();
    pending_compare.delete();
    received_records = 0;
    skipped_corners = 0;
    truncated_records = 0;
  endtask

  task automatic release_reset();
    rst_n = 1;
    fork
      begin
        #200;
        monitor_enable = 1;
      end
    join_none
  endtask

  task automatic chip_reset();
    assert_reset();
    #(RESET_NS);
    release_reset();
    #200;
  endtask

  // Filler words up to a time, so that the next word starts at the first rising edge after it
  task automatic lane_restart(int n, real at);
    int count;
    lane_items[n].delete();
    count = int'((at - $realtime) / (2 * LANE_PERIOD)) - 2;
    if (count > 0)
      lane_filler(n, count);
    lane_until(n, at);
  endtask

  // A good packet that a later break discards. Only the receiver model sees it.
  task automatic send_discarded(evcat_packet packet);
    void'(receiver.classify(packet.nibbles()));
    send_nibbles(packet.nibbles());
  endtask

  task automatic host_break(int cycles = BREAK_CYCLES, bit counted = 1);
    nibble_queue_t nibbles;
    for (int i = 0; i < cycles; i++)
      nibbles.push_back(4'(next_random()));
    if (counted)
      void'(receiver.classify(nibbles));
    send_nibbles(nibbles);
  endtask

  // Runs
  task automatic run_workload();
    logic [31:0] start_events[4];
    logic [31:0] end_events[4];
    logic [31:0] final_events[4];
    real start_time;
    real window;
    real cycles;
    real figure;
    int admitted;
    int window_host_cycles;

    // A repeated group of TIME, ROW, BASE and a twelve-event VECTOR keeps each partition busy
    for (int n = 0; n < 4; n++) begin
      lane_time[n] = 1000 + 100 * n;
      lane_time_advance(n, 0);
      for (int i = 0; i < 64; i++) begin
        lane_time_advance(n, random_range(1, 6));
        lane_random_line(n, 12'hFFF);
      end
    end

    // The window is a whole number of core frames and host cycles, so both reads of a partition meet the same phase
    window_host_cycles = 768;
    #4000;
    @(posedge host_clk);
    start_time = $realtime;
    for (int n = 0; n < 4; n++)
      host_read(ADDR_EVENTS + 16'(n), 0);
    wait_replies();
    foreach (start_events[n])
      start_events[n] = reply_data[n];
    reply_data.delete();
    while ($realtime < start_time + window_host_cycles * HOST_PERIOD - HOST_PERIOD / 2)
      @(posedge host_clk);
    for (int n = 0; n < 4; n++)
      host_read(ADDR_EVENTS + 16'(n), 0);
    wait_replies();
    foreach (end_events[n])
      end_events[n] = reply_data[n];
    reply_data.delete();

    window = window_host_cycles * HOST_PERIOD;
    cycles = window / core_period;
    admitted = 0;
    for (int n = 0; n < 4; n++) begin
      admitted += end_events[n] - start_events[n];
      $display("partition %0d: %0d events admitted in %0.1f core cycles", n, end_events[n] - start_events[n], cycles);
    end
    figure = (admitted > 0) ? 4.0 * cycles / admitted : 999.0;
    $display("FIGURE cycles_per_event %0.2f", figure);

    // The figure holds only while every partition still had events waiting
    settle();
    check_counters();
    for (int n = 0; n < 4; n++) begin
      final_events[n] = registers.events[n];
      if (final_events[n] <= end_events[n])
        fail($sformatf("partition %0d ran dry inside the window: %0d events in all, %0d at its end", n,
                       final_events[n], end_events[n]));
      if (real'(end_events[n] - start_events[n]) * 8.0 < cycles - 16.0)
        fail($sformatf("partition %0d admitted %0d events in %0.1f cycles, under one per 8", n,
                       end_events[n] - start_events[n], cycles));
    end
  endtask

  task automatic run_packets();
    evcat_packet packet;
    logic [31:0] words[$];
    logic [7:0] wrong;

    // Reset values
    check_register(ADDR_ID);
    check_register(ADDR_CONTROL);
    check_register(ADDR_TRACK_RADIUS);
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SCRATCH + 16'(i));
    check_register(ADDR_DROPPED_RECORDS);
    check_register(ADDR_RECORDS_SENT);
    for (int n = 0; n < 4; n++)
      for (int a = 0; a < 7; a++)
        host_read(ADDR_PARTITION + 16'(16 * n + a));
    check_register(16'h0003);
    check_register(16'h001A);
    check_register(16'h0150);
    wait_replies();

    // Maximum-length writes, each read back with the next sequence number
    for (int first = 0; first <= 2; first += 2) begin
      words.delete();
      for (int i = 0; i < MAX_WORDS; i++)
        words.push_back(next_random());
      packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH + 16'(first), words);
      if (packet.nibbles().size() != MAX_NIBBLES)
        fail("maximum write is not 64 nibbles");
      send_packet(packet);
      for (int i = 0; i < 8; i++)
        check_register(ADDR_SCRATCH + 16'(i));
    end

    // Writes to other registers and to nothing
    host_write(ADDR_TRACK_RADIUS, 32'd21);
    host_write(16'h0003, 32'h1234_5678);
    host_write(ADDR_ID, 32'h0);
    host_write(ADDR_ALL_PARTITIONS + REG_AGE_LIMIT, 32'd9000);
    host_write(ADDR_PARTITION + 16 * 2 + REG_FRESH_WINDOW, 32'd700);
    check_register(ADDR_TRACK_RADIUS);
    check_register(16'h0003);
    check_register(ADDR_ID);
    for (int n = 0; n < 4; n++) begin
      check_register(ADDR_PARTITION + 16'(16 * n + REG_AGE_LIMIT));
      check_register(ADDR_PARTITION + 16'(16 * n + REG_FRESH_WINDOW));
    end

    // Each cause once, as a write to SCRATCH0 that must have no effect
    words.delete();
    words.push_back(32'hBAD0_0000);
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH, words);
    packet.header = 8'h5A;
    send_packet(packet);
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH, words);
    packet.kind = 8'h03;
    send_packet(packet);
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH, words);
    packet.set_length(20);
    packet.frame_nibbles = 20;
    send_packet(packet);
    packet = read_packet(receiver.expected_sequence, ADDR_SCRATCH);
    packet.set_length(24);
    send_packet(packet);
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH, words);
    packet.frame_nibbles = 20;
    send_packet(packet);
    words.delete();
    for (int i = 0; i < MAX_WORDS; i++)
      words.push_back(32'hBAD1_0000 + i);
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH, words);
    packet.frame_nibbles = MAX_NIBBLES + 1;
    send_packet(packet);
    check_register(ADDR_MALFORMED + CAUSE_FRAME);

    // Frames that end inside a field fail that field's own check
    packet = read_packet(receiver.expected_sequence, ADDR_SCRATCH);
    packet.frame_nibbles = 1;
    send_packet(packet);
    packet.frame_nibbles = 5;
    send_packet(packet);
    packet.frame_nibbles = 12;
    send_packet(packet);
    for (int c = 0; c < CAUSES; c++)
      check_register(ADDR_MALFORMED + 16'(c));

    // A bad check, then a good check with the wrong number, which resynchronizes
    words.delete();
    words.push_back(32'hBAD2_0000);
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH, words);
    packet.check_flip = 16'h0100;
    send_packet(packet);
    wrong = receiver.expected_sequence + 8'd77;
    packet = write_packet(wrong, ADDR_SCRATCH, words);
    send_packet(packet);
    if (receiver.expected_sequence != wrong + 8'd1)
      fail("model did not resynchronize");
    for (int c = 0; c < CAUSES; c++)
      check_register(ADDR_MALFORMED + 16'(c));
    check_register(ADDR_SCRATCH);

    // The old number is now out of sequence as well
    packet = read_packet(wrong - 8'd60, ADDR_ID);
    send_packet(packet);
    check_register(ADDR_MALFORMED + CAUSE_SEQUENCE);

    // Sequence numbers wrap at 256
    send_packet(read_packet(8'hFC, ADDR_ID));
    for (int i = 0; i < 5; i++)
      host_write(ADDR_SCRATCH + 16'(receiver.expected_sequence % 8), 32'(receiver.expected_sequence) * 32'h0101_0101);
    for (int i = 0; i < 8; i++)
      check_register(ADDR_SCRATCH + 16'(i));
    check_counters();
  endtask

  task automatic check_host_registers();
    for (int i = 0; i < 8; i++)
      host_read(ADDR_SCRATCH + 16'(i));
    host_read(ADDR_CONTROL);
    host_read(ADDR_TRACK_RADIUS);
    for (int c = 0; c < CAUSES; c++)
      host_read(ADDR_MALFORMED + 16'(c));
    wait_replies();
  endtask

  task automatic run_break();
    logic [31:0] words[$];
    evcat_packet packet;

    // A few packets leave both FIFO pointers part way round
    for (int round = 0; round < 3; round++) begin
      int packets;
      packets = 5 + 4 * round;
      for (int i = 0; i < packets; i++) begin
        case (i % 3)
          0: host_write(ADDR_SCRATCH + 16'(i % 8), next_random());
          1: check_register(ADDR_SCRATCH + 16'((i + 5) % 8));
          default: begin
            words.delete();
            for (int w = 0; w < 3; w++)
              words.push_back(next_random());
            send_packet(write_packet(receiver.expected_sequence, ADDR_SCRATCH + 16'(i % 6), words));
          end
        endcase
      end
      wait_replies();
      #(random_range(0, 40) * 40.0);

      // Break straight after the last frame, or out of a packet in progress
      if (round == 1) begin
        packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH, words);
        packet.frame_nibbles = BREAK_CYCLES;
        void'(receiver.classify(packet.nibbles()));
        send_nibbles(packet.nibbles());
      end else begin
        host_break(BREAK_CYCLES + round);
      end
      if (receiver.expected_sequence != 0)
        fail("model expects a number other than 0 after a break");

      // One good write with sequence 0, then every register that could have changed
      host_write(ADDR_SCRATCH + 16'(round), 32'hC0DE_0000 + round);
      check_host_registers();
      #2000;
    end

    // A long break on an idle link. The output path is held, so the first
    // read is parked at the core and keeps its reply, while a second read
    // and a write behind it wait in the host FIFO, which the break clears.
    host_write(ADDR_CONTROL, 32'd1);
    host_read(ADDR_SCRATCH + 5);
    send_discarded(read_packet(receiver.expected_sequence, ADDR_SCRATCH + 6));
    words.delete();
    words.push_back(32'hDEAD_0004);
    send_discarded(write_packet(receiver.expected_sequence, ADDR_SCRATCH + 4, words));
    #2000;
    host_break(BREAK_CYCLES + 100);
    if (receiver.expected_sequence != 0)
      fail("model expects a number other than 0 after a break");

    // A reply to the discarded read would come before the one to ID
    host_write(ADDR_CONTROL, 32'd0);
    check_register(ADDR_ID);
    check_host_registers();

    // A good maximum write whose frame runs on into a break
    words.delete();
    for (int i = 0; i < MAX_WORDS; i++)
      words.push_back(32'hDEAD_0010 + i);
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH + 1, words);
    packet.frame_nibbles = BREAK_CYCLES + 60;
    void'(receiver.classify(packet.nibbles()));
    send_nibbles(packet.nibbles());
    check_register(ADDR_SCRATCH + 1);
    host_write(ADDR_SCRATCH + 7, 32'hC0DE_0010);

    // A write cut by a break after its second data word
    packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH + 2, words);
    packet.frame_nibbles = 28;
    begin
      nibble_queue_t nibbles;
      nibbles = packet.nibbles();
      while (nibbles.size() < BREAK_CYCLES + 30)
        nibbles.push_back(4'(next_random()));
      void'(receiver.classify(nibbles));
      send_nibbles(nibbles);
    end
    host_write(ADDR_SCRATCH + 6, 32'hC0DE_0011);
    check_host_registers();

    // Breaks back to back. Each starts 1 to 5 host_clk cycles after the one
    // before has ended, so its frame rises in a different cycle of the reset
    // handshake that the one before started, up to the acknowledge falling.
    for (int gap = 1; gap <= 5; gap++) begin
      host_break(BREAK_CYCLES + 3 * gap);
      repeat (gap - 1) @(posedge host_clk);
    end
    host_break();

    // More requests than the host FIFO holds, from a packet at once after the last break
    for (int i = 0; i < 20; i++)
      host_write(ADDR_SCRATCH + 16'(i % 8), 32'hC0DE_0100 + i);
    check_host_registers();
    check_counters();
  endtask

  task automatic run_tracks();
    // Four partitions at once update one track, so the tracker takes back-to-back updates of it
    host_write(ADDR_TRACK_RADIUS, 32'd40);
    for (int n = 0; n < 4; n++) begin
      lane_time[n] = 2000;
      lane_time_advance(n, 0);
    end
    lane_corner(0, 58, 58, 1, 1);
    settle();
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 4; n++) begin
        lane_idle(n, (round + n) % 3);
        lane_time_advance(n, 20);
        lane_corner(n, (n % 2 == 0) ? 56 - round : 4 + round, (n < 2) ? 59 - round : 4 + round, round % 2, 3);
      end
      settle();
    end

    // Two tracks 8 apart, then a corner 4 from each once their own pixels are no longer fresh
    host_write(ADDR_TRACK_RADIUS, 32'd4);
    lane_time_advance(0, STALE_STEP);
    lane_corner(0, 10, 40, 0, 1);
    lane_time_advance(0, STALE_STEP);
    lane_corner(0, 18, 40, 0, 1);
    lane_time_advance(0, STALE_STEP);
    lane_corner(0, 14, 40, 1, 1);
    settle();
    if (tracker.ties == 0)
      fail("stimulus made no tie between two tracks");

    // Over 64 corners far apart: every track is used, then replaced
    host_write(ADDR_TRACK_RADIUS, 32'd2);
    for (int step = 0; step < 25; step++)
      for (int n = 0; n < 4; n++) begin
        lane_time_advance(n, 30);
        lane_corner(n, 6 + 10 * (step % 5), 8 + 11 * (step / 5), step % 2, 1);
      end
    settle();
    if (tracker.used() != TRACKS || tracker.replacements == 0)
      fail($sformatf("stimulus used %0d tracks with %0d replacements", tracker.used(), tracker.replacements));
    $display("tracker: %0d tracks used, %0d matched, %0d ties, %0d replaced", tracker.used(), tracker.match_count,
             tracker.ties, tracker.replacements);
    check_counters();
  endtask

  task automatic run_queue();
    int total_corners;
    logic [31:0] dropped;

    // Every lane sends corners faster than the host link takes records
    allow_skips = 1;
    tracker_partition = -1;
    host_write(ADDR_SCRATCH + 5, 32'h5151_A0A0);
    for (int n = 0; n < 4; n++) begin
      lane_time[n] = 3000;
      lane_time_advance(n, 0);
      for (int round = 0; round < 3; round++) begin
        lane_time_advance(n, 10);
        lane_corner(n, 20 + 10 * round, 20 + 5 * n, n % 2, 60);
      end
    end

    // Reads while the queue is full: each reply must get through
    #9000;
    for (int i = 0; i < 6; i++) begin
      check_register(ADDR_SCRATCH + 5);
      check_register(ADDR_ID);
    end
    settle();
    read_now(ADDR_DROPPED_RECORDS, dropped);
    total_corners = 0;
    for (int n = 0; n < 4; n++)
      total_corners += registers.corners[n];
    $display("queue: %0d corners, %0d received, %0d dropped", total_corners, received_corners, dropped);
    if (dropped == 0)
      fail("the queue never overflowed");
    if (received_corners + dropped != total_corners)
      fail($sformatf("%0d corners, but %0d received and %0d dropped", total_corners, received_corners, dropped));
    skipped_corners = dropped;
    check_counters();

    // A read while the output path is held in reset waits for the release, and writes go past it
    host_write(ADDR_CONTROL, 32'd1);
    host_read(ADDR_SCRATCH + 5);
    host_write(ADDR_SCRATCH + 6, 32'h0606_0606);
    host_write(ADDR_CONTROL, 32'd0);
    wait_replies();
    check_register(ADDR_SCRATCH + 6);

    // A second read waits behind the first, so the host FIFO fills and further packets overrun
    host_write(ADDR_CONTROL, 32'd1);
    host_read(ADDR_SCRATCH + 6);
    host_read(ADDR_SCRATCH + 7, 0);
    void'(pending_address.pop_back());
    void'(pending_value.pop_back());
    void'(pending_compare.pop_back());
    begin
      logic [31:0] words[$];
      logic [7:0] first_sequence;
      words.push_back(32'hDEAD_0007);
      first_sequence = receiver.expected_sequence;
      for (int i = 0; i < OVERRUN_PACKETS; i++)
        send_nibbles(write_packet(first_sequence + 8'(i), ADDR_SCRATCH + 7, words).nibbles());
    end

    // A break discards what waits in the FIFO, and a write with sequence 0 releases the output path
    #1000;
    host_break();
    host_write(ADDR_CONTROL, 32'd0);
    wait_replies();
    check_register(ADDR_SCRATCH + 7);

    // The contract gives no FIFO depth: past it, OVERRUN and SEQUENCE alternate, OVERRUN first
    begin
      logic [31:0] sequence_faults;
      logic [31:0] overruns;
      int accepted;
      read_now(ADDR_MALFORMED + CAUSE_SEQUENCE, sequence_faults);
      read_now(ADDR_MALFORMED + CAUSE_OVERRUN, overruns);
      sequence_faults -= registers.malformed[CAUSE_SEQUENCE];
      accepted = OVERRUN_PACKETS - int'(overruns) - int'(sequence_faults);
      $display("overrun: %0d writes held, %0d overrun, %0d out of sequence", accepted, overruns, sequence_faults);
      checks++;
      if (overruns == 0 || overruns < sequence_faults || overruns > sequence_faults + 1 || accepted < 8)
        fail($sformatf("%0d packets behind a waiting read: %0d overrun and %0d out of sequence", OVERRUN_PACKETS,
                       overruns, sequence_faults));
      registers.malformed[CAUSE_SEQUENCE] += 8'(sequence_faults);
      registers.malformed[CAUSE_OVERRUN] = 8'(overruns);
    end
    for (int c = 0; c < CAUSES; c++)
      check_register(ADDR_MALFORMED + 16'(c));
  endtask

  task automatic run_resets();
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int received_before;
    int total_before;
    real release_time;
    real packet_end;

    // rst_n and a break together from a random start; the break outlasts rst_n by its own length
    release_time = $realtime + RESET_NS;
    for (int n = 0; n < 4; n++) begin
      lane_restart(n, release_time);
      lane_time[n] = 500;
      lane_time_advance(n, 0);
      lane_corner(n, 30, 30, 1, 2);
    end
    fork
      begin
        #(release_time - $realtime);
        release_reset();
      end
    join_none
    host_break(BREAK_CYCLES + 13, 0);
    receiver.reset();
    check_register(ADDR_ID);
    settle();
    check_counters();

    // rst_n alone in mid-traffic, while a packet is on the return lane; a word and a packet follow at once
    for (int n = 0; n < 4; n++) begin
      lane_random_traffic(n, 8);
      lane_filler(n, 60);
    end
    #1500;
    fork
      begin
        evcat_packet lost;
        logic [31:0] words[$];
        words.push_back(32'hDEAD_0004);
        lost = write_packet(receiver.expected_sequence, ADDR_SCRATCH + 4, words);
        send_nibbles(lost.nibbles());
      end
      begin
        #(16 * HOST_PERIOD);
        assert_reset();
        release_time = $realtime + RESET_NS;
        for (int n = 0; n < 4; n++) begin
          lane_restart(n, release_time);
          lane_time[n] = 700;
          lane_time_advance(n, 0);
          lane_corner(n, 12 + 5 * n, 40, 0, 1);
        end
        #(RESET_NS);
        release_reset();
      end
    join
    check_register(ADDR_ID);
    check_register(ADDR_SCRATCH + 4);
    settle();
    check_counters();

    // A lane reset alone: lane 1 carries filler words across it, the others carry corners
    for (int n = 0; n < 4; n++)
      if (n != 1) begin
        lane_time_advance(n, 40);
        lane_corner(n, 40, 20 + n, 1, 2);
        lane_random_traffic(n, 6);
      end
    lane_filler(1, 60);
    #400;
    host_write(ADDR_PARTITION + 16 + REG_LANE_CONTROL, 32'd1);
    host_write(ADDR_PARTITION + 16 + REG_LANE_CONTROL, 32'd0);
    packet_end = $realtime;
    decoder[1].reset();
    surface[1].reset();
    registers.status[1] = 0;
    lane_restart(1, packet_end + LANE_RESET_SETTLE);
    lane_time[1] = 900;
    lane_time_advance(1, 0);
    lane_corner(1, 33, 33, 0, 2);
    settle();
    check_register(ADDR_PARTITION + 16 + REG_STATUS);
    check_register(ADDR_PARTITION + 16 + REG_LANE_CONTROL);
    check_counters();

    // The output reset alone while lane 0 streams corners; the other lanes see nothing fresh
    for (int n = 1; n < 4; n++)
      host_write(ADDR_PARTITION + 16'(16 * n + REG_FRESH_WINDOW), 32'd0);
    allow_skips = 1;
    tracker_partition = 0;
    read_now(ADDR_DROPPED_RECORDS, dropped_before);
    received_before = received_corners;
    total_before = registers.corners[0] + registers.corners[1] + registers.corners[2] + registers.corners[3];
    lane_time_advance(0, 50);
    lane_corner(0, 20, 50, 1, 80);
    for (int n = 1; n < 4; n++)
      lane_random_traffic(n, 10);
    #2500;
    truncation_allowed = 1;
    host_write(ADDR_CONTROL, 32'd1);
    host_write(ADDR_CONTROL, 32'd0);
    host_read(ADDR_SCRATCH + 1);
    #400;
    truncation_allowed = 0;
    settle();
    read_now(ADDR_DROPPED_RECORDS, dropped_after);
    begin
      int made;
      int got;
      int lost;
      made = registers.corners[0] + registers.corners[1] + registers.corners[2] + registers.corners[3] - total_before;
      got = received_corners - received_before;
      lost = dropped_after - dropped_before;
      $display("output reset: %0d corners, %0d received, %0d dropped, %0d cut short", made, got, lost,
               truncated_records);
      if (got + lost > made || made - got - lost > 130)
        fail($sformatf("output reset: %0d corners made, %0d received, %0d counted dropped", made, got, lost));
      if (got == 0)
        fail("no corner left after the output reset");
      registers.dropped_records = dropped_after;
    end
    allow_skips = 0;
    skipped_corners = dropped_after;
    truncated_records = 0;
    for (int n = 1; n < 4; n++)
      host_write(ADDR_PARTITION + 16'(16 * n + REG_FRESH_WINDOW), FRESH_WINDOW_RESET);
    check_register(ADDR_CONTROL);

    // A break alone, out of a packet in progress, while the lanes run; a packet follows at once
    for (int n = 0; n < 4; n++) begin
      lane_time_advance(n, 60);
      lane_corner(n, 10 + 4 * n, 12, n % 2, 1);
      lane_random_traffic(n, 6);
    end
    begin
      evcat_packet packet;
      logic [31:0] words[$];
      words.push_back(32'hFACE_0001);
      packet = write_packet(receiver.expected_sequence, ADDR_SCRATCH + 2, words);
      packet.frame_nibbles = BREAK_CYCLES;
      void'(receiver.classify(packet.nibbles()));
      send_nibbles(packet.nibbles());
    end
    check_register(ADDR_SCRATCH + 2);
    settle();
    check_counters();

    // Every reset at once at its shortest: lane and output resets overlap, then rst_n inside a break
    for (int n = 0; n < 4; n++) begin
      lane_random_traffic(n, 4);
      lane_filler(n, 160);
    end
    #600;
    host_write(ADDR_CONTROL, 32'd1);
    host_write(ADDR_ALL_PARTITIONS + REG_LANE_CONTROL, 32'd1);
    host_write(ADDR_CONTROL, 32'd0);
    host_write(ADDR_ALL_PARTITIONS + REG_LANE_CONTROL, 32'd0);
    fork
      host_break(BREAK_CYCLES + 13, 0);
      begin
        assert_reset();
        #(RESET_NS);
        for (int n = 0; n < 4; n++) begin
          lane_restart(n, $realtime);
          lane_time[n] = 1200;
          lane_time_advance(n, 0);
          lane_corner(n, 50, 12 + n, 1, 1);
        end
        release_reset();
      end
    join
    receiver.reset();
    check_register(ADDR_ID);
    settle();
    for (int n = 0; n < 4; n++)
      check_register(ADDR_PARTITION + 16'(16 * n + REG_STATUS));
    check_counters();

    // rst_n late in a break, released with rx_frame still high for about 40
    // cycles. The break detector starts again at the release, so the rest
    // of the line is a short frame and counts as HEADER.
    fork
      host_break(BREAK_CYCLES + 60, 0);
      begin
        #((BREAK_CYCLES + 10) * HOST_PERIOD);
        assert_reset();
        #(RESET_NS);
        release_reset();
      end
    join
    receiver.reset();
    registers.count_malformed(CAUSE_HEADER);
    host_write(ADDR_SCRATCH + 3, 32'hC0DE_0200);
    check_register(ADDR_SCRATCH + 3);
    check_counters();
  endtask

  task automatic run_scan_noise();
    int shift_cycles;

    // Corners among random lines on every lane
    for (int n = 0; n < 4; n++) begin
      lane_time[n] = 2500 + 100 * n;
      lane_time_advance(n, 0);
      for (int round = 0; round < 4; round++) begin
        lane_time_advance(n, 30);
        lane_corner(n, 10 + 12 * round, 12 + 10 * n, round % 2, 2);
        lane_random_traffic(n, 4);
      end
    end

    // scan_en pulse of the self-test
    // On a netlist with stitched chains every scan register then takes its
    // neighbour's value, so the run must fail. Only the self-test sets it.
    shift_cycles = 0;
    if ($value$plusargs("scan_en_cycles=%d", shift_cycles) && shift_cycles > 0)
      fork
        begin
          real rise_time;
          #5000;
          @(negedge core_clk);
          scan_en = 1;
          rise_time = $realtime;
          repeat (shift_cycles) @(negedge core_clk);
          scan_en = 0;
          $display("%0t ns scan_en was high from %0t ns", $realtime, rise_time);
        end
      join_none

    // Register writes and reads on the return lane meanwhile
    for (int i = 0; i < 8; i++) begin
      host_write(ADDR_SCRATCH + 16'(i), next_random());
      check_register(ADDR_SCRATCH + 16'(i));
    end
    settle();
    check_counters();

    checks++;
    $display("scan noise: %0d scan_in changes, %0d corners received", scan_in_changes, received_corners);
    if (scan_in_changes < 1000)
      fail($sformatf("scan_in changed only %0d times", scan_in_changes));
    if (received_corners < 16)
      fail($sformatf("only %0d corners received", received_corners));
  endtask

  `include "evcat_chip_more_tests.svh"

  // Watchdog
  initial begin
    real limit;
    limit = 400000.0;
    if ($value$plusargs("watchdog_ns=%f", limit))
      limit = limit;
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit));
    finish_run();
  end

  // Main
  initial begin
    $timeformat(-9, 1, "", 1);
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 1;
    rx_data = 0;
    rx_frame = 0;
    monitor_enable = 0;
    errors = 0;
    checks = 0;
    allow_skips = 0;
    tracker_partition = -1;
    truncation_allowed = 0;
    skipped_corners = 0;
    truncated_records = 0;
    received_records = 0;
    received_corners = 0;
    received_replies = 0;
    last_record_time = 0.0;
    tracker = new();
    receiver = new();
    registers = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "packets";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed = seed * 32'h9E37_79B9 + 32'h1234_5678;
    reset_models();

    // Power-up: rst_n falls 1 ns in, before the first clock edge. The
    // registers' asynchronous resets act on an edge in simulation, and a
    // netlist run starts its registers at random values, so a reset held
    // low from time 0 would take effect only at the first clock edge, where
    // the design's assertions already sample. In silicon the reset acts on
    // its level from power-up.
    #1;
    rst_n = 0;

    scan_noise = (test_name == "scan_noise");
    if (test_name != "resets")
      chip_reset();

    case (test_name)
      "workload": run_workload();
      "packets": run_packets();
      "break": run_break();
      "tracks": run_tracks();
      "queue": run_queue();
      "resets": run_resets();
      "scan_noise": run_scan_noise();
      "counters": run_counters();
      "test_mode": run_test_mode();
      "track_search": run_track_search();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
