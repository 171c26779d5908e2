// Partition registers and the registered configuration port
module evcat_quad_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_wr,
    input  wire        cfg_rd,
    input  wire [3:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    output reg  [31:0] stat_rdata,
    output reg         lane_reset,
    output reg  [13:0] age_limit,
    output reg  [13:0] fresh_window,
    input  wire        surface_ready,
    input  wire        time_known,
    input  wire [31:0] dropped_words,
    input  wire [31:0] gap_words
);

    localparam [3:0] LANE_CONTROL = 4'h0;
    localparam [3:0] AGE_LIMIT = 4'h1;
    localparam [3:0] FRESH_WINDOW = 4'h2;
    localparam [3:0] STATUS = 4'h3;
    localparam [3:0] DROPPED_WORDS = 4'h4;
    localparam [3:0] GAP_WORDS = 4'h5;

    // port registers
    reg        write;
    reg        read;
    reg [3:0]  addr;
    reg [15:0] wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write <= 1'b0;
            read <= 1'b0;
            addr <= 4'd0;
            wdata <= 16'd0;
        end else begin
            write <= cfg_wr;
            read <= cfg_rd;
            addr <= cfg_addr;
            wdata <= cfg_wdata;
        end
    end

    // writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_reset <= 1'b0;
            age_limit <= 14'd12000;
            fresh_window <= 14'd1000;
        end else if (write) begin
            case (addr)
                LANE_CONTROL: lane_reset <= wdata[0];
                AGE_LIMIT:    age_limit <= wdata[13:0];
                FRESH_WINDOW: fresh_window <= wdata[13:0];
                default: ;
            endcase
        end
    end

    // reads, held until the next one
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_rdata <= 32'd0;
        end else if (read) begin
            case (addr)
                LANE_CONTROL:  stat_rdata <= {31'd0, lane_reset};
                AGE_LIMIT:     stat_rdata <= {18'd0, age_limit};
                FRESH_WINDOW:  stat_rdata <= {18'd0, fresh_window};
                STATUS:        stat_rdata <= {30'd0, time_known, surface_ready};
                DROPPED_WORDS: stat_rdata <= dropped_words;
                GAP_WORDS:     stat_rdata <= gap_words;
                default:       stat_rdata <= 32'd0;
            endcase
        end
    end

endmodule
