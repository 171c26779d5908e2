// Unit testbench of the event engines, driven through the surface pipeline, against the partition reference model
`timescale 1ns / 1ps

module evcat_quad_engine_tb;

    import evcat_model_pkg::*;

    parameter ENGINES = 2;
    localparam int SEED = 1011;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        lane_reset = 1'b0;
    logic [13:0] age_limit = 14'd300;
    logic [13:0] fresh_window = 14'd100;
    logic        event_valid = 1'b0;
    logic [5:0]  event_x = '0;
    logic [5:0]  event_y = '0;
    logic [14:0] event_t = '0;
    logic        event_pol = 1'b0;
    logic        now_time_valid = 1'b0;
    wire         event_take;
    wire         surface_ready;
    wire         evt_admit;
    wire         evt_valid;
    wire [5:0]   evt_x;
    wire [5:0]   evt_y;
    wire [14:0]  evt_t;
    wire         evt_pol;
    wire         evt_corner;
    wire [12:0]  evt_flow_x;
    wire [12:0]  evt_flow_y;

    always #3.2 clk = ~clk;

    // Watchdog
    initial begin
        #10ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    longint true_now = 0;
    logic [14:0] now_time = '0;

    // Design inputs
    // The stimulus tasks set these copies at a rising edge, and the inputs
    // follow on the falling edge after it, so that the design never sees a
    // change at the edge where a task made it. Verilator runs a nonblocking
    // assignment in an initial block as a blocking one, and the time is a
    // blocking update anyway. The time and its valid flag change together,
    // as the decoder's registers do.
    logic        next_rst_n = 1'b0;
    logic        next_lane_reset = 1'b0;
    logic [13:0] next_age_limit = 14'd300;
    logic [13:0] next_fresh_window = 14'd100;
    logic        time_known = 1'b0;

    always @(negedge clk) begin
        rst_n <= next_rst_n;
        lane_reset <= next_lane_reset;
        age_limit <= next_age_limit;
        fresh_window <= next_fresh_window;
        now_time <= true_now[14:0];
        now_time_valid <= time_known;
    end

    evcat_quad_surface #(
        .ENGINES(ENGINES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .lane_reset    (lane_reset),
        .age_limit     (age_limit),
        .fresh_window  (fresh_window),
        .event_valid   (event_valid),
        .event_x       (event_x),
        .event_y       (event_y),
        .event_t       (event_t),
        .event_pol     (event_pol),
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

    // SRAM pins of the four banks
    wire [3:0]  sram_enable;
    wire [3:0]  sram_write;
    wire [7:0]  sram_addr  [4];
    wire [63:0] sram_wdata [4];
    wire [63:0] sram_wmask [4];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_probe
            assign sram_enable[g] = dut.g_bank[g].u_bank.u_sram.enable;
            assign sram_write[g] = dut.g_bank[g].u_bank.u_sram.write;
            assign sram_addr[g] = dut.g_bank[g].u_bank.u_sram.addr;
            assign sram_wdata[g] = dut.g_bank[g].u_bank.u_sram.wdata;
            assign sram_wmask[g] = dut.g_bank[g].u_bank.u_sram.wmask;
        end
    endgenerate

    typedef struct {
        longint cycle;
        int     bank;
        int     addr;
        int     lane;
        int     x;
        int     y;
        longint true_time;
        bit     polarity;
    } write_back_t;

    typedef struct {
        longint cycle;
        longint true_time;
    } admission_t;

    // The admission strobe leaves through the result port's register, a
    // cycle after the admission itself, so the write-back of cycle 16 is at
    // the macro pins 15 cycles after evt_admit.
    localparam int WRITE_BACK_DELAY = 15;

    evcat_surface   model;
    evcat_surface   plan;
    sensor_event_t  pending[$];
    sensor_event_t  taken[$];
    sensor_event_t  admitted[$];
    event_result_t  expected[$];
    longint         admit_cycle[$];
    admission_t     recent[$];
    write_back_t    write_backs[$];
    longint         admitted_at[int];
    int             pair_first[$];
    int             pair_second[$];
    longint         cycle = 0;
    int             next_id = 0;
    int             errors = 0;
    int             results = 0;
    int             corners = 0;

    // Counters for the summary
    int             hazard_pairs = 0;
    int             hazard_circle = 0;
    int             hazard_plane = 0;
    int             edge_events = 0;
    int             early_events = 0;
    int             restarts = 0;
    int             write_back_checks = 0;
    int             scrub_writes = 0;
    int             scrub_pixels = 0;
    int             init_writes = 0;

    task automatic fail(string text);
        $error("%s", text);
        errors++;
    endtask

    // lane stand-in: the next event is shown as soon as the last is taken
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (event_valid && event_take) begin
            taken.push_back(pending.pop_front());
            event_valid <= 1'b0;
        end else if (!event_valid && pending.size() > 0 && !lane_reset) begin
            event_valid <= 1'b1;
            event_x <= pending[0].x[5:0];
            event_y <= pending[0].y[5:0];
            event_t <= pending[0].true_time[14:0];
            event_pol <= pending[0].polarity;
        end
    end

    // Engine clock gating
    // Events go to the engines in turn from rst_n, and the admission strobe
    // rises at the edge that ends cycle 0, so the bench opens an engine's
    // window of 17 edges as it sees the strobe. Each rising core_clk edge is
    // judged on the falling edge after it, once the gated edge has settled.
    int gate_admissions = 0;

    always @(negedge clk)
        if (rst_n && evt_admit)
            gate_admissions <= gate_admissions + 1;

    for (genvar e = 0; e < ENGINES; e++) begin : g_gate
        int unsigned edges = 0;
        int unsigned edges_judged = 0;
        int          window = 0;
        int          events = 0;
        int          idle_cycles = 0;
        int          misses = 0;

        always @(posedge dut.g_engine[e].u_engine.engine_clk)
            if (rst_n)
                edges <= edges + 1;

        always @(negedge clk) begin
            if (rst_n) begin
                if (evt_admit && gate_admissions % ENGINES == e) begin
                    window = 17;
                    events++;
                end
                if (window == 0)
                    idle_cycles++;
                if (edges - edges_judged != ((window > 0) ? 1 : 0)) begin
                    misses++;
                    if (misses <= 4)
                        fail($sformatf("engine %0d clock: %0d edges in cycle %0d, %0s", e, edges - edges_judged,
                                       cycle, (window > 0) ? "expected one while it holds an event" : "expected none while idle"));
                    else
                        errors++;
                end
                edges_judged = edges;
                if (window > 0)
                    window--;
            end
        end

        final
            $display("engine %0d clock: %0d edges for %0d events, %0d idle cycles, %0d misses", e, edges, events,
                     idle_cycles, misses);
    end

    // admissions and results
    always @(posedge clk) begin
        if (evt_admit) begin
            sensor_event_t e;
            write_back_t w;
            if (taken.size() == 0) begin
                fail("admission with no event taken");
            end else begin
                e = taken.pop_front();
                admitted.push_back(e);
                expected.push_back(model.process(e));
                admit_cycle.push_back(cycle);
                admitted_at[e.word_index] = cycle;
                recent.push_back('{cycle, e.true_time});
                w.cycle = cycle + WRITE_BACK_DELAY;
                w.bank = (e.y + e.x / 4) % 4;
                w.addr = 4 * e.y + e.x / 16;
                w.lane = e.x % 4;
                w.x = e.x;
                w.y = e.y;
                w.true_time = e.true_time;
                w.polarity = e.polarity;
                write_backs.push_back(w);
            end
        end
        if (evt_valid) begin
            sensor_event_t e;
            event_result_t r;
            longint admission;
            if (expected.size() == 0) begin
                fail("result with no admission");
            end else begin
                e = admitted.pop_front();
                r = expected.pop_front();
                admission = admit_cycle.pop_front();
                results++;
                if (evt_corner)
                    corners++;
                if (cycle - admission != 16)
                    fail($sformatf("result %0d cycles after admission", cycle - admission));
                if (evt_x != e.x[5:0] || evt_y != e.y[5:0] || evt_t != e.true_time[14:0] || evt_pol != e.polarity
                    || evt_corner != r.corner || $signed(evt_flow_x) != r.flow_x || $signed(evt_flow_y) != r.flow_y)
                    fail($sformatf("event %s: got (%0d,%0d) t=%0d corner=%0d flow=(%0d,%0d), expected %s",
                                   event_text(e), evt_x, evt_y, evt_t, evt_corner, $signed(evt_flow_x),
                                   $signed(evt_flow_y), result_text(r)));
            end
        end else if (evt_x != 0 || evt_y != 0 || evt_t != 0 || evt_corner != 0 || evt_flow_x != 0 || evt_flow_y != 0) begin
            fail("result fields not 0 without evt_valid");
        end
    end

    // Surface as written at the SRAM pins, and the model's view of it at
    // write-back time, which lags the model by the events in flight
    logic [63:0] stored [4][256];
    bit          shadow_written [64][64];
    longint      shadow_stamp [64][64];
    bit          init_phase = 0;
    int          init_stamp = 0;
    int          init_count [4][256];
    longint      oldest_reader [64];

    function automatic bit shadow_stale(int x, int y, longint now);
        return !shadow_written[x][y] || now - shadow_stamp[x][y] >= longint'(age_limit);
    endfunction

    // Time of the oldest event that can still read the surface: one in its
    // read cycles, one waiting to be admitted, else the current time.
    function automatic longint reader_time();
        longint oldest;
        oldest = true_now;
        foreach (recent[i])
            if (cycle - recent[i].cycle <= 7 && recent[i].true_time < oldest)
                oldest = recent[i].true_time;
        if (taken.size() > 0 && taken[0].true_time < oldest)
            oldest = taken[0].true_time;
        if (pending.size() > 0 && pending[0].true_time < oldest)
            oldest = pending[0].true_time;
        return oldest;
    endfunction

    task automatic check_event_write(int bank, write_back_t w);
        logic [63:0] mask;
        logic [15:0] value;
        mask = 64'hFFFF << (16 * w.lane);
        value = {w.true_time[14:0], w.polarity};
        write_back_checks++;
        if (!(sram_enable[bank] && sram_write[bank])) begin
            fail($sformatf("no write-back on bank %0d for pixel (%0d,%0d) at cycle 16", bank, w.x, w.y));
            return;
        end
        if (sram_addr[bank] != w.addr || sram_wmask[bank] != mask || sram_wdata[bank][16 * w.lane +: 16] != value) begin
            fail($sformatf("write-back of (%0d,%0d) t=%0d: bank %0d address %0d mask %h data %h, expected address %0d lane %0d",
                           w.x, w.y, w.true_time, bank, sram_addr[bank], sram_wmask[bank], sram_wdata[bank], w.addr,
                           w.lane));
            return;
        end
        stored[bank][w.addr][16 * w.lane +: 16] = value;
        shadow_written[w.x][w.y] = 1;
        shadow_stamp[w.x][w.y] = w.true_time;
    endtask

    task automatic check_init_write(int bank);
        logic [63:0] word;
        word = {4{init_stamp[14:0], 1'b0}};
        init_writes++;
        if (sram_wmask[bank] != '1 || sram_wdata[bank] != word)
            fail($sformatf("initial write on bank %0d address %0d: mask %h data %h, expected %h",
                           bank, sram_addr[bank], sram_wmask[bank], sram_wdata[bank], word));
        init_count[bank][sram_addr[bank]]++;
        stored[bank][sram_addr[bank]] = sram_wdata[bank];
    endtask

    // A restamp may only touch a pixel that every event still to read it
    // holds stale, must keep its polarity, and must leave it half a wrap
    // behind a reference time between the oldest reader of the last 64
    // cycles and now.
    task automatic check_scrub_write(int bank);
        int     row;
        int     word;
        int     x;
        int     age;
        longint reader;
        longint earliest;
        logic [15:0] mask;
        logic [15:0] data;
        scrub_writes++;
        reader = reader_time();
        earliest = reader;
        foreach (oldest_reader[i])
            if (oldest_reader[i] < earliest)
                earliest = oldest_reader[i];
        row = sram_addr[bank] / 4;
        word = 4 * (sram_addr[bank] % 4) + ((bank - row) & 3);
        for (int lane = 0; lane < 4; lane++) begin
            mask = sram_wmask[bank][16 * lane +: 16];
            data = sram_wdata[bank][16 * lane +: 16];
            x = 4 * word + lane;
            if (mask == 0)
                continue;
            scrub_pixels++;
            if (mask[0] && data[0] != stored[bank][sram_addr[bank]][16 * lane])
                fail($sformatf("scrubber changes the polarity of (%0d,%0d)", x, row));
            if (mask[15:1] != 15'h7FFF) begin
                fail($sformatf("scrubber writes part of the stamp of (%0d,%0d): mask %h", x, row, mask));
                continue;
            end
            if (!shadow_stale(x, row, reader))
                fail($sformatf("scrubber restamps (%0d,%0d), written at t=%0d, which an event at t=%0d still sees",
                               x, row, shadow_stamp[x][row], reader));
            age = int'((true_now - longint'(data[15:1])) & 32767);
            if (age < 16384 || age > 16384 + (true_now - earliest))
                fail($sformatf("scrubber restamps (%0d,%0d) to %0d at time %0d, oldest reader %0d",
                               x, row, data[15:1], true_now, earliest));
            if (mask[0])
                stored[bank][sram_addr[bank]][16 * lane] = data[0];
            stored[bank][sram_addr[bank]][16 * lane + 1 +: 15] = data[15:1];
        end
    endtask

    always @(posedge clk) begin
        bit expected_here;
        while (recent.size() > 0 && cycle - recent[0].cycle > 7)
            void'(recent.pop_front());
        while (write_backs.size() > 0 && write_backs[0].cycle < cycle) begin
            fail($sformatf("write-back of (%0d,%0d) not seen", write_backs[0].x, write_backs[0].y));
            void'(write_backs.pop_front());
        end
        oldest_reader[cycle % 64] = reader_time();
        for (int bank = 0; bank < 4; bank++) begin
            expected_here = write_backs.size() > 0 && write_backs[0].cycle == cycle && write_backs[0].bank == bank;
            if (expected_here) begin
                check_event_write(bank, write_backs.pop_front());
            end else if (sram_enable[bank] && sram_write[bank]) begin
                if (init_phase)
                    check_init_write(bank);
                else if (surface_ready)
                    check_scrub_write(bank);
                else
                    fail($sformatf("write on bank %0d while the surface is in reset", bank));
            end
        end
        if (init_phase && surface_ready) begin
            init_phase = 0;
            for (int bank = 0; bank < 4; bank++)
                for (int addr = 0; addr < 256; addr++)
                    if (init_count[bank][addr] == 0)
                        fail($sformatf("bank %0d address %0d not written before the surface was ready", bank, addr));
        end
    end

    // Event queue
    task automatic push(int x, int y, longint t, bit polarity);
        sensor_event_t e;
        e.x = x;
        e.y = y;
        e.t = int'(t % TIME_WRAP);
        e.polarity = polarity;
        e.true_time = t;
        e.word_index = next_id;
        next_id++;
        pending.push_back(e);
        plan.write(e);
        if (t > true_now)
            true_now = t;
        if (t < longint'(age_limit))
            early_events++;
    endtask

    function automatic sensor_event_t event_at(int x, int y, longint t);
        sensor_event_t e;
        e.x = x;
        e.y = y;
        e.t = int'(t % TIME_WRAP);
        e.polarity = 0;
        e.true_time = t;
        e.word_index = -1;
        return e;
    endfunction

    task automatic drain();
        while (pending.size() > 0 || taken.size() > 0 || expected.size() > 0 || write_backs.size() > 0 || event_valid)
            @(posedge clk);
        repeat (4) @(posedge clk);
    endtask

    task automatic wait_ready();
        int waited;
        waited = 0;
        while (!surface_ready) begin
            @(posedge clk);
            waited++;
            if (waited > 2000) begin
                fail("surface not ready");
                return;
            end
        end
    endtask

    // Lane reset with new limits and a new time, then initialization
    task automatic restart(int limit, int window, longint start);
        drain();
        next_lane_reset = 1'b1;
        time_known = 1'b0;
        repeat (4) @(posedge clk);
        next_age_limit = 14'(limit);
        next_fresh_window = 14'(window);
        repeat (8) @(posedge clk);
        model.reset();
        plan.reset();
        model.age_limit = limit;
        model.fresh_window = window;
        plan.age_limit = limit;
        plan.fresh_window = window;
        for (int x = 0; x < 64; x++)
            for (int y = 0; y < 64; y++)
                shadow_written[x][y] = 0;
        next_lane_reset = 1'b0;
        repeat (4) @(posedge clk);
        begin_init(start);
        wait_ready();
        restarts++;
    endtask

    task automatic begin_init(longint start);
        true_now = start;
        init_stamp = int'((start - 16384) & 32767);
        for (int bank = 0; bank < 4; bank++)
            for (int addr = 0; addr < 256; addr++)
                init_count[bank][addr] = 0;
        init_phase = 1;
        time_known = 1'b1;
    endtask

    // Scene of background writes, pushed in time order
    sensor_event_t scene[$];
    bit            in_scene [64][64];

    task automatic scene_pixel(int x, int y, longint t);
        sensor_event_t e;
        if (x < 0 || y < 0 || x > 63 || y > 63 || in_scene[x][y])
            return;
        in_scene[x][y] = 1;
        e = event_at(x, y, t);
        e.polarity = 1'($urandom_range(0, 1));
        scene.push_back(e);
    endtask

    task automatic flush_scene();
        sensor_event_t ordered[$];
        int place;
        foreach (scene[i]) begin
            place = ordered.size();
            while (place > 0 && ordered[place - 1].true_time > scene[i].true_time)
                place--;
            ordered.insert(place, scene[i]);
        end
        foreach (ordered[i])
            push(ordered[i].x, ordered[i].y, ordered[i].true_time, ordered[i].polarity);
        scene.delete();
        for (int x = 0; x < 64; x++)
            for (int y = 0; y < 64; y++)
                in_scene[x][y] = 0;
    endtask

    // Patch geometry
    function automatic int circle_size(int radius);
        return (radius == 3) ? CIRCLE3_SIZE : CIRCLE4_SIZE;
    endfunction

    function automatic int circle_dx(int radius, int i);
        return (radius == 3) ? CIRCLE3_DX[i] : CIRCLE4_DX[i];
    endfunction

    function automatic int circle_dy(int radius, int i);
        return (radius == 3) ? CIRCLE3_DY[i] : CIRCLE4_DY[i];
    endfunction

    function automatic int circle_index(int radius, int dx, int dy);
        for (int i = 0; i < circle_size(radius); i++)
            if (circle_dx(radius, i) == dx && circle_dy(radius, i) == dy)
                return i;
        return -1;
    endfunction

    function automatic bit in_plane(int dx, int dy);
        return dx >= -2 && dx <= 2 && dy >= -2 && dy <= 2 && !(dx == 0 && dy == 0);
    endfunction

    function automatic int shortest_arc(int radius);
        return (radius == 3) ? 3 : 4;
    endfunction

    function automatic int longest_arc(int radius);
        return (radius == 3) ? 6 : 8;
    endfunction

    // Corner test with clipped pixels read as fresh (variant 1) or read as
    // not fresh but no longer counted as clipped (variant 2)
    function automatic bit corner_variant(evcat_surface s, sensor_event_t e, int variant);
        bit passes;
        passes = 1;
        for (int radius = 3; radius <= 4; radius++) begin
            bit fresh_pixel[];
            bit clipped_pixel[];
            int x;
            int y;
            fresh_pixel = new[circle_size(radius)];
            clipped_pixel = new[circle_size(radius)];
            for (int i = 0; i < circle_size(radius); i++) begin
                x = e.x + circle_dx(radius, i);
                y = e.y + circle_dy(radius, i);
                clipped_pixel[i] = 0;
                if (s.clipped(x, y))
                    fresh_pixel[i] = (variant == 1);
                else
                    fresh_pixel[i] = s.fresh(x, y, e.true_time);
            end
            passes &= s.arc_passes(fresh_pixel, clipped_pixel, shortest_arc(radius), longest_arc(radius));
        end
        return passes;
    endfunction

    function automatic bit same_result(event_result_t a, event_result_t b);
        return a.corner == b.corner && a.flow_x == b.flow_x && a.flow_y == b.flow_y;
    endfunction

    // Circle arcs: role of each circle pixel in a scene
    localparam int ROLE_OTHER = 0;
    localparam int ROLE_FRESH = 1;
    localparam int ROLE_HELD  = 2;

    int role [2][20];

    function automatic void clear_roles();
        for (int c = 0; c < 2; c++)
            for (int i = 0; i < 20; i++)
                role[c][i] = ROLE_OTHER;
    endfunction

    function automatic void set_arc(int radius, int start, int length);
        int size;
        size = circle_size(radius);
        for (int k = 0; k < length; k++)
            role[radius - 3][((start + k) % size + size) % size] = ROLE_FRESH;
    endfunction

    // Writes the roles of both circles, the 5 x 5 and the rest of the
    // patch around (x, y) for an event at time t. Fresh pixels get ages
    // below FRESH_WINDOW, the 5 x 5 ages below AGE_LIMIT, and other circle
    // pixels either stay unwritten or get an age that is recent but not fresh.
    task automatic scene_patch(int x, int y, longint t, int plane_age);
        int limit;
        int window;
        int age;
        limit = int'(age_limit);
        window = int'(fresh_window);
        for (int radius = 3; radius <= 4; radius++)
            for (int i = 0; i < circle_size(radius); i++) begin
                if (role[radius - 3][i] == ROLE_FRESH) begin
                    age = $urandom_range(1, (window - 1 < t) ? window - 1 : int'(t));
                end else if (role[radius - 3][i] == ROLE_HELD) begin
                    continue;
                end else if (t > window && $urandom_range(0, 1) == 1) begin
                    age = $urandom_range(window, (t < limit) ? int'(t) : limit - 1);
                end else begin
                    continue;
                end
                if (age <= t)
                    scene_pixel(x + circle_dx(radius, i), y + circle_dy(radius, i), t - age);
            end
        for (int dy = -4; dy <= 4; dy++)
            for (int dx = -4; dx <= 4; dx++) begin
                if (circle_index(3, dx, dy) >= 0 || circle_index(4, dx, dy) >= 0 || (dx == 0 && dy == 0))
                    continue;
                if (in_plane(dx, dy)) begin
                    age = $urandom_range(0, (plane_age < t) ? plane_age : int'(t));
                    scene_pixel(x + dx, y + dy, t - age);
                end else if ($urandom_range(0, 1) == 1) begin
                    age = $urandom_range(1, (window - 1 < t) ? window - 1 : int'(t));
                    scene_pixel(x + dx, y + dy, t - age);
                end
            end
    endtask

    // Hazard forwards
    // Each pair A, B is admitted in consecutive frames, with A on a pixel of
    // B's patch at offset (dx, dy) that the bank still holds at an age of
    // half the limit, recent but not fresh. On a circle, the pixel is the
    // last one of an arc that passes only when it is fresh, and in the 5 x 5
    // it weighs dx and dy times that age unless A's stamp is forwarded.
    int patch_dx[$];
    int patch_dy[$];

    function automatic void make_patch_offsets();
        for (int dy = -4; dy <= 4; dy++)
            for (int dx = -4; dx <= 4; dx++)
                if (circle_index(3, dx, dy) >= 0 || circle_index(4, dx, dy) >= 0 || in_plane(dx, dy)
                    || (dx == 0 && dy == 0)) begin
                    patch_dx.push_back(dx);
                    patch_dy.push_back(dy);
                end
    endfunction

    typedef struct {
        int dx;
        int dy;
        int column_phase;
        int direction;
    } hazard_job_t;

    typedef struct {
        int x;
        int y;
        int dx;
        int dy;
    } hazard_pair_t;

    task automatic hazard_scene(int x, int y, hazard_job_t job, longint t);
        int index;
        int other;
        int limit;
        limit = int'(age_limit);
        clear_roles();
        for (int radius = 3; radius <= 4; radius++) begin
            index = circle_index(radius, job.dx, job.dy);
            if (index >= 0) begin
                role[radius - 3][index] = ROLE_HELD;
                if (job.direction > 0)
                    set_arc(radius, index + 1, shortest_arc(radius) - 1);
                else
                    set_arc(radius, index - shortest_arc(radius) + 1, shortest_arc(radius) - 1);
            end
        end
        for (int radius = 3; radius <= 4; radius++) begin
            if (circle_index(radius, job.dx, job.dy) >= 0)
                continue;
            other = circle_index(7 - radius, job.dx, job.dy);
            // an arc of the other circle away from the held pixel
            if (other >= 0)
                set_arc(radius, (other * circle_size(radius)) / circle_size(7 - radius) + circle_size(radius) / 2,
                        shortest_arc(radius) + 1);
            else
                set_arc(radius, $urandom_range(0, circle_size(radius) - 1),
                        $urandom_range(shortest_arc(radius), longest_arc(radius)));
        end
        scene_pixel(x + job.dx, y + job.dy, t - limit / 2);
        scene_patch(x, y, t, (limit < 600) ? limit * 2 / 3 : 200);
    endtask

    task automatic hazard_round(ref hazard_job_t jobs[$], input int shift, input longint t);
        hazard_pair_t pairs[$];
        hazard_pair_t pair;
        sensor_event_t second;
        event_result_t bank_result;
        event_result_t forward_result;
        int found;
        for (int row = 0; row < 7; row++)
            for (int column = 0; column < 6; column++) begin
                pair.x = 4 + shift + 9 * column;
                pair.y = 4 + 9 * row;
                found = -1;
                foreach (jobs[i])
                    if (found < 0 && jobs[i].column_phase == pair.x % 4)
                        found = i;
                if (found < 0)
                    continue;
                pair.dx = jobs[found].dx;
                pair.dy = jobs[found].dy;
                hazard_scene(pair.x, pair.y, jobs[found], t);
                jobs.delete(found);
                pairs.push_back(pair);
            end
        flush_scene();
        foreach (pairs[i]) begin
            second = event_at(pairs[i].x, pairs[i].y, t);
            bank_result = plan.evaluate(second);
            pair_first.push_back(next_id);
            push(pairs[i].x + pairs[i].dx, pairs[i].y + pairs[i].dy, t, 1'($urandom_range(0, 1)));
            forward_result = plan.evaluate(second);
            pair_second.push_back(next_id);
            push(pairs[i].x, pairs[i].y, t, 1'($urandom_range(0, 1)));
            hazard_pairs++;
            if (circle_index(3, pairs[i].dx, pairs[i].dy) >= 0 || circle_index(4, pairs[i].dx, pairs[i].dy) >= 0)
                hazard_circle++;
            if (in_plane(pairs[i].dx, pairs[i].dy))
                hazard_plane++;
            if (!(pairs[i].dx == 0 && pairs[i].dy == 0) && same_result(bank_result, forward_result))
                fail($sformatf("hazard case (%0d,%0d) offset (%0d,%0d) does not depend on the forward",
                               pairs[i].x, pairs[i].y, pairs[i].dx, pairs[i].dy));
            if (circle_index(3, pairs[i].dx, pairs[i].dy) >= 0 || circle_index(4, pairs[i].dx, pairs[i].dy) >= 0)
                if (!forward_result.corner || bank_result.corner)
                    fail($sformatf("hazard case (%0d,%0d) offset (%0d,%0d) is no corner with the forward alone",
                                   pairs[i].x, pairs[i].y, pairs[i].dx, pairs[i].dy));
        end
        drain();
    endtask

    task automatic hazard_jobs(ref hazard_job_t jobs[$], input bit outer_rows_only);
        hazard_job_t job;
        for (int phase = 0; phase < 4; phase++)
            foreach (patch_dx[i]) begin
                if (outer_rows_only && !((patch_dy[i] == 4 || patch_dy[i] == -4) && patch_dx[i] >= -1 && patch_dx[i] <= 1))
                    continue;
                job.dx = patch_dx[i];
                job.dy = patch_dy[i];
                job.column_phase = phase;
                job.direction = (phase % 2 == 0) ? 1 : -1;
                jobs.push_back(job);
            end
    endtask

    // Clipped pixels
    // An event at the quadrant's edge follows two events whose patches are
    // fresh everywhere, so that a clipped pixel left over from them, or from
    // the bank's last word, would read as fresh. With "apart", each circle's
    // arc sits among unclipped pixels that are not fresh, so any clipped
    // pixel read as fresh makes a second run and no corner. With "beside",
    // one circle's arc starts next to a clipped pixel and must fail for it.
    localparam int PRIMER_X = 32;
    localparam int PRIMER_Y = 32;

    function automatic void edge_roles(int x, int y, bit beside);
        int  size;
        int  length;
        int  best_start;
        int  best_length;
        int  run;
        bit  clipped [20];
        bit  any_clipped;
        bit  beside_done;
        clear_roles();
        beside_done = 0;
        for (int radius = 4; radius >= 3; radius--) begin
            size = circle_size(radius);
            length = shortest_arc(radius);
            any_clipped = 0;
            for (int i = 0; i < size; i++) begin
                clipped[i] = plan.clipped(x + circle_dx(radius, i), y + circle_dy(radius, i));
                any_clipped |= clipped[i];
            end
            if (!any_clipped) begin
                set_arc(radius, $urandom_range(0, size - 1), length);
                continue;
            end
            // longest unclipped run
            best_start = 0;
            best_length = 0;
            for (int i = 0; i < size; i++) begin
                if (clipped[i] || !clipped[(i + size - 1) % size])
                    continue;
                run = 0;
                while (!clipped[(i + run) % size])
                    run++;
                if (run > best_length) begin
                    best_length = run;
                    best_start = i;
                end
            end
            if (beside && !beside_done && best_length >= length + 1) begin
                set_arc(radius, best_start, length);
                beside_done = 1;
                continue;
            end
            if (best_length < length + 2)
                $fatal(1, "no room for an arc at (%0d,%0d)", x, y);
            set_arc(radius, best_start + (best_length - length) / 2, length);
        end
    endfunction

    task automatic edge_group(int positions_x[], int positions_y[], bit beside, longint t);
        sensor_event_t edge_event;
        event_result_t result;
        int window;
        window = int'(fresh_window);
        for (int dy = -4; dy <= 4; dy++)
            for (int dx = -4; dx <= 4; dx++)
                scene_pixel(PRIMER_X + dx, PRIMER_Y + dy, t - $urandom_range(1, (window - 1 < t) ? window - 1 : int'(t)));
        foreach (positions_x[i]) begin
            edge_roles(positions_x[i], positions_y[i], beside);
            scene_patch(positions_x[i], positions_y[i], t, 200);
        end
        flush_scene();
        foreach (positions_x[i]) begin
            push(PRIMER_X, PRIMER_Y, t, 1);
            push(PRIMER_X, PRIMER_Y + 1, t, 0);
            edge_event = event_at(positions_x[i], positions_y[i], t);
            result = plan.evaluate(edge_event);
            if (!beside && (!result.corner || corner_variant(plan, edge_event, 1)))
                fail($sformatf("edge case (%0d,%0d) is not a corner that a fresh clipped pixel would undo",
                               positions_x[i], positions_y[i]));
            if (beside && (result.corner || !corner_variant(plan, edge_event, 2)))
                fail($sformatf("edge case (%0d,%0d) does not fail on its clipped neighbour alone",
                               positions_x[i], positions_y[i]));
            push(positions_x[i], positions_y[i], t, 1'($urandom_range(0, 1)));
            edge_events++;
        end
        drain();
    endtask

    // Every edge and corner group at one setting of the limits and the event
    // time, each group after its own lane reset
    task automatic edge_set(int limit, int window, longint t, bit beside);
        int group_x[];
        int group_y[];
        for (int group = 0; group < 7; group++) begin
            restart(limit, window, (t > limit) ? t - limit : 0);
            group_x = new[4];
            group_y = new[4];
            if (group < 4) begin
                // one pixel of each edge band at distance group
                group_x = '{group, 60 + group, 44, 20};
                group_y = '{12, 28, group, 60 + group};
            end else begin
                // one pixel of each corner, mirrored
                int a;
                int b;
                a = (group == 4) ? 0 : (group == 5) ? 1 : 3;
                b = (group == 4) ? 0 : (group == 5) ? 2 : 3;
                group_x = '{a, 63 - a, a, 63 - a};
                group_y = '{b, b, 63 - b, 63 - b};
            end
            edge_group(group_x, group_y, beside, t);
        end
    endtask

    // Random traffic in clusters, the edges included
    task automatic random_traffic(int bursts, int size, longint start);
        int cx;
        int cy;
        int x;
        int y;
        longint t;
        t = start;
        for (int burst = 0; burst < bursts; burst++) begin
            cx = $urandom_range(0, 63);
            cy = $urandom_range(0, 63);
            for (int i = 0; i < size; i++) begin
                x = cx + $urandom_range(0, 8) - 4;
                y = cy + $urandom_range(0, 8) - 4;
                if (x < 0 || x > 63 || y < 0 || y > 63)
                    continue;
                t = t + $urandom_range(0, 2);
                push(x, y, t, 1'($urandom_range(0, 1)));
            end
            while (pending.size() > 64)
                @(posedge clk);
        end
        drain();
    endtask

    hazard_job_t jobs[$];
    int          round;
    int          before_count;

    initial begin
        void'($urandom(SEED));
        model = new();
        plan = new();
        model.age_limit = 300;
        model.fresh_window = 100;
        plan.age_limit = 300;
        plan.fresh_window = 100;
        make_patch_offsets();
        for (int i = 0; i < 64; i++)
            oldest_reader[i] = 0;
        repeat (5) @(posedge clk);
        next_rst_n = 1'b1;
        repeat (5) @(posedge clk);
        begin_init(0);
        wait_ready();

        // first events after reset, below AGE_LIMIT and FRESH_WINDOW
        edge_group('{1, 62, 44, 20}, '{12, 28, 2, 61}, 0, 90);
        $display("first events after reset: %0d results, %0d errors", results, errors);

        // forwards at every patch offset and column phase, AGE_LIMIT 300
        hazard_jobs(jobs, 0);
        round = 0;
        while (jobs.size() > 0) begin
            restart(300, 100, (round == 0) ? 0 : 3000 * round);
            hazard_round(jobs, round % 4, (round == 0) ? 296 : 3000 * round + 300);
            round++;
        end
        // the radius-4 circle's outer rows at the reset limits
        hazard_jobs(jobs, 1);
        while (jobs.size() > 0) begin
            restart(12000, 1000, 20000);
            hazard_round(jobs, round % 4, 32000);
            round++;
        end
        $display("hazard pairs: %0d (%0d on a circle, %0d in the 5 x 5) in %0d rounds, %0d errors",
                 hazard_pairs, hazard_circle, hazard_plane, round, errors);

        // clipped pixels at every edge band and corner
        before_count = edge_events;
        edge_set(300, 100, 90, 0);
        edge_set(300, 100, 280, 1);
        edge_set(12000, 1000, 900, 0);
        edge_set(12000, 1000, 900, 1);
        edge_set(300, 100, 9000, 0);
        edge_set(300, 100, 9000, 1);
        $display("edge events: %0d, %0d errors", edge_events - before_count, errors);

        // random clusters from a lane reset
        restart(300, 100, 10);
        random_traffic(40, 30, 10);
        restart(12000, 1000, 100);
        random_traffic(25, 30, 100);
        $display("random traffic done, %0d errors", errors);

        // every hazard pair in consecutive frames
        foreach (pair_first[i])
            if (!admitted_at.exists(pair_first[i]) || !admitted_at.exists(pair_second[i])
                || admitted_at[pair_second[i]] - admitted_at[pair_first[i]] != 8)
                fail($sformatf("hazard pair %0d not admitted in consecutive frames", i));

        $display("%0d results, %0d corners, %0d events below AGE_LIMIT, %0d lane resets", results, corners,
                 early_events, restarts);
        $display("%0d write-backs, %0d initial writes, %0d scrubber writes (%0d pixels) checked", write_back_checks,
                 init_writes, scrub_writes, scrub_pixels);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

endmodule
