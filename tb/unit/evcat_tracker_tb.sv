// Tracker against the reference model, corners at the full rate and with gaps
`timescale 1ns / 1ps

module evcat_tracker_tb;

  typedef struct {
    int x;
    int y;
    int t;
    bit polarity;
    int flow_x;
    int flow_y;
  } corner_t;

  // Corners one after another
  class track_model;
    bit valid[64];
    int x[64];
    int y[64];
    int flow_x[64];
    int flow_y[64];
    int pointer = 0;
    int replacements = 0;
    int matched = 0;

    static function int average(int old_flow, int new_flow);
      logic signed [13:0] sum;
      sum = 14'(old_flow) + 14'(new_flow);
      return int'(sum >>> 1);
    endfunction

    function logic [63:0] record(corner_t corner, int radius);
      int best = -1;
      int best_distance = 0;
      int free_track = -1;
      int track;
      for (int i = 0; i < 64; i++) begin
        int distance;
        if (!valid[i]) begin
          if (free_track < 0)
            free_track = i;
          continue;
        end
        distance = (x[i] > corner.x ? x[i] - corner.x : corner.x - x[i])
                 + (y[i] > corner.y ? y[i] - corner.y : corner.y - y[i]);
        if (distance <= radius && (best < 0 || distance < best_distance)) begin
          best = i;
          best_distance = distance;
        end
      end
      if (best >= 0) begin
        track = best;
        flow_x[track] = average(flow_x[track], corner.flow_x);
        flow_y[track] = average(flow_y[track], corner.flow_y);
        matched++;
      end else begin
        if (free_track < 0) begin
          free_track = pointer;
          pointer = (pointer + 1) % 64;
          replacements++;
        end
        track = free_track;
        valid[track] = 1;
        flow_x[track] = corner.flow_x;
        flow_y[track] = corner.flow_y;
      end
      x[track] = corner.x;
      y[track] = corner.y;
      return {2'b01, 6'(track), 7'(corner.x), 7'(corner.y), 15'(corner.t), corner.polarity,
              13'(flow_x[track]), 13'(flow_y[track])};
    endfunction
  endclass

  function automatic string record_text(logic [63:0] word);
    return $sformatf("track %0d (%0d, %0d) t %0d pol %0d flow (%0d, %0d)", word[61:56], word[55:49],
                     word[48:42], word[41:27], word[26], $signed(word[25:13]), $signed(word[12:0]));
  endfunction

  logic clk = 0;
  logic rst_n;
  logic [6:0] radius = 7'd8;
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

  evcat_tracker dut (.*);

  always #3.2 clk = ~clk;

  track_model model = new();
  logic [63:0] expected[$];
  bit reply_expected[$];
  int errors = 0;
  int records = 0;
  int replies = 0;
  int same_track = 0;
  int last_track = -1;

  // Output check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [63:0] want;
      if (expected.size() == 0 || reply_expected.size() == 0 || reply_expected[0]) begin
        $display("unexpected record %s", record_text(out_record));
        errors++;
      end else begin
        void'(reply_expected.pop_front());
        want = expected.pop_front();
        if (out_record !== want) begin
          if (errors < 10)
            $display("record %0d: got %s, want %s", records, record_text(out_record), record_text(want));
          errors++;
        end
        if (int'(out_record[61:56]) == last_track)
          same_track++;
        last_track = int'(out_record[61:56]);
        records++;
      end
    end
    if (rst_n && out_reply_slot) begin
      if (reply_expected.size() == 0 || !reply_expected[0]) begin
        $display("unexpected reply slot");
        errors++;
      end else begin
        void'(reply_expected.pop_front());
        replies++;
      end
    end
  end

  // Inputs change only at falling edges, where ready is settled
  task automatic offer(corner_t corner, int corner_radius);
    @(negedge clk);
    while (!ready)
      @(negedge clk);
    in_valid = 1;
    in_x = 7'(corner.x);
    in_y = 7'(corner.y);
    in_t = 15'(corner.t);
    in_pol = corner.polarity;
    in_flow_x = 13'(corner.flow_x);
    in_flow_y = 13'(corner.flow_y);
    radius = 7'(corner_radius);
    expected.push_back(model.record(corner, corner_radius));
    reply_expected.push_back(0);
    @(negedge clk);
    in_valid = 0;
  endtask

  task automatic offer_reply_slot();
    @(negedge clk);
    while (!ready)
      @(negedge clk);
    in_reply_slot = 1;
    reply_expected.push_back(1);
    @(negedge clk);
    in_reply_slot = 0;
  endtask

  function automatic int clamp(int value);
    return value < 0 ? 0 : (value > 127 ? 127 : value);
  endfunction

  // Corners around a few moving features, so that tracks match back to back
  task automatic clustered(int count, int features, int corner_radius, int gap_percent);
    int fx[8];
    int fy[8];
    corner_t corner;
    for (int f = 0; f < features; f++) begin
      fx[f] = $urandom_range(127);
      fy[f] = $urandom_range(127);
    end
    for (int i = 0; i < count; i++) begin
      int f = $urandom_range(features - 1);
      fx[f] = clamp(fx[f] + $urandom_range(4) - 2);
      fy[f] = clamp(fy[f] + $urandom_range(4) - 2);
      corner.x = clamp(fx[f] + $urandom_range(2) - 1);
      corner.y = clamp(fy[f] + $urandom_range(2) - 1);
      corner.t = $urandom_range(32767);
      corner.polarity = $urandom_range(1);
      corner.flow_x = $urandom_range(8191) - 4096;
      corner.flow_y = $urandom_range(8191) - 4096;
      if ($urandom_range(99) < 3)
        offer_reply_slot();
      offer(corner, corner_radius);
      if ($urandom_range(99) < gap_percent)
        repeat ($urandom_range(6)) @(negedge clk);
    end
  endtask

  // Scattered corners that use up the tracks and then replace them
  task automatic scattered(int count, int corner_radius);
    corner_t corner;
    for (int i = 0; i < count; i++) begin
      corner.x = $urandom_range(127);
      corner.y = $urandom_range(127);
      corner.t = $urandom_range(32767);
      corner.polarity = $urandom_range(1);
      corner.flow_x = $urandom_range(8191) - 4096;
      corner.flow_y = $urandom_range(8191) - 4096;
      offer(corner, corner_radius);
    end
  endtask

  // Equal distances to two tracks: the lower number wins
  task automatic ties();
    corner_t corner;
    int points[4][2] = '{'{20, 20}, '{24, 20}, '{22, 22}, '{22, 18}};
    corner.t = 0;
    corner.polarity = 0;
    corner.flow_x = 100;
    corner.flow_y = -100;
    foreach (points[p]) begin
      corner.x = points[p][0];
      corner.y = points[p][1];
      offer(corner, 1);
    end
    corner.x = 22;
    corner.y = 20;
    offer(corner, 4);
    offer(corner, 4);
  endtask

  initial begin
    $display("tracker bench");
    #1 rst_n = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);

    ties();
    clustered(600, 3, 8, 0);
    clustered(400, 6, 12, 30);
    scattered(200, 2);
    clustered(600, 8, 5, 10);
    scattered(100, 127);
    clustered(300, 2, 0, 0);

    repeat (20) @(negedge clk);
    $display("records %0d, reply slots %0d, same track back to back %0d, replacements %0d, matches %0d",
             records, replies, same_track, model.replacements, model.matched);
    if (expected.size() != 0 || reply_expected.size() != 0) begin
      $display("%0d records never came out", expected.size());
      errors++;
    end
    if (same_track < 100 || model.replacements < 50) begin
      $display("the stimulus missed its cases");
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
    #1ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
