// Receiver with the write side's handshake state brought out for the proof
module evcat_host_rx_probe (
    input  wire        host_clk,
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [3:0]  rx_data,
    input  wire        rx_frame,
    input  wire        req_take,
    output wire        req_valid,
    output wire        releasing,
    output wire        break_active
);

    wire        req_write;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    wire [55:0] malformed_count;

    evcat_host_rx dut (
        .host_clk        (host_clk),
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .rx_data         (rx_data),
        .rx_frame        (rx_frame),
        .req_valid       (req_valid),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_take        (req_take),
        .malformed_count (malformed_count)
    );

    assign releasing = (dut.u_fifo.state == dut.u_fifo.RELEASE);
    assign break_active = dut.u_fifo.break_active;

endmodule
