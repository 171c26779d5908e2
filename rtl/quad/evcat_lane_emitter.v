// Event emitter: shows the events of a job one at a time, lowest column first
module evcat_lane_emitter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        job_valid,
    input  wire [5:0]  job_y,
    input  wire [14:0] job_t,
    input  wire        job_pol,
    input  wire [5:0]  job_base,
    input  wire [11:0] job_mask,
    output wire        job_take,
    output reg         event_valid,
    output reg  [5:0]  event_x,
    output reg  [5:0]  event_y,
    output reg  [14:0] event_t,
    output reg         event_pol,
    input  wire        event_take
);

    function [3:0] lowest_bit;
        input [11:0] mask;
        integer k;
        begin
            lowest_bit = 4'd0;
            for (k = 11; k >= 0; k = k - 1) begin
                if (mask[k]) begin
                    lowest_bit = k[3:0];
                end
            end
        end
    endfunction

    // Job being shown
    reg  [11:0] rest_mask;
    reg  [5:0]  rest_base;
    reg  [5:0]  rest_y;
    reg  [14:0] rest_t;
    reg         rest_pol;

    wire        advance = !event_valid || event_take;
    wire        rest_busy = (rest_mask != 12'd0);

    assign job_take = advance && !rest_busy && job_valid;

    wire [11:0] next_mask = rest_busy ? rest_mask : job_mask;
    wire [5:0]  next_base = rest_busy ? rest_base : job_base;
    wire [3:0]  next_bit = lowest_bit(next_mask);
    wire [11:0] next_rest = next_mask & (next_mask - 12'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rest_mask <= 12'd0;
            rest_base <= 6'd0;
            rest_y <= 6'd0;
            rest_t <= 15'd0;
            rest_pol <= 1'b0;
            event_valid <= 1'b0;
            event_x <= 6'd0;
            event_y <= 6'd0;
            event_t <= 15'd0;
            event_pol <= 1'b0;
        end else if (clear) begin
            rest_mask <= 12'd0;
            event_valid <= 1'b0;
        end else if (advance) begin
            if (rest_busy) begin
                rest_mask <= next_rest;
                event_valid <= 1'b1;
                event_x <= next_base + {2'd0, next_bit};
                event_y <= rest_y;
                event_t <= rest_t;
                event_pol <= rest_pol;
            end else if (job_valid) begin
                rest_mask <= next_rest;
                rest_base <= job_base;
                rest_y <= job_y;
                rest_t <= job_t;
                rest_pol <= job_pol;
                event_valid <= 1'b1;
                event_x <= next_base + {2'd0, next_bit};
                event_y <= job_y;
                event_t <= job_t;
                event_pol <= job_pol;
            end else begin
                event_valid <= 1'b0;
            end
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(event_take && !event_valid)) else $error("lane event taken while none is shown");
        end
    end

endmodule
