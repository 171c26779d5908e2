// Unit testbench of the partition ports: lane words in, registers, results out
`timescale 1ns / 1ps

module evcat_quad_ports_tb;

    import evcat_model_pkg::*;

    logic        lane_clk = 1'b0;
    logic [3:0]  lane_data = '0;
    logic        lane_frame = 1'b0;
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cfg_wr = 1'b0;
    logic        cfg_rd = 1'b0;
    logic [3:0]  cfg_addr = '0;
    logic [15:0] cfg_wdata = '0;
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

    always #3.2 core_clk = ~core_clk;
    always #10 lane_clk = ~lane_clk;

    // Register port inputs
    // The tasks set these copies at a rising edge of core_clk, and the port
    // follows on the falling edge after it, so that the design never sees a
    // change at the edge where a task made it. Verilator runs a nonblocking
    // assignment in an initial block as a blocking one.
    logic        next_rst_n = 1'b0;
    logic        next_cfg_wr = 1'b0;
    logic        next_cfg_rd = 1'b0;
    logic [3:0]  next_cfg_addr = '0;
    logic [15:0] next_cfg_wdata = '0;

    always @(negedge core_clk) begin
        rst_n <= next_rst_n;
        cfg_wr <= next_cfg_wr;
        cfg_rd <= next_cfg_rd;
        cfg_addr <= next_cfg_addr;
        cfg_wdata <= next_cfg_wdata;
    end

    // Watchdog
    initial begin
        #1ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    evcat_quad dut (
        .lane_clk  (lane_clk),
        .lane_data (lane_data),
        .lane_frame(lane_frame),
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (10'd0),
        .scan_out  (scan_out),
        .cfg_wr    (cfg_wr),
        .cfg_rd    (cfg_rd),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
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

    evcat_partition model;
    int             errors = 0;
    int             checked = 0;
    int             next_result = 0;
    longint         cycle = 0;
    longint         admit_cycle[$];

    // results against the model, in order
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (rst_n && ($isunknown({evt_admit, evt_valid, evt_x, evt_y, evt_t, evt_pol, evt_corner, evt_flow_x, evt_flow_y})
                      || $isunknown(stat_rdata))) begin
            $error("unknown value on an output");
            errors++;
        end
        if (evt_admit)
            admit_cycle.push_back(cycle);
        if (evt_valid) begin
            if (next_result >= model.results.size()) begin
                $error("result with no event in the model");
                errors++;
            end else begin
                sensor_event_t e;
                event_result_t r;
                e = model.events[next_result];
                r = model.results[next_result];
                next_result++;
                checked++;
                if (cycle - admit_cycle.pop_front() != 16) begin
                    $error("result not 16 cycles after its admission");
                    errors++;
                end
                if (evt_x != e.x[5:0] || evt_y != e.y[5:0] || evt_t != e.t[14:0] || evt_pol != e.polarity
                    || evt_corner != r.corner || $signed(evt_flow_x) != r.flow_x || $signed(evt_flow_y) != r.flow_y) begin
                    $error("event %s: got (%0d,%0d) t=%0d pol=%0d corner=%0d flow=(%0d,%0d), expected %s", event_text(e),
                           evt_x, evt_y, evt_t, evt_pol, evt_corner, $signed(evt_flow_x), $signed(evt_flow_y), result_text(r));
                    errors++;
                end
            end
        end
    end

    // one sensor word, data centred between lane_clk edges
    task automatic send(logic [15:0] word);
        void'(model.push_word(word));
        @(negedge lane_clk);
        #5;
        lane_frame = 1'b1;
        lane_data = word[15:12];
        @(posedge lane_clk);
        #5;
        lane_data = word[11:8];
        @(negedge lane_clk);
        #5;
        lane_frame = 1'b0;
        lane_data = word[7:4];
        @(posedge lane_clk);
        #5;
        lane_data = word[3:0];
    endtask

    task automatic idle_lane(int cycles);
        repeat (cycles) @(posedge lane_clk);
    endtask

    task automatic write_register(logic [3:0] addr, logic [15:0] value);
        @(posedge core_clk);
        next_cfg_wr = 1'b1;
        next_cfg_addr = addr;
        next_cfg_wdata = value;
        @(posedge core_clk);
        next_cfg_wr = 1'b0;
    endtask

    task automatic read_register(logic [3:0] addr, logic [31:0] expected, string name);
        @(posedge core_clk);
        next_cfg_rd = 1'b1;
        next_cfg_addr = addr;
        @(posedge core_clk);
        next_cfg_rd = 1'b0;
        @(posedge core_clk);
        #1;
        if (stat_rdata !== expected) begin
            $error("%s read %0h, expected %0h", name, stat_rdata, expected);
            errors++;
        end
    endtask

    task automatic wait_results();
        int waited;
        waited = 0;
        while (next_result < model.results.size() && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (20) @(posedge core_clk);
        if (next_result != model.results.size()) begin
            $error("%0d results missing", model.results.size() - next_result);
            errors++;
        end
    endtask

    initial begin
        model = new();
        #400;
        next_rst_n = 1'b1;
        repeat (10) @(posedge core_clk);

        // register port
        read_register(4'h0, 32'd0, "LANE_CONTROL");
        read_register(4'h1, 32'd12000, "AGE_LIMIT");
        read_register(4'h2, 32'd1000, "FRESH_WINDOW");
        read_register(4'h3, 32'd0, "STATUS before time");
        read_register(4'h4, 32'd0, "DROPPED_WORDS");
        read_register(4'h5, 32'd0, "GAP_WORDS");
        read_register(4'h9, 32'd0, "unused address");

        // a read in the cycle of a write returns the old value
        @(posedge core_clk);
        next_cfg_wr = 1'b1;
        next_cfg_rd = 1'b1;
        next_cfg_addr = 4'h2;
        next_cfg_wdata = 16'd1200;
        @(posedge core_clk);
        next_cfg_wr = 1'b0;
        next_cfg_rd = 1'b0;
        @(posedge core_clk);
        #1;
        if (stat_rdata !== 32'd1000) begin
            $error("read beside a write returned %0d", stat_rdata);
            errors++;
        end
        read_register(4'h2, 32'd1200, "FRESH_WINDOW after write");
        model.surface.fresh_window = 1200;

        // an event waits for the surface, which waits for the first time
        send(row_word(10));
        send(time_word(100));
        send(single_word(12, 1));
        idle_lane(30);
        read_register(4'h3, 32'd2, "STATUS while initializing");
        idle_lane(100);
        read_register(4'h3, 32'd3, "STATUS after initialization");
        wait_results();

        // a vector burst on a moving edge
        for (int step = 0; step < 10; step++) begin
            send(time_word(200 + 10 * step));
            for (int row = 20; row < 28; row++) begin
                send(row_word(row));
                send(base_word(16 + step, row % 2));
                send(vector_word(12'h007));
            end
        end
        wait_results();

        // lane reset: the surface is written again after the next time word
        write_register(4'h0, 16'd1);
        repeat (40) @(posedge core_clk);
        read_register(4'h3, 32'd0, "STATUS in lane reset");
        write_register(4'h0, 16'd0);
        model.reset();
        repeat (10) @(posedge core_clk);
        send(row_word(30));
        send(single_word(30, 0));
        send(time_word(3000));
        send(single_word(31, 0));
        send(base_word(28, 1));
        send(vector_word(12'hFFF));
        idle_lane(150);
        read_register(4'h3, 32'd3, "STATUS after the second initialization");
        wait_results();

        $display("%0d results checked", checked);
        if (checked < 80) begin
            $error("too few results");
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
