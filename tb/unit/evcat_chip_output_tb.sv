// Record queue and host output: DDR bytes, frame, drops, reply reservation, output reset
`timescale 1ns / 1ps

module evcat_chip_output_tb;

  logic core_clk = 0;
  logic rst_n;
  logic reset_write = 0;
  logic clear;
  logic in_valid = 0;
  logic in_reply_slot = 0;
  logic [63:0] in_record = 0;
  logic reply_pending = 0;
  logic [15:0] reply_addr = 0;
  logic [31:0] reply_data = 0;
  logic corner_dropped;
  logic reply_written;
  logic reply_slot_done;
  logic [63:0] hold;
  logic hold_full;
  logic take_toggle;
  logic record_taken;
  logic core_rst_n;
  logic tx_clk2x;
  logic tx_toggle_clk;
  logic tx_rst_n;
  logic tx_toggle_rst_n;
  logic host_clk;
  logic tx_clk;
  logic [7:0] tx_data;
  logic tx_frame;

  evcat_clocks u_clocks (
    .core_clk       (core_clk),
    .host_clk_pad   (1'b0),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .tx_clk2x       (tx_clk2x),
    .tx_toggle_clk  (tx_toggle_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_toggle_rst_n(tx_toggle_rst_n),
    .host_clk       (host_clk)
  );

  evcat_record_queue u_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .clear          (clear),
    .in_valid       (in_valid),
    .in_reply_slot  (in_reply_slot),
    .in_record      (in_record),
    .reply_pending  (reply_pending),
    .reply_addr     (reply_addr),
    .reply_data     (reply_data),
    .corner_dropped (corner_dropped),
    .reply_written  (reply_written),
    .reply_slot_done(reply_slot_done),
    .hold           (hold),
    .hold_full      (hold_full),
    .take_toggle    (take_toggle),
    .record_taken   (record_taken)
  );

  // The output reset is a register on core_clk, as in the register block: the
  // bench's write takes effect at the next rising edge.
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      clear <= 1'b0;
    else
      clear <= reset_write;

  // tx_clk2x comes from a register on core_clk. In the layout, the
  // serializer's registers take at a rising edge shared with core_clk the
  // values that the output reset, hold and hold_full had before that edge;
  // the timing checks them so. In zero-delay simulation the divider's edge is
  // evaluated after the core registers have changed, so the serializer would
  // see the new values. Copies taken on the falling edge of core_clk give it
  // the values from before each shared edge, as in the layout.
  logic tx_clear = 0;
  logic [63:0] tx_hold = 0;
  logic tx_hold_full = 0;

  always @(negedge core_clk) begin
    tx_clear <= clear;
    tx_hold <= hold;
    tx_hold_full <= hold_full;
  end

  evcat_host_tx u_tx (
    .tx_clk2x    (tx_clk2x),
    .toggle_clk  (tx_toggle_clk),
    .rst_n       (tx_rst_n),
    .toggle_rst_n(tx_toggle_rst_n),
    .scan_en     (1'b0),
    .clear       (tx_clear),
    .hold        (tx_hold),
    .hold_full   (tx_hold_full),
    .take_toggle (take_toggle),
    .tx_clk      (tx_clk),
    .tx_data     (tx_data),
    .tx_frame    (tx_frame)
  );

  always #3.2 core_clk = ~core_clk;

  logic [63:0] sent[$];
  logic [63:0] received[$];
  int errors = 0;
  int drops = 0;
  int taken = 0;
  int replies = 0;

  // Records the queue accepted during the reset trials, each with the number of output resets before it
  typedef struct packed {
    int epoch;
    logic [63:0] value;
  } accepted_record;

  accepted_record expected[$];
  bit link_check = 0;
  int resets = 0;

  // An output reset counts from the edge at which it takes effect
  always @(posedge clear) if (link_check) resets++;

  // Strobes are sampled late in the cycle, after the inputs have changed at the falling edge
  always begin
    @(negedge core_clk);
    #2;
    if (core_rst_n) begin
      drops += corner_dropped;
      taken += record_taken;
      replies += reply_written;
    end
    if (link_check && in_valid && !corner_dropped)
      expected.push_back('{resets, in_record});
    if (link_check && reply_written)
      expected.push_back('{resets, {2'b10, 14'd0, reply_addr, reply_data}});
  end

  // Host side: one byte at each tx_clk edge, a record starts with tx_frame at a rising edge
  logic [63:0] shift;
  int byte_index = -1;
  int frames_high = 0;
  logic [1:0] frame_history;

  task automatic host_sample(bit rising);
    if (byte_index < 0) begin
      if (tx_frame) begin
        if (!rising) begin
          $display("%t record starts at a falling tx_clk edge", $time);
          errors++;
        end
        byte_index = 0;
      end else if (tx_data !== 8'd0) begin
        $display("%t tx_data %h while idle", $time, tx_data);
        errors++;
      end
    end
    if (byte_index >= 0) begin
      if (tx_frame !== (byte_index < 2)) begin
        $display("%t tx_frame %b with byte %0d", $time, tx_frame, byte_index);
        errors++;
      end
      shift = {shift[55:0], tx_data};
      byte_index++;
      if (byte_index == 8) begin
        received.push_back(shift);
        byte_index = -1;
      end
    end
  endtask

  bit host_check = 1;

  always @(posedge tx_clk) if (host_check) host_sample(1);
  always @(negedge tx_clk) if (host_check) host_sample(0);

  // Link monitor for the reset trials
  // A record starts where tx_frame rises and takes the next eight bytes. Its
  // value must be the oldest record still expected, or a later one when every
  // record skipped was accepted before an output reset that could clear it.
  int clear_cycles = 0;
  int link_index = -1;
  logic [63:0] link_shift;
  logic [7:0] link_frames;
  logic frame_before = 0;
  int records_checked = 0;
  int records_cut = 0;
  int records_skipped = 0;

  always begin
    @(negedge core_clk);
    #1;
    clear_cycles = clear ? clear_cycles + 1 : 0;
  end

  function automatic bit given(logic [63:0] value);
    int index = -1;
    foreach (expected[i])
      if (index < 0 && expected[i].value === value)
        index = i;
    if (index < 0)
      return 0;
    repeat (index) begin
      if (expected[0].epoch == resets) begin
        $display("%t link: record %h missing with no output reset since it was accepted", $time, expected[0].value);
        errors++;
      end else begin
        records_skipped++;
      end
      expected.delete(0);
    end
    expected.delete(0);
    return 1;
  endfunction

  task automatic link_sample(bit rising);
    bit found;
    if (tx_frame === 1'b1 && (link_index < 0 || (link_index >= 2 && frame_before === 1'b0))) begin
      if (link_index >= 0) begin
        $display("%t link: record cut after %0d bytes by the next frame", $time, link_index);
        records_cut++;
        errors++;
      end
      if (!rising) begin
        $display("%t link: record starts at a falling tx_clk edge", $time);
        errors++;
      end

      // The serializer may take the reset one tx_clk2x edge late, so a start in
      // the first tx_clk cycle of the reset is allowed.
      if (clear_cycles >= 4) begin
        $display("%t link: record starts %0d core cycles into the output reset", $time, clear_cycles);
        errors++;
      end
      link_index = 0;
      link_frames = 0;
    end
    frame_before = tx_frame;

    if (link_index < 0) begin
      if (tx_data !== 8'd0 || tx_frame !== 1'b0) begin
        $display("%t link: tx_data %h tx_frame %b between records", $time, tx_data, tx_frame);
        errors++;
      end
    end else begin
      link_shift = {link_shift[55:0], tx_data};
      link_frames = {link_frames[6:0], tx_frame};
      link_index++;
      if (link_index == 8) begin
        link_index = -1;
        found = given(link_shift);
        if (link_frames !== 8'b1100_0000 || !found) begin
          $display("%t link: record %h with frame bits %b is cut or was never given", $time, link_shift, link_frames);
          records_cut++;
          errors++;
        end else begin
          records_checked++;
        end
      end
    end
  endtask

  always @(posedge tx_clk) if (link_check) link_sample(1);
  always @(negedge tx_clk) if (link_check) link_sample(0);

  // Tracker side: a record or a reply slot on every other cycle at most
  int accepted = 0;

  task automatic push_record(logic [63:0] record, output bit written);
    @(negedge core_clk);
    in_valid = 1;
    in_record = record;
    #2;
    written = !corner_dropped;
    accepted += written;
    if (written)
      sent.push_back(record);
    @(negedge core_clk);
    in_valid = 0;
  endtask

  task automatic push_reply(logic [15:0] address, logic [31:0] data);
    bit done;
    reply_pending = 1;
    reply_addr = address;
    reply_data = data;
    while (reply_pending) begin

      @(negedge core_clk);
      in_reply_slot = 1;
      #2;
      done = reply_written;
      @(negedge core_clk);
      in_reply_slot = 0;
      reply_pending = !done;
      repeat (6) @(negedge core_clk);
    end
  endtask

  function automatic logic [63:0] corner(int n);
    return {2'b01, 6'(n), 7'(n * 3), 7'(n * 5), 15'(n * 77), 1'(n), 13'(n * 11), 13'(-n)};
  endfunction

  task automatic drain();
    int idle = 0;
    while (idle < 40) begin
      @(negedge core_clk);
      idle = (hold_full || u_queue.used != 0 || u_tx.active) ? 0 : idle + 1;
    end
    repeat (8) @(negedge core_clk);
  endtask

  task automatic compare(string name);
    if (received.size() != sent.size()) begin
      $display("%s: %0d records sent, %0d received", name, sent.size(), received.size());
      errors++;
    end
    while (received.size() != 0 && sent.size() != 0) begin
      logic [63:0] got = received.pop_front();
      logic [63:0] want = sent.pop_front();
      if (got !== want) begin
        $display("%s: got %h, want %h", name, got, want);
        errors++;
      end
    end
    sent.delete();
    received.delete();
  endtask

  // Tracker side for the reset trials: corners and read replies, keeping the queue a few records deep
  bit feeding = 0;

  initial begin
    int count;
    bit written;
    count = 0;
    wait (feeding);
    while (feeding) begin
      if (clear) begin
        push_record(corner(4096 + count++), written);
        repeat (30) @(negedge core_clk);
      end else if (u_queue.used > 12) begin
        @(negedge core_clk);
      end else if (count % 5 == 4) begin
        push_reply(16'h0008 + 16'(count % 8), 32'h5200_0000 + count);
        count++;
      end else begin
        push_record(corner(4096 + count++), written);
      end
    end
  end

  // One output reset at a given core cycle of a corner record or a reply on the link
  int trials = 0;
  int trials_cut = 0;
  int taken_before_link = 0;

  task automatic reset_trial(int offset, int length, bit reply);
    int cut_before;
    int checked_before;
    cut_before = records_cut;
    do begin
      @(posedge tx_frame);
      #1;
    end while ((tx_data[7:6] == 2'b10) != reply);
    @(negedge core_clk);
    repeat (offset) @(negedge core_clk);
    reset_write = 1;
    repeat (length) @(negedge core_clk);
    reset_write = 0;

    checked_before = records_checked;
    repeat (120) @(negedge core_clk);
    if (records_checked - checked_before < 2) begin
      $display("%t link: %0d records in 120 core cycles after the output reset", $time, records_checked - checked_before);
      errors++;
    end
    trials++;
    if (records_cut != cut_before)
      trials_cut++;
  endtask

  initial begin
    int n;
    bit written;
    n = 0;
    $display("output bench");
    #1 rst_n = 0;
    repeat (4) @(negedge core_clk);
    rst_n = 1;
    repeat (10) @(negedge core_clk);

    // Single records with gaps, then back to back
    for (int i = 0; i < 6; i++) begin
      push_record(corner(n++), written);
      repeat ($urandom_range(40)) @(negedge core_clk);
    end
    for (int i = 0; i < 20; i++) begin
      push_record(corner(n++), written);
      repeat (14) @(negedge core_clk);
    end
    drain();
    compare("paced");

    // Overload at the full rate: the queue fills, corners drop, a reply still fits
    begin
      int drops_before;
      drops_before = drops;
      for (int i = 0; i < 300; i++)
        push_record(corner(n++), written);
      if (u_queue.used < 254 || u_queue.used > 256) begin
        $display("queue holds %0d words after the overload", u_queue.used);
        errors++;
      end
      sent.push_back({2'b10, 14'd0, 16'h0019, 32'h1234_5678});
      push_reply(16'h0019, 32'h1234_5678);
      if (drops - drops_before < 100) begin
        $display("only %0d drops in the overload", drops - drops_before);
        errors++;
      end
    end
    drain();
    compare("overload");
    if (taken != replies + accepted) begin
      $display("records taken %0d, expected %0d", taken, replies + accepted);
      errors++;
    end

    // Output reset in mid-stream: quiet output, empty queue, then normal again
    for (int i = 0; i < 40; i++)
      push_record(corner(n++), written);
    repeat (30) @(negedge core_clk);
    reset_write = 1;
    repeat (32) @(negedge core_clk);
    if (tx_data !== 8'd0 || tx_frame !== 1'b0 || u_queue.used != 0 || hold_full) begin
      $display("output reset leaves data behind");
      errors++;
    end
    push_record(corner(n++), written);
    if (written || u_queue.used != 0) begin
      $display("record accepted during the output reset");
      errors++;
    end
    reset_write = 0;
    byte_index = -1;
    received.delete();
    sent.delete();
    push_record(corner(n++), written);
    drain();
    compare("after reset");

    // Output reset at every core cycle of a record on a busy link. Every
    // record that starts on the link leaves whole and is counted as taken,
    // also one that starts at the edge at which the output reset takes effect.
    host_check = 0;
    taken_before_link = taken;
    link_check = 1;
    feeding = 1;
    for (int offset = 0; offset < 16; offset++) begin
      reset_trial(offset, 300, 0);
      reset_trial(offset, 300, 1);
    end

    // Minimum length of 32 core cycles, then random ones
    for (int offset = 0; offset < 16; offset++)
      reset_trial(offset, 32, offset % 2);
    for (int i = 0; i < 8; i++)
      reset_trial($urandom_range(15), $urandom_range(400, 32), $urandom_range(1));
    feeding = 0;
    drain();
    link_check = 0;

    foreach (expected[i]) begin
      if (expected[i].epoch == resets) begin
        $display("link: record %h never sent", expected[i].value);
        errors++;
      end
    end
    $display("output reset: %0d trials, %0d cut a record; %0d records checked, %0d cut, %0d skipped",
             trials, trials_cut, records_checked, records_cut, records_skipped);
    $display("output reset: %0d records started on the link, %0d counted as taken",
             records_checked + records_cut, taken - taken_before_link);
    if (taken - taken_before_link != records_checked + records_cut) begin
      $display("output reset: records taken %0d, records on the link %0d",
               taken - taken_before_link, records_checked + records_cut);
      errors++;
    end
    sent.delete();
    received.delete();

    $display("records taken %0d, drops %0d, replies %0d", taken, drops, replies);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
