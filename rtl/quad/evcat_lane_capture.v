// Lane pins sampled on both clock edges and assembled into sensor words
module evcat_lane_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  lane_data,
    input  wire        lane_frame,
    output reg         word_valid,
    output reg  [15:0] word
);

    reg [3:0] rise_data;
    reg       rise_frame;
    reg [3:0] fall_data;
    reg       frame_before;
    reg       second_cycle;
    reg [7:0] first_byte;

    // Pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rise_data <= 4'd0;
            rise_frame <= 1'b0;
        end else begin
            rise_data <= lane_data;
            rise_frame <= lane_frame;
        end
    end

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_data <= 4'd0;
        end else begin
            fall_data <= lane_data;
        end
    end

    // Word assembly
    // The falling-edge register reaches these flops in half a cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_before <= 1'b0;
            second_cycle <= 1'b0;
            first_byte <= 8'd0;
            word_valid <= 1'b0;
            word <= 16'd0;
        end else begin
            frame_before <= rise_frame;
            word_valid <= 1'b0;
            if (rise_frame && !frame_before) begin
                first_byte <= {rise_data, fall_data};
                second_cycle <= 1'b1;
            end else if (second_cycle) begin
                word <= {first_byte, rise_data, fall_data};
                word_valid <= 1'b1;
                second_cycle <= 1'b0;
            end
        end
    end

endmodule
