// Return-lane receiver: packet parser on host_clk, request FIFO to the core
//
// The parser writes each request into a 16-entry FIFO of flops as the packet
// arrives and commits the entries only when the packet proves good. A break
// clears the parser at once. The FIFO pointers are cleared through a
// request and acknowledge handshake with the core side, so that neither
// side ever sees the other's pointer jump back to 0. The malformed counters are Gray counters on host_clk, reset by rst_n alone,
// and the core domain turns them back into binary.
module evcat_host_rx (
    input  wire        host_clk,
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [3:0]  rx_data,
    input  wire        rx_frame,
    output wire        req_valid,
    output wire        req_write,
    output wire [15:0] req_addr,
    output wire [31:0] req_wdata,
    input  wire        req_take,
    output wire [7*8-1:0] malformed_count
);

    function automatic [7:0] gray_to_binary;
        input [7:0] gray;
        integer i;
        begin
            gray_to_binary[7] = gray[7];
            for (i = 6; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    wire        host_rst_n;
    wire        core_rst_n;

    // Resets
    evcat_reset_sync u_host_reset (
        .clk       (host_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (host_rst_n)
    );

    evcat_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Host side
    wire [3:0]  nibble;
    wire        frame;
    wire        break_active;
    wire        reset_request;
    wire        reset_ack;
    wire        reset_ack_host;
    wire        entry_write;
    wire [48:0] entry;
    wire        commit;
    wire        rollback;
    wire [2:0]  cause;
    wire        overrun;
    wire [4:0]  write_gray;
    wire [4:0]  read_gray;
    wire [4:0]  read_gray_host;
    wire [3:0]  read_index;
    wire [48:0] read_entry;
    wire [55:0] count_gray;

    evcat_host_rx_line u_line (
        .clk          (host_clk),
        .rst_n        (host_rst_n),
        .rx_data      (rx_data),
        .rx_frame     (rx_frame),
        .nibble       (nibble),
        .frame        (frame),
        .break_active (break_active)
    );

    evcat_host_rx_parser u_parser (
        .clk         (host_clk),
        .rst_n       (host_rst_n),
        .clear       (break_active),
        .nibble      (nibble),
        .frame       (frame),
        .overrun     (overrun),
        .entry_write (entry_write),
        .entry       (entry),
        .commit      (commit),
        .rollback    (rollback),
        .cause       (cause)
    );

    evcat_sync2 #(.WIDTH(5)) u_read_gray_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (read_gray),
        .q     (read_gray_host)
    );

    evcat_sync2 #(.WIDTH(1)) u_reset_ack_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (reset_ack),
        .q     (reset_ack_host)
    );

    evcat_host_rx_fifo u_fifo (
        .clk           (host_clk),
        .rst_n         (host_rst_n),
        .break_active  (break_active),
        .reset_request (reset_request),
        .reset_ack     (reset_ack_host),
        .write         (entry_write),
        .write_entry   (entry),
        .commit        (commit),
        .rollback      (rollback),
        .overrun       (overrun),
        .write_gray    (write_gray),
        .read_gray     (read_gray_host),
        .read_index    (read_index),
        .read_entry    (read_entry)
    );

    evcat_host_rx_count u_count (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .count (rollback),
        .cause (cause),
        .gray  (count_gray)
    );

    // Core side
    wire [4:0]  write_gray_core;
    wire        reset_request_core;
    wire [55:0] count_gray_core;

    evcat_sync2 #(.WIDTH(5)) u_write_gray_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    evcat_sync2 #(.WIDTH(1)) u_reset_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (reset_request),
        .q     (reset_request_core)
    );

    evcat_sync2 #(.WIDTH(56)) u_count_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (count_gray),
        .q     (count_gray_core)
    );

    evcat_host_rx_read u_read (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .reset_request (reset_request_core),
        .reset_ack     (reset_ack),
        .write_gray    (write_gray_core),
        .read_gray     (read_gray),
        .read_index    (read_index),
        .read_entry    (read_entry),
        .req_valid     (req_valid),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .req_take      (req_take)
    );

    // Malformed counts back to binary
    genvar c;
    generate
        for (c = 0; c < 7; c = c + 1) begin : g_count
            reg  [7:0] binary;

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    binary <= 8'd0;
                end else begin
                    binary <= gray_to_binary(count_gray_core[8 * c +: 8]);
                end
            end

            assign malformed_count[8 * c +: 8] = binary;
        end
    endgenerate

endmodule
