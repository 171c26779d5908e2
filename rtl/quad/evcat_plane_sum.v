// One gradient of the plane fit, sum(d * age) over the 5 x 5 pixels
//
// The ages come in four groups of five by offset d (+1, +2, -1, -2), already 0
// for the pixels that are left out. The first cycle adds up the positive and
// the negative terms, each as one expression so that synthesis builds a
// carry-save tree with one carry network. The second cycle takes the
// difference and saturates it. Two more register stages follow, so flow is
// valid four cycles after the ages.
module evcat_plane_sum (
    input  wire              clk,
    input  wire [5*14-1:0]   plus_near,
    input  wire [5*14-1:0]   plus_far,
    input  wire [5*14-1:0]   minus_near,
    input  wire [5*14-1:0]   minus_far,
    output reg signed [12:0] flow
);

    localparam WIDTH = 19;

    // positive and negative halves, at most 15 * 16382
    reg [WIDTH-2:0] plus_next;
    reg [WIDTH-2:0] minus_next;
    reg [WIDTH-2:0] plus;
    reg [WIDTH-2:0] minus;
    integer row;

    always @(*) begin
        plus_next = {(WIDTH-1){1'b0}};
        minus_next = {(WIDTH-1){1'b0}};
        for (row = 0; row < 5; row = row + 1) begin
            plus_next = plus_next + {4'd0, plus_near[14*row +: 14]} + {3'd0, plus_far[14*row +: 14], 1'b0};
            minus_next = minus_next + {4'd0, minus_near[14*row +: 14]} + {3'd0, minus_far[14*row +: 14], 1'b0};
        end
    end

    always @(posedge clk) begin
        plus <= plus_next;
        minus <= minus_next;
    end

    // difference, saturated to 13 bits
    wire signed [WIDTH-1:0] total;
    wire                    overflow;

    assign total = {1'b0, plus} - {1'b0, minus};
    assign overflow = (total[WIDTH-1:12] != {(WIDTH-12){total[WIDTH-1]}});

    reg signed [12:0] saturated;

    always @(posedge clk) begin
        if (overflow) begin
            saturated <= total[WIDTH-1] ? -13'sd4096 : 13'sd4095;
        end else begin
            saturated <= total[12:0];
        end
    end

    // spare stages to keep the engine's latency
    reg signed [12:0] delayed;

    always @(posedge clk) begin
        delayed <= saturated;
        flow <= delayed;
    end

endmodule
