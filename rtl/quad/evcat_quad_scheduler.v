// Bank scheduler: admission, frame schedule, write-back, initialization and scrubbing
//
// An 8-cycle frame runs from reset. In frame cycle 0 the event in the input
// register is admitted to the engine in turn, and the write-back of the event
// admitted 16 cycles earlier goes to its bank. In cycles 1 to 7 the patch is
// read: bank (b0 + k) mod 4 reads the words of class k = (dy + dw) mod 4 in
// row order, one per cycle, and skips words that no test uses or that lie
// outside the quadrant. Every slot left over goes to that bank's scrubber.
// The surface is written whole before the first admission and again after
// each lane reset, and the bank controls are registered at the macro pins.
// Reads are planned a cycle before their decision, those of cycle 1 when
// the event enters the input register, to keep the grant path short.
module evcat_quad_scheduler #(
    parameter ENGINES = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   lane_reset,
    input  wire [13:0]            age_limit,

    // lane events
    input  wire                   event_valid,
    input  wire [5:0]             event_x,
    input  wire [5:0]             event_y,
    input  wire [14:0]            event_t,
    input  wire                   event_pol,
    output wire                   event_take,
    input  wire [14:0]            now_time,
    input  wire                   now_time_valid,

    // admission
    output wire                   admit,
    output wire [ENGINES-1:0]     admit_engine,
    output reg  [5:0]             input_x,
    output reg  [5:0]             input_y,
    output reg  [14:0]            input_t,
    output reg                    input_pol,
    output wire                   hazard_hit,
    output wire [3:0]             hazard_dx,
    output wire [3:0]             hazard_dy,
    output wire [14:0]            hazard_t,
    output wire                   surface_ready,

    // engines
    input  wire [ENGINES*5-1:0]   engine_phase,
    input  wire [ENGINES*6-1:0]   engine_x,
    input  wire [ENGINES*6-1:0]   engine_y,
    input  wire [ENGINES*15-1:0]  engine_t,
    input  wire [ENGINES-1:0]     engine_pol,

    // banks
    output reg  [3:0]             bank_enable,
    output reg  [3:0]             bank_write,
    output wire [3:0]             bank_event,
    output reg  [4*8-1:0]         bank_addr,
    output reg  [4*15-1:0]        bank_stamp,
    output reg  [3:0]             bank_polarity,
    output reg  [4*4-1:0]         bank_lanes,
    output reg  [3:0]             bank_polarity_enable,
    input  wire [4*64-1:0]        bank_data,
    input  wire [3:0]             bank_data_valid,
    input  wire [3:0]             bank_data_event,

    // read data by class, timestamps only, registered
    output wire [4*60-1:0]        class_stamp
);

    localparam [1:0] SURFACE_WAIT = 2'd0;
    localparam [1:0] SURFACE_INIT = 2'd1;
    localparam [1:0] SURFACE_READY = 2'd2;

    // frame counter
    reg [2:0] frame;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame <= 3'd0;
        else
            frame <= frame + 3'd1;
    end

    // engine states
    reg [ENGINES-1:0] engine_free;
    reg [ENGINES-1:0] engine_busy;
    reg [ENGINES-1:0] engine_reading;
    reg [ENGINES-1:0] engine_loading;
    reg [ENGINES-1:0] engine_last;
    reg [ENGINES-1:0] engine_writeback;
    reg [4:0]         phase;

    always @* begin : engine_phases
        integer e;
        for (e = 0; e < ENGINES; e = e + 1) begin
            phase = engine_phase[5*e +: 5];
            engine_busy[e] = (phase != 5'd0);
            engine_free[e] = (phase == 5'd0) | (phase == 5'd16);
            engine_reading[e] = (phase >= 5'd1) & (phase <= 5'd7);
            engine_loading[e] = (phase >= 5'd3) & (phase <= 5'd9);
            engine_writeback[e] = (phase == 5'd15);
            engine_last[e] = (phase == 5'd16);
        end
    end

    // surface state
    reg [1:0]  surface;
    reg [7:0]  init_addr;
    reg [14:0] init_stamp;
    reg [14:0] reference_time;

    wire init_active;
    wire init_start;

    assign surface_ready = (surface == SURFACE_READY);
    assign init_active = (surface == SURFACE_INIT);
    assign init_start = (surface == SURFACE_WAIT) & now_time_valid & ~lane_reset & ~(|engine_busy);

    // input register and admission
    reg                 input_valid;
    reg [1:0]           turn;
    reg                 admitted_last_frame;
    reg [5:0]           last_x;
    reg [5:0]           last_y;
    reg [14:0]          last_t;

    assign admit = (frame == 3'd0) & input_valid & surface_ready & ~lane_reset & engine_free[turn];
    assign event_take = event_valid & ~lane_reset & (~input_valid | admit);

    genvar g;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : g_admit
            assign admit_engine[g] = admit & (turn == g);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            turn <= 2'd0;
            admitted_last_frame <= 1'b0;
        end else begin
            if (lane_reset)
                input_valid <= 1'b0;
            else if (event_take)
                input_valid <= 1'b1;
            else if (admit)
                input_valid <= 1'b0;
            if (admit)
                turn <= (turn == ENGINES - 1) ? 2'd0 : turn + 2'd1;
            if (frame == 3'd0)
                admitted_last_frame <= admit;
        end
    end

    // reads of cycle 1, planned as the event is taken
    wire [3:0]     first_read_next;
    wire [4*8-1:0] first_addr_next;
    reg  [3:0]     first_read;
    reg  [4*8-1:0] first_addr;

    evcat_quad_reads u_first_reads (
        .go       (1'b1),
        .cycle    (3'd1),
        .x        (event_x),
        .y        (event_y),
        .bank_read(first_read_next),
        .bank_addr(first_addr_next)
    );

    always @(posedge clk) begin
        if (event_take) begin
            input_x <= event_x;
            input_y <= event_y;
            input_t <= event_t;
            input_pol <= event_pol;
            first_read <= first_read_next;
            first_addr <= first_addr_next;
        end
        if (admit) begin
            last_x <= input_x;
            last_y <= input_y;
            last_t <= input_t;
        end
    end

    // Hazard window. The event admitted one frame earlier writes its pixel in
    // cycle 8 of this one, after this patch is read, so its timestamp is
    // handed to the engine for a forward in cycle 9.
    wire [6:0] offset_x;
    wire [6:0] offset_y;

    assign offset_x = {1'b0, last_x} - {1'b0, input_x};
    assign offset_y = {1'b0, last_y} - {1'b0, input_y};
    assign hazard_hit = admitted_last_frame
                      & ((offset_x[6] == 1'b0) ? (offset_x <= 7'd4) : (offset_x >= 7'd124))
                      & ((offset_y[6] == 1'b0) ? (offset_y <= 7'd4) : (offset_y >= 7'd124));
    assign hazard_dx = offset_x[3:0];
    assign hazard_dy = offset_y[3:0];
    assign hazard_t = last_t;

    // reader of the current patch
    reg [2:0]  read_phase;
    reg [5:0]  read_x;
    reg [5:0]  read_y;
    reg [14:0] read_t;

    // The coordinates are reset because they select the bank of every read
    // decision, also while no event is read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_phase <= 3'd0;
            read_x <= 6'd0;
            read_y <= 6'd0;
        end else if (admit) begin
            read_phase <= 3'd1;
            read_x <= input_x;
            read_y <= input_y;
        end else if (read_phase == 3'd7) begin
            read_phase <= 3'd0;
        end else if (read_phase != 3'd0) begin
            read_phase <= read_phase + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (admit)
            read_t <= input_t;
    end

    // reading event
    wire [5:0] source_x;
    wire [5:0] source_y;
    wire [1:0] source_bank;

    assign source_x = admit ? input_x : read_x;
    assign source_y = admit ? input_y : read_y;
    assign source_bank = source_y[1:0] + source_x[3:2];

    // reads of cycles 2 to 7, planned two cycles ahead of the access
    wire           plan_go;
    wire [2:0]     plan_cycle;
    wire [3:0]     plan_read_next;
    wire [4*8-1:0] plan_addr_next;
    reg  [3:0]     plan_read;
    reg  [4*8-1:0] plan_addr;

    assign plan_go = admit | ((read_phase != 3'd0) & (read_phase <= 3'd5));
    assign plan_cycle = admit ? 3'd2 : read_phase + 3'd2;

    evcat_quad_reads u_next_reads (
        .go       (plan_go),
        .cycle    (plan_cycle),
        .x        (source_x),
        .y        (source_y),
        .bank_read(plan_read_next),
        .bank_addr(plan_addr_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            plan_read <= 4'd0;
        else
            plan_read <= plan_read_next;
    end

    always @(posedge clk) begin
        plan_addr <= plan_addr_next;
    end

    // write-back of the engine in cycle 15, for an access in cycle 16
    reg        writeback_go;
    reg [5:0]  writeback_x;
    reg [5:0]  writeback_y;
    reg [14:0] writeback_t;
    reg        writeback_pol;

    always @* begin : writeback_pick
        integer e;
        writeback_go = 1'b0;
        writeback_x = 6'd0;
        writeback_y = 6'd0;
        writeback_t = 15'd0;
        writeback_pol = 1'b0;
        for (e = 0; e < ENGINES; e = e + 1) begin
            if (engine_writeback[e]) begin
                writeback_go = 1'b1;
                writeback_x = engine_x[6*e +: 6];
                writeback_y = engine_y[6*e +: 6];
                writeback_t = engine_t[15*e +: 15];
                writeback_pol = engine_pol[e];
            end
        end
    end

    wire [1:0] writeback_bank;
    wire [7:0] writeback_addr;

    assign writeback_bank = writeback_y[1:0] + writeback_x[3:2];
    assign writeback_addr = {writeback_y, writeback_x[5:4]};

    // Reference time: the oldest event that can still read the surface, or
    // the decoder's time when none is pending. Scrubbing against it never
    // turns a pixel stale before an event that sees it would find it stale.
    // The lane shows a decoded event one cycle after the decoder has it, so
    // the decoder's time is taken only after two cycles without an event.
    reg lane_quiet;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane_quiet <= 1'b0;
        else
            lane_quiet <= ~event_valid & ~input_valid;
    end

    always @(posedge clk) begin
        if (read_phase != 3'd0)
            reference_time <= read_t;
        else if (input_valid)
            reference_time <= input_t;
        else if (event_valid)
            reference_time <= event_t;
        else if (lane_quiet)
            reference_time <= now_time;
    end

    // surface initialization
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            surface <= SURFACE_WAIT;
            init_addr <= 8'd0;
        end else if (lane_reset) begin
            surface <= SURFACE_WAIT;
        end else begin
            case (surface)
                SURFACE_WAIT: begin
                    init_addr <= 8'd0;
                    if (init_start)
                        surface <= SURFACE_INIT;
                end

                SURFACE_INIT: begin
                    init_addr <= init_addr + 8'd1;
                    if (init_addr == 8'd255)
                        surface <= SURFACE_READY;
                end

                default: ;
            endcase
        end
    end

    // The initial value sits half a wrap behind the first TIME word's time,
    // which the decoder shows when initialization starts, so every pixel is
    // stale for the first events and stays so until scrubbed.
    always @(posedge clk) begin
        if (init_start)
            init_stamp <= now_time ^ 15'h4000;
    end

    // scrubbers
    wire [3:0]     scrub_request;
    wire [3:0]     scrub_write;
    wire [4*8-1:0] scrub_addr;
    wire [4*4-1:0] scrub_lanes;
    reg  [3:0]     scrub_grant;
    reg  [3:0]     read_hit;
    reg  [4*8-1:0] read_addr;
    reg  [3:0]     writeback_hit;

    always @* begin : bank_requests
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            read_hit[b] = plan_read[b] | (admit & first_read[b]);
            read_addr[8*b +: 8] = admit ? first_addr[8*b +: 8] : plan_addr[8*b +: 8];
            writeback_hit[b] = writeback_go & (writeback_bank == b);
            scrub_grant[b] = surface_ready & ~lane_reset & scrub_request[b] & ~read_hit[b] & ~writeback_hit[b];
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_scrub
            evcat_quad_scrubber u_scrubber (
                .clk           (clk),
                .rst_n         (rst_n),
                .active        (surface_ready & ~lane_reset),
                .grant         (scrub_grant[g]),
                .age_limit     (age_limit),
                .reference_time(reference_time),
                .data          (bank_data[64*g +: 64]),
                .data_valid    (bank_data_valid[g]),
                .data_event    (bank_data_event[g]),
                .writeback     (writeback_hit[g]),
                .writeback_addr(writeback_addr),
                .writeback_lane(writeback_x[1:0]),
                .request       (scrub_request[g]),
                .request_write (scrub_write[g]),
                .addr          (scrub_addr[8*g +: 8]),
                .lanes         (scrub_lanes[4*g +: 4])
            );
        end
    endgenerate

    // next bank controls, one source per bank and cycle
    assign bank_event = read_hit;

    always @* begin : bank_controls
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            bank_enable[b] = init_active | writeback_hit[b] | read_hit[b] | scrub_grant[b];
            bank_write[b] = init_active | writeback_hit[b] | (scrub_grant[b] & scrub_write[b]);
            bank_polarity_enable[b] = init_active | writeback_hit[b];
            if (init_active) begin
                bank_addr[8*b +: 8] = init_addr;
                bank_stamp[15*b +: 15] = init_stamp;
                bank_polarity[b] = 1'b0;
                bank_lanes[4*b +: 4] = 4'hF;
            end else if (writeback_hit[b]) begin
                bank_addr[8*b +: 8] = writeback_addr;
                bank_stamp[15*b +: 15] = writeback_t;
                bank_polarity[b] = writeback_pol;
                bank_lanes[4*b +: 4] = 4'b0001 << writeback_x[1:0];
            end else if (read_hit[b]) begin
                bank_addr[8*b +: 8] = read_addr[8*b +: 8];
                bank_stamp[15*b +: 15] = reference_time ^ 15'h4000;
                bank_polarity[b] = 1'b0;
                bank_lanes[4*b +: 4] = 4'h0;
            end else begin
                bank_addr[8*b +: 8] = scrub_addr[8*b +: 8];
                bank_stamp[15*b +: 15] = reference_time ^ 15'h4000;
                bank_polarity[b] = 1'b0;
                bank_lanes[4*b +: 4] = scrub_lanes[4*b +: 4];
            end
        end
    end

    // Read data by class, aligned at the bank pins: class k comes from bank
    // (b0 + k) mod 4, and its lanes are turned by the column phase so that
    // lane j holds the pixel with dx mod 4 = j. The bus is registered once
    // more here, shared by every engine, and the engines reduce its stamps
    // only behind that register, since the select from the bank pins takes
    // most of the cycle.
    reg [1:0] data_bank_access;
    reg [1:0] data_bank_out;
    reg [1:0] data_bank;
    reg [1:0] data_phase_access;
    reg [1:0] data_phase_out;
    reg [1:0] data_phase;

    always @(posedge clk) begin
        data_bank_access <= source_bank;
        data_bank_out <= data_bank_access;
        data_bank <= data_bank_out;
        data_phase_access <= source_x[1:0];
        data_phase_out <= data_phase_access;
        data_phase <= data_phase_out;
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bus
            wire [1:0]   bank;
            wire [63:0]  word;
            wire [119:0] stamps;
            wire [119:0] turned;
            reg  [59:0]  class_register;
            assign bank = data_bank + g;
            assign word = bank_data[64*bank +: 64] & {64{bank_data_event[bank]}};
            assign stamps = {2{word[63:49], word[47:33], word[31:17], word[15:1]}};
            assign turned = stamps >> (15 * data_phase);

            always @(posedge clk) begin
                class_register <= turned[59:0];
            end

            assign class_stamp[60*g +: 60] = class_register;
        end
    endgenerate

    // checks of the frame schedule
    wire [3:0] bank_conflict;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_check
            wire [2:0] sources;
            assign sources = {2'd0, init_active} + {2'd0, writeback_hit[g]} + {2'd0, read_hit[g]} + {2'd0, scrub_grant[g]};
            assign bank_conflict[g] = (sources > 3'd1);
        end
    endgenerate

    assert property (@(posedge clk) disable iff (!rst_n) bank_conflict == 4'd0)
        else $error("two accesses to one bank in one cycle");

    assert property (@(posedge clk) disable iff (!rst_n) (|read_hit) |=> (|engine_reading))
        else $error("patch read outside cycles 1 to 7");

    assert property (@(posedge clk) disable iff (!rst_n) (|bank_data_event) |-> (|engine_loading))
        else $error("read data outside cycles 3 to 9");

    assert property (@(posedge clk) disable iff (!rst_n) writeback_go |=> ((frame == 3'd0) && (|engine_last)))
        else $error("write-back outside cycle 16");

    assert property (@(posedge clk) disable iff (!rst_n) (|engine_last) |-> $past(writeback_go))
        else $error("cycle 16 without its write-back");

endmodule
