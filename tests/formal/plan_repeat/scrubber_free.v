// Surface scrubber for the proof: its requests, addresses and lanes are left to the solver
// The scheduler grants it only slots that no patch read and no write-back
// takes, and its reads come back without the event flag, so no scrubber
// reaches the class bus. Any scrubber at all covers the real one.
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

endmodule
