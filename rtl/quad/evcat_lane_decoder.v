// Sensor word decoder with a queue of two event jobs
//
// Header words (ROW, TIME, BASE, GAP) update the decoder state as soon as
// they reach the head of the word queue. SINGLE and VECTOR words become
// jobs that carry their row, time, polarity, column base and the mask of
// columns inside the quadrant, so that the next words are decoded while
// the emitter is still showing the events of an earlier job.
module evcat_lane_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        word_valid,
    input  wire [15:0] word,
    output wire        word_take,
    output wire        job_valid,
    output wire [5:0]  job_y,
    output wire [14:0] job_t,
    output wire        job_pol,
    output wire [5:0]  job_base,
    output wire [11:0] job_mask,
    input  wire        job_take,
    output wire [14:0] now_time,
    output wire        now_time_valid
);

    localparam [3:0] TYPE_ROW = 4'h0;
    localparam [3:0] TYPE_SINGLE = 4'h2;
    localparam [3:0] TYPE_BASE = 4'h3;
    localparam [3:0] TYPE_VECTOR = 4'h4;
    localparam [3:0] TYPE_TIME = 4'h6;
    localparam [3:0] TYPE_GAP = 4'hE;

    // Decoder state
    reg  [5:0]  row;
    reg         row_valid;
    reg  [11:0] time_low;
    reg  [2:0]  time_high;
    reg         time_valid;
    reg         time_known;
    reg  [6:0]  base;
    reg         base_valid;
    reg         polarity;

    // Job queue
    reg  [39:0] job [0:1];
    reg         job_head;
    reg  [1:0]  job_count;

    wire [3:0]  word_type = word[15:12];
    wire        is_single = (word_type == TYPE_SINGLE);
    wire        is_vector = (word_type == TYPE_VECTOR);
    wire        room = (job_count != 2'd2);

    assign word_take = word_valid && (room || !(is_single || is_vector));

    // Columns of a vector inside the quadrant
    wire [6:0]  base_limit = 7'd64 - base;
    wire [11:0] inside_mask;

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_inside
            assign inside_mask[i] = (base_limit > i);
        end
    endgenerate

    wire        vector_ok = row_valid && time_valid && base_valid;
    wire        single_ok = row_valid && time_valid;
    wire [11:0] vector_mask = base[6] ? 12'd0 : (word[11:0] & inside_mask);
    wire [6:0]  base_step = base + 7'd12;
    wire [6:0]  base_after = base[6] ? base : (base_step[6] ? 7'd64 : base_step);
    wire [14:0] current_time = {time_high, time_low};

    wire        push_single = word_take && is_single && single_ok;
    wire        push_vector = word_take && is_vector && vector_ok && (vector_mask != 12'd0);
    wire        push = push_single || push_vector;
    wire        pop = job_take && (job_count != 2'd0);
    wire        tail = job_head ^ job_count[0];

    wire [39:0] single_job = {row, current_time, word[11], word[5:0], 12'd1};
    wire [39:0] vector_job = {row, current_time, polarity, base[5:0], vector_mask};

    assign job_valid = (job_count != 2'd0);
    assign {job_y, job_t, job_pol, job_base, job_mask} = job[job_head];
    assign now_time = current_time;
    assign now_time_valid = time_known;

    // Word decode
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= 6'd0;
            row_valid <= 1'b0;
            time_low <= 12'd0;
            time_high <= 3'd0;
            time_valid <= 1'b0;
            time_known <= 1'b0;
            base <= 7'd0;
            base_valid <= 1'b0;
            polarity <= 1'b0;
        end else if (clear) begin
            row <= 6'd0;
            row_valid <= 1'b0;
            time_low <= 12'd0;
            time_high <= 3'd0;
            time_valid <= 1'b0;
            time_known <= 1'b0;
            base <= 7'd0;
            base_valid <= 1'b0;
            polarity <= 1'b0;
        end else if (word_take) begin
            case (word_type)
                TYPE_ROW: begin
                    row <= word[5:0];
                    row_valid <= 1'b1;
                end
                TYPE_BASE: begin
                    base <= {1'b0, word[5:0]};
                    polarity <= word[11];
                    base_valid <= 1'b1;
                end
                TYPE_VECTOR: begin
                    if (vector_ok) begin
                        base <= base_after;
                    end else begin
                        base_valid <= 1'b0;
                    end
                end
                TYPE_TIME: begin
                    time_low <= word[11:0];
                    time_valid <= 1'b1;
                    time_known <= 1'b1;
                    if (!time_known) begin
                        time_high <= 3'd0;
                    end else if (word[11:0] < time_low) begin
                        time_high <= time_high + 3'd1;
                    end
                end
                TYPE_GAP: begin
                    row_valid <= 1'b0;
                    time_valid <= 1'b0;
                    base_valid <= 1'b0;
                end
                default: begin
                end
            endcase
        end
    end

    // Job queue
    always @(posedge clk) begin
        if (push) begin
            job[tail] <= push_single ? single_job : vector_job;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_head <= 1'b0;
            job_count <= 2'd0;
        end else if (clear) begin
            job_head <= 1'b0;
            job_count <= 2'd0;
        end else begin
            if (pop) begin
                job_head <= ~job_head;
            end
            job_count <= job_count + {1'b0, push} - {1'b0, pop};
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!(push && job_count == 2'd2)) else $error("lane job queue overflow");
        end
    end

endmodule
