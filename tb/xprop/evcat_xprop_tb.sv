// Four-state reset run: no control output may be unknown once rst_n is released
`timescale 1ns/1ps

module evcat_xprop_tb;

`ifdef XPROP_CHIP
  localparam int LANES = 4;
`else
  localparam int LANES = 1;
`endif

  localparam realtime CORE_PERIOD = 6.4;
  localparam realtime LANE_PERIOD = 20.0;
  localparam realtime HOST_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 400.0;

  localparam logic [3:0] WORD_ROW = 4'h0;
  localparam logic [3:0] WORD_SINGLE = 4'h2;
  localparam logic [3:0] WORD_TIME = 4'h6;

  logic               core_clk = 0;
  logic               rst_n = 1'bx;
  logic [LANES-1:0]   lane_clk = '0;
  logic [4*LANES-1:0] lane_data = '0;
  logic [LANES-1:0]   lane_frame = '0;

  // Clocks
  // Every clock runs from time 0, so that the reset meets each of them.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(1.3 * lane);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

`ifdef XPROP_CHIP
  logic       host_clk = 0;
  logic [3:0] rx_data = '0;
  logic       rx_frame = 0;
  wire        tx_clk;
  wire [7:0]  tx_data;
  wire        tx_frame;
  wire [9:0]  scan_out;

  always #(HOST_PERIOD / 2) host_clk = ~host_clk;

  evcat_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (10'd0),
    .scan_out  (scan_out),
    .lane_clk  (lane_clk),
    .lane_data (lane_data),
    .lane_frame(lane_frame),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_frame  (tx_frame),
    .host_clk  (host_clk),
    .rx_data   (rx_data),
    .rx_frame  (rx_frame)
  );

  wire [19:0] control = {tx_frame, tx_clk, tx_data, scan_out};
  localparam string CONTROL_NAMES = "tx_frame, tx_clk, tx_data, scan_out";
`else
  logic        cfg_rd = 0;
  logic [3:0]  cfg_addr = '0;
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
    .lane_clk  (lane_clk[0]),
    .lane_data (lane_data[3:0]),
    .lane_frame(lane_frame[0]),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (10'd0),
    .scan_out  (scan_out),
    .cfg_wr    (1'b0),
    .cfg_rd    (cfg_rd),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (16'd0),
    .stat_rdata(stat_rdata),
    .evt_admit (evt_admit),
    .evt_valid (evt_valid),
    .evt_x     (evt_x),
    .evt_y     (evt_y),
    .evt_t     (evt_t),
    .evt_pol   (evt_pol),
    .evt_corner(evt_corner),
    .evt_flow_x(evt_flow_x),
    .evt_flow_y(evt_flow_y)
  );

  wire [34:0] control = {evt_admit, evt_valid, evt_corner, stat_rdata};
  localparam string CONTROL_NAMES = "evt_admit, evt_valid, evt_corner, stat_rdata";
  wire [53:0] result = {evt_x, evt_y, evt_t, evt_pol, evt_flow_x, evt_flow_y};
`endif

  // Unknown outputs
  // Checked on every change and at every core clock edge from the release on.
  bit checking = 0;
  int unknown_count = 0;
  int result_unknown = 0;

  task automatic check_control(string when);
    if ($isunknown(control)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("%0.1f ns: unknown control output (%s) %s: %b", $realtime, CONTROL_NAMES, when, control);
    end
  endtask

  always @(control)
    if (checking)
      check_control("on change");

  always @(posedge core_clk)
    if (checking) begin
      check_control("at the clock edge");
`ifndef XPROP_CHIP
      if (evt_valid === 1'b1 && $isunknown(result))
        result_unknown++;
`endif
    end

  // Lane words
  // A word takes two lane cycles from a rising edge, frame high in the
  // first; data changes a quarter period before each edge.
  task automatic send_word(int lane, logic [15:0] word);
    @(negedge lane_clk[lane]);
    for (int half = 0; half < 4; half++) begin
      #(LANE_PERIOD / 4);
      lane_frame[lane] = half < 2;
      lane_data[4*lane +: 4] = word[15 - 4*half -: 4];
      #(LANE_PERIOD / 4);
    end
    #(LANE_PERIOD / 4);
    lane_frame[lane] = 0;
    lane_data[4*lane +: 4] = '0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Admissions and results
  int admitted = 0;
  int results = 0;
`ifdef XPROP_CHIP
  wire [3:0] quad_admit = {dut.u_quad3.evt_admit, dut.u_quad2.evt_admit, dut.u_quad1.evt_admit, dut.u_quad0.evt_admit};
  wire [3:0] quad_valid = {dut.u_quad3.evt_valid, dut.u_quad2.evt_valid, dut.u_quad1.evt_valid, dut.u_quad0.evt_valid};
`else
  wire [0:0] quad_admit = evt_admit;
  wire [0:0] quad_valid = evt_valid;
`endif

  always @(posedge core_clk)
    if (checking)
      for (int lane = 0; lane < LANES; lane++) begin
        if (quad_admit[lane] === 1'b1)
          admitted++;
        if (quad_valid[lane] === 1'b1)
          results++;
      end

  // Surface ready
  // The partition bench polls STATUS; the chip waits long enough for the
  // FIFO, the synchronizers and the 256 init cycles of every partition.
  task automatic wait_surface_ready();
`ifdef XPROP_CHIP
    wait_cycles(800);
`else
    logic ready = 0;
    for (int poll = 0; poll < 100 && !ready; poll++) begin
      @(negedge core_clk);
      cfg_addr = 4'h3;
      cfg_rd = 1;
      @(negedge core_clk);
      cfg_rd = 0;
      repeat (3) @(negedge core_clk);
      ready = stat_rdata[0] === 1'b1;
      wait_cycles(20);
    end
    if (!ready)
      $error("the surface never became ready");
`endif
  endtask

  // Run
  // Reset
  // rst_n starts unknown and falls after a few ns, because an asynchronous
  // clear in RTL acts only on an edge: a reset held low from time 0 would
  // leave a register whose clock is stopped in reset unknown.
  initial begin
    realtime asserted;
    #2.0;
    rst_n = 0;
    asserted = $realtime;
    #(RESET_LENGTH);
    @(negedge core_clk);
    rst_n = 1;
    checking = 1;
    $display("%0.1f ns: rst_n released after %0.1f ns", $realtime, $realtime - asserted);

    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int index = lane;
      fork
        send_word(index, {WORD_TIME, 12'd100});
      join_none
    end
    wait fork;
    wait_surface_ready();

    for (int lane = 0; lane < LANES; lane++) begin
      automatic int index = lane;
      fork
        begin
          send_word(index, {WORD_ROW, 6'd0, 6'(20 + index)});
          send_word(index, {WORD_SINGLE, 1'b1, 5'd0, 6'(30 + index)});
        end
      join_none
    end
    wait fork;
    wait_cycles(300);

    $display("%0.1f ns: %0d events admitted, %0d results, %0d unknown samples of %s",
             $realtime, admitted, results, unknown_count, CONTROL_NAMES);
`ifndef XPROP_CHIP
    if (result_unknown)
      $display("note: %0d results with unknown fields", result_unknown);
`endif
    if (admitted != LANES || results != LANES)
      $error("expected %0d events and results, saw %0d and %0d", LANES, admitted, results);
    if (unknown_count)
      $error("control outputs unknown after reset");
    if (unknown_count || admitted != LANES || results != LANES)
      $display("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

  initial begin
    #(200_000.0);
    $error("watchdog");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
