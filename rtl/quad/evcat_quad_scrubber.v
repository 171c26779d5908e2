// Surface scrubber of one bank
//
// The scrubber walks the bank's 256 words in the slots that events leave free.
// It reads a word, marks each pixel whose age against the reference time is
// AGE_LIMIT or more, and writes those pixels back in a later free slot with
// the restamp time and a lane mask, leaving polarity untouched. A write-back
// of an event to the same word after the read takes that pixel out of the
// mask, so the scrubber never overwrites a newer event.
module evcat_quad_scrubber (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active,
    input  wire        grant,
    input  wire [13:0] age_limit,
    input  wire [14:0] reference_time,
    input  wire [63:0] data,
    input  wire        data_valid,
    input  wire        data_event,
    input  wire        writeback,
    input  wire [7:0]  writeback_addr,
    input  wire [1:0]  writeback_lane,
    output wire        request,
    output wire        request_write,
    output wire [7:0]  addr,
    output wire [3:0]  lanes
);

    localparam IDLE = 2'd0;
    localparam READ = 2'd1;
    localparam WRITE = 2'd2;

    reg [1:0] state;
    reg [7:0] pointer;
    reg [3:0] stale;
    reg [3:0] written;

    wire [3:0] stale_now;
    wire       returned;
    wire [3:0] hit;
    wire [3:0] remaining;

    // age test per pixel
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [14:0] age;
            assign age = reference_time - data[16*lane+1 +: 15];
            assign stale_now[lane] = age >= {1'b0, age_limit};
            assign hit[lane] = writeback & (writeback_addr == pointer) & (writeback_lane == lane);
        end
    endgenerate

    assign returned = data_valid & ~data_event;
    assign remaining = stale & ~written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pointer <= 8'd0;
            stale <= 4'd0;
            written <= 4'd0;
        end else if (!active) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (grant) begin
                        state <= READ;
                        written <= 4'd0;
                    end
                end

                READ: begin
                    written <= written | hit;
                    if (returned) begin
                        stale <= stale_now;
                        if (stale_now == 4'd0) begin
                            state <= IDLE;
                            pointer <= pointer + 8'd1;
                        end else begin
                            state <= WRITE;
                        end
                    end
                end

                default: begin
                    written <= written | hit;
                    if (grant | (remaining == 4'd0)) begin
                        state <= IDLE;
                        pointer <= pointer + 8'd1;
                    end
                end
            endcase
        end
    end

    // requests
    assign request = active & ((state == IDLE) | ((state == WRITE) & (remaining != 4'd0)));
    assign request_write = (state == WRITE);
    assign addr = pointer;
    assign lanes = remaining;

endmodule
