// Corner merge: four result streams into the tracker
//
// The partition results are registered at the partition pins. Each
// partition's corners wait in a queue of four, and a full queue drops the
// corner. In every tracker entry slot we either give the slot to a waiting
// read reply or take one corner, round-robin starting after the partition
// taken last, with the quadrant offset added.
module evcat_merge (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   evt_admit,
    input  wire [3:0]   evt_valid,
    input  wire [4*6-1:0]  evt_x,
    input  wire [4*6-1:0]  evt_y,
    input  wire [4*15-1:0] evt_t,
    input  wire [3:0]   evt_pol,
    input  wire [3:0]   evt_corner,
    input  wire [4*13-1:0] evt_flow_x,
    input  wire [4*13-1:0] evt_flow_y,

    output reg  [3:0]   admitted,
    output reg  [3:0]   cornered,
    output reg  [3:0]   dropped,

    input  wire         reply_request,
    input  wire         tracker_ready,
    output reg          out_valid,
    output reg          out_reply_slot,
    output reg  [6:0]   out_x,
    output reg  [6:0]   out_y,
    output reg  [14:0]  out_t,
    output reg          out_pol,
    output reg  [12:0]  out_flow_x,
    output reg  [12:0]  out_flow_y
);

    localparam DEPTH = 4;
    localparam WIDTH = 56;

    // Partition pin registers
    reg [3:0]      pin_admit;
    reg [3:0]      pin_valid;
    reg [3:0]      pin_corner;
    reg [4*WIDTH-1:0] pin_result;

    always @(posedge clk or negedge rst_n) begin : pin_capture
        integer n;
        if (!rst_n) begin
            pin_admit <= 4'd0;
            pin_valid <= 4'd0;
            pin_corner <= 4'd0;
            pin_result <= {4*WIDTH{1'b0}};
        end else begin
            pin_admit <= evt_admit;
            pin_valid <= evt_valid;
            pin_corner <= evt_corner;
            for (n = 0; n < 4; n = n + 1)
                pin_result[WIDTH*n +: WIDTH] <= {n[1], evt_y[6*n +: 6], n[0], evt_x[6*n +: 6],
                                                 evt_t[15*n +: 15], evt_pol[n],
                                                 evt_flow_x[13*n +: 13], evt_flow_y[13*n +: 13]};
        end
    end

    // Corner queues
    reg [WIDTH-1:0] queue_entry [0:4*DEPTH-1];
    reg [1:0]       queue_head [0:3];
    reg [1:0]       queue_tail [0:3];
    reg [2:0]       queue_level [0:3];
    reg [3:0]       queue_ready;
    reg [3:0]       push;
    reg [3:0]       pop;

    // Round-robin choice
    reg [1:0] last_taken;
    reg       take;
    reg [1:0] taken;
    reg [1:0] candidate;

    always @(*) begin : arbiter
        integer n;
        integer k;
        for (n = 0; n < 4; n = n + 1)
            queue_ready[n] = queue_level[n] != 3'd0;

        take = 1'b0;
        taken = 2'd0;
        for (k = 4; k >= 1; k = k - 1) begin
            candidate = last_taken + k[1:0];
            if (queue_ready[candidate]) begin
                take = 1'b1;
                taken = candidate;
            end
        end
        if (!tracker_ready || reply_request)
            take = 1'b0;

        for (n = 0; n < 4; n = n + 1) begin
            pop[n] = take & (taken == n[1:0]);
            push[n] = pin_valid[n] & pin_corner[n] & (queue_level[n] != DEPTH || pop[n]);
        end
    end

    always @(posedge clk or negedge rst_n) begin : corner_queues
        integer n;
        if (!rst_n) begin
            for (n = 0; n < 4; n = n + 1) begin
                queue_head[n] <= 2'd0;
                queue_tail[n] <= 2'd0;
                queue_level[n] <= 3'd0;
            end
            for (n = 0; n < 4 * DEPTH; n = n + 1)
                queue_entry[n] <= {WIDTH{1'b0}};
            last_taken <= 2'd3;
        end else begin
            for (n = 0; n < 4; n = n + 1) begin
                if (push[n]) begin
                    queue_entry[{n[1:0], queue_tail[n]}] <= pin_result[WIDTH*n +: WIDTH];
                    queue_tail[n] <= queue_tail[n] + 2'd1;
                end
                if (pop[n])
                    queue_head[n] <= queue_head[n] + 2'd1;
                if (push[n] && !pop[n])
                    queue_level[n] <= queue_level[n] + 3'd1;
                else if (pop[n] && !push[n])
                    queue_level[n] <= queue_level[n] - 3'd1;
            end
            if (take)
                last_taken <= taken;
        end
    end

    // Tracker input, combinational from the queue heads
    reg [WIDTH-1:0] head;

    always @(*) begin
        head = queue_entry[{taken, queue_head[taken]}];
        out_valid = take;
        out_reply_slot = tracker_ready & reply_request;
        {out_y, out_x, out_t, out_pol, out_flow_x, out_flow_y} = head;
    end

    // Counter strobes
    always @(*) begin : counter_strobes
        integer n;
        for (n = 0; n < 4; n = n + 1) begin
            admitted[n] = pin_admit[n];
            cornered[n] = pin_valid[n] & pin_corner[n];
            dropped[n] = pin_valid[n] & pin_corner[n] & ~push[n];
        end
    end

endmodule
