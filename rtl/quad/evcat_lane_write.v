// Lane FIFO write side: pointer, drop hysteresis and gap word
//
// Words go into the FIFO while there is room. The first word that finds it
// full starts a drop episode: every word is dropped until at least 128
// places are free, then one GAP word is stored and words are taken again.
// Drops and gaps are counted in small Gray counters that the core domain
// turns into its 32-bit registers. The lane reset arrives as a synchronous
// clear, which the counters do not take, so that their enables change only
// at a clock edge and the counts stay exact across it.
module evcat_lane_write (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        word_valid,
    input  wire [15:0] word,
    input  wire [8:0]  read_gray,
    output reg         write,
    output reg  [7:0]  write_addr,
    output reg  [15:0] write_data,
    output reg  [8:0]  write_gray,
    output reg         side_up,
    output reg  [3:0]  drop_gray,
    output reg  [3:0]  gap_gray
);

    localparam [15:0] GAP_WORD = 16'hE000;

    function [8:0] gray_to_binary;
        input [8:0] gray;
        integer i;
        begin
            gray_to_binary[8] = gray[8];
            for (i = 7; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    reg  [8:0] write_bin;
    reg  [8:0] read_bin;
    reg        dropping;
    reg  [3:0] drop_count;
    reg  [3:0] gap_count;

    wire [8:0] used = write_bin - read_bin;
    wire       full = used[8];
    wire       half_free = (used <= 9'd128);

    wire store_word = word_valid && !clear && !dropping && !full;
    wire drop_word = word_valid && !clear && (dropping || full);
    wire store_gap = !word_valid && !clear && dropping && half_free;

    wire [3:0] drop_next = drop_count + 4'd1;
    wire [3:0] gap_next = gap_count + 4'd1;

    // Read pointer from the core, registered after conversion
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 9'd0;
        end else if (clear) begin
            read_bin <= 9'd0;
        end else begin
            read_bin <= gray_to_binary(read_gray);
        end
    end

    // Write port and pointer
    // The Gray pointer follows the binary one a cycle later, so it changes
    // on the edge that writes the word into the macro, never before it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write <= 1'b0;
            write_addr <= 8'd0;
            write_data <= 16'd0;
            write_bin <= 9'd0;
            write_gray <= 9'd0;
            dropping <= 1'b0;
            side_up <= 1'b0;
        end else if (clear) begin
            write <= 1'b0;
            write_bin <= 9'd0;
            write_gray <= 9'd0;
            dropping <= 1'b0;
            side_up <= 1'b0;
        end else begin
            side_up <= 1'b1;
            write <= store_word || store_gap;
            write_gray <= write_bin ^ (write_bin >> 1);
            if (store_word || store_gap) begin
                write_addr <= write_bin[7:0];
                write_data <= store_gap ? GAP_WORD : word;
                write_bin <= write_bin + 9'd1;
            end
            if (drop_word) begin
                dropping <= 1'b1;
            end else if (store_gap) begin
                dropping <= 1'b0;
            end
        end
    end

    // Drop and gap counts, kept across the lane reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 4'd0;
            drop_gray <= 4'd0;
            gap_count <= 4'd0;
            gap_gray <= 4'd0;
        end else begin
            if (drop_word) begin
                drop_count <= drop_next;
                drop_gray <= drop_next ^ (drop_next >> 1);
            end
            if (store_gap) begin
                gap_count <= gap_next;
                gap_gray <= gap_next ^ (gap_next >> 1);
            end
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!(store_word && full)) else $error("lane FIFO written while full");
            assert (used <= 9'd256) else $error("lane FIFO holds more than 256 words");
        end
    end

endmodule
