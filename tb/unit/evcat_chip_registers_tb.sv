// Registers, merge, tracker and record queue: replies, partition ports, offsets, counters, drops
`timescale 1ns / 1ps

module evcat_chip_registers_tb;

  logic clk = 0;
  logic rst_n;

  always #3.2 clk = ~clk;

  // Host requests
  logic req_valid = 0;
  logic req_write = 0;
  logic [15:0] req_addr = 0;
  logic [31:0] req_wdata = 0;
  logic req_take;
  logic [7*8-1:0] malformed_count = 56'h07_06_05_04_03_02_01;

  // Partition ports
  logic [3:0] cfg_wr;
  logic [3:0] cfg_rd;
  logic [4*4-1:0] cfg_addr;
  logic [4*16-1:0] cfg_wdata;
  logic [4*32-1:0] stat_rdata;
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
  logic [3:0] merge_dropped;
  logic queue_dropped;
  logic record_taken;
  logic [6:0] track_radius;
  logic output_reset;
  logic reply_pending;
  logic [15:0] reply_addr;
  logic [31:0] reply_data;
  logic reply_request;
  logic reply_slot_granted;
  logic reply_slot_done;
  logic reply_written;
  logic tracker_ready;
  logic merge_valid;
  logic [6:0] merge_x;
  logic [6:0] merge_y;
  logic [14:0] merge_t;
  logic merge_pol;
  logic [12:0] merge_flow_x;
  logic [12:0] merge_flow_y;
  logic record_valid;
  logic record_reply_slot;
  logic [63:0] record;
  logic [63:0] hold;
  logic hold_full;
  logic take_toggle = 0;

  evcat_registers u_registers (
    .clk(clk), .rst_n(rst_n), .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .req_take(req_take), .malformed_count(malformed_count), .cfg_wr(cfg_wr),
    .cfg_rd(cfg_rd), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .stat_rdata(stat_rdata),
    .admitted(admitted), .cornered(cornered), .merge_dropped(merge_dropped), .queue_dropped(queue_dropped),
    .record_taken(record_taken), .track_radius(track_radius), .output_reset(output_reset),
    .reply_pending(reply_pending), .reply_addr(reply_addr), .reply_data(reply_data),
    .reply_request(reply_request), .reply_slot_granted(reply_slot_granted),
    .reply_slot_done(reply_slot_done), .reply_written(reply_written));

  evcat_merge u_merge (
    .clk(clk), .rst_n(rst_n), .evt_admit(evt_admit), .evt_valid(evt_valid), .evt_x(evt_x), .evt_y(evt_y),
    .evt_t(evt_t), .evt_pol(evt_pol), .evt_corner(evt_corner), .evt_flow_x(evt_flow_x),
    .evt_flow_y(evt_flow_y), .admitted(admitted), .cornered(cornered), .dropped(merge_dropped),
    .reply_request(reply_request), .tracker_ready(tracker_ready), .out_valid(merge_valid),
    .out_reply_slot(reply_slot_granted), .out_x(merge_x), .out_y(merge_y), .out_t(merge_t),
    .out_pol(merge_pol), .out_flow_x(merge_flow_x), .out_flow_y(merge_flow_y));

  evcat_tracker u_tracker (
    .clk(clk), .rst_n(rst_n), .radius(track_radius), .ready(tracker_ready), .in_valid(merge_valid),
    .in_reply_slot(reply_slot_granted), .in_x(merge_x), .in_y(merge_y), .in_t(merge_t), .in_pol(merge_pol),
    .in_flow_x(merge_flow_x), .in_flow_y(merge_flow_y), .out_valid(record_valid),
    .out_reply_slot(record_reply_slot), .out_record(record));

  evcat_record_queue u_queue (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clear(output_reset), .in_valid(record_valid),
    .in_reply_slot(record_reply_slot), .in_record(record), .reply_pending(reply_pending),
    .reply_addr(reply_addr), .reply_data(reply_data), .corner_dropped(queue_dropped),
    .reply_written(reply_written), .reply_slot_done(reply_slot_done), .hold(hold), .hold_full(hold_full),
    .take_toggle(take_toggle), .record_taken(record_taken));

  // Partition registers: 0 to 2 writable, read data two cycles after cfg_rd, held
  logic [15:0] partition_reg[4][3];
  logic [3:0] read_delay;
  logic [4*4-1:0] read_addr_delay;

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (cfg_wr[n] && cfg_addr[4*n +: 4] < 3)
        partition_reg[n][cfg_addr[4*n +: 4]] <= cfg_wdata[16*n +: 16];
      read_delay[n] <= cfg_rd[n];
      read_addr_delay[4*n +: 4] <= cfg_addr[4*n +: 4];
      if (read_delay[n])
        stat_rdata[32*n +: 32] <= read_addr_delay[4*n +: 4] < 3
                                  ? {16'd0, partition_reg[n][read_addr_delay[4*n +: 4]]}
                                  : {8'hA0 + 8'(n), 20'd0, read_addr_delay[4*n +: 4]};
    end
  end

  // Host side of the queue: take a record every 16 cycles
  logic [63:0] records[$];
  int taken_count = 0;

  always begin
    @(negedge clk);
    if (hold_full) begin
      records.push_back(hold);
      taken_count++;
      take_toggle = ~take_toggle;
      repeat (15) @(negedge clk);
    end
  end

  int errors = 0;

  task automatic request(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge clk);
    req_valid = 1;
    req_write = write;
    req_addr = address;
    req_wdata = data;
    #2;
    while (!req_take) begin
      @(negedge clk);
      #2;
    end
    @(negedge clk);
    req_valid = 0;
  endtask

  // Reads wait for their reply in the record stream
  task automatic read_expect(logic [15:0] address, logic [31:0] want);
    int wait_cycles;
    wait_cycles = 0;
    request(0, address, 0);
    forever begin
      foreach (records[i]) begin
        if (records[i][63:62] == 2'b10) begin
          logic [63:0] reply;
          reply = records[i];
          records.delete(i);
          if (reply !== {2'b10, 14'd0, address, want}) begin
            $display("read 0x%04h: got %h, want 0x%08h", address, reply, want);
            errors++;
          end
          return;
        end
      end
      @(negedge clk);
      if (++wait_cycles > 2000) begin
        $display("read 0x%04h: no reply", address);
        errors++;
        return;
      end
    end
  endtask

  // One result on partition n, held for one cycle
  task automatic result(int n, int x, int y, int t, bit corner);
    @(negedge clk);
    evt_valid[n] = 1;
    evt_corner[n] = corner;
    evt_x[6*n +: 6] = 6'(x);
    evt_y[6*n +: 6] = 6'(y);
    evt_t[15*n +: 15] = 15'(t);
    evt_pol[n] = 1'(t);
    evt_flow_x[13*n +: 13] = 13'(x - y);
    evt_flow_y[13*n +: 13] = 13'(t);
    @(negedge clk);
    evt_valid[n] = 0;
    evt_corner[n] = 0;
  endtask

  task automatic settle();
    repeat (600) @(negedge clk);
  endtask

  initial begin
    int corners_sent;
    int corner_records;
    $display("registers bench");
    #1 rst_n = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    repeat (5) @(negedge clk);

    // Chip registers
    read_expect(16'h0000, 32'h45564341);
    read_expect(16'h0002, 32'd8);
    request(1, 16'h0002, 32'hFFFF_FF85);
    read_expect(16'h0002, 32'h05);
    request(1, 16'h0001, 32'hFFFF_FFFE);
    read_expect(16'h0001, 32'd0);
    for (int i = 0; i < 8; i++)
      request(1, 16'h0008 + 16'(i), 32'h1000_0001 * (i + 3));
    for (int i = 0; i < 8; i++)
      read_expect(16'h0008 + 16'(i), 32'h1000_0001 * (i + 3));
    for (int c = 0; c < 8; c++)
      read_expect(16'h0020 + 16'(c), c < 7 ? c + 1 : 0);
    read_expect(16'h0003, 32'd0);
    read_expect(16'h1234, 32'd0);

    // Partition ports, one at a time and all together
    request(1, 16'h0141, 32'hABCD_0123);
    for (int n = 0; n < 4; n++)
      request(1, 16'h0100 + 16'(16 * n) + 16'd2, 32'h0000_0050 + n);
    for (int n = 0; n < 4; n++) begin
      read_expect(16'h0100 + 16'(16 * n) + 16'd1, 32'h0000_0123);
      read_expect(16'h0100 + 16'(16 * n) + 16'd2, 32'h0000_0050 + n);
      read_expect(16'h0100 + 16'(16 * n) + 16'd5, {8'hA0 + 8'(n), 24'd5});
    end
    read_expect(16'h0141, 32'd0);

    // Corners with the quadrant offset, events and corners counted per partition
    records.delete();
    corners_sent = 0;
    for (int i = 0; i < 40; i++) begin
      int n;
      n = i % 4;
      evt_admit[n] = 1;
      @(negedge clk);
      evt_admit[n] = 0;
      result(n, 10 + i, 20 + i, 1000 + i, i % 3 != 0);
      corners_sent += (i % 3 != 0);
      repeat (2) @(negedge clk);
    end
    settle();
    corner_records = records.size();
    foreach (records[i]) begin
      logic [63:0] word;
      int n;
      int part;
      word = records[i];
      n = int'(word[41:27]) - 1000;
      part = n % 4;
      if (word[63:62] != 2'b01 || word[55:49] != 7'(10 + n + 64 * (part % 2))
          || word[48:42] != 7'(20 + n + 64 * (part / 2))) begin
        $display("corner record %h for event %0d", word, n);
        errors++;
      end
    end
    if (corner_records != corners_sent) begin
      $display("%0d corner records for %0d corners", corner_records, corners_sent);
      errors++;
    end
    records.delete();
    for (int n = 0; n < 4; n++) begin
      read_expect(16'h0010 + 16'(n), 32'd10);
      read_expect(16'h0014 + 16'(n), n == 0 ? 32'd6 : (n == 3 ? 32'd6 : 32'd7));
    end

    // A burst that overfills the merge queue of partition 2 is dropped and counted
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      evt_valid[2] = 1;
      evt_corner[2] = 1;
      evt_x[12 +: 6] = 6'(i);
      evt_t[30 +: 15] = 15'(2000 + i);
    end
    @(negedge clk);
    evt_valid[2] = 0;
    evt_corner[2] = 0;
    settle();
    begin
      int burst_records;
      burst_records = records.size();
      records.delete();
      read_expect(16'h0018, 32'(12 - burst_records));
      if (burst_records < 6 || burst_records > 11) begin
        $display("%0d of 12 burst corners came out", burst_records);
        errors++;
      end
    end
    settle();
    read_expect(16'h0019, 32'(taken_count));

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
