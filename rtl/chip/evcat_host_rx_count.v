// Malformed packet counters, one 8-bit Gray counter per cause
module evcat_host_rx_count (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        count,
    input  wire [2:0]  cause,
    output wire [55:0] gray
);

    genvar c;
    generate
        for (c = 0; c < 7; c = c + 1) begin : g_cause
            reg  [7:0] binary;
            reg  [7:0] code;
            wire [7:0] next = binary + 8'd1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    binary <= 8'd0;
                    code <= 8'd0;
                end else if (count && cause == c) begin
                    binary <= next;
                    code <= next ^ (next >> 1);
                end
            end

            assign gray[8 * c +: 8] = code;
        end
    endgenerate

endmodule
