// Configuration packet parser, one nibble per host_clk cycle
//
// The fields are taken as they arrive, and every register write word or
// read becomes a FIFO entry as soon as it is complete. When the frame ends
// the packet is judged in the order of the malformed causes, and the FIFO
// either commits its entries or rolls them back. The check word is run
// through the CRC with the rest, so a good packet leaves a remainder of 0.
module evcat_host_rx_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [3:0]  nibble,
    input  wire        frame,
    input  wire        overrun,
    output reg         entry_write,
    output reg  [48:0] entry,
    output reg         commit,
    output reg         rollback,
    output reg  [2:0]  cause
);

    localparam [7:0] HEADER = 8'hA5;
    localparam [7:0] TYPE_WRITE = 8'h01;
    localparam [7:0] TYPE_READ = 8'h02;

    localparam [2:0] CAUSE_HEADER = 3'd0;
    localparam [2:0] CAUSE_TYPE = 3'd1;
    localparam [2:0] CAUSE_LENGTH = 3'd2;
    localparam [2:0] CAUSE_FRAME = 3'd3;
    localparam [2:0] CAUSE_CHECK = 3'd4;
    localparam [2:0] CAUSE_SEQUENCE = 3'd5;
    localparam [2:0] CAUSE_OVERRUN = 3'd6;

    function automatic [15:0] crc_step;
        input [15:0] crc;
        input [3:0]  data;
        integer b;
        reg feedback;
        begin
            crc_step = crc;
            for (b = 3; b >= 0; b = b - 1) begin
                feedback = crc_step[15] ^ data[b];
                crc_step = {crc_step[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    reg         frame_before;
    reg  [6:0]  count;
    reg  [27:0] shift;
    reg  [7:0]  header;
    reg  [7:0]  length;
    reg  [7:0]  sequence_number;
    reg  [7:0]  packet_type;
    reg  [15:0] address;
    reg  [15:0] crc;
    reg  [7:0]  expected;

    // Position of this nibble in the frame
    wire [6:0]  index = frame_before ? count : 7'd0;
    wire        frame_start = frame && !frame_before;
    wire        frame_end = !frame && frame_before;

    // Fields as known so far
    wire        header_ok = (header == HEADER);
    wire        write_length = (length[2:0] == 3'd0) && (length >= 8'd24) && (length <= 8'd64);
    wire        read_packet = header_ok && (packet_type == TYPE_READ) && (length == 8'd16);
    wire        write_packet = header_ok && (packet_type == TYPE_WRITE) && write_length;
    wire [7:0]  data_end = length - 8'd4;
    wire        word_done = (index >= 7'd19) && (index[2:0] == 3'd3) && ({1'b0, index} < data_end);
    wire [15:0] frame_address = {shift[11:0], nibble};

    // Judgement at the end of the frame
    wire        bad_header = (count < 7'd2) || !header_ok;
    wire        bad_type = (count < 7'd8) || ((packet_type != TYPE_WRITE) && (packet_type != TYPE_READ));
    wire        bad_length = (count < 7'd4) || ((packet_type == TYPE_READ) ? (length != 8'd16) : !write_length);
    wire        bad_frame = ({1'b0, count} != length);
    wire        bad_check = (crc != 16'd0);
    wire        bad_sequence = (sequence_number != expected);

    reg  [2:0]  end_cause;
    reg         end_good;

    always @(*) begin
        end_good = 1'b0;
        end_cause = CAUSE_OVERRUN;
        if (bad_header) begin
            end_cause = CAUSE_HEADER;
        end else if (bad_type) begin
            end_cause = CAUSE_TYPE;
        end else if (bad_length) begin
            end_cause = CAUSE_LENGTH;
        end else if (bad_frame) begin
            end_cause = CAUSE_FRAME;
        end else if (bad_check) begin
            end_cause = CAUSE_CHECK;
        end else if (bad_sequence) begin
            end_cause = CAUSE_SEQUENCE;
        end else if (!overrun) begin
            end_good = 1'b1;
        end
    end

    // Fields
    // The count stops at 127, far past the longest packet, while a long
    // frame drains.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_before <= 1'b0;
            count <= 7'd0;
            shift <= 28'd0;
            header <= 8'd0;
            length <= 8'd0;
            sequence_number <= 8'd0;
            packet_type <= 8'd0;
            address <= 16'd0;
            crc <= 16'hFFFF;
        end else if (clear) begin
            frame_before <= 1'b0;
            count <= 7'd0;
            crc <= 16'hFFFF;
        end else begin
            frame_before <= frame;
            if (frame) begin
                shift <= {shift[23:0], nibble};
                crc <= crc_step(frame_start ? 16'hFFFF : crc, nibble);
                if (frame_start) begin
                    count <= 7'd1;
                end else if (count != 7'd127) begin
                    count <= count + 7'd1;
                end
                case (index)
                    7'd1: header <= {shift[3:0], nibble};
                    7'd3: length <= {shift[3:0], nibble};
                    7'd5: sequence_number <= {shift[3:0], nibble};
                    7'd7: packet_type <= {shift[3:0], nibble};
                    7'd11: address <= frame_address;
                    default: begin
                    end
                endcase
                if (word_done && write_packet) begin
                    address <= address + 16'd1;
                end
            end
        end
    end

    // Entries, judgement and the expected sequence number
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write <= 1'b0;
            entry <= 49'd0;
            commit <= 1'b0;
            rollback <= 1'b0;
            cause <= 3'd0;
            expected <= 8'd0;
        end else if (clear) begin
            entry_write <= 1'b0;
            commit <= 1'b0;
            rollback <= 1'b0;
            expected <= 8'd0;
        end else begin
            entry_write <= 1'b0;
            commit <= 1'b0;
            rollback <= 1'b0;
            if (frame && index == 7'd11 && read_packet) begin
                entry_write <= 1'b1;
                entry <= {1'b0, frame_address, 32'd0};
            end
            if (frame && word_done && write_packet) begin
                entry_write <= 1'b1;
                entry <= {1'b1, address, shift, nibble};
            end
            if (frame_end) begin
                commit <= end_good;
                rollback <= !end_good;
                cause <= end_cause;
                if (end_good) begin
                    expected <= expected + 8'd1;
                end else if (end_cause == CAUSE_SEQUENCE) begin
                    expected <= sequence_number + 8'd1;
                end
            end
        end
    end

endmodule
