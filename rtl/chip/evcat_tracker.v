// Corner tracker: 64 tracks, nearest match within TRACK_RADIUS
//
// A corner enters in a cycle with ready high, so entries are always an even
// number of cycles apart, and its record leaves six cycles later. Stage 1
// forms an 8-bit match key per track from the position registers, stage 2
// reduces the keys to four, stage 3 picks the winner or a free or replaced
// track, and stage 4 writes the position. Stage 1 of one corner runs before
// the position write of the corner just ahead, so stage 2 masks that track
// and offers it again at its new position. The flows live in the track SRAM
// and are updated read-modify-write, reads in odd and writes in even cycles
// after entry, with a bypass for the same track in consecutive slots.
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
    function [7:0] match_key;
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
    function [1:0] pick4;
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

    integer i;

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
    reg        s0_valid;
    reg        s0_reply;
    reg [6:0]  s0_x;
    reg [6:0]  s0_y;
    reg [14:0] s0_t;
    reg        s0_pol;
    reg [12:0] s0_flow_x;
    reg [12:0] s0_flow_y;
    reg [6:0]  s0_radius;

    // Four copies of the corner position and radius, one per quarter of the
    // tracks, so that stage 1 does not wait for a 64-way buffer tree.
    reg [4*7-1:0] s0_x_copy;
    reg [4*7-1:0] s0_y_copy;
    reg [4*7-1:0] s0_radius_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_x_copy <= 28'd0;
            s0_y_copy <= 28'd0;
            s0_radius_copy <= 28'd0;
        end else if (in_valid & ready) begin
            s0_x_copy <= {4{in_x}};
            s0_y_copy <= {4{in_y}};
            s0_radius_copy <= {4{radius}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s0_reply <= 1'b0;
            s0_x <= 7'd0;
            s0_y <= 7'd0;
            s0_t <= 15'd0;
            s0_pol <= 1'b0;
            s0_flow_x <= 13'd0;
            s0_flow_y <= 13'd0;
            s0_radius <= 7'd0;
        end else begin
            s0_valid <= in_valid & ready;
            s0_reply <= in_reply_slot & ready;
            if (in_valid & ready) begin
                s0_x <= in_x;
                s0_y <= in_y;
                s0_t <= in_t;
                s0_pol <= in_pol;
                s0_flow_x <= in_flow_x;
                s0_flow_y <= in_flow_y;
                s0_radius <= radius;
            end
        end
    end

    // Stage 1: a key per track
    reg [8*TRACKS-1:0] s1_keys;
    reg        s1_valid;
    reg        s1_reply;
    reg [6:0]  s1_x;
    reg [6:0]  s1_y;
    reg [14:0] s1_t;
    reg        s1_pol;
    reg [12:0] s1_flow_x;
    reg [12:0] s1_flow_y;
    reg [6:0]  s1_radius;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_keys <= {TRACKS{NO_MATCH}};
            s1_valid <= 1'b0;
            s1_reply <= 1'b0;
            s1_x <= 7'd0;
            s1_y <= 7'd0;
            s1_t <= 15'd0;
            s1_pol <= 1'b0;
            s1_flow_x <= 13'd0;
            s1_flow_y <= 13'd0;
            s1_radius <= 7'd0;
        end else begin
            for (i = 0; i < TRACKS; i = i + 1)
                s1_keys[8*i +: 8] <= match_key(track_x[i], track_y[i], s0_x_copy[7*(i/16) +: 7],
                                               s0_y_copy[7*(i/16) +: 7], s0_radius_copy[7*(i/16) +: 7],
                                               track_valid[i]);
            s1_valid <= s0_valid;
            s1_reply <= s0_reply;
            s1_x <= s0_x;
            s1_y <= s0_y;
            s1_t <= s0_t;
            s1_pol <= s0_pol;
            s1_flow_x <= s0_flow_x;
            s1_flow_y <= s0_flow_y;
            s1_radius <= s0_radius;
        end
    end

    // Stage 3 registers, declared here for the mask in stage 2
    reg              s3_valid;
    reg              s3_reply;
    reg              s3_match;
    reg [5:0]        s3_track;
    reg [TRACKS-1:0] s3_select;      // one-hot, empty without a corner
    reg [6:0]        s3_x;
    reg [6:0]        s3_y;
    reg [14:0]       s3_t;
    reg              s3_pol;
    reg [12:0]       s3_flow_x;
    reg [12:0]       s3_flow_y;

    // Stage 2: mask the track taken by the corner ahead, reduce 64 keys to 4
    reg [8*TRACKS-1:0] masked_keys;
    reg [8*16-1:0]     group_keys;
    reg [2*16-1:0]     group_index;
    reg [8*4-1:0]      quarter_keys;
    reg [6*4-1:0]      quarter_index;
    reg [1:0]          pick;
    reg [1:0]          sub_pick;

    always @(*) begin
        masked_keys = s1_keys;
        for (i = 0; i < TRACKS; i = i + 1) begin
            if (s3_select[i])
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

    reg [8*4-1:0] s2_keys;
    reg [6*4-1:0] s2_index;
    reg [7:0]     s2_moved_key;
    reg [5:0]     s2_moved_track;
    reg           s2_valid;
    reg           s2_reply;
    reg [6:0]     s2_x;
    reg [6:0]     s2_y;
    reg [14:0]    s2_t;
    reg           s2_pol;
    reg [12:0]    s2_flow_x;
    reg [12:0]    s2_flow_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_keys <= {4{NO_MATCH}};
            s2_index <= 24'd0;
            s2_moved_key <= NO_MATCH;
            s2_moved_track <= 6'd0;
            s2_valid <= 1'b0;
            s2_reply <= 1'b0;
            s2_x <= 7'd0;
            s2_y <= 7'd0;
            s2_t <= 15'd0;
            s2_pol <= 1'b0;
            s2_flow_x <= 13'd0;
            s2_flow_y <= 13'd0;
        end else begin
            s2_keys <= quarter_keys;
            s2_index <= quarter_index;
            s2_moved_key <= match_key(s3_x, s3_y, s1_x, s1_y, s1_radius, s3_valid);
            s2_moved_track <= s3_track;
            s2_valid <= s1_valid;
            s2_reply <= s1_reply;
            s2_x <= s1_x;
            s2_y <= s1_y;
            s2_t <= s1_t;
            s2_pol <= s1_pol;
            s2_flow_x <= s1_flow_x;
            s2_flow_y <= s1_flow_y;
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

    always @(*) begin
        final_pick = pick4(s2_keys);
        tree_key = s2_keys[8*final_pick +: 8];
        tree_index = s2_index[6*final_pick +: 6];
        moved_wins = (s2_moved_key < tree_key) || (s2_moved_key == tree_key && s2_moved_track < tree_index);
        match = moved_wins ? ~s2_moved_key[7] : ~tree_key[7];
        match_track = moved_wins ? s2_moved_track : tree_index;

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
            s3_valid <= 1'b0;
            s3_reply <= 1'b0;
            s3_match <= 1'b0;
            s3_track <= 6'd0;
            s3_select <= {TRACKS{1'b0}};
            s3_x <= 7'd0;
            s3_y <= 7'd0;
            s3_t <= 15'd0;
            s3_pol <= 1'b0;
            s3_flow_x <= 13'd0;
            s3_flow_y <= 13'd0;
            replace_pointer <= 6'd0;
        end else begin
            s3_valid <= s2_valid;
            s3_reply <= s2_reply;
            s3_match <= match;
            s3_track <= chosen_track;
            s3_select <= s2_valid ? chosen_select : {TRACKS{1'b0}};
            s3_x <= s2_x;
            s3_y <= s2_y;
            s3_t <= s2_t;
            s3_pol <= s2_pol;
            s3_flow_x <= s2_flow_x;
            s3_flow_y <= s2_flow_y;
            if (s2_valid && !match && !free_found)
                replace_pointer <= replace_pointer + 6'd1;
        end
    end

    // Stage 4: position write and flow read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_valid <= {TRACKS{1'b0}};
            for (i = 0; i < TRACKS; i = i + 1) begin
                track_x[i] <= 7'd0;
                track_y[i] <= 7'd0;
            end
        end else begin
            for (i = 0; i < TRACKS; i = i + 1) begin
                if (s3_select[i]) begin
                    track_valid[i] <= 1'b1;
                    track_x[i] <= s3_x;
                    track_y[i] <= s3_y;
                end
            end
        end
    end

    reg        s4_valid;
    reg        s4_reply;
    reg        s4_match;
    reg [5:0]  s4_track;
    reg [6:0]  s4_x;
    reg [6:0]  s4_y;
    reg [14:0] s4_t;
    reg        s4_pol;
    reg [12:0] s4_flow_x;
    reg [12:0] s4_flow_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_reply <= 1'b0;
            s4_match <= 1'b0;
            s4_track <= 6'd0;
            s4_x <= 7'd0;
            s4_y <= 7'd0;
            s4_t <= 15'd0;
            s4_pol <= 1'b0;
            s4_flow_x <= 13'd0;
            s4_flow_y <= 13'd0;
        end else begin
            s4_valid <= s3_valid;
            s4_reply <= s3_reply;
            s4_match <= s3_match;
            s4_track <= s3_track;
            s4_x <= s3_x;
            s4_y <= s3_y;
            s4_t <= s3_t;
            s4_pol <= s3_pol;
            s4_flow_x <= s3_flow_x;
            s4_flow_y <= s3_flow_y;
        end
    end

    // Stage 5: SRAM read data straight into a register
    wire [63:0] flow_rdata;
    reg  [25:0] s5_stored_flow;
    reg         s5_valid;
    reg         s5_reply;
    reg         s5_match;
    reg  [5:0]  s5_track;
    reg  [6:0]  s5_x;
    reg  [6:0]  s5_y;
    reg  [14:0] s5_t;
    reg         s5_pol;
    reg  [12:0] s5_flow_x;
    reg  [12:0] s5_flow_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_stored_flow <= 26'd0;
            s5_valid <= 1'b0;
            s5_reply <= 1'b0;
            s5_match <= 1'b0;
            s5_track <= 6'd0;
            s5_x <= 7'd0;
            s5_y <= 7'd0;
            s5_t <= 15'd0;
            s5_pol <= 1'b0;
            s5_flow_x <= 13'd0;
            s5_flow_y <= 13'd0;
        end else begin
            s5_stored_flow <= flow_rdata[25:0];
            s5_valid <= s4_valid;
            s5_reply <= s4_reply;
            s5_match <= s4_match;
            s5_track <= s4_track;
            s5_x <= s4_x;
            s5_y <= s4_y;
            s5_t <= s4_t;
            s5_pol <= s4_pol;
            s5_flow_x <= s4_flow_x;
            s5_flow_y <= s4_flow_y;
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
        if (last_valid && last_track == s5_track)
            old_flow = last_flow;
        else
            old_flow = s5_stored_flow;
        sum_x = {old_flow[25], old_flow[25:13]} + {s5_flow_x[12], s5_flow_x};
        sum_y = {old_flow[12], old_flow[12:0]} + {s5_flow_y[12], s5_flow_y};
        if (s5_match) begin
            new_flow_x = sum_x[13:1];
            new_flow_y = sum_y[13:1];
        end else begin
            new_flow_x = s5_flow_x;
            new_flow_y = s5_flow_y;
        end
    end

    reg        s6_valid;
    reg [5:0]  s6_track;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            last_track <= 6'd0;
            last_flow <= 26'd0;
            s6_valid <= 1'b0;
            s6_track <= 6'd0;
            out_valid <= 1'b0;
            out_reply_slot <= 1'b0;
            out_record <= 64'd0;
        end else begin
            s6_valid <= s5_valid;
            out_valid <= s5_valid;
            out_reply_slot <= s5_reply;
            if (s5_valid) begin
                last_valid <= 1'b1;
                last_track <= s5_track;
                last_flow <= {new_flow_x, new_flow_y};
                s6_track <= s5_track;
                out_record <= {2'b01, s5_track, s5_x, s5_y, s5_t, s5_pol, new_flow_x, new_flow_y};
            end
        end
    end

    // Track flow SRAM
    wire        flow_read = s3_valid & s3_match;
    wire        flow_write = s6_valid;
    wire [5:0]  flow_addr = flow_write ? s6_track : s3_track;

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
            assert (!(s0_valid && (in_valid & ready)))
                else $error("tracker: two corners within two cycles");
            assert (!(flow_read && flow_write))
                else $error("tracker: flow read and write in one cycle");
        end
    end

endmodule
