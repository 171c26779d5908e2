// Record queue: 128 records of two words in the two-port 256x32
//
// The tracker hands over a corner record or a reply slot at most every two
// cycles, and each takes the write port for two cycles. A corner record is
// written only while 4 words are free, so the last two words are always left
// for a read reply. The reader fetches the next record into a holding
// register for the serializer whenever the holding register is empty, on a
// clock that is gated off while there is nothing to fetch. Read data goes into
// a plain register at the macro pins first, so the fetch starts a cycle ahead
// and the record still lands in the holding register in the same cycle.
module evcat_record_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,

    input  wire        in_valid,
    input  wire        in_reply_slot,
    input  wire [63:0] in_record,

    input  wire        reply_pending,
    input  wire [15:0] reply_addr,
    input  wire [31:0] reply_data,
    output wire        corner_dropped,
    output wire        reply_written,
    output wire        reply_slot_done,

    output reg  [63:0] hold,
    output reg         hold_full,
    input  wire        take_toggle,
    output wire        record_taken
);

    reg  [8:0]  write_pointer;
    reg  [8:0]  read_pointer;
    reg  [8:0]  released_pointer;
    wire [8:0]  used = write_pointer - released_pointer;
    wire        room_corner = used <= 9'd252;
    wire        room_reply = used <= 9'd254;

    // Writer
    reg         second_pending;
    reg  [31:0] second_word;
    wire        write_corner = in_valid & room_corner & ~clear;
    wire        write_reply = in_reply_slot & reply_pending & room_reply & ~clear;
    wire        write_first = ~second_pending & (write_corner | write_reply);
    wire        queue_write = write_first | second_pending;
    wire [31:0] first_word = write_corner ? in_record[63:32] : {2'b10, 14'd0, reply_addr};
    wire [31:0] queue_wdata = second_pending ? second_word : first_word;

    assign corner_dropped = in_valid & ~write_corner;
    assign reply_written = write_reply;
    assign reply_slot_done = in_reply_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
            second_pending <= 1'b0;
            second_word <= 32'd0;
        end else if (clear) begin
            write_pointer <= 9'd0;
            second_pending <= 1'b0;
        end else begin
            if (queue_write)
                write_pointer <= write_pointer + 9'd1;
            second_pending <= write_first;
            if (write_first)
                second_word <= write_corner ? in_record[31:0] : reply_data;
        end
    end

    // Reader on its own gated clock
    // A fetch starts once the first word of a record is written, or in the
    // cycle in which the serializer takes the held record. The second word is
    // then always written by the time it is read. The writer sees a word as
    // free only from the cycle after its read, so the read-ahead does not move
    // the drops at a nearly full queue.
    reg         take_seen;
    reg  [1:0]  fetch_step;
    reg  [31:0] read_word;
    wire        take_detect = take_toggle ^ take_seen;
    wire        fetch_start = (fetch_step == 2'd0) & (~hold_full | take_detect) & (used != 9'd0) & ~clear;
    wire        queue_read = fetch_start | (fetch_step == 2'd1);
    wire        reader_enable = clear | take_detect | fetch_start | (fetch_step != 2'd0);
    wire        reader_clk;
    wire [31:0] queue_rdata;

    // Every take is a record that leaves whole, also one that the serializer
    // starts at the edge at which the output reset takes effect.
    assign record_taken = take_detect;

    evcat_clock_gate u_reader_gate (
        .clk        (clk),
        .enable     (reader_enable),
        .test_enable(scan_en),
        .gated_clk  (reader_clk)
    );

    // read data at the macro pins
    always @(posedge reader_clk or negedge rst_n) begin
        if (!rst_n)
            read_word <= 32'd0;
        else
            read_word <= queue_rdata;
    end

    always @(posedge reader_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
            released_pointer <= 9'd0;
            fetch_step <= 2'd0;
            take_seen <= 1'b0;
            hold <= 64'd0;
            hold_full <= 1'b0;
        end else if (clear) begin
            read_pointer <= 9'd0;
            released_pointer <= 9'd0;
            fetch_step <= 2'd0;
            take_seen <= take_toggle;
            hold_full <= 1'b0;
        end else begin
            take_seen <= take_toggle;
            released_pointer <= read_pointer;
            if (queue_read)
                read_pointer <= read_pointer + 9'd1;
            case (fetch_step)
                2'd0: begin
                    if (fetch_start)
                        fetch_step <= 2'd1;
                    if (take_detect)
                        hold_full <= 1'b0;
                end
                2'd1: begin
                    fetch_step <= 2'd2;
                end
                // Each read register drives one holding bit, so the first
                // word goes into the low half and moves up with the second.
                2'd2: begin
                    hold[31:0] <= read_word;
                    fetch_step <= 2'd3;
                end
                default: begin
                    hold[63:32] <= hold[31:0];
                    hold[31:0] <= read_word;
                    hold_full <= 1'b1;
                    fetch_step <= 2'd0;
                end
            endcase
        end
    end

    evcat_sram_2p_256x32 u_queue_sram (
        .write_clk (clk),
        .write     (queue_write),
        .write_addr(write_pointer[7:0]),
        .write_data(queue_wdata),
        .read_clk  (clk),
        .read      (queue_read),
        .read_addr (read_pointer[7:0]),
        .read_data (queue_rdata)
    );

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(queue_write && used == 9'd256))
                else $error("record queue: write into a full queue");
            assert (!(write_corner && !second_pending && used > 9'd252))
                else $error("record queue: corner record took a reserved word");
            assert (!(write_reply && !second_pending && used > 9'd254))
                else $error("record queue: reply without two free words");
            assert (!(second_pending && (in_valid || in_reply_slot)))
                else $error("record queue: new record while the second word is pending");
            assert (!(in_valid && in_reply_slot))
                else $error("record queue: corner and reply slot together");
        end
    end

endmodule
