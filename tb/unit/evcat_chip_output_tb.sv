// Record queue and host output: DDR bytes, frame, drops, reply reservation, output reset
`timescale 1ns / 1ps

module evcat_chip_output_tb;

  logic core_clk = 0;
  logic rst_n;
  logic clear = 0;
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

  evcat_host_tx u_tx (
    .tx_clk2x    (tx_clk2x),
    .toggle_clk  (tx_toggle_clk),
    .rst_n       (tx_rst_n),
    .toggle_rst_n(tx_toggle_rst_n),
    .scan_en     (1'b0),
    .clear       (clear),
    .hold        (hold),
    .hold_full   (hold_full),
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

  // Strobes are sampled late in the cycle, after the inputs have changed at the falling edge
  always begin
    @(negedge core_clk);
    #2;
    if (core_rst_n) begin
      drops += corner_dropped;
      taken += record_taken;
      replies += reply_written;
    end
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

  always @(posedge tx_clk) host_sample(1);
  always @(negedge tx_clk) host_sample(0);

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
    clear = 1;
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
    clear = 0;
    byte_index = -1;
    received.delete();
    sent.delete();
    push_record(corner(n++), written);
    drain();
    compare("after reset");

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
