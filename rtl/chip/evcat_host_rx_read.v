// Host FIFO read side in the core domain, with the request registers
module evcat_host_rx_read (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_request,
    output reg         reset_ack,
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

    function automatic [4:0] gray_to_binary;
        input [4:0] gray;
        integer i;
        begin
            gray_to_binary[4] = gray[4];
            for (i = 3; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    reg  [4:0] read_bin;

    // Out of reset once the request has gone and the acknowledge has
    // followed it down. The write pointer copy is 0 by then.
    wire       running = !reset_request && !reset_ack;
    wire       waiting = running && (read_gray != write_gray);
    wire       advance = !req_valid || req_take;
    wire [4:0] read_next = read_bin + 5'd1;

    assign read_index = read_bin[3:0];

    // A reset request from the write side clears the pointer and drops a
    // shown request in the same cycle that raises the acknowledge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_ack <= 1'b0;
        end else begin
            reset_ack <= reset_request;
        end
    end

    // Pointer and request registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 5'd0;
            read_gray <= 5'd0;
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_addr <= 16'd0;
            req_wdata <= 32'd0;
        end else if (reset_request) begin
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
        if (rst_n && running) begin
            assert (5'(gray_to_binary(write_gray) - read_bin) <= 5'd16) else $error("host FIFO shows the core more than 16 entries");
        end
    end

    property read_gray_step;
        @(posedge clk) disable iff (!rst_n || reset_request || reset_ack) $onehot0(read_gray ^ $past(read_gray));
    endproperty
    assert property (read_gray_step) else $error("host FIFO read pointer changed in more than one bit");

endmodule
