// Lane counters behind the count synchronizer, against a copy whose second stage has no reset
module evcat_count_sync_formal #(
    parameter RESET_EDGES = 1
) (
    input  wire       clock_toggle,
    input  wire       rst_n,
    input  wire [3:0] drop_gray,
    input  wire [3:0] gap_gray
);

    reg       clk;
    reg       started = 1'b0;
    reg       rst_n_before = 1'b0;
    reg [1:0] reset_edges = 2'd0;

    // Clock
    // The solver chooses every step whether the clock toggles, so rst_n can
    // change between any two edges.
    always @($global_clock) begin
        started <= 1'b1;
        if (clock_toggle)
            clk <= !clk;
    end

    // rst_n starts asserted, and every assertion must see RESET_EDGES
    // rising clock edges before it ends. The interface asks for 400 ns with
    // every clock running, which is over 60 core edges.
    always @($global_clock) begin
        rst_n_before <= rst_n;
        if (rst_n)
            reset_edges <= 2'd0;
        else if (clock_toggle && !clk && reset_edges != 2'd3)
            reset_edges <= reset_edges + 2'd1;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (!rst_n_before && rst_n)
            assume (reset_edges >= RESET_EDGES);
    end

    // Counters as the lane has them
    wire [3:0]  drop_core;
    wire [3:0]  gap_core;
    wire [31:0] dropped_words;
    wire [31:0] gap_words;

    evcat_sync2 #(.WIDTH(8)) u_count_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({drop_gray, gap_gray}),
        .q     ({drop_core, gap_core})
    );

    evcat_lane_count u_dropped (
        .clk   (clk),
        .rst_n (rst_n),
        .gray  (drop_core),
        .count (dropped_words)
    );

    evcat_lane_count u_gaps (
        .clk   (clk),
        .rst_n (rst_n),
        .gray  (gap_core),
        .count (gap_words)
    );

    // The same counters behind the mutant synchronizer
    wire [3:0]  drop_mutant;
    wire [3:0]  gap_mutant;
    wire [31:0] dropped_words_mutant;
    wire [31:0] gap_words_mutant;

    evcat_sync2_mutant #(.WIDTH(8)) u_count_sync_mutant (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({drop_gray, gap_gray}),
        .q     ({drop_mutant, gap_mutant})
    );

    evcat_lane_count u_dropped_mutant (
        .clk   (clk),
        .rst_n (rst_n),
        .gray  (drop_mutant),
        .count (dropped_words_mutant)
    );

    evcat_lane_count u_gaps_mutant (
        .clk   (clk),
        .rst_n (rst_n),
        .gray  (gap_mutant),
        .count (gap_words_mutant)
    );

    // Both register values agree at every step
    always @(*) begin
        assert (dropped_words == dropped_words_mutant);
        assert (gap_words == gap_words_mutant);
    end

    // The counts can move after a second reset, so the assumptions leave
    // the case that matters open.
    reg second_reset = 1'b0;

    always @($global_clock) begin
        if (started && !rst_n)
            second_reset <= 1'b1;
    end

    always @(*) begin
        cover (second_reset && rst_n && dropped_words == 32'd3 && gap_words == 32'd2);
    end

endmodule
