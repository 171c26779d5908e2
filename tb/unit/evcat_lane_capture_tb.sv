// Unit testbench of the lane capture across rst_n
`timescale 1ns / 1ps

module evcat_lane_capture_tb;

    localparam real LANE_PERIOD = 20.0;

    logic        lane_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  lane_data = 4'd0;
    logic        lane_frame = 1'b0;
    wire         lane_rst_n;
    wire         word_valid;
    wire  [15:0] word;

    evcat_reset_sync u_reset (
        .clk       (lane_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n)
    );

    evcat_lane_capture dut (
        .clk        (lane_clk),
        .rst_n      (lane_rst_n),
        .lane_data  (lane_data),
        .lane_frame (lane_frame),
        .word_valid (word_valid),
        .word       (word)
    );

    int errors = 0;
    logic [15:0] expected[$];

    // Watchdog
    initial begin
        #1ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;

    always @(posedge lane_clk) begin
        if (word_valid === 1'b1) begin
            if (expected.size() == 0) begin
                $display("ERROR: %0t: word %h that no one sent after the reset", $realtime, word);
                errors++;
            end else begin
                if (word !== expected[0]) begin
                    $display("ERROR: %0t: word %h, expected %h", $realtime, word, expected[0]);
                    errors++;
                end
                void'(expected.pop_front());
            end
        end else if (word_valid !== 1'b0 && rst_n) begin
            $display("ERROR: %0t: word_valid is %b", $realtime, word_valid);
            errors++;
        end
    end

    // One word from the next rising edge, each level set a quarter period
    // before its edge. With at_once the first level is set now.
    task automatic send_word(input logic [15:0] value, input bit at_once = 1'b0);
        if (!at_once) begin
            @(negedge lane_clk);
            #(LANE_PERIOD / 4);
        end
        lane_frame = 1'b1;
        lane_data = value[15:12];
        @(posedge lane_clk);
        #(LANE_PERIOD / 4);
        lane_data = value[11:8];
        @(negedge lane_clk);
        #(LANE_PERIOD / 4);
        lane_frame = 1'b0;
        lane_data = value[7:4];
        @(posedge lane_clk);
        #(LANE_PERIOD / 4);
        lane_data = value[3:0];
    endtask

    initial begin
        logic [15:0] value;

        // rst_n released at every phase of the lane clock. Words sent in the
        // reset are lost, and a word whose levels are all set after the
        // release comes out, even when its first rising edge is 5 ns later.
        for (int phase = 0; phase < 20; phase++) begin
            real delay;
            delay = phase * 1.0 + 0.5;
            rst_n = 1'b0;
            repeat (6) send_word(16'($urandom()));
            #200.0;
            @(posedge lane_clk);
            #(delay);
            rst_n = 1'b1;
            expected.delete();
            value = 16'($urandom());
            expected.push_back(value);
            if (delay > 10.0 && delay <= 15.0) begin
                #(15.0 - delay);
                send_word(value, 1'b1);
            end else begin
                send_word(value);
            end
            for (int w = 0; w < 2; w++) begin
                value = 16'($urandom());
                expected.push_back(value);
                send_word(value);
            end
            repeat (6) @(posedge lane_clk);
            if (expected.size() != 0) begin
                $display("ERROR: phase %0d: %0d words after rst_n never came out", phase, expected.size());
                errors++;
                expected.delete();
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

endmodule
