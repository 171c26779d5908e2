// Expected read plan of one scheduler from the engines' phases and positions
//
// The engine admitted last is the one not in turn. While it is in read
// cycles 1 to 7 the reader follows its phase and position, and every plan
// register holds the reads of the next cycle. With EVERY set the plan also
// runs in read cycles 6 and 7. Cycle 7 plans the event's cycle-1 reads again
// for frame cycle 0. What cycle 6 plans is not checked, because its table
// index lies outside the table and the RTL defines no value there.
module evcat_read_plan_formal #(
    parameter EVERY = 0
) (
    input  wire [2:0]  frame,
    input  wire [9:0]  engine_phase,
    input  wire [11:0] engine_x,
    input  wire [11:0] engine_y,
    input  wire [2:0]  own_frame,
    input  wire [1:0]  turn,
    input  wire        input_valid,
    input  wire [5:0]  input_x,
    input  wire [5:0]  input_y,
    input  wire [3:0]  first_read,
    input  wire [2:0]  read_phase,
    input  wire [5:0]  read_x,
    input  wire [5:0]  read_y,
    input  wire [3:0]  plan_read,
    output wire [7:0]  held
);

    wire       last;
    wire [4:0] last_phase;
    wire [4:0] other_phase;
    wire [5:0] last_x;
    wire [5:0] last_y;

    assign last = ~turn[0];
    assign last_phase = engine_phase[5*last +: 5];
    assign other_phase = engine_phase[5*turn[0] +: 5];
    assign last_x = engine_x[6*last +: 6];
    assign last_y = engine_y[6*last +: 6];

    // expected reads
    wire [3:0] first_expected;
    wire [3:0] plan_expected;
    wire       plan_go;
    wire       again;
    wire [2:0] plan_cycle;

    evcat_quad_reads u_first (
        .go       (1'b1),
        .cycle    (3'd1),
        .x        (input_x),
        .y        (input_y),
        .bank_read(first_expected),
        .bank_addr()
    );

    assign again = (EVERY != 0) & (last_phase == 5'd8);
    assign plan_go = ((read_phase != 3'd0) & (read_phase <= 3'd6)) | again;
    assign plan_cycle = again ? 3'd1 : read_phase + 3'd1;

    evcat_quad_reads u_plan (
        .go       (plan_go),
        .cycle    (plan_cycle),
        .x        (read_x),
        .y        (read_y),
        .bank_read(plan_expected),
        .bank_addr()
    );

    // invariants
    wire last_reading;
    wire last_busy;

    assign last_reading = (last_phase != 5'd0) & (last_phase <= 5'd7);
    assign last_busy = (last_phase != 5'd0) & (last_phase <= 5'd15);

    assign held[0] = (own_frame == frame) & (turn <= 2'd1);
    assign held[1] = (engine_phase[4:0] <= 5'd16) & ((engine_phase[4:0] == 5'd0) | (engine_phase[2:0] == frame));
    assign held[2] = (engine_phase[9:5] <= 5'd16) & ((engine_phase[9:5] == 5'd0) | (engine_phase[7:5] == frame));
    assign held[3] = (other_phase == 5'd0) | (other_phase >= last_phase + 5'd8);
    assign held[4] = (read_phase == (last_reading ? last_phase[2:0] : 3'd0));
    assign held[5] = !last_busy | ((read_x == last_x) & (read_y == last_y));
    assign held[6] = !input_valid | (first_read == first_expected);
    assign held[7] = ((EVERY != 0) & (read_phase == 3'd7)) | (plan_read == plan_expected);

endmodule
