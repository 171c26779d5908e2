// Unit testbench of the scrubber's write mask when a write-back follows its read at once
`timescale 1ns / 1ps

module evcat_quad_scrub_tb;

    localparam int BANK = 0;
    localparam int PHASE = 2;
    localparam int PERIODS = 240;
    localparam int WARM_UP = 12;
    localparam int RACES_NEEDED = 100;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        event_valid = 1'b0;
    logic [5:0]  event_x = '0;
    logic [5:0]  event_y = '0;
    logic [14:0] event_t = '0;
    logic [14:0] now_time = 15'd1000;
    logic        now_time_valid = 1'b0;
    wire         event_take;
    wire         surface_ready;
    wire         evt_admit;
    wire         evt_valid;
    wire  [5:0]  evt_x;
    wire  [5:0]  evt_y;
    wire  [14:0] evt_t;
    wire         evt_pol;
    wire         evt_corner;
    wire  [12:0] evt_flow_x;
    wire  [12:0] evt_flow_y;

    always #3.2 clk = ~clk;

    // Design inputs
    // The tasks set these copies at a rising edge, and the inputs follow on
    // the falling edge after it, so that the design never sees a change at
    // the edge where a task made it. Verilator runs a nonblocking assignment
    // in an initial block as a blocking one.
    logic        next_rst_n = 1'b0;
    logic        next_event_valid = 1'b0;
    logic [5:0]  next_event_x = '0;
    logic [5:0]  next_event_y = '0;
    logic [14:0] next_event_t = '0;
    logic [14:0] next_now_time = 15'd1000;
    logic        next_now_time_valid = 1'b0;

    always @(negedge clk) begin
        rst_n <= next_rst_n;
        event_valid <= next_event_valid;
        event_x <= next_event_x;
        event_y <= next_event_y;
        event_t <= next_event_t;
        now_time <= next_now_time;
        now_time_valid <= next_now_time_valid;
    end

    // Watchdog
    initial begin
        #1ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    evcat_quad_surface #(
        .ENGINES(2)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .lane_reset    (1'b0),
        .age_limit     (14'd12000),
        .fresh_window  (14'd1000),
        .event_valid   (event_valid),
        .event_x       (event_x),
        .event_y       (event_y),
        .event_t       (event_t),
        .event_pol     (1'b1),
        .event_take    (event_take),
        .now_time      (now_time),
        .now_time_valid(now_time_valid),
        .surface_ready (surface_ready),
        .evt_admit     (evt_admit),
        .evt_valid     (evt_valid),
        .evt_x         (evt_x),
        .evt_y         (evt_y),
        .evt_t         (evt_t),
        .evt_pol       (evt_pol),
        .evt_corner    (evt_corner),
        .evt_flow_x    (evt_flow_x),
        .evt_flow_y    (evt_flow_y)
    );

    // Bank controls are decided one cycle ahead of the access, so a decision
    // in frame cycle 6 is an access in cycle 7.
    wire [2:0]  frame = dut.u_scheduler.frame;
    wire [3:0]  scrub_grant = dut.u_scheduler.scrub_grant;
    wire [3:0]  writeback_hit = dut.u_scheduler.writeback_hit;
    wire [7:0]  scrub_pointer = dut.u_scheduler.g_scrub[BANK].u_scrubber.pointer;

    // shadow of every pixel: whether an event wrote it last, and when
    bit          shadow_event[4][256][4];
    longint      event_write_cycle[4][256][4];
    longint      scrub_read_cycle[4];
    int          scrub_read_addr[4];

    longint cycle = 0;
    int     errors = 0;
    int     races = 0;
    int     race_slots = 0;
    int     scrub_writes = 0;
    bit     last_scrub_read_late = 0;
    int     last_scrub_read_pointer = 0;

    initial begin
        for (int b = 0; b < 4; b++) begin
            scrub_read_cycle[b] = -1;
            scrub_read_addr[b] = -1;
            for (int a = 0; a < 256; a++)
                for (int l = 0; l < 4; l++) begin
                    shadow_event[b][a][l] = 0;
                    event_write_cycle[b][a][l] = -1;
                end
        end
    end

    // A2 of each period: its scrubber pointer when shown, and its word
    int  shown_pointer[$];
    int  shown_addr[$];
    int  offset = 0;
    bit  offset_known = 0;
    int  period = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // the race: a scrubber read in frame cycle 7, the write-back in cycle 0
        if (writeback_hit[BANK] && shown_addr.size() > 0 && dut.bank_addr[8*BANK +: 8] == shown_addr[0]) begin
            int a;
            int l;
            a = shown_addr[0];
            l = dut.u_scheduler.writeback_x[1:0];
            if (frame == 3'd7 && last_scrub_read_late) begin
                race_slots++;
                if (!offset_known && period >= WARM_UP) begin
                    offset = (last_scrub_read_pointer - shown_pointer[0] + 256) % 256;
                    offset_known = 1;
                    $display("the scrubber pointer moves %0d words from the show of A2 to its race", offset);
                end
                if (a == last_scrub_read_pointer && !shadow_event[BANK][a][l])
                    races++;
            end
            void'(shown_pointer.pop_front());
            void'(shown_addr.pop_front());
        end

        // shadow of the bank writes
        for (int b = 0; b < 4; b++) begin
            int a;
            a = dut.bank_addr[8*b +: 8];
            if (dut.bank_enable[b] && !dut.bank_write[b] && scrub_grant[b]) begin
                scrub_read_cycle[b] = cycle;
                scrub_read_addr[b] = a;
            end
            if (dut.bank_enable[b] && dut.bank_write[b]) begin
                for (int l = 0; l < 4; l++) begin
                    if (!dut.bank_lanes[4*b + l])
                        continue;
                    if (scrub_grant[b]) begin
                        if (scrub_read_addr[b] == a && event_write_cycle[b][a][l] > scrub_read_cycle[b]) begin
                            $error("scrubber write on bank %0d word %0d lane %0d over an event written after its read", b, a, l);
                            errors++;
                        end
                        shadow_event[b][a][l] = 0;
                    end else if (writeback_hit[b]) begin
                        shadow_event[b][a][l] = 1;
                        event_write_cycle[b][a][l] = cycle;
                    end else begin
                        shadow_event[b][a][l] = 0;
                    end
                end
                if (scrub_grant[b])
                    scrub_writes++;
            end
        end

        last_scrub_read_late = (frame == 3'd6) && scrub_grant[BANK] && !dut.bank_write[BANK];
        last_scrub_read_pointer = scrub_pointer;
    end

    // The event takes the time now at the port. When a second show follows
    // at the edge where the first was taken, that is still the first
    // event's time.
    task automatic show(int x, int y);
        next_event_x = 6'(x);
        next_event_y = 6'(y);
        next_event_t = now_time;
        next_event_valid = 1'b1;
        @(posedge clk);
        while (!event_take)
            @(posedge clk);
        next_event_valid = 1'b0;
        next_now_time = next_now_time + 15'd1;
    endtask

    task automatic wait_frame(int value);
        @(posedge clk);
        while (frame != 3'(value))
            @(posedge clk);
    endtask

    // Word of the bank at address a, at column phase PHASE, when it is an
    // interior patch; -1 otherwise.
    function automatic int address_x(int a);
        int y;
        int w;
        y = a / 4;
        w = 4 * (a % 4) + ((BANK - y) % 4 + 4) % 4;
        if (y < 4 || y > 59 || w < 1 || w > 14)
            return -1;
        return 4 * w + PHASE;
    endfunction

    int a2_addr;
    int a2_x;

    initial begin
        repeat (5) @(posedge clk);
        next_rst_n = 1'b1;
        repeat (5) @(posedge clk);
        next_now_time_valid = 1'b1;
        while (!surface_ready)
            @(posedge clk);

        // Repeated three frames: none, then A1 and A2 on one bank at one
        // column phase. A1 stays on one pixel, A2 goes to the word that the
        // scrubber will read in cycle 7 of the next empty frame.
        for (period = 0; period < PERIODS; period++) begin
            wait_frame(1);
            show(16 + PHASE, 20);
            a2_addr = (scrub_pointer + offset) % 256;
            a2_x = offset_known ? address_x(a2_addr) : -1;
            if (a2_x < 0) begin
                a2_addr = 4 * 40 + 2;
                a2_x = address_x(a2_addr);
            end
            shown_pointer.push_back(scrub_pointer);
            shown_addr.push_back(a2_addr);
            show(a2_x, a2_addr / 4);
            // A2 is admitted at the next frame start, and the frame after it stays empty
            wait_frame(0);
            repeat (8) @(posedge clk);
        end
        repeat (64) @(posedge clk);

        // every pixel that an event wrote still holds its stamp
        for (int b = 0; b < 4; b++)
            for (int a = 0; a < 256; a++)
                for (int l = 0; l < 4; l++)
                    if (event_write_cycle[b][a][l] >= 0 && !shadow_event[b][a][l]) begin
                        $error("bank %0d word %0d lane %0d lost its event stamp", b, a, l);
                        errors++;
                    end
        $display("%0d race slots, %0d on the word and pixel of the write-back, %0d scrubber writes",
                 race_slots, races, scrub_writes);
        if (races < RACES_NEEDED) begin
            $error("only %0d races of a scrubber read and a write-back to a stale pixel", races);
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
