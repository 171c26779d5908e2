// 32-bit core counter advanced by a synchronized 4-bit Gray count
module evcat_lane_count (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  gray,
    output reg  [31:0] count
);

    reg  [3:0] seen;
    reg  [3:0] step;

    wire [3:0] current = {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};

    // The far side counts at most once every two lane cycles, so the step
    // seen in one core cycle stays far below the wrap at 16.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen <= 4'd0;
            step <= 4'd0;
            count <= 32'd0;
        end else begin
            seen <= current;
            step <= current - seen;
            count <= count + {28'd0, step};
        end
    end

endmodule
