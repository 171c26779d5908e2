// Return-lane pin registers and break detector
module evcat_host_rx_line (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] rx_data,
    input  wire       rx_frame,
    output reg  [3:0] nibble,
    output reg        frame,
    output reg        break_active
);

    reg  [3:0] pin_data;
    reg        pin_frame;
    reg  [7:0] high_count;

    // The 256th high cycle in a row starts the break
    wire break_next = pin_frame && (break_active || (high_count == 8'd255));

    // Pin registers and a second stage to the parser, neither reset
    // The reset synchronizer releases the parser on the second host_clk edge
    // after rst_n, so the parser takes the line one cycle late to keep a
    // packet whose first nibble comes at the first edge.
    always @(posedge clk) begin
        pin_data <= rx_data;
        pin_frame <= rx_frame;
        nibble <= pin_data;
        frame <= pin_frame;
    end

    // Reset by rst_n alone, so that the detector runs through a break
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_count <= 8'd0;
            break_active <= 1'b0;
        end else begin
            if (!pin_frame) begin
                high_count <= 8'd0;
            end else if (high_count != 8'd255) begin
                high_count <= high_count + 8'd1;
            end
            break_active <= break_next;
        end
    end

endmodule
