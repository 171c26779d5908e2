// EVCAT chip: pad ring, clocks, four partitions and the top datapath
//
// Corner results of the four partitions are merged, tied to tracks and
// queued as 64-bit records, which leave on the DDR host link. Requests from
// the return lane read and write the chip and partition registers, and read
// replies share the record queue with the corners.
module evcat_chip (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out,
    input  wire [3:0]  lane_clk,
    input  wire [15:0] lane_data,
    input  wire [3:0]  lane_frame,
    output wire        tx_clk,
    output wire [7:0]  tx_data,
    output wire        tx_frame,
    input  wire        host_clk,
    input  wire [3:0]  rx_data,
    input  wire        rx_frame
);

    // Core side of the pads
    wire        core_clk_in;
    wire        rst_n_in;
    wire        test_mode_in;
    wire        scan_en_in;
    wire [9:0]  scan_in_in;
    wire [9:0]  scan_out_out;
    wire [3:0]  lane_clk_in;
    wire [15:0] lane_data_in;
    wire [3:0]  lane_frame_in;
    wire        tx_clk_out;
    wire [7:0]  tx_data_out;
    wire        tx_frame_out;
    wire        host_clk_in;
    wire [3:0]  rx_data_in;
    wire        rx_frame_in;

    // North pads
    sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
    sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_in[0]));
    sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_in[1]));
    sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_in[2]));
    sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_in[3]));
    sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_in[4]));
    sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_in[5]));
    sg13g2_IOPadIn u_pad_scan_in_6 (.pad(scan_in[6]), .p2c(scan_in_in[6]));
    sg13g2_IOPadIn u_pad_scan_in_7 (.pad(scan_in[7]), .p2c(scan_in_in[7]));
    sg13g2_IOPadIn u_pad_scan_in_8 (.pad(scan_in[8]), .p2c(scan_in_in[8]));
    sg13g2_IOPadIn u_pad_scan_in_9 (.pad(scan_in[9]), .p2c(scan_in_in[9]));
    (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_north_vss_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss_0 ();
    // Three more core supply pairs along the north edge, for the static drop
    (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_north_vss_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_north_vss_2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_3 ();
    (* keep *) sg13g2_IOPadVss u_pad_north_vss_3 ();

    // West pads, one supply pad per lane
    // Lane 0
    sg13g2_IOPadIn u_pad_lane_clk_0 (.pad(lane_clk[0]), .p2c(lane_clk_in[0]));
    sg13g2_IOPadIn u_pad_lane_data_0 (.pad(lane_data[0]), .p2c(lane_data_in[0]));
    sg13g2_IOPadIn u_pad_lane_data_1 (.pad(lane_data[1]), .p2c(lane_data_in[1]));
    sg13g2_IOPadIn u_pad_lane_data_2 (.pad(lane_data[2]), .p2c(lane_data_in[2]));
    sg13g2_IOPadIn u_pad_lane_data_3 (.pad(lane_data[3]), .p2c(lane_data_in[3]));
    sg13g2_IOPadIn u_pad_lane_frame_0 (.pad(lane_frame[0]), .p2c(lane_frame_in[0]));
    (* keep *) sg13g2_IOPadVdd u_pad_west_vdd_0 ();

    // Lane 1
    sg13g2_IOPadIn u_pad_lane_clk_1 (.pad(lane_clk[1]), .p2c(lane_clk_in[1]));
    sg13g2_IOPadIn u_pad_lane_data_4 (.pad(lane_data[4]), .p2c(lane_data_in[4]));
    sg13g2_IOPadIn u_pad_lane_data_5 (.pad(lane_data[5]), .p2c(lane_data_in[5]));
    sg13g2_IOPadIn u_pad_lane_data_6 (.pad(lane_data[6]), .p2c(lane_data_in[6]));
    sg13g2_IOPadIn u_pad_lane_data_7 (.pad(lane_data[7]), .p2c(lane_data_in[7]));
    sg13g2_IOPadIn u_pad_lane_frame_1 (.pad(lane_frame[1]), .p2c(lane_frame_in[1]));
    (* keep *) sg13g2_IOPadVss u_pad_west_vss_0 ();

    // Lane 2
    sg13g2_IOPadIn u_pad_lane_clk_2 (.pad(lane_clk[2]), .p2c(lane_clk_in[2]));
    sg13g2_IOPadIn u_pad_lane_data_8 (.pad(lane_data[8]), .p2c(lane_data_in[8]));
    sg13g2_IOPadIn u_pad_lane_data_9 (.pad(lane_data[9]), .p2c(lane_data_in[9]));
    sg13g2_IOPadIn u_pad_lane_data_10 (.pad(lane_data[10]), .p2c(lane_data_in[10]));
    sg13g2_IOPadIn u_pad_lane_data_11 (.pad(lane_data[11]), .p2c(lane_data_in[11]));
    sg13g2_IOPadIn u_pad_lane_frame_2 (.pad(lane_frame[2]), .p2c(lane_frame_in[2]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd_0 ();

    // Lane 3
    sg13g2_IOPadIn u_pad_lane_clk_3 (.pad(lane_clk[3]), .p2c(lane_clk_in[3]));
    sg13g2_IOPadIn u_pad_lane_data_12 (.pad(lane_data[12]), .p2c(lane_data_in[12]));
    sg13g2_IOPadIn u_pad_lane_data_13 (.pad(lane_data[13]), .p2c(lane_data_in[13]));
    sg13g2_IOPadIn u_pad_lane_data_14 (.pad(lane_data[14]), .p2c(lane_data_in[14]));
    sg13g2_IOPadIn u_pad_lane_data_15 (.pad(lane_data[15]), .p2c(lane_data_in[15]));
    sg13g2_IOPadIn u_pad_lane_frame_3 (.pad(lane_frame[3]), .p2c(lane_frame_in[3]));
    (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss_0 ();

    // East pads
    sg13g2_IOPadOut30mA u_pad_tx_clk (.pad(tx_clk), .c2p(tx_clk_out));
    sg13g2_IOPadOut30mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(tx_data_out[0]));
    sg13g2_IOPadOut30mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(tx_data_out[1]));
    sg13g2_IOPadOut30mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(tx_data_out[2]));
    sg13g2_IOPadOut30mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(tx_data_out[3]));
    sg13g2_IOPadOut30mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(tx_data_out[4]));
    sg13g2_IOPadOut30mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(tx_data_out[5]));
    sg13g2_IOPadOut30mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(tx_data_out[6]));
    sg13g2_IOPadOut30mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(tx_data_out[7]));
    sg13g2_IOPadOut30mA u_pad_tx_frame (.pad(tx_frame), .c2p(tx_frame_out));
    sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(host_clk_in));
    sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(rx_data_in[0]));
    sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(rx_data_in[1]));
    sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(rx_data_in[2]));
    sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(rx_data_in[3]));
    sg13g2_IOPadIn u_pad_rx_frame (.pad(rx_frame), .p2c(rx_frame_in));
    (* keep *) sg13g2_IOPadVdd u_pad_east_vdd_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_east_vss_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss_0 ();
    // Two more core supply pairs on the east edge beside the top SRAMs, for
    // the static drop
    (* keep *) sg13g2_IOPadVdd u_pad_east_vdd_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_east_vss_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_east_vdd_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_east_vss_2 ();

    // South pads
    sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_out[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_out[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_out[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_out[3]));
    sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_out[4]));
    sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(scan_out_out[5]));
    sg13g2_IOPadOut16mA u_pad_scan_out_6 (.pad(scan_out[6]), .c2p(scan_out_out[6]));
    sg13g2_IOPadOut16mA u_pad_scan_out_7 (.pad(scan_out[7]), .c2p(scan_out_out[7]));
    sg13g2_IOPadOut16mA u_pad_scan_out_8 (.pad(scan_out[8]), .c2p(scan_out_out[8]));
    sg13g2_IOPadOut16mA u_pad_scan_out_9 (.pad(scan_out[9]), .c2p(scan_out_out[9]));
    (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_south_vss_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_0 ();
    // Three more core supply pairs along the south edge, for the static drop
    (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_south_vss_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_south_vss_2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_3 ();
    (* keep *) sg13g2_IOPadVss u_pad_south_vss_3 ();

    // Clocks and resets
    wire core_rst_n;
    wire tx_clk2x;
    wire tx_toggle_clk;
    wire tx_rst_n;
    wire tx_toggle_rst_n;
    wire host_clk_root;

    evcat_clocks u_clocks (
        .core_clk       (core_clk_in),
        .host_clk_pad   (host_clk_in),
        .rst_n          (rst_n_in),
        .test_mode      (test_mode_in),
        .core_rst_n     (core_rst_n),
        .tx_clk2x       (tx_clk2x),
        .tx_toggle_clk  (tx_toggle_clk),
        .tx_rst_n       (tx_rst_n),
        .tx_toggle_rst_n(tx_toggle_rst_n),
        .host_clk       (host_clk_root)
    );

    // Partitions
    wire [3:0]      cfg_wr;
    wire [3:0]      cfg_rd;
    wire [4*4-1:0]  cfg_addr;
    wire [4*16-1:0] cfg_wdata;
    wire [4*32-1:0] stat_rdata;
    wire [3:0]      evt_admit;
    wire [3:0]      evt_valid;
    wire [4*6-1:0]  evt_x;
    wire [4*6-1:0]  evt_y;
    wire [4*15-1:0] evt_t;
    wire [3:0]      evt_pol;
    wire [3:0]      evt_corner;
    wire [4*13-1:0] evt_flow_x;
    wire [4*13-1:0] evt_flow_y;
    wire [9:0]      scan_chain_0;
    wire [9:0]      scan_chain_1;
    wire [9:0]      scan_chain_2;

    evcat_quad u_quad0 (
        .lane_clk  (lane_clk_in[0]),
        .lane_data (lane_data_in[3:0]),
        .lane_frame(lane_frame_in[0]),
        .core_clk  (core_clk_in),
        .rst_n     (rst_n_in),
        .test_mode (test_mode_in),
        .scan_en   (scan_en_in),
        .scan_in   (scan_in_in),
        .scan_out  (scan_chain_0),
        .cfg_wr    (cfg_wr[0]),
        .cfg_rd    (cfg_rd[0]),
        .cfg_addr  (cfg_addr[3:0]),
        .cfg_wdata (cfg_wdata[15:0]),
        .stat_rdata(stat_rdata[31:0]),
        .evt_admit (evt_admit[0]),
        .evt_valid (evt_valid[0]),
        .evt_x     (evt_x[5:0]),
        .evt_y     (evt_y[5:0]),
        .evt_t     (evt_t[14:0]),
        .evt_pol   (evt_pol[0]),
        .evt_corner(evt_corner[0]),
        .evt_flow_x(evt_flow_x[12:0]),
        .evt_flow_y(evt_flow_y[12:0])
    );

    evcat_quad u_quad1 (
        .lane_clk  (lane_clk_in[1]),
        .lane_data (lane_data_in[7:4]),
        .lane_frame(lane_frame_in[1]),
        .core_clk  (core_clk_in),
        .rst_n     (rst_n_in),
        .test_mode (test_mode_in),
        .scan_en   (scan_en_in),
        .scan_in   (scan_chain_0),
        .scan_out  (scan_chain_1),
        .cfg_wr    (cfg_wr[1]),
        .cfg_rd    (cfg_rd[1]),
        .cfg_addr  (cfg_addr[7:4]),
        .cfg_wdata (cfg_wdata[31:16]),
        .stat_rdata(stat_rdata[63:32]),
        .evt_admit (evt_admit[1]),
        .evt_valid (evt_valid[1]),
        .evt_x     (evt_x[11:6]),
        .evt_y     (evt_y[11:6]),
        .evt_t     (evt_t[29:15]),
        .evt_pol   (evt_pol[1]),
        .evt_corner(evt_corner[1]),
        .evt_flow_x(evt_flow_x[25:13]),
        .evt_flow_y(evt_flow_y[25:13])
    );

    evcat_quad u_quad2 (
        .lane_clk  (lane_clk_in[2]),
        .lane_data (lane_data_in[11:8]),
        .lane_frame(lane_frame_in[2]),
        .core_clk  (core_clk_in),
        .rst_n     (rst_n_in),
        .test_mode (test_mode_in),
        .scan_en   (scan_en_in),
        .scan_in   (scan_chain_1),
        .scan_out  (scan_chain_2),
        .cfg_wr    (cfg_wr[2]),
        .cfg_rd    (cfg_rd[2]),
        .cfg_addr  (cfg_addr[11:8]),
        .cfg_wdata (cfg_wdata[47:32]),
        .stat_rdata(stat_rdata[95:64]),
        .evt_admit (evt_admit[2]),
        .evt_valid (evt_valid[2]),
        .evt_x     (evt_x[17:12]),
        .evt_y     (evt_y[17:12]),
        .evt_t     (evt_t[44:30]),
        .evt_pol   (evt_pol[2]),
        .evt_corner(evt_corner[2]),
        .evt_flow_x(evt_flow_x[38:26]),
        .evt_flow_y(evt_flow_y[38:26])
    );

    // The flow inserts the top scan segment between u_quad3 and the pads.
    evcat_quad u_quad3 (
        .lane_clk  (lane_clk_in[3]),
        .lane_data (lane_data_in[15:12]),
        .lane_frame(lane_frame_in[3]),
        .core_clk  (core_clk_in),
        .rst_n     (rst_n_in),
        .test_mode (test_mode_in),
        .scan_en   (scan_en_in),
        .scan_in   (scan_chain_2),
        .scan_out  (scan_out_out),
        .cfg_wr    (cfg_wr[3]),
        .cfg_rd    (cfg_rd[3]),
        .cfg_addr  (cfg_addr[15:12]),
        .cfg_wdata (cfg_wdata[63:48]),
        .stat_rdata(stat_rdata[127:96]),
        .evt_admit (evt_admit[3]),
        .evt_valid (evt_valid[3]),
        .evt_x     (evt_x[23:18]),
        .evt_y     (evt_y[23:18]),
        .evt_t     (evt_t[59:45]),
        .evt_pol   (evt_pol[3]),
        .evt_corner(evt_corner[3]),
        .evt_flow_x(evt_flow_x[51:39]),
        .evt_flow_y(evt_flow_y[51:39])
    );

    // Host receiver
    wire           req_valid;
    wire           req_write;
    wire [15:0]    req_addr;
    wire [31:0]    req_wdata;
    wire           req_take;
    wire [7*8-1:0] malformed_count;

    evcat_host_rx u_host_rx (
        .host_clk       (host_clk_root),
        .core_clk       (core_clk_in),
        .rst_n          (rst_n_in),
        .test_mode      (test_mode_in),
        .rx_data        (rx_data_in),
        .rx_frame       (rx_frame_in),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_take       (req_take),
        .malformed_count(malformed_count)
    );

    // Registers
    wire [3:0]  admitted;
    wire [3:0]  cornered;
    wire [3:0]  merge_dropped;
    wire        queue_dropped;
    wire        record_taken;
    wire [6:0]  track_radius;
    wire        output_reset;
    wire        reply_pending;
    wire [15:0] reply_addr;
    wire [31:0] reply_data;
    wire        reply_request;
    wire        reply_slot_granted;
    wire        reply_slot_done;
    wire        reply_written;

    evcat_registers u_registers (
        .clk               (core_clk_in),
        .rst_n             (core_rst_n),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .req_take          (req_take),
        .malformed_count   (malformed_count),
        .cfg_wr            (cfg_wr),
        .cfg_rd            (cfg_rd),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .stat_rdata        (stat_rdata),
        .admitted          (admitted),
        .cornered          (cornered),
        .merge_dropped     (merge_dropped),
        .queue_dropped     (queue_dropped),
        .record_taken      (record_taken),
        .track_radius      (track_radius),
        .output_reset      (output_reset),
        .reply_pending     (reply_pending),
        .reply_addr        (reply_addr),
        .reply_data        (reply_data),
        .reply_request     (reply_request),
        .reply_slot_granted(reply_slot_granted),
        .reply_slot_done   (reply_slot_done),
        .reply_written     (reply_written)
    );

    // Merge
    wire        tracker_ready;
    wire        merge_valid;
    wire [6:0]  merge_x;
    wire [6:0]  merge_y;
    wire [14:0] merge_t;
    wire        merge_pol;
    wire [12:0] merge_flow_x;
    wire [12:0] merge_flow_y;

    evcat_merge u_merge (
        .clk           (core_clk_in),
        .rst_n         (core_rst_n),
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
        .dropped       (merge_dropped),
        .reply_request (reply_request),
        .tracker_ready (tracker_ready),
        .out_valid     (merge_valid),
        .out_reply_slot(reply_slot_granted),
        .out_x         (merge_x),
        .out_y         (merge_y),
        .out_t         (merge_t),
        .out_pol       (merge_pol),
        .out_flow_x    (merge_flow_x),
        .out_flow_y    (merge_flow_y)
    );

    // Tracker
    wire        record_valid;
    wire        record_reply_slot;
    wire [63:0] record;

    evcat_tracker u_tracker (
        .clk           (core_clk_in),
        .rst_n         (core_rst_n),
        .radius        (track_radius),
        .ready         (tracker_ready),
        .in_valid      (merge_valid),
        .in_reply_slot (reply_slot_granted),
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

    // Record queue
    wire [63:0] hold;
    wire        hold_full;
    wire        take_toggle;

    evcat_record_queue u_record_queue (
        .clk            (core_clk_in),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en_in),
        .clear          (output_reset),
        .in_valid       (record_valid),
        .in_reply_slot  (record_reply_slot),
        .in_record      (record),
        .reply_pending  (reply_pending),
        .reply_addr     (reply_addr),
        .reply_data     (reply_data),
        .corner_dropped (queue_dropped),
        .reply_written  (reply_written),
        .reply_slot_done(reply_slot_done),
        .hold           (hold),
        .hold_full      (hold_full),
        .take_toggle    (take_toggle),
        .record_taken   (record_taken)
    );

    // Host output
    evcat_host_tx u_host_tx (
        .tx_clk2x    (tx_clk2x),
        .toggle_clk  (tx_toggle_clk),
        .rst_n       (tx_rst_n),
        .toggle_rst_n(tx_toggle_rst_n),
        .scan_en     (scan_en_in),
        .clear       (output_reset),
        .hold        (hold),
        .hold_full   (hold_full),
        .take_toggle (take_toggle),
        .tx_clk      (tx_clk_out),
        .tx_data     (tx_data_out),
        .tx_frame    (tx_frame_out)
    );

endmodule
