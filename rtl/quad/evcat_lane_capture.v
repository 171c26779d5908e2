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

    // Only word_valid is reset. The reset synchronizer releases two lane
    // edges after rst_n, so the pin and assembly registers run through the
    // reset to keep a word that starts in the first cycle after it.
    always @(posedge clk) begin
        rise_data <= lane_data;
        rise_frame <= lane_frame;
    end

    always @(negedge clk) begin
        fall_data <= lane_data;
    end

    // Word assembly
    // The falling-edge register reaches these flops in half a cycle.
    always @(posedge clk) begin
        frame_before <= rise_frame;
        second_cycle <= rise_frame && !frame_before;
        if (rise_frame && !frame_before) begin
            first_byte <= {rise_data, fall_data};
        end
        if (second_cycle) begin
            word <= {first_byte, rise_data, fall_data};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= second_cycle;
        end
    end

endmodule
