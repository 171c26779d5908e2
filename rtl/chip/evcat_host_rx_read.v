// Host FIFO read side in the core domain, with the request registers
module evcat_host_rx_read (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        side_up,
    input  wire [4:0]  write_gray,
    output reg  [4:0]  read_gray,
    output wire [3:0]  read_index,
    input  wire [48:0] read_entry,
    output reg         req_valid,
    output reg         req_write,
    output reg  [15:0] req_addr,
    output reg  [31:0] req_wdata,
    input  wire        req_take
);

    reg  [4:0] read_bin;

    wire       waiting = side_up && (read_gray != write_gray);
    wire       advance = !req_valid || req_take;
    wire [4:0] read_next = read_bin + 5'd1;

    assign read_index = read_bin[3:0];

    // The side reads empty, and drops a shown request, while the write
    // side is in reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 5'd0;
            read_gray <= 5'd0;
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_addr <= 16'd0;
            req_wdata <= 32'd0;
        end else if (!side_up) begin
            read_bin <= 5'd0;
            read_gray <= 5'd0;
            req_valid <= 1'b0;
        end else if (advance) begin
            req_valid <= waiting;
            if (waiting) begin
                req_write <= read_entry[48];
                req_addr <= read_entry[47:32];
                req_wdata <= read_entry[31:0];
                read_bin <= read_next;
                read_gray <= read_next ^ (read_next >> 1);
            end
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(req_take && !req_valid)) else $error("host request taken while none is shown");
        end
    end

    property read_gray_step;
        @(posedge clk) disable iff (!rst_n || !side_up) $onehot0(read_gray ^ $past(read_gray));
    endproperty
    assert property (read_gray_step) else $error("host FIFO read pointer changed in more than one bit");

endmodule
