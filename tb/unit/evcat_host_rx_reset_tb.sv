// Unit testbench of the return-lane receiver around rst_n and breaks
`timescale 1ns / 1ps

module evcat_host_rx_reset_tb;

    localparam real CORE_HALF = 3.2;
    localparam real HOST_HALF = 20.013;
    localparam int  BREAK_CYCLES = 256;

    logic        host_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  rx_data = 4'd0;
    logic        rx_frame = 1'b0;
    logic        req_take = 1'b0;
    wire         req_valid;
    wire         req_write;
    wire  [15:0] req_addr;
    wire  [31:0] req_wdata;
    wire  [55:0] malformed_count;

    evcat_host_rx dut (
        .host_clk        (host_clk),
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .rx_data         (rx_data),
        .rx_frame        (rx_frame),
        .req_valid       (req_valid),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_take        (req_take),
        .malformed_count (malformed_count)
    );

    int errors = 0;

    initial begin
        #2ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #7.3;
        forever #(HOST_HALF) host_clk = ~host_clk;
    end

    // Line driver, one symbol per host_clk cycle, changed on the falling edge
    logic [4:0] line_queue[$];

    always @(negedge host_clk) begin
        logic [4:0] symbol;
        if (line_queue.size() > 0) begin
            symbol = line_queue.pop_front();
            rx_frame <= symbol[4];
            rx_data <= symbol[3:0];
        end else begin
            rx_frame <= 1'b0;
            rx_data <= 4'($urandom_range(15, 0));
        end
    end

    // Requests the core should see, in order
    logic [47:0] expected[$];
    bit          stall = 1'b0;
    int          taken = 0;

    always @(negedge core_clk) begin
        req_take = req_valid && !stall;
        if (req_take) begin
            taken++;
            if (expected.size() == 0) begin
                $display("ERROR: %0t: stale request addr %h data %h", $realtime, req_addr, req_wdata);
                errors++;
            end else begin
                if (expected[0] !== {req_addr, req_wdata}) begin
                    $display("ERROR: %0t: request addr %h data %h, expected %h", $realtime, req_addr,
                             req_wdata, expected[0]);
                    errors++;
                end
                void'(expected.pop_front());
            end
        end
    end

    function automatic logic [15:0] crc_nibble(input logic [15:0] crc, input logic [3:0] data);
        logic feedback;
        for (int b = 3; b >= 0; b--) begin
            feedback = crc[15] ^ data[b];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    // One-word write with a good check, queued as one frame and one low cycle
    task automatic send_write(input logic [7:0] number, input logic [15:0] addr, input logic [31:0] data,
                              input bit expect_it);
        logic [63:0] fields;
        logic [3:0]  nibbles[$];
        logic [15:0] crc;
        fields = {8'hA5, 8'd24, number, 8'h01, addr, 16'h0000};
        for (int k = 15; k >= 4; k--) begin
            nibbles.push_back(fields[4 * k +: 4]);
        end
        for (int k = 7; k >= 0; k--) begin
            nibbles.push_back(data[4 * k +: 4]);
        end
        crc = 16'hFFFF;
        foreach (nibbles[i]) begin
            crc = crc_nibble(crc, nibbles[i]);
        end
        for (int k = 3; k >= 0; k--) begin
            nibbles.push_back(crc[4 * k +: 4]);
        end
        foreach (nibbles[i]) begin
            line_queue.push_back({1'b1, nibbles[i]});
        end
        line_queue.push_back({1'b0, 4'd0});
        if (expect_it) begin
            expected.push_back({addr, data});
        end
    endtask

    task automatic send_break(input int cycles);
        repeat (cycles) line_queue.push_back({1'b1, 4'($urandom_range(15, 0))});
        line_queue.push_back({1'b0, 4'd0});
    endtask

    task automatic drain(input string step);
        int waited;
        wait (line_queue.size() == 0);
        waited = 0;
        while (expected.size() != 0 && waited < 3000) begin
            @(posedge core_clk);
            waited++;
        end
        if (expected.size() != 0) begin
            $display("ERROR: %s: %0d requests never shown", step, expected.size());
            errors++;
            expected.delete();
        end
        repeat (20) @(posedge core_clk);
    endtask

    logic [7:0] number;

    initial begin
        // A packet whose first nibble is sampled at the first host_clk edge
        // after rst_n rises
        #(400.0 + 13.1);
        @(posedge host_clk);
        number = 8'd0;
        send_write(number, 16'h0008, 32'h1111_0000, 1'b1);
        number++;
        #(2.0 * HOST_HALF - 3.0);
        rst_n = 1'b1;
        drain("first packet after rst_n");

        // Breaks of 256 to 259 cycles with the pointers part way round. The
        // core either took every request or holds some when the break comes.
        for (int round = 0; round < 16; round++) begin
            int packets;
            packets = 3 + (round * 5) % 11;
            stall = round[0];
            for (int p = 0; p < packets; p++) begin
                send_write(number, 16'(16'h0010 + p), 32'(round * 256 + p), !stall);
                number++;
            end
            if (!stall) begin
                drain($sformatf("round %0d before the break", round));
            end else begin
                wait (line_queue.size() == 0);
                repeat (20) @(posedge core_clk);
            end

            send_break(BREAK_CYCLES + round % 4);
            number = 8'd0;
            send_write(number, 16'h0020, 32'hB000_0000 + round, 1'b1);
            number++;
            wait (line_queue.size() < 20);
            if (req_valid) begin
                $display("ERROR: round %0d: a request from before the break is still shown", round);
                errors++;
            end
            stall = 1'b0;
            drain($sformatf("round %0d after the break", round));
        end

        // rst_n inside a break, then a packet in the first cycle after it
        send_break(BREAK_CYCLES + 40);
        repeat (BREAK_CYCLES + 10) @(posedge host_clk);
        rst_n = 1'b0;
        #400.0;
        wait (line_queue.size() == 0);
        @(posedge host_clk);
        number = 8'd0;
        send_write(number, 16'h0030, 32'h3333_0000, 1'b1);
        #(2.0 * HOST_HALF - 3.0);
        rst_n = 1'b1;
        drain("packet after rst_n in a break");

        // rst_n inside a break, released while rx_frame is still high. The
        // line high at the first edge after rst_n is a new frame, which ends
        // 12 cycles later and is counted as HEADER, since the break count
        // starts again at the release.
        repeat (BREAK_CYCLES + 60) line_queue.push_back({1'b1, 4'h0});
        line_queue.push_back({1'b0, 4'h0});
        repeat (BREAK_CYCLES + 10) @(posedge host_clk);
        rst_n = 1'b0;
        #400.0;
        wait (line_queue.size() == 13);
        @(negedge host_clk);
        #(HOST_HALF / 2.0);
        rst_n = 1'b1;
        wait (line_queue.size() == 0);
        repeat (40) @(posedge core_clk);
        if (malformed_count !== 56'd1) begin
            $display("ERROR: a frame high through the release of rst_n gave malformed counts %h, expected one HEADER",
                     malformed_count);
            errors++;
        end
        number = 8'd0;
        send_write(number, 16'h0040, 32'h4444_0000, 1'b1);
        drain("packet after a frame held through rst_n");

        $display("INFO: %0d requests taken", taken);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

endmodule
