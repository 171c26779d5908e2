// Host output: serializer on tx_clk2x and the forwarded tx_clk
//
// A record leaves as eight bytes, most significant first, one per rising
// tx_clk2x edge, with tx_frame high for the first two. tx_clk is a copy of
// the phase register taken on the falling edge, so it rises half a byte
// after every even byte. A record starts only in a cycle whose byte meets a
// rising tx_clk edge, and records that follow back to back keep that phase.
// The output reset acts only between records, so a record that has started
// always leaves whole.
module evcat_host_tx (
    input  wire        tx_clk2x,
    input  wire        toggle_clk,
    input  wire        rst_n,
    input  wire        toggle_rst_n,
    input  wire        scan_en,
    input  wire        clear,

    input  wire [63:0] hold,
    input  wire        hold_full,
    output reg         take_toggle,

    output reg         tx_clk,
    output reg  [7:0]  tx_data,
    output reg         tx_frame
);

    // Byte phase and forwarded clock
    reg phase;

    always @(posedge tx_clk2x or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    always @(posedge toggle_clk or negedge toggle_rst_n) begin
        if (!toggle_rst_n)
            tx_clk <= 1'b0;
        else
            tx_clk <= phase;
    end

    // Serializer on the gated clock
    reg         active;
    reg  [2:0]  byte_count;
    reg  [55:0] shift;
    wire        sending = active & (byte_count != 3'd0);
    wire        start = hold_full & ~clear & (active ? byte_count == 3'd0 : ~phase);
    wire        serial_enable = active | hold_full | clear;
    wire        serial_clk;

    evcat_clock_gate u_serial_gate (
        .clk        (tx_clk2x),
        .enable     (serial_enable),
        .test_enable(scan_en),
        .gated_clk  (serial_clk)
    );

    always @(posedge serial_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            byte_count <= 3'd0;
            shift <= 56'd0;
            take_toggle <= 1'b0;
            tx_data <= 8'd0;
            tx_frame <= 1'b0;
        end else if (clear && !sending) begin
            active <= 1'b0;
            byte_count <= 3'd0;
            tx_data <= 8'd0;
            tx_frame <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            byte_count <= 3'd1;
            shift <= hold[55:0];
            take_toggle <= ~take_toggle;
            tx_data <= hold[63:56];
            tx_frame <= 1'b1;
        end else if (sending) begin
            byte_count <= byte_count + 3'd1;
            shift <= {shift[47:0], 8'd0};
            tx_data <= shift[55:48];
            tx_frame <= byte_count == 3'd1;
        end else begin
            active <= 1'b0;
            tx_data <= 8'd0;
            tx_frame <= 1'b0;
        end
    end

endmodule
