// Result port: admission strobe and one result per event, registered at the pins
module evcat_quad_result #(
    parameter ENGINES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  admit,
    input  wire [ENGINES-1:0]    result_valid,
    input  wire [ENGINES*6-1:0]  result_x,
    input  wire [ENGINES*6-1:0]  result_y,
    input  wire [ENGINES*15-1:0] result_t,
    input  wire [ENGINES-1:0]    result_pol,
    input  wire [ENGINES-1:0]    result_corner,
    input  wire [ENGINES*13-1:0] result_flow_x,
    input  wire [ENGINES*13-1:0] result_flow_y,
    output reg                   evt_admit,
    output reg                   evt_valid,
    output reg  [5:0]            evt_x,
    output reg  [5:0]            evt_y,
    output reg  [14:0]           evt_t,
    output reg                   evt_pol,
    output reg                   evt_corner,
    output reg  [12:0]           evt_flow_x,
    output reg  [12:0]           evt_flow_y
);

    integer e;

    // At most one engine finishes in a cycle, so the fields are ORed.
    reg        valid;
    reg [5:0]  x;
    reg [5:0]  y;
    reg [14:0] t;
    reg        pol;
    reg        corner;
    reg [12:0] flow_x;
    reg [12:0] flow_y;

    always @* begin
        valid = 1'b0;
        x = 6'd0;
        y = 6'd0;
        t = 15'd0;
        pol = 1'b0;
        corner = 1'b0;
        flow_x = 13'd0;
        flow_y = 13'd0;
        for (e = 0; e < ENGINES; e = e + 1) begin
            if (result_valid[e]) begin
                valid = 1'b1;
                x = x | result_x[6*e +: 6];
                y = y | result_y[6*e +: 6];
                t = t | result_t[15*e +: 15];
                pol = pol | result_pol[e];
                corner = corner | result_corner[e];
                flow_x = flow_x | result_flow_x[13*e +: 13];
                flow_y = flow_y | result_flow_y[13*e +: 13];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_admit <= 1'b0;
            evt_valid <= 1'b0;
            evt_x <= 6'd0;
            evt_y <= 6'd0;
            evt_t <= 15'd0;
            evt_pol <= 1'b0;
            evt_corner <= 1'b0;
            evt_flow_x <= 13'd0;
            evt_flow_y <= 13'd0;
        end else begin
            evt_admit <= admit;
            evt_valid <= valid;
            evt_x <= x;
            evt_y <= y;
            evt_t <= t;
            evt_pol <= pol;
            evt_corner <= corner;
            evt_flow_x <= flow_x;
            evt_flow_y <= flow_y;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (|result_valid) |-> ((result_valid & (result_valid - 1'b1)) == 0))
        else $error("two results in one cycle");

    assert property (@(posedge clk) disable iff (!rst_n) $past(evt_admit, 16) |-> evt_valid)
        else $error("no result 16 cycles after an admission");

    assert property (@(posedge clk) disable iff (!rst_n) evt_valid |-> $past(evt_admit, 16))
        else $error("result without an admission 16 cycles earlier");

endmodule
