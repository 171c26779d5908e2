// Assertions of the scrub-slot proof, outside the harness so that the RTL's own assertions stay out
module evcat_scrub_slots_check #(
    parameter CHECK = 0,
    parameter INVARIANTS = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         lane_reset,
    input  wire [13:0]  age_limit,
    input  wire         event_valid,
    input  wire [5:0]   event_x,
    input  wire [5:0]   event_y,
    input  wire [14:0]  event_t,
    input  wire         event_pol,
    input  wire [14:0]  now_time,
    input  wire         now_time_valid,
    input  wire [255:0] bank_data,
    input  wire [3:0]   bank_data_valid,
    input  wire [3:0]   bank_data_event
);

    wire [3:0] schedule_dry;
    wire [3:0] copy_dry;
    wire [3:0] copy_differs;
    wire [7:0] schedule_held;
    wire [7:0] copy_held;
    wire       copy_admits_alike;

    evcat_scrub_slots_formal u_harness (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_reset     (lane_reset),
        .age_limit      (age_limit),
        .event_valid    (event_valid),
        .event_x        (event_x),
        .event_y        (event_y),
        .event_t        (event_t),
        .event_pol      (event_pol),
        .now_time       (now_time),
        .now_time_valid (now_time_valid),
        .bank_data      (bank_data),
        .bank_data_valid(bank_data_valid),
        .bank_data_event(bank_data_event),
        .schedule_dry   (schedule_dry),
        .copy_dry       (copy_dry),
        .copy_differs   (copy_differs),
        .schedule_held  (schedule_held),
        .copy_held      (copy_held),
        .copy_admits_alike(copy_admits_alike)
    );

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
    end

    // CHECK 0 judges the scheduler, 1 the copy: a free slot in every frame
    always @(*) begin
        if (rst_n && CHECK == 0)
            assert (schedule_dry == 4'd0);
        if (rst_n && CHECK == 1)
            assert (copy_dry == 4'd0);
    end

    // CHECK 2: the copy reads where the scheduler does
    always @(*) begin
        if (rst_n && CHECK == 2)
            assert (copy_differs == 4'd0);
    end

    // Read plan invariants of both designs, which share the engines. A
    // copy that plans reads in every cycle breaks the copy's plan, so that
    // task sets INVARIANTS to 2 and keeps the rest.
    always @(*) begin
        if (rst_n && INVARIANTS != 0) begin
            assert (schedule_held == 8'hFF);
            assert (copy_admits_alike);
        end
        if (rst_n && INVARIANTS == 1)
            assert (copy_held == 8'hFF);
    end

endmodule
