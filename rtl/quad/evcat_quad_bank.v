// One surface bank: control registers, the SRAM and its read data register
module evcat_quad_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        next_enable,
    input  wire        next_write,
    input  wire        next_event,
    input  wire [7:0]  next_addr,
    input  wire [14:0] next_stamp,
    input  wire        next_polarity,
    input  wire [3:0]  next_lanes,
    input  wire        next_polarity_enable,
    output reg  [63:0] data,
    output reg         data_valid,
    output reg         data_event
);

    reg        enable;
    reg        write;
    reg        event_read;
    reg [7:0]  addr;
    reg [14:0] stamp;
    reg        polarity;
    reg [3:0]  lanes;
    reg        polarity_enable;
    reg        read_done;
    reg        event_done;

    wire [63:0] wdata;
    wire [63:0] wmask;
    wire [63:0] rdata;

    // control registers at the macro pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            write <= 1'b0;
            event_read <= 1'b0;
        end else begin
            enable <= next_enable;
            write <= next_write;
            event_read <= next_enable & ~next_write & next_event;
        end
    end

    always @(posedge clk) begin
        addr <= next_addr;
        stamp <= next_stamp;
        polarity <= next_polarity;
        lanes <= next_lanes;
        polarity_enable <= next_polarity_enable;
    end

    // four pixels, timestamp above polarity
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign wdata[16*lane +: 16] = {stamp, polarity};
            assign wmask[16*lane +: 16] = {{15{lanes[lane]}}, lanes[lane] & polarity_enable};
        end
    endgenerate

    evcat_sram_1p_256x64 u_sram (
        .clk   (clk),
        .enable(enable),
        .write (write),
        .addr  (addr),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata)
    );

    // The read access takes most of the cycle, so the macro output goes
    // straight into this register with no enable in front of it.
    always @(posedge clk) begin
        data <= rdata;
    end

    // read flags, aligned with the data register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            event_done <= 1'b0;
            data_valid <= 1'b0;
            data_event <= 1'b0;
        end else begin
            read_done <= enable & ~write;
            event_done <= event_read;
            data_valid <= read_done;
            data_event <= event_done;
        end
    end

endmodule
