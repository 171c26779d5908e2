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

    reg  [7:0] high_count;

    // The 256th high cycle in a row starts the break
    wire break_next = frame && (break_active || (high_count == 8'd255));

    // Reset by rst_n alone, so that the detector runs through a break
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nibble <= 4'd0;
            frame <= 1'b0;
            high_count <= 8'd0;
            break_active <= 1'b0;
        end else begin
            nibble <= rx_data;
            frame <= rx_frame;
            if (!frame) begin
                high_count <= 8'd0;
            end else if (high_count != 8'd255) begin
                high_count <= high_count + 8'd1;
            end
            break_active <= break_next;
        end
    end

endmodule
