// Unit testbench of the return-lane receiver
`timescale 1ns / 1ps

module evcat_host_rx_tb;

    localparam real CORE_HALF = 3.2;
    localparam real HOST_HALF = 20.011;

    localparam int HEADER = 0;
    localparam int TYPE = 1;
    localparam int LENGTH = 2;
    localparam int FRAME = 3;
    localparam int CHECK = 4;
    localparam int SEQUENCE = 5;
    localparam int OVERRUN = 6;
    localparam int GOOD = 7;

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

    // Watchdog
    initial begin
        #3ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #7.3;
        forever #(HOST_HALF) host_clk = ~host_clk;
    end

    // Line driver: one symbol per host_clk cycle, changed on the falling edge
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

    // Reference
    typedef struct packed {
        logic        write;
        logic [15:0] addr;
        logic [31:0] data;
    } request_t;

    request_t expected[$];
    int       model_counts[7];
    logic [7:0] model_sequence = 8'd0;
    int       model_held = 0;
    bit       stall = 1'b0;
    int       taken = 0;

    function automatic logic [15:0] crc_nibble(input logic [15:0] crc, input logic [3:0] data);
        logic feedback;
        for (int b = 3; b >= 0; b--) begin
            feedback = crc[15] ^ data[b];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    // Packet nibbles, check word included
    logic [3:0] nibbles[$];

    task automatic build(input logic [7:0] header, input logic [7:0] length, input logic [7:0] number,
                         input logic [7:0] packet_type, input logic [15:0] addr, input int words,
                         input bit bad_crc);
        logic [15:0] crc;
        logic [31:0] data;
        nibbles.delete();
        nibbles.push_back(header[7:4]);
        nibbles.push_back(header[3:0]);
        nibbles.push_back(length[7:4]);
        nibbles.push_back(length[3:0]);
        nibbles.push_back(number[7:4]);
        nibbles.push_back(number[3:0]);
        nibbles.push_back(packet_type[7:4]);
        nibbles.push_back(packet_type[3:0]);
        for (int k = 3; k >= 0; k--) begin
            nibbles.push_back(addr[4 * k +: 4]);
        end
        for (int w = 0; w < words; w++) begin
            data = $urandom();
            for (int k = 7; k >= 0; k--) begin
                nibbles.push_back(data[4 * k +: 4]);
            end
        end
        crc = 16'hFFFF;
        foreach (nibbles[i]) begin
            crc = crc_nibble(crc, nibbles[i]);
        end
        if (bad_crc) begin
            crc = crc ^ 16'h0100;
        end
        for (int k = 3; k >= 0; k--) begin
            nibbles.push_back(crc[4 * k +: 4]);
        end
    endtask

    // Sends the nibbles as one frame and books the outcome that the
    // contract gives for it.
    task automatic send_frame(input int gap_cycles);
        int outcome;
        int n;
        logic [7:0] length;
        logic [7:0] packet_type;
        logic [7:0] number;
        int entries;
        request_t r;
        n = nibbles.size();
        length = (n >= 4) ? {nibbles[2], nibbles[3]} : 8'd0;
        number = (n >= 6) ? {nibbles[4], nibbles[5]} : 8'd0;
        packet_type = (n >= 8) ? {nibbles[6], nibbles[7]} : 8'd0;
        entries = (packet_type == 8'h02) ? 1 : (int'(length) - 16) / 8;
        if (n < 2 || {nibbles[0], nibbles[1]} != 8'hA5) begin
            outcome = HEADER;
        end else if (n < 8 || !(packet_type inside {8'h01, 8'h02})) begin
            outcome = TYPE;
        end else if (n < 4 || (packet_type == 8'h02 && length != 16)
                     || (packet_type == 8'h01 && !(length inside {24, 32, 40, 48, 56, 64}))) begin
            outcome = LENGTH;
        end else if (n != int'(length)) begin
            outcome = FRAME;
        end else if (!crc_good()) begin
            outcome = CHECK;
        end else if (number != model_sequence) begin
            outcome = SEQUENCE;
        end else if (stall && model_held + entries > 16) begin
            outcome = OVERRUN;
        end else begin
            outcome = GOOD;
        end
        if (outcome == GOOD) begin
            model_sequence = model_sequence + 8'd1;
            model_held += entries;
            for (int e = 0; e < entries; e++) begin
                r.write = (packet_type == 8'h01);
                r.addr = {nibbles[8], nibbles[9], nibbles[10], nibbles[11]} + 16'(e);
                r.data = 32'd0;
                if (r.write) begin
                    for (int k = 0; k < 8; k++) begin
                        r.data[4 * (7 - k) +: 4] = nibbles[12 + 8 * e + k];
                    end
                end
                expected.push_back(r);
            end
        end else begin
            model_counts[outcome]++;
            if (outcome == SEQUENCE) begin
                model_sequence = number + 8'd1;
            end
        end
        foreach (nibbles[i]) begin
            line_queue.push_back({1'b1, nibbles[i]});
        end
        repeat (gap_cycles) line_queue.push_back({1'b0, 4'(i_random())});
    endtask

    function automatic bit crc_good();
        logic [15:0] crc;
        crc = 16'hFFFF;
        foreach (nibbles[i]) begin
            crc = crc_nibble(crc, nibbles[i]);
        end
        return crc == 16'd0;
    endfunction

    function automatic int i_random();
        return $urandom_range(15, 0);
    endfunction

    // Request consumer
    always @(negedge core_clk) begin
        request_t r;
        bit take;
        take = req_valid && !stall && ($urandom_range(3, 0) != 0);
        req_take = take;
        if (take) begin
            r.write = req_write;
            r.addr = req_addr;
            r.data = req_wdata;
            taken++;
            if (model_held > 0) begin
                model_held--;
            end
            if (expected.size() == 0) begin
                $display("ERROR: unexpected request write=%0d addr=%h data=%h", r.write, r.addr, r.data);
                errors++;
            end else begin
                if (expected[0] !== r) begin
                    $display("ERROR: request write=%0d addr=%h data=%h, expected write=%0d addr=%h data=%h",
                             r.write, r.addr, r.data, expected[0].write, expected[0].addr, expected[0].data);
                    errors++;
                end
                void'(expected.pop_front());
            end
        end
    end

    task automatic host_cycles(input int n);
        repeat (n) @(posedge host_clk);
    endtask

    task automatic settle(input string step);
        int waited;
        while (line_queue.size() != 0) @(posedge host_clk);
        host_cycles(12);
        waited = 0;
        while (!stall && expected.size() != 0 && waited < 2000) begin
            @(posedge core_clk);
            waited++;
        end
        if (!stall && expected.size() != 0) begin
            $display("ERROR: %s: %0d requests never shown", step, expected.size());
            errors++;
            expected.delete();
        end
        repeat (8) @(posedge core_clk);
        for (int c = 0; c < 7; c++) begin
            if (malformed_count[8 * c +: 8] != 8'(model_counts[c])) begin
                $display("ERROR: %s: MALFORMED %0d is %0d, expected %0d", step, c, malformed_count[8 * c +: 8], model_counts[c]);
                errors++;
            end
        end
    endtask

    initial begin
        #(500);
        rst_n = 1'b1;
        host_cycles(4);

        // A read and a write of the maximum length (64 nibbles)
        build(8'hA5, 8'd16, 8'd0, 8'h02, 16'h0020, 0, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd64, 8'd1, 8'h01, 16'h0008, 6, 1'b0);
        send_frame(3);
        settle("read and maximum write");

        // A frame of 65 nibbles
        build(8'hA5, 8'd64, 8'd2, 8'h01, 16'h0008, 6, 1'b0);
        nibbles.push_back(4'h3);
        send_frame(2);
        settle("65 nibbles");

        // Every cause in turn
        build(8'hA4, 8'd16, 8'd2, 8'h02, 16'h0020, 0, 1'b0);
        send_frame(1);
        nibbles.delete();
        nibbles.push_back(4'hA);
        send_frame(1);
        build(8'hA5, 8'd16, 8'd2, 8'h03, 16'h0020, 0, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd24, 8'd2, 8'h02, 16'h0020, 1, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd20, 8'd2, 8'h01, 16'h0020, 0, 1'b0);
        nibbles.insert(12, 4'h1);
        nibbles.insert(12, 4'h2);
        nibbles.insert(12, 4'h3);
        nibbles.insert(12, 4'h4);
        send_frame(1);
        build(8'hA5, 8'd16, 8'd2, 8'h01, 16'h0020, 0, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd72, 8'd2, 8'h01, 16'h0020, 7, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd24, 8'd2, 8'h01, 16'h0030, 1, 1'b0);
        void'(nibbles.pop_back());
        send_frame(1);
        build(8'hA5, 8'd24, 8'd2, 8'h01, 16'h0030, 1, 1'b0);
        nibbles.push_back(4'h0);
        send_frame(1);
        build(8'hA5, 8'd24, 8'd2, 8'h01, 16'h0030, 1, 1'b1);
        send_frame(1);
        settle("header to check");

        // Two faults at once count as the first in priority
        build(8'hA4, 8'd16, 8'd2, 8'h07, 16'h0020, 0, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd17, 8'd2, 8'h00, 16'h0020, 0, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd72, 8'd2, 8'h01, 16'h0020, 2, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd32, 8'd2, 8'h01, 16'h0020, 2, 1'b0);
        nibbles[20] = ~nibbles[20];
        void'(nibbles.pop_back());
        send_frame(1);
        build(8'hA5, 8'd24, 8'd5, 8'h01, 16'h0030, 1, 1'b1);
        send_frame(1);
        settle("two faults");

        // A sequence fault, then resynchronization on the next good packet
        build(8'hA5, 8'd24, 8'd7, 8'h01, 16'h0040, 1, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd24, 8'd8, 8'h01, 16'h0041, 1, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd24, 8'd8, 8'h01, 16'h0042, 1, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd16, 8'd9, 8'h02, 16'h0043, 0, 1'b0);
        send_frame(1);
        settle("sequence");
        if (model_sequence != 8'd10) begin
            $display("ERROR: reference sequence is %0d", model_sequence);
            errors++;
        end

        // No room in the FIFO, then the same packet again
        stall = 1'b1;
        build(8'hA5, 8'd64, 8'd10, 8'h01, 16'h0100, 6, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd64, 8'd11, 8'h01, 16'h0110, 6, 1'b0);
        send_frame(1);
        build(8'hA5, 8'd64, 8'd12, 8'h01, 16'h0120, 6, 1'b0);
        send_frame(1);
        settle("overrun");
        stall = 1'b0;
        settle("overrun drained");
        build(8'hA5, 8'd64, 8'd12, 8'h01, 16'h0120, 6, 1'b0);
        send_frame(1);
        settle("after overrun");

        // A frame of 255 cycles is no break
        stall = 1'b1;
        build(8'hA5, 8'd32, 8'd13, 8'h01, 16'h0200, 2, 1'b0);
        send_frame(2);
        build(8'hA5, 8'd64, 8'd14, 8'h01, 16'h0300, 6, 1'b0);
        while (nibbles.size() < 255) nibbles.push_back(4'(i_random()));
        send_frame(2);
        settle("255 cycles");
        stall = 1'b0;
        settle("255 cycles drained");

        // A break after three packets held in the FIFO, then one write at once
        stall = 1'b1;
        for (int p = 0; p < 3; p++) begin
            build(8'hA5, 8'd40, 8'(14 + p), 8'h01, 16'(16'h0400 + 16 * p), 3, 1'b0);
            send_frame(1);
        end
        settle("before the break");
        repeat (20) @(posedge core_clk);
        if (!req_valid) begin
            $display("ERROR: no request shown before the break");
            errors++;
        end
        build(8'hA5, 8'd64, 8'd17, 8'h01, 16'h0500, 6, 1'b0);
        while (nibbles.size() < 300) nibbles.push_back(4'(i_random()));
        foreach (nibbles[i]) begin
            line_queue.push_back({1'b1, nibbles[i]});
        end
        line_queue.push_back({1'b0, 4'd0});
        expected.delete();
        model_held = 0;
        model_sequence = 8'd0;
        build(8'hA5, 8'd24, 8'd0, 8'h01, 16'h0600, 1, 1'b0);
        send_frame(2);
        while (line_queue.size() > 40) @(posedge host_clk);
        if (req_valid) begin
            $display("ERROR: request still shown after the break");
            errors++;
        end
        stall = 1'b0;
        settle("break");
        build(8'hA5, 8'd16, 8'd1, 8'h02, 16'h0020, 0, 1'b0);
        send_frame(1);
        settle("after the break");

        $display("INFO: %0d requests taken, malformed counts %0d %0d %0d %0d %0d %0d %0d", taken,
                 model_counts[0], model_counts[1], model_counts[2], model_counts[3],
                 model_counts[4], model_counts[5], model_counts[6]);
        for (int c = 0; c < 7; c++) begin
            if (model_counts[c] == 0) begin
                $display("ERROR: cause %0d never exercised", c);
                errors++;
            end
        end
        if (expected.size() != 0) begin
            $display("ERROR: %0d requests never shown", expected.size());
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

endmodule
