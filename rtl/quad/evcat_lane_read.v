// Lane FIFO read side: pointer, prefetch and a small word queue
//
// Words are read ahead into a queue of four so that the decoder can take
// one word per cycle. A read is issued only when the queue has room for it
// and for every read still in flight. The side reads empty while the lane
// reset is held and until the write side has been seen in reset and out of
// it again.
module evcat_lane_read (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        side_up,
    input  wire [8:0]  write_gray,
    output wire        read,
    output wire [7:0]  read_addr,
    input  wire [15:0] read_data,
    output reg  [8:0]  read_gray,
    output wire        word_valid,
    output wire [15:0] word,
    input  wire        word_take
);

    reg        seen_down;
    reg        enabled;
    reg  [8:0] read_bin;
    reg        data_due;
    reg        data_held;
    reg [15:0] data_reg;
    reg [15:0] queue_word [0:3];
    reg  [1:0] queue_head;
    reg  [1:0] queue_tail;
    reg  [2:0] queue_count;

    wire       run = enabled && !clear;
    wire       words_waiting = run && (read_gray != write_gray);
    wire [2:0] committed = queue_count + {2'd0, data_due} + {2'd0, data_held};
    wire       issue = words_waiting && (committed < 3'd4);
    wire       pop = word_take && (queue_count != 3'd0);
    wire [8:0] read_next = read_bin + 9'd1;

    assign read = issue;
    assign read_addr = read_bin[7:0];
    assign word_valid = (queue_count != 3'd0);
    assign word = queue_word[queue_head];

    // Both sides out of reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_down <= 1'b0;
            enabled <= 1'b0;
        end else if (clear) begin
            seen_down <= 1'b0;
            enabled <= 1'b0;
        end else if (!side_up) begin
            seen_down <= 1'b1;
            enabled <= 1'b0;
        end else if (seen_down) begin
            enabled <= 1'b1;
        end
    end

    // Read pointer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 9'd0;
            read_gray <= 9'd0;
        end else if (!run) begin
            read_bin <= 9'd0;
            read_gray <= 9'd0;
        end else if (issue) begin
            read_bin <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    // Macro output register, loaded every cycle
    always @(posedge clk) begin
        data_reg <= read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_due <= 1'b0;
            data_held <= 1'b0;
        end else if (!run) begin
            data_due <= 1'b0;
            data_held <= 1'b0;
        end else begin
            data_due <= issue;
            data_held <= data_due;
        end
    end

    // Word queue
    always @(posedge clk) begin
        if (data_held) begin
            queue_word[queue_tail] <= data_reg;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else if (!run) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (data_held) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, data_held} - {2'd0, pop};
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n && run) begin
            assert (!(data_held && queue_count == 3'd4 && !pop)) else $error("lane word queue overflow");
        end
    end

    property read_gray_step;
        @(posedge clk) disable iff (!rst_n || !run) $onehot0(read_gray ^ $past(read_gray));
    endproperty
    assert property (read_gray_step) else $error("lane read pointer changed in more than one bit");

endmodule
