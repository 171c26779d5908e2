// Corner tracker: 64 tracks, nearest match within TRACK_RADIUS
//
// A corner enters in a cycle with ready high, one every other cycle, and
// its record leaves six cycles later. Stages 1 to 3 form a match key per
// track, reduce the keys and pick a matching, free or replaced track, and
// stage 4 writes the position. Because stage 1 runs before the position
// write of the corner just ahead, stage 2 masks that track and offers it
// again at its new position. The flows are updated read-modify-write in
// the track SRAM, with a bypass for the same track in consecutive slots.
module evcat_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [6:0]  radius,
    output wire        ready,
    input  wire        in_valid,
    input  wire        in_reply_slot,
    input  wire [6:0]  in_x,
    input  wire [6:0]  in_y,
    input  wire [14:0] in_t,
    input  wire        in_pol,
    input  wire [12:0] in_flow_x,
    input  wire [12:0] in_flow_y,
    output reg         out_valid,
    output reg         out_reply_slot,
    output reg  [63:0] out_record
);

    localparam TRACKS = 64;
    localparam NO_MATCH = 8'hFF;

    // Match key: 0 and the distance when in range, else all ones
    // The borrow of each difference picks the other order, so no separate
    // comparator sits ahead of the absolute value.
    function automatic [7:0] match_key;
        input [6:0] track_x;
        input [6:0] track_y;
        input [6:0] corner_x;
        input [6:0] corner_y;
        input [6:0] limit;
        input       track_valid;
        reg [7:0] x_forward;
        reg [7:0] y_forward;
        reg [6:0] dx;
        reg [6:0] dy;
        reg [7:0] distance;
        begin
            x_forward = {1'b0, track_x} - {1'b0, corner_x};
            y_forward = {1'b0, track_y} - {1'b0, corner_y};
            dx = x_forward[7] ? corner_x - track_x : x_forward[6:0];
            dy = y_forward[7] ? corner_y - track_y : y_forward[6:0];
            distance = {1'b0, dx} + {1'b0, dy};
            if (track_valid && distance <= {1'b0, limit})
                match_key = {1'b0, distance[6:0]};
            else
                match_key = NO_MATCH;
        end
    endfunction

    // Winner of four keys, the lowest position on a tie
    function automatic [1:0] pick4;
        input [31:0] keys;
        reg [7:0] k0;
        reg [7:0] k1;
        reg [7:0] k2;
        reg [7:0] k3;
        begin
            k0 = keys[7:0];
            k1 = keys[15:8];
            k2 = keys[23:16];
            k3 = keys[31:24];
            if (k0 <= k1 && k0 <= k2 && k0 <= k3)
                pick4 = 2'd0;
            else if (k1 <= k2 && k1 <= k3)
                pick4 = 2'd1;
            else if (k2 <= k3)
                pick4 = 2'd2;
            else
                pick4 = 2'd3;
        end
    endfunction

    // Track state
    reg [TRACKS-1:0] track_valid;
    reg [6:0]        track_x [0:TRACKS-1];
    reg [6:0]        track_y [0:TRACKS-1];
    reg [5:0]        replace_pointer;

    // Entry slot
    reg phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    assign ready = ~phase;

    // Stage 0: corner registered
    reg        stage0_valid;
    reg        stage0_reply;
    reg [6:0]  stage0_x;
    reg [6:0]  stage0_y;
    reg [14:0] stage0_t;
    reg        stage0_pol;
    reg [12:0] stage0_flow_x;
    reg [12:0] stage0_flow_y;
    reg [6:0]  stage0_radius;

    // Four copies of the corner position and radius, one per quarter of the
    // tracks, so that stage 1 does not wait for a 64-way buffer tree.
    reg [4*7-1:0] stage0_x_copy;
    reg [4*7-1:0] stage0_y_copy;
    reg [4*7-1:0] stage0_radius_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_x_copy <= 28'd0;
            stage0_y_copy <= 28'd0;
            stage0_radius_copy <= 28'd0;
        end else if (in_valid & ready) begin
            stage0_x_copy <= {4{in_x}};
            stage0_y_copy <= {4{in_y}};
            stage0_radius_copy <= {4{radius}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage0_reply <= 1'b0;
            stage0_x <= 7'd0;
            stage0_y <= 7'd0;
            stage0_t <= 15'd0;
            stage0_pol <= 1'b0;
            stage0_flow_x <= 13'd0;
            stage0_flow_y <= 13'd0;
            stage0_radius <= 7'd0;
        end else begin
            stage0_valid <= in_valid & ready;
            stage0_reply <= in_reply_slot & ready;
            if (in_valid & ready) begin
                stage0_x <= in_x;
                stage0_y <= in_y;
                stage0_t <= in_t;
                stage0_pol <= in_pol;
                stage0_flow_x <= in_flow_x;
                stage0_flow_y <= in_flow_y;
                stage0_radius <= radius;
            end
        end
    end

    // Stage 1: a key per track
    reg [8*TRACKS-1:0] stage1_keys;
    reg        stage1_valid;
    reg        stage1_reply;
    reg [6:0]  stage1_x;
    reg [6:0]  stage1_y;
    reg [14:0] stage1_t;
    reg        stage1_pol;
    reg [12:0] stage1_flow_x;
    reg [12:0] stage1_flow_y;
    reg [6:0]  stage1_radius;

    always @(posedge clk or negedge rst_n) begin : track_keys
        integer i;
        if (!rst_n) begin
            stage1_keys <= {TRACKS{NO_MATCH}};
            stage1_valid <= 1'b0;
            stage1_reply <= 1'b0;
            stage1_x <= 7'd0;
            stage1_y <= 7'd0;
            stage1_t <= 15'd0;
            stage1_pol <= 1'b0;
            stage1_flow_x <= 13'd0;
            stage1_flow_y <= 13'd0;
            stage1_radius <= 7'd0;
        end else begin
            for (i = 0; i < TRACKS; i = i + 1)
                stage1_keys[8*i +: 8] <= match_key(track_x[i], track_y[i], stage0_x_copy[7*(i/16) +: 7],
                                               stage0_y_copy[7*(i/16) +: 7], stage0_radius_copy[7*(i/16) +: 7],
                                               track_valid[i]);
            stage1_valid <= stage0_valid;
            stage1_reply <= stage0_reply;
            stage1_x <= stage0_x;
            stage1_y <= stage0_y;
            stage1_t <= stage0_t;
            stage1_pol <= stage0_pol;
            stage1_flow_x <= stage0_flow_x;
            stage1_flow_y <= stage0_flow_y;
            stage1_radius <= stage0_radius;
        end
    end

    // Stage 3 registers, declared here for the mask in stage 2
    reg              stage3_valid;
    reg              stage3_reply;
    reg              stage3_match;
    reg [5:0]        stage3_track;
    reg [TRACKS-1:0] stage3_select;      // one-hot, empty without a corner
    reg [6:0]        stage3_x;
    reg [6:0]        stage3_y;
    reg [14:0]       stage3_t;
    reg              stage3_pol;
    reg [12:0]       stage3_flow_x;
    reg [12:0]       stage3_flow_y;

    // Stage 2: mask the track taken by the corner ahead, reduce 64 keys to 4
    reg [8*TRACKS-1:0] masked_keys;
    reg [8*16-1:0]     group_keys;
    reg [2*16-1:0]     group_index;
    reg [8*4-1:0]      quarter_keys;
    reg [6*4-1:0]      quarter_index;
    reg [1:0]          pick;
    reg [1:0]          sub_pick;

    always @(*) begin : key_tree
        integer i;
        masked_keys = stage1_keys;
        for (i = 0; i < TRACKS; i = i + 1) begin
            if (stage3_select[i])
                masked_keys[8*i +: 8] = NO_MATCH;
        end
        for (i = 0; i < 16; i = i + 1) begin
            pick = pick4(masked_keys[32*i +: 32]);
            group_index[2*i +: 2] = pick;
            group_keys[8*i +: 8] = masked_keys[32*i + 8*pick +: 8];
        end
        for (i = 0; i < 4; i = i + 1) begin
            pick = pick4(group_keys[32*i +: 32]);
            sub_pick = group_index[8*i + 2*pick +: 2];
            quarter_index[6*i +: 6] = {i[1:0], pick, sub_pick};
            quarter_keys[8*i +: 8] = group_keys[32*i + 8*pick +: 8];
        end
    end

    reg [8*4-1:0] stage2_keys;
    reg [6*4-1:0] stage2_index;
    reg [7:0]     stage2_moved_key;
    reg [5:0]     stage2_moved_track;
    reg           stage2_valid;
    reg           stage2_reply;
    reg [6:0]     stage2_x;
    reg [6:0]     stage2_y;
    reg [14:0]    stage2_t;
    reg           stage2_pol;
    reg [12:0]    stage2_flow_x;
    reg [12:0]    stage2_flow_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_keys <= {4{NO_MATCH}};
            stage2_index <= 24'd0;
            stage2_moved_key <= NO_MATCH;
            stage2_moved_track <= 6'd0;
            stage2_valid <= 1'b0;
            stage2_reply <= 1'b0;
            stage2_x <= 7'd0;
            stage2_y <= 7'd0;
            stage2_t <= 15'd0;
            stage2_pol <= 1'b0;
            stage2_flow_x <= 13'd0;
            stage2_flow_y <= 13'd0;
        end else begin
            stage2_keys <= quarter_keys;
            stage2_index <= quarter_index;
            stage2_moved_key <= match_key(stage3_x, stage3_y, stage1_x, stage1_y, stage1_radius, stage3_valid);
            stage2_moved_track <= stage3_track;
            stage2_valid <= stage1_valid;
            stage2_reply <= stage1_reply;
            stage2_x <= stage1_x;
            stage2_y <= stage1_y;
            stage2_t <= stage1_t;
            stage2_pol <= stage1_pol;
            stage2_flow_x <= stage1_flow_x;
            stage2_flow_y <= stage1_flow_y;
        end
    end

    // Stage 3: winner, or the lowest free track, or the replacement pointer
    reg [1:0]        final_pick;
    reg [7:0]        tree_key;
    reg [5:0]        tree_index;
    reg              moved_wins;
    reg              match;
    reg [5:0]        match_track;
    reg              free_found;
    reg [5:0]        free_track;
    reg [5:0]        chosen_track;
    reg [TRACKS-1:0] chosen_select;

    always @(*) begin : track_choice
        integer i;
        final_pick = pick4(stage2_keys);
        tree_key = stage2_keys[8*final_pick +: 8];
        tree_index = stage2_index[6*final_pick +: 6];
        moved_wins = (stage2_moved_key < tree_key) || (stage2_moved_key == tree_key && stage2_moved_track < tree_index);
        match = moved_wins ? ~stage2_moved_key[7] : ~tree_key[7];
        match_track = moved_wins ? stage2_moved_track : tree_index;

        free_found = 1'b0;
        free_track = 6'd0;
        for (i = TRACKS - 1; i >= 0; i = i - 1) begin
            if (!track_valid[i]) begin
                free_found = 1'b1;
                free_track = i[5:0];
            end
        end

        if (match)
            chosen_track = match_track;
        else if (free_found)
            chosen_track = free_track;
        else
            chosen_track = replace_pointer;

        chosen_select = {{(TRACKS-1){1'b0}}, 1'b1} << chosen_track;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_reply <= 1'b0;
            stage3_match <= 1'b0;
            stage3_track <= 6'd0;
            stage3_select <= {TRACKS{1'b0}};
            stage3_x <= 7'd0;
            stage3_y <= 7'd0;
            stage3_t <= 15'd0;
            stage3_pol <= 1'b0;
            stage3_flow_x <= 13'd0;
            stage3_flow_y <= 13'd0;
            replace_pointer <= 6'd0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_reply <= stage2_reply;
            stage3_match <= match;
            stage3_track <= chosen_track;
            stage3_select <= stage2_valid ? chosen_select : {TRACKS{1'b0}};
            stage3_x <= stage2_x;
            stage3_y <= stage2_y;
            stage3_t <= stage2_t;
            stage3_pol <= stage2_pol;
            stage3_flow_x <= stage2_flow_x;
            stage3_flow_y <= stage2_flow_y;
            if (stage2_valid && !match && !free_found)
                replace_pointer <= replace_pointer + 6'd1;
        end
    end

    // Stage 4: position write and flow read
    always @(posedge clk or negedge rst_n) begin : track_write
        integer i;
        if (!rst_n) begin
            track_valid <= {TRACKS{1'b0}};
            for (i = 0; i < TRACKS; i = i + 1) begin
                track_x[i] <= 7'd0;
                track_y[i] <= 7'd0;
            end
        end else begin
            for (i = 0; i < TRACKS; i = i + 1) begin
                if (stage3_select[i]) begin
                    track_valid[i] <= 1'b1;
                    track_x[i] <= stage3_x;
                    track_y[i] <= stage3_y;
                end
            end
        end
    end

    reg        stage4_valid;
    reg        stage4_reply;
    reg        stage4_match;
    reg [5:0]  stage4_track;
    reg [6:0]  stage4_x;
    reg [6:0]  stage4_y;
    reg [14:0] stage4_t;
    reg        stage4_pol;
    reg [12:0] stage4_flow_x;
    reg [12:0] stage4_flow_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            stage4_reply <= 1'b0;
            stage4_match <= 1'b0;
            stage4_track <= 6'd0;
            stage4_x <= 7'd0;
            stage4_y <= 7'd0;
            stage4_t <= 15'd0;
            stage4_pol <= 1'b0;
            stage4_flow_x <= 13'd0;
            stage4_flow_y <= 13'd0;
        end else begin
            stage4_valid <= stage3_valid;
            stage4_reply <= stage3_reply;
            stage4_match <= stage3_match;
            stage4_track <= stage3_track;
            stage4_x <= stage3_x;
            stage4_y <= stage3_y;
            stage4_t <= stage3_t;
            stage4_pol <= stage3_pol;
            stage4_flow_x <= stage3_flow_x;
            stage4_flow_y <= stage3_flow_y;
        end
    end

    // Stage 5: SRAM read data straight into a register
    wire [63:0] flow_rdata;
    reg  [25:0] stage5_stored_flow;
    reg         stage5_valid;
    reg         stage5_reply;
    reg         stage5_match;
    reg  [5:0]  stage5_track;
    reg  [6:0]  stage5_x;
    reg  [6:0]  stage5_y;
    reg  [14:0] stage5_t;
    reg         stage5_pol;
    reg  [12:0] stage5_flow_x;
    reg  [12:0] stage5_flow_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_stored_flow <= 26'd0;
            stage5_valid <= 1'b0;
            stage5_reply <= 1'b0;
            stage5_match <= 1'b0;
            stage5_track <= 6'd0;
            stage5_x <= 7'd0;
            stage5_y <= 7'd0;
            stage5_t <= 15'd0;
            stage5_pol <= 1'b0;
            stage5_flow_x <= 13'd0;
            stage5_flow_y <= 13'd0;
        end else begin
            stage5_stored_flow <= flow_rdata[25:0];
            stage5_valid <= stage4_valid;
            stage5_reply <= stage4_reply;
            stage5_match <= stage4_match;
            stage5_track <= stage4_track;
            stage5_x <= stage4_x;
            stage5_y <= stage4_y;
            stage5_t <= stage4_t;
            stage5_pol <= stage4_pol;
            stage5_flow_x <= stage4_flow_x;
            stage5_flow_y <= stage4_flow_y;
        end
    end

    // Stage 6: new flow, with the last write bypassed around the SRAM
    reg         last_valid;
    reg  [5:0]  last_track;
    reg  [25:0] last_flow;
    reg  [25:0] old_flow;
    reg  [13:0] sum_x;
    reg  [13:0] sum_y;
    reg  [12:0] new_flow_x;
    reg  [12:0] new_flow_y;

    always @(*) begin
        if (last_valid && last_track == stage5_track)
            old_flow = last_flow;
        else
            old_flow = stage5_stored_flow;
        sum_x = {old_flow[25], old_flow[25:13]} + {stage5_flow_x[12], stage5_flow_x};
        sum_y = {old_flow[12], old_flow[12:0]} + {stage5_flow_y[12], stage5_flow_y};
        if (stage5_match) begin
            new_flow_x = sum_x[13:1];
            new_flow_y = sum_y[13:1];
        end else begin
            new_flow_x = stage5_flow_x;
            new_flow_y = stage5_flow_y;
        end
    end

    reg        stage6_valid;
    reg [5:0]  stage6_track;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            last_track <= 6'd0;
            last_flow <= 26'd0;
            stage6_valid <= 1'b0;
            stage6_track <= 6'd0;
            out_valid <= 1'b0;
            out_reply_slot <= 1'b0;
            out_record <= 64'd0;
        end else begin
            stage6_valid <= stage5_valid;
            out_valid <= stage5_valid;
            out_reply_slot <= stage5_reply;
            if (stage5_valid) begin
                last_valid <= 1'b1;
                last_track <= stage5_track;
                last_flow <= {new_flow_x, new_flow_y};
                stage6_track <= stage5_track;
                out_record <= {2'b01, stage5_track, stage5_x, stage5_y, stage5_t, stage5_pol, new_flow_x, new_flow_y};
            end
        end
    end

    // Track flow SRAM
    wire        flow_read = stage3_valid & stage3_match;
    wire        flow_write = stage6_valid;
    wire [5:0]  flow_addr = flow_write ? stage6_track : stage3_track;

    evcat_sram_1p_64x64 u_flow_sram (
        .clk   (clk),
        .enable(flow_read | flow_write),
        .write (flow_write),
        .addr  (flow_addr),
        .wdata ({38'd0, last_flow}),
        .wmask ({38'd0, {26{1'b1}}}),
        .rdata (flow_rdata)
    );

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(in_valid && !ready))
                else $error("tracker: corner offered outside an entry slot");
            assert (!(stage0_valid && (in_valid & ready)))
                else $error("tracker: two corners within two cycles");
            assert (!(flow_read && flow_write))
                else $error("tracker: flow read and write in one cycle");
        end
    end

endmodule
