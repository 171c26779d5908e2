// Chip registers, counters and the partition configuration ports
//
// Host requests are served one at a time in arrival order. A read captures
// its data five cycles after it is taken, which covers the partition read
// latency, and then waits as the one pending reply until the record queue
// has written it.
module evcat_registers (
    input  wire           clk,
    input  wire           rst_n,

    input  wire           req_valid,
    input  wire           req_write,
    input  wire [15:0]    req_addr,
    input  wire [31:0]    req_wdata,
    output wire           req_take,
    input  wire [7*8-1:0] malformed_count,

    output reg  [3:0]     cfg_wr,
    output reg  [3:0]     cfg_rd,
    output reg  [4*4-1:0] cfg_addr,
    output reg  [4*16-1:0] cfg_wdata,
    input  wire [4*32-1:0] stat_rdata,

    input  wire [3:0]     admitted,
    input  wire [3:0]     cornered,
    input  wire [3:0]     merge_dropped,
    input  wire           queue_dropped,
    input  wire           record_taken,

    output wire [6:0]     track_radius,
    output wire           output_reset,

    output reg            reply_pending,
    output reg  [15:0]    reply_addr,
    output reg  [31:0]    reply_data,
    output wire           reply_request,
    input  wire           reply_slot_granted,
    input  wire           reply_slot_done,
    input  wire           reply_written
);

    localparam [31:0] CHIP_ID = 32'h45564341;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] EXECUTE = 2'd1;
    localparam [1:0] WAIT = 2'd2;

    // Request sequencer
    reg  [1:0]  state;
    reg  [1:0]  wait_count;
    reg         request_write;
    reg  [15:0] request_addr;
    reg  [31:0] request_data;

    assign req_take = (state == IDLE) & req_valid & (req_write | ~reply_pending);

    // Address decode
    wire        to_partition = request_addr[15:6] == 10'd4;
    wire        to_all = request_addr[15:4] == 12'h014;
    wire [1:0]  partition = request_addr[5:4];

    // Settings
    reg         control;
    reg  [6:0]  radius;
    reg  [31:0] scratch [0:7];

    assign track_radius = radius;
    assign output_reset = control;

    // Counters
    reg  [31:0] events [0:3];
    reg  [31:0] corners [0:3];
    reg  [31:0] dropped_records;
    reg  [31:0] records_sent;
    reg  [2:0]  drops;

    // The counter strobes start at the partition edge and at the queue, far
    // from the counters, so we register them and count a cycle later.
    reg  [3:0]  admitted_strobe;
    reg  [3:0]  cornered_strobe;
    reg  [3:0]  merge_dropped_strobe;
    reg         queue_dropped_strobe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            admitted_strobe <= 4'd0;
            cornered_strobe <= 4'd0;
            merge_dropped_strobe <= 4'd0;
            queue_dropped_strobe <= 1'b0;
        end else begin
            admitted_strobe <= admitted;
            cornered_strobe <= cornered;
            merge_dropped_strobe <= merge_dropped;
            queue_dropped_strobe <= queue_dropped;
        end
    end

    always @(*) begin : drop_sum
        integer n;
        drops = {2'd0, queue_dropped_strobe};
        for (n = 0; n < 4; n = n + 1)
            drops = drops + {2'd0, merge_dropped_strobe[n]};
    end

    always @(posedge clk or negedge rst_n) begin : partition_counts
        integer n;
        if (!rst_n) begin
            for (n = 0; n < 4; n = n + 1) begin
                events[n] <= 32'd0;
                corners[n] <= 32'd0;
            end
            dropped_records <= 32'd0;
            records_sent <= 32'd0;
        end else begin
            for (n = 0; n < 4; n = n + 1) begin
                if (admitted_strobe[n])
                    events[n] <= events[n] + 32'd1;
                if (cornered_strobe[n])
                    corners[n] <= corners[n] + 32'd1;
            end
            if (drops != 3'd0)
                dropped_records <= dropped_records + {29'd0, drops};
            if (record_taken)
                records_sent <= records_sent + 32'd1;
        end
    end

    // Partition read data, registered at the partition pins
    reg  [31:0] stat_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stat_pin <= 32'd0;
        else
            stat_pin <= stat_rdata[32*partition +: 32];
    end

    // Read data
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (to_partition)
            read_value = stat_pin;
        else if (request_addr == 16'h0000)
            read_value = CHIP_ID;
        else if (request_addr == 16'h0001)
            read_value = {31'd0, control};
        else if (request_addr == 16'h0002)
            read_value = {25'd0, radius};
        else if (request_addr[15:3] == 13'h0001)
            read_value = scratch[request_addr[2:0]];
        else if (request_addr[15:2] == 14'h0004)
            read_value = events[request_addr[1:0]];
        else if (request_addr[15:2] == 14'h0005)
            read_value = corners[request_addr[1:0]];
        else if (request_addr == 16'h0018)
            read_value = dropped_records;
        else if (request_addr == 16'h0019)
            read_value = records_sent;
        else if (request_addr[15:3] == 13'h0004 && request_addr[2:0] != 3'd7)
            read_value = {24'd0, malformed_count[8*request_addr[2:0] +: 8]};
    end

    // Sequencer, settings and partition ports
    always @(posedge clk or negedge rst_n) begin : register_access
        integer n;
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 2'd0;
            request_write <= 1'b0;
            request_addr <= 16'd0;
            request_data <= 32'd0;
            control <= 1'b0;
            radius <= 7'd8;
            for (n = 0; n < 8; n = n + 1)
                scratch[n] <= 32'd0;
            cfg_wr <= 4'd0;
            cfg_rd <= 4'd0;
            cfg_addr <= 16'd0;
            cfg_wdata <= 64'd0;
            reply_pending <= 1'b0;
            reply_addr <= 16'd0;
            reply_data <= 32'd0;
        end else begin
            cfg_wr <= 4'd0;
            cfg_rd <= 4'd0;
            if (reply_written)
                reply_pending <= 1'b0;

            case (state)
                IDLE: begin
                    if (req_take) begin
                        request_write <= req_write;
                        request_addr <= req_addr;
                        request_data <= req_wdata;
                        state <= EXECUTE;
                    end
                end

                EXECUTE: begin
                    if (request_write) begin
                        if (request_addr == 16'h0001)
                            control <= request_data[0];
                        if (request_addr == 16'h0002)
                            radius <= request_data[6:0];
                        if (request_addr[15:3] == 13'h0001)
                            scratch[request_addr[2:0]] <= request_data;
                        for (n = 0; n < 4; n = n + 1) begin
                            if (to_all || (to_partition && partition == n[1:0])) begin
                                cfg_wr[n] <= 1'b1;
                                cfg_addr[4*n +: 4] <= request_addr[3:0];
                                cfg_wdata[16*n +: 16] <= request_data[15:0];
                            end
                        end
                        state <= IDLE;
                    end else begin
                        for (n = 0; n < 4; n = n + 1) begin
                            if (to_partition && partition == n[1:0]) begin
                                cfg_rd[n] <= 1'b1;
                                cfg_addr[4*n +: 4] <= request_addr[3:0];
                            end
                        end
                        wait_count <= 2'd3;
                        state <= WAIT;
                    end
                end

                default: begin
                    wait_count <= wait_count - 2'd1;
                    if (wait_count == 2'd0) begin
                        reply_pending <= 1'b1;
                        reply_addr <= request_addr;
                        reply_data <= read_value;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Reply slot: one marker at a time travels through the tracker
    reg marker_in_flight;

    assign reply_request = reply_pending & ~marker_in_flight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            marker_in_flight <= 1'b0;
        else if (reply_slot_granted)
            marker_in_flight <= 1'b1;
        else if (reply_slot_done)
            marker_in_flight <= 1'b0;
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(req_take && !req_write && reply_pending))
                else $error("registers: read taken while a reply is pending");
            assert (!(reply_written && !reply_pending))
                else $error("registers: reply written with none pending");
            assert (!(reply_slot_granted && marker_in_flight))
                else $error("registers: second reply slot while one is in flight");
        end
    end

endmodule
