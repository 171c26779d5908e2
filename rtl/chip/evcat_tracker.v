// Corner tracker: 64 tracks, nearest match within TRACK_RADIUS
//
// A corner enters in a cycle with ready high, one every other cycle, and
// its record leaves seven cycles later. 32 key units key the first half of
// the tracks in one cycle and the second half in the next, and each half's
// keys are reduced in the cycle after they are formed. The choice then takes
// the best of both halves and of the tracks that the two corners ahead have
// just written, whose writes the keys could not see, and the next cycle
// writes the position. The flows are updated read-modify-write in the track
// SRAM, with a bypass for the same track in consecutive slots.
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
    localparam UNITS = 32;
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

    // Exactly one bit set
    function automatic single;
        input [3:0] bits;
        single = bits == 4'b0001 || bits == 4'b0010 || bits == 4'b0100 || bits == 4'b1000;
    endfunction

    // Best and second of four keys, the lower position first on a tie
    // Bit 4m+n of ahead is set when key n comes before key m.
    function automatic [3:0] best_two;
        input [31:0] keys;
        reg [15:0] ahead;
        integer m;
        integer n;
        begin
            ahead = 16'd0;
            for (m = 1; m < 4; m = m + 1) begin
                for (n = 0; n < m; n = n + 1) begin
                    ahead[4*m + n] = keys[8*n +: 8] <= keys[8*m +: 8];
                    ahead[4*n + m] = ~ahead[4*m + n];
                end
            end
            best_two = 4'd0;
            for (m = 0; m < 4; m = m + 1) begin
                if (ahead[4*m +: 4] == 4'd0)
                    best_two[3:2] = m[1:0];
                if (single(ahead[4*m +: 4]))
                    best_two[1:0] = m[1:0];
            end
        end
    endfunction

    // Best and second of four groups in position order, each given by its
    // best and second key: {best group, group of the second, second is that
    // group's own second}
    // Bit 4g+h of ahead is set when best h comes before best g, and of
    // ahead_of_second when best h comes before second g.
    function automatic [4:0] merge_best_two;
        input [31:0] best_keys;
        input [31:0] second_keys;
        reg [15:0] ahead;
        reg [15:0] ahead_of_second;
        reg [1:0]  winner;
        integer g;
        integer h;
        begin
            ahead = 16'd0;
            ahead_of_second = 16'd0;
            for (g = 0; g < 4; g = g + 1) begin
                for (h = 0; h < 4; h = h + 1) begin
                    if (h < g) begin
                        ahead[4*g + h] = best_keys[8*h +: 8] <= best_keys[8*g +: 8];
                        ahead[4*h + g] = ~ahead[4*g + h];
                        ahead_of_second[4*g + h] = best_keys[8*h +: 8] <= second_keys[8*g +: 8];
                    end else if (h > g) begin
                        ahead_of_second[4*g + h] = best_keys[8*h +: 8] < second_keys[8*g +: 8];
                    end
                end
            end

            winner = 2'd0;
            for (g = 0; g < 4; g = g + 1) begin
                if (ahead[4*g +: 4] == 4'd0)
                    winner = g[1:0];
            end

            merge_best_two = {winner, winner, 1'b1};
            for (g = 0; g < 4; g = g + 1) begin
                if (single(ahead[4*g +: 4]) && ahead_of_second[4*winner + g])
                    merge_best_two = {winner, g[1:0], 1'b0};
            end
        end
    endfunction

    // Earliest of five candidates by key, then track
    function automatic [2:0] pick5;
        input [5*14-1:0] candidates;
        reg [24:0] ahead;
        integer m;
        integer n;
        begin
            ahead = 25'd0;
            for (m = 1; m < 5; m = m + 1) begin
                for (n = 0; n < m; n = n + 1) begin
                    ahead[5*m + n] = candidates[14*n +: 14] <= candidates[14*m +: 14];
                    ahead[5*n + m] = ~ahead[5*m + n];
                end
            end
            pick5 = 3'd0;
            for (m = 0; m < 5; m = m + 1) begin
                if (ahead[5*m +: 5] == 5'd0)
                    pick5 = m[2:0];
            end
        end
    endfunction

    // Entry slot
    reg phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    assign ready = ~phase;

    // Entry: the corner stays here through both cycles of its search
    reg        entry_valid;
    reg        entry_reply;
    reg [6:0]  entry_x;
    reg [6:0]  entry_y;
    reg [14:0] entry_t;
    reg        entry_pol;
    reg [12:0] entry_flow_x;
    reg [12:0] entry_flow_y;
    reg [6:0]  entry_radius;

    // Two copies of the corner position and radius, one per 16 key units
    reg [2*7-1:0] entry_x_copy;
    reg [2*7-1:0] entry_y_copy;
    reg [2*7-1:0] entry_radius_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_x_copy <= 14'd0;
            entry_y_copy <= 14'd0;
            entry_radius_copy <= 14'd0;
        end else if (in_valid & ready) begin
            entry_x_copy <= {2{in_x}};
            entry_y_copy <= {2{in_y}};
            entry_radius_copy <= {2{radius}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_reply <= 1'b0;
            entry_x <= 7'd0;
            entry_y <= 7'd0;
            entry_t <= 15'd0;
            entry_pol <= 1'b0;
            entry_flow_x <= 13'd0;
            entry_flow_y <= 13'd0;
            entry_radius <= 7'd0;
        end else begin
            entry_valid <= in_valid & ready;
            entry_reply <= in_reply_slot & ready;
            if (in_valid & ready) begin
                entry_x <= in_x;
                entry_y <= in_y;
                entry_t <= in_t;
                entry_pol <= in_pol;
                entry_flow_x <= in_flow_x;
                entry_flow_y <= in_flow_y;
                entry_radius <= radius;
            end
        end
    end

    // Track state
    // The two tracks of a key unit swap registers every cycle, so the unit
    // reads its track from a register of its own with no select on the key
    // path. unit_x holds track j in the first half's cycle (phase high) and
    // track j + 32 in the second's, and a position write goes to the
    // register that holds its track after the swap.
    reg [TRACKS-1:0] track_valid;
    reg [6:0]        unit_x [0:UNITS-1];
    reg [6:0]        unit_y [0:UNITS-1];
    reg [6:0]        pair_x [0:UNITS-1];
    reg [6:0]        pair_y [0:UNITS-1];
    reg [5:0]        replace_pointer;

    // Update stage, declared here for the position write
    reg              update_valid;
    reg              update_reply;
    reg              update_match;
    reg [5:0]        update_track;
    reg [TRACKS-1:0] update_select;      // one-hot, empty without a corner
    reg [6:0]        update_x;
    reg [6:0]        update_y;
    reg [14:0]       update_t;
    reg              update_pol;
    reg [12:0]       update_flow_x;
    reg [12:0]       update_flow_y;

    always @(posedge clk or negedge rst_n) begin : track_positions
        integer j;
        if (!rst_n) begin
            track_valid <= {TRACKS{1'b0}};
            for (j = 0; j < UNITS; j = j + 1) begin
                unit_x[j] <= 7'd0;
                unit_y[j] <= 7'd0;
                pair_x[j] <= 7'd0;
                pair_y[j] <= 7'd0;
            end
        end else begin
            track_valid <= track_valid | update_select;
            for (j = 0; j < UNITS; j = j + 1) begin
                if (phase ? update_select[UNITS + j] : update_select[j]) begin
                    unit_x[j] <= update_x;
                    unit_y[j] <= update_y;
                end else begin
                    unit_x[j] <= pair_x[j];
                    unit_y[j] <= pair_y[j];
                end
                if (phase ? update_select[j] : update_select[UNITS + j]) begin
                    pair_x[j] <= update_x;
                    pair_y[j] <= update_y;
                end else begin
                    pair_x[j] <= unit_x[j];
                    pair_y[j] <= unit_y[j];
                end
            end
        end
    end

    // Key units: the first half with phase high, the second with phase low
    reg [8*UNITS-1:0] unit_keys;

    always @(posedge clk or negedge rst_n) begin : key_units
        integer j;
        if (!rst_n) begin
            unit_keys <= {UNITS{NO_MATCH}};
        end else begin
            for (j = 0; j < UNITS; j = j + 1)
                unit_keys[8*j +: 8] <= match_key(unit_x[j], unit_y[j], entry_x_copy[7*(j/16) +: 7],
                                                 entry_y_copy[7*(j/16) +: 7], entry_radius_copy[7*(j/16) +: 7],
                                                 phase ? track_valid[j] : track_valid[UNITS + j]);
        end
    end

    // Key reduction: 32 keys of one half to the best and second of each quarter
    // The mask drops the tracks whose position write came after the keys
    // were formed: for the first half the corner two ahead, for the second
    // the corner just ahead. The corner just ahead is chosen only as the first
    // half is reduced, so its track is taken out of that half a cycle later,
    // where a quarter's second stands in for its best.
    reg [UNITS-1:0]   reduce_mask;
    reg [8*UNITS-1:0] masked_keys;
    reg [8*8-1:0]     group_best_key;
    reg [2*8-1:0]     group_best_index;
    reg [8*8-1:0]     group_second_key;
    reg [2*8-1:0]     group_second_index;
    reg [3:0]         group_order;
    reg [4:0]         quarter_order;
    reg [8*2-1:0]     quarter_best_key_next;
    reg [4*2-1:0]     quarter_best_index_next;
    reg [8*2-1:0]     quarter_second_key_next;
    reg [4*2-1:0]     quarter_second_index_next;

    always @(*) begin : key_reduction
        integer j;
        integer g;
        integer q;
        for (j = 0; j < UNITS; j = j + 1)
            masked_keys[8*j +: 8] = reduce_mask[j] ? NO_MATCH : unit_keys[8*j +: 8];

        for (g = 0; g < 8; g = g + 1) begin
            group_order = best_two(masked_keys[32*g +: 32]);
            group_best_index[2*g +: 2] = group_order[3:2];
            group_best_key[8*g +: 8] = masked_keys[32*g + 8*group_order[3:2] +: 8];
            group_second_index[2*g +: 2] = group_order[1:0];
            group_second_key[8*g +: 8] = masked_keys[32*g + 8*group_order[1:0] +: 8];
        end

        for (q = 0; q < 2; q = q + 1) begin
            quarter_order = merge_best_two(group_best_key[32*q +: 32], group_second_key[32*q +: 32]);
            quarter_best_key_next[8*q +: 8] = group_best_key[32*q + 8*quarter_order[4:3] +: 8];
            quarter_best_index_next[4*q +: 4] = {quarter_order[4:3], group_best_index[8*q + 2*quarter_order[4:3] +: 2]};
            if (quarter_order[0]) begin
                quarter_second_key_next[8*q +: 8] = group_second_key[32*q + 8*quarter_order[2:1] +: 8];
                quarter_second_index_next[4*q +: 4] = {quarter_order[2:1],
                                                       group_second_index[8*q + 2*quarter_order[2:1] +: 2]};
            end else begin
                quarter_second_key_next[8*q +: 8] = group_best_key[32*q + 8*quarter_order[2:1] +: 8];
                quarter_second_index_next[4*q +: 4] = {quarter_order[2:1],
                                                       group_best_index[8*q + 2*quarter_order[2:1] +: 2]};
            end
        end
    end

    reg [8*2-1:0] quarter_best_key;
    reg [4*2-1:0] quarter_best_index;
    reg [8*2-1:0] quarter_second_key;
    reg [4*2-1:0] quarter_second_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quarter_best_key <= {2{NO_MATCH}};
            quarter_best_index <= 8'd0;
            quarter_second_key <= {2{NO_MATCH}};
            quarter_second_index <= 8'd0;
        end else begin
            quarter_best_key <= quarter_best_key_next;
            quarter_best_index <= quarter_best_index_next;
            quarter_second_key <= quarter_second_key_next;
            quarter_second_index <= quarter_second_index_next;
        end
    end

    // Second search cycle
    reg half_valid;
    reg half_reply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
            half_reply <= 1'b0;
        end else begin
            half_valid <= entry_valid;
            half_reply <= entry_reply;
        end
    end

    // Search stage: the first half's best, and the tracks of the corners
    // ahead offered again at their new positions
    reg        search_valid;
    reg        search_reply;
    reg [6:0]  search_x;
    reg [6:0]  search_y;
    reg [14:0] search_t;
    reg        search_pol;
    reg [12:0] search_flow_x;
    reg [12:0] search_flow_y;
    reg [6:0]  search_radius;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_valid <= 1'b0;
            search_reply <= 1'b0;
            search_x <= 7'd0;
            search_y <= 7'd0;
            search_t <= 15'd0;
            search_pol <= 1'b0;
            search_flow_x <= 13'd0;
            search_flow_y <= 13'd0;
            search_radius <= 7'd0;
        end else begin
            search_valid <= half_valid;
            search_reply <= half_reply;
            search_x <= entry_x;
            search_y <= entry_y;
            search_t <= entry_t;
            search_pol <= entry_pol;
            search_flow_x <= entry_flow_x;
            search_flow_y <= entry_flow_y;
            search_radius <= entry_radius;
        end
    end

    reg [1:0]  taken_best;
    reg [15:0] first_key;
    reg [9:0]  first_index;

    always @(*) begin : first_half
        integer q;
        for (q = 0; q < 2; q = q + 1) begin
            taken_best[q] = update_valid && update_track[5:4] == q[1:0]
                            && update_track[3:0] == quarter_best_index[4*q +: 4];
            first_key[8*q +: 8] = taken_best[q] ? quarter_second_key[8*q +: 8] : quarter_best_key[8*q +: 8];
            first_index[5*q +: 5] = {q[0], taken_best[q] ? quarter_second_index[4*q +: 4]
                                                          : quarter_best_index[4*q +: 4]};
        end
    end

    // Result stage, declared here for the older offer
    reg         result_valid;
    reg         result_reply;
    reg         result_match;
    reg  [5:0]  result_track;
    reg  [6:0]  result_x;
    reg  [6:0]  result_y;
    reg  [14:0] result_t;
    reg         result_pol;
    reg  [12:0] result_flow_x;
    reg  [12:0] result_flow_y;

    reg [7:0] first_best_key;
    reg [5:0] first_best_track;
    reg [7:0] recent_key;
    reg [5:0] recent_track;
    reg [7:0] older_key;
    reg [5:0] older_track;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_best_key <= NO_MATCH;
            first_best_track <= 6'd0;
            recent_key <= NO_MATCH;
            recent_track <= 6'd0;
            older_key <= NO_MATCH;
            older_track <= 6'd0;
        end else begin
            if (first_key[7:0] <= first_key[15:8]) begin
                first_best_key <= first_key[7:0];
                first_best_track <= {1'b0, first_index[4:0]};
            end else begin
                first_best_key <= first_key[15:8];
                first_best_track <= {1'b0, first_index[9:5]};
            end

            // Corner one slot ahead, in the update stage
            recent_key <= match_key(update_x, update_y, search_x, search_y, search_radius, update_valid);
            recent_track <= update_track;

            // Corner two slots ahead, unless the corner one ahead took the same track
            older_key <= match_key(result_x, result_y, search_x, search_y, search_radius,
                                 result_valid && !(update_valid && update_track == result_track));
            older_track <= result_track;
        end
    end

    // Choice stage: winner, or the lowest free track, or the replacement pointer
    reg        choice_valid;
    reg        choice_reply;
    reg [6:0]  choice_x;
    reg [6:0]  choice_y;
    reg [14:0] choice_t;
    reg        choice_pol;
    reg [12:0] choice_flow_x;
    reg [12:0] choice_flow_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice_valid <= 1'b0;
            choice_reply <= 1'b0;
            choice_x <= 7'd0;
            choice_y <= 7'd0;
            choice_t <= 15'd0;
            choice_pol <= 1'b0;
            choice_flow_x <= 13'd0;
            choice_flow_y <= 13'd0;
        end else begin
            choice_valid <= search_valid;
            choice_reply <= search_reply;
            choice_x <= search_x;
            choice_y <= search_y;
            choice_t <= search_t;
            choice_pol <= search_pol;
            choice_flow_x <= search_flow_x;
            choice_flow_y <= search_flow_y;
        end
    end

    reg [5*14-1:0]   candidates;
    reg [2:0]        winner;
    reg [13:0]       winner_entry;
    reg              match;
    reg              free_found;
    reg [5:0]        free_track;
    reg [5:0]        chosen_track;
    reg [TRACKS-1:0] chosen_select;

    always @(*) begin : track_choice
        integer i;
        candidates = {older_key, older_track,
                      recent_key, recent_track,
                      quarter_best_key[15:8], 2'b11, quarter_best_index[7:4],
                      quarter_best_key[7:0], 2'b10, quarter_best_index[3:0],
                      first_best_key, first_best_track};
        winner = pick5(candidates);
        winner_entry = candidates[14*winner +: 14];
        match = ~winner_entry[13];

        free_found = 1'b0;
        free_track = 6'd0;
        for (i = TRACKS - 1; i >= 0; i = i - 1) begin
            if (!track_valid[i]) begin
                free_found = 1'b1;
                free_track = i[5:0];
            end
        end

        if (match)
            chosen_track = winner_entry[5:0];
        else if (free_found)
            chosen_track = free_track;
        else
            chosen_track = replace_pointer;

        chosen_select = choice_valid ? {{(TRACKS-1){1'b0}}, 1'b1} << chosen_track : {TRACKS{1'b0}};
    end

    // The mask for the next cycle's reduction
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reduce_mask <= {UNITS{1'b0}};
        else if (phase)
            reduce_mask <= update_select[UNITS-1:0];
        else
            reduce_mask <= chosen_select[TRACKS-1:UNITS];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_reply <= 1'b0;
            update_match <= 1'b0;
            update_track <= 6'd0;
            update_select <= {TRACKS{1'b0}};
            update_x <= 7'd0;
            update_y <= 7'd0;
            update_t <= 15'd0;
            update_pol <= 1'b0;
            update_flow_x <= 13'd0;
            update_flow_y <= 13'd0;
            replace_pointer <= 6'd0;
        end else begin
            update_valid <= choice_valid;
            update_reply <= choice_reply;
            update_match <= match;
            update_track <= chosen_track;
            update_select <= chosen_select;
            update_x <= choice_x;
            update_y <= choice_y;
            update_t <= choice_t;
            update_pol <= choice_pol;
            update_flow_x <= choice_flow_x;
            update_flow_y <= choice_flow_y;
            if (choice_valid && !match && !free_found)
                replace_pointer <= replace_pointer + 6'd1;
        end
    end

    // Access stage: flow read
    reg        access_valid;
    reg        access_reply;
    reg        access_match;
    reg [5:0]  access_track;
    reg [6:0]  access_x;
    reg [6:0]  access_y;
    reg [14:0] access_t;
    reg        access_pol;
    reg [12:0] access_flow_x;
    reg [12:0] access_flow_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_reply <= 1'b0;
            access_match <= 1'b0;
            access_track <= 6'd0;
            access_x <= 7'd0;
            access_y <= 7'd0;
            access_t <= 15'd0;
            access_pol <= 1'b0;
            access_flow_x <= 13'd0;
            access_flow_y <= 13'd0;
        end else begin
            access_valid <= update_valid;
            access_reply <= update_reply;
            access_match <= update_match;
            access_track <= update_track;
            access_x <= update_x;
            access_y <= update_y;
            access_t <= update_t;
            access_pol <= update_pol;
            access_flow_x <= update_flow_x;
            access_flow_y <= update_flow_y;
        end
    end

    // Result stage: SRAM read data straight into a register
    wire [63:0] flow_rdata;
    reg  [25:0] result_stored_flow;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_stored_flow <= 26'd0;
            result_valid <= 1'b0;
            result_reply <= 1'b0;
            result_match <= 1'b0;
            result_track <= 6'd0;
            result_x <= 7'd0;
            result_y <= 7'd0;
            result_t <= 15'd0;
            result_pol <= 1'b0;
            result_flow_x <= 13'd0;
            result_flow_y <= 13'd0;
        end else begin
            result_stored_flow <= flow_rdata[25:0];
            result_valid <= access_valid;
            result_reply <= access_reply;
            result_match <= access_match;
            result_track <= access_track;
            result_x <= access_x;
            result_y <= access_y;
            result_t <= access_t;
            result_pol <= access_pol;
            result_flow_x <= access_flow_x;
            result_flow_y <= access_flow_y;
        end
    end

    // New flow, with the last write bypassed around the SRAM
    reg         last_valid;
    reg  [5:0]  last_track;
    reg  [25:0] last_flow;
    reg  [25:0] old_flow;
    reg  [13:0] sum_x;
    reg  [13:0] sum_y;
    reg  [12:0] new_flow_x;
    reg  [12:0] new_flow_y;

    always @(*) begin
        if (last_valid && last_track == result_track)
            old_flow = last_flow;
        else
            old_flow = result_stored_flow;
        sum_x = {old_flow[25], old_flow[25:13]} + {result_flow_x[12], result_flow_x};
        sum_y = {old_flow[12], old_flow[12:0]} + {result_flow_y[12], result_flow_y};
        if (result_match) begin
            new_flow_x = sum_x[13:1];
            new_flow_y = sum_y[13:1];
        end else begin
            new_flow_x = result_flow_x;
            new_flow_y = result_flow_y;
        end
    end

    reg write_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            last_track <= 6'd0;
            last_flow <= 26'd0;
            write_valid <= 1'b0;
            out_valid <= 1'b0;
            out_reply_slot <= 1'b0;
            out_record <= 64'd0;
        end else begin
            write_valid <= result_valid;
            out_valid <= result_valid;
            out_reply_slot <= result_reply;
            if (result_valid) begin
                last_valid <= 1'b1;
                last_track <= result_track;
                last_flow <= {new_flow_x, new_flow_y};
                out_record <= {2'b01, result_track, result_x, result_y, result_t, result_pol, new_flow_x, new_flow_y};
            end
        end
    end

    // Track flow SRAM
    wire        flow_read = update_valid & update_match;
    wire        flow_write = write_valid;
    wire [5:0]  flow_addr = flow_write ? last_track : update_track;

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
            assert (!(entry_valid && (in_valid & ready)))
                else $error("tracker: two corners within two cycles");
            assert (!(flow_read && flow_write))
                else $error("tracker: flow read and write in one cycle");
        end
    end

endmodule
