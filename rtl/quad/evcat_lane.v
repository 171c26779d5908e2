// Sensor lane: DDR capture, lane FIFO across to the core clock, word decoder
//
// Words are captured on lane_clk and written into the two-port 256x16 macro
// behind a Gray write pointer that the core side synchronizes. The core side
// reads ahead into a short word queue, and the decoder turns the words into
// jobs that the emitter shows one event at a time. The lane reset clears the
// core side at once and the lane side two or three lane cycles later, as a
// synchronous clear through a synchronizer, and a word that completes while
// the lane side is held is dropped without a count.
module evcat_lane (
    input  wire        lane_clk,
    input  wire [3:0]  lane_data,
    input  wire        lane_frame,
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        lane_reset,
    output wire        event_valid,
    output wire [5:0]  event_x,
    output wire [5:0]  event_y,
    output wire [14:0] event_t,
    output wire        event_pol,
    input  wire        event_take,
    output wire [14:0] now_time,
    output wire        now_time_valid,
    output wire [31:0] dropped_words,
    output wire [31:0] gap_words
);

    wire        lane_domain_clk;
    wire        core_rst_n;
    wire        lane_rst_n;
    wire        side_clear;
    reg         lane_reset_held;

    // Clock and resets
    evcat_clock_mux u_lane_clock_mux (
        .func_clk  (lane_clk),
        .test_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (lane_domain_clk)
    );

    evcat_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    evcat_reset_sync u_lane_reset (
        .clk       (lane_domain_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lane_reset_held <= 1'b0;
        end else begin
            lane_reset_held <= lane_reset;
        end
    end

    // The lane side takes the lane reset as a synchronous clear, so that
    // the drop and gap counts, which it keeps, never see their enables
    // change between two lane clock edges. The lane reset has no effect on
    // the lane side in test mode.
    evcat_sync2 #(.WIDTH(1)) u_side_clear_sync (
        .clk   (lane_domain_clk),
        .rst_n (lane_rst_n),
        .d     (lane_reset_held & ~test_mode),
        .q     (side_clear)
    );

    // Lane side
    wire        word_valid;
    wire [15:0] word;
    wire        write;
    wire [7:0]  write_addr;
    wire [15:0] write_data;
    wire [8:0]  write_gray;
    wire        side_up;
    wire [3:0]  drop_gray;
    wire [3:0]  gap_gray;
    wire [8:0]  read_gray_lane;
    wire [8:0]  read_gray;

    evcat_lane_capture u_capture (
        .clk        (lane_domain_clk),
        .rst_n      (lane_rst_n),
        .lane_data  (lane_data),
        .lane_frame (lane_frame),
        .word_valid (word_valid),
        .word       (word)
    );

    evcat_sync2 #(.WIDTH(9)) u_read_gray_sync (
        .clk   (lane_domain_clk),
        .rst_n (lane_rst_n),
        .d     (read_gray),
        .q     (read_gray_lane)
    );

    evcat_lane_write u_write (
        .clk         (lane_domain_clk),
        .rst_n       (lane_rst_n),
        .clear       (side_clear),
        .word_valid  (word_valid),
        .word        (word),
        .read_gray   (read_gray_lane),
        .write       (write),
        .write_addr  (write_addr),
        .write_data  (write_data),
        .write_gray  (write_gray),
        .side_up     (side_up),
        .drop_gray   (drop_gray),
        .gap_gray    (gap_gray)
    );

    // Lane FIFO
    wire        read;
    wire [7:0]  read_addr;
    wire [15:0] read_data;

    evcat_sram_2p_256x16 u_fifo (
        .write_clk  (lane_domain_clk),
        .write      (write),
        .write_addr (write_addr),
        .write_data (write_data),
        .read_clk   (core_clk),
        .read       (read),
        .read_addr  (read_addr),
        .read_data  (read_data)
    );

    // Core side
    wire [8:0]  write_gray_core;
    wire        side_up_core;
    wire [3:0]  drop_gray_core;
    wire [3:0]  gap_gray_core;

    evcat_sync2 #(.WIDTH(9)) u_write_gray_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    evcat_sync2 #(.WIDTH(1)) u_side_up_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (side_up),
        .q     (side_up_core)
    );

    evcat_sync2 #(.WIDTH(8)) u_count_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     ({drop_gray, gap_gray}),
        .q     ({drop_gray_core, gap_gray_core})
    );

    wire        queue_valid;
    wire [15:0] queue_word;
    wire        queue_take;

    evcat_lane_read u_read (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .clear      (lane_reset_held),
        .side_up    (side_up_core),
        .write_gray (write_gray_core),
        .read       (read),
        .read_addr  (read_addr),
        .read_data  (read_data),
        .read_gray  (read_gray),
        .word_valid (queue_valid),
        .word       (queue_word),
        .word_take  (queue_take)
    );

    wire        job_valid;
    wire [5:0]  job_y;
    wire [14:0] job_t;
    wire        job_pol;
    wire [5:0]  job_base;
    wire [11:0] job_mask;
    wire        job_take;

    evcat_lane_decoder u_decoder (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .clear          (lane_reset_held),
        .word_valid     (queue_valid),
        .word           (queue_word),
        .word_take      (queue_take),
        .job_valid      (job_valid),
        .job_y          (job_y),
        .job_t          (job_t),
        .job_pol        (job_pol),
        .job_base       (job_base),
        .job_mask       (job_mask),
        .job_take       (job_take),
        .now_time       (now_time),
        .now_time_valid (now_time_valid)
    );

    evcat_lane_emitter u_emitter (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .clear       (lane_reset_held),
        .job_valid   (job_valid),
        .job_y       (job_y),
        .job_t       (job_t),
        .job_pol     (job_pol),
        .job_base    (job_base),
        .job_mask    (job_mask),
        .job_take    (job_take),
        .event_valid (event_valid),
        .event_x     (event_x),
        .event_y     (event_y),
        .event_t     (event_t),
        .event_pol   (event_pol),
        .event_take  (event_take)
    );

    // Counters
    evcat_lane_count u_dropped (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .gray  (drop_gray_core),
        .count (dropped_words)
    );

    evcat_lane_count u_gaps (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .gray  (gap_gray_core),
        .count (gap_words)
    );

    // Checks
    property write_gray_step;
        @(posedge lane_domain_clk) disable iff (!lane_rst_n) !$past(side_clear) |-> $onehot0(write_gray ^ $past(write_gray));
    endproperty
    assert property (write_gray_step) else $error("lane write pointer changed in more than one bit");

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            assert (!(read && read_gray == write_gray_core)) else $error("lane FIFO read while empty");
        end
    end

endmodule
