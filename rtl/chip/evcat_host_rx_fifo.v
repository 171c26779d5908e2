// Host FIFO of 16 requests in flops, with commit and rollback on the write side
//
// Entries are written at a tentative pointer while a packet arrives. A good
// packet moves the commit pointer up to it, a malformed one moves the
// tentative pointer back. The pointer that the core sees steps one entry per
// cycle toward the commit pointer, so its Gray code changes in one bit at a
// time even when a packet commits six entries at once. A break clears the
// pointers only after the core side has acknowledged its own reset, and the
// write side runs again once that acknowledge has fallen.
module evcat_host_rx_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        break_active,
    output reg         reset_request,
    input  wire        reset_ack,
    input  wire        write,
    input  wire [48:0] write_entry,
    input  wire        commit,
    input  wire        rollback,
    output reg         overrun,
    output reg  [4:0]  write_gray,
    input  wire [4:0]  read_gray,
    input  wire [3:0]  read_index,
    output wire [48:0] read_entry
);

    function automatic [4:0] gray_to_binary;
        input [4:0] gray;
        integer i;
        begin
            gray_to_binary[4] = gray[4];
            for (i = 3; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    reg  [48:0] store [0:15];
    reg  [4:0]  read_bin;
    reg  [4:0]  tentative_bin;
    reg  [4:0]  commit_bin;
    reg  [4:0]  shown_bin;

    // Reset handshake with the core side
    localparam [1:0] RUN = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] CLEARED = 2'd2;
    localparam [1:0] RELEASE = 2'd3;

    reg  [1:0]  state;

    wire        running = (state == RUN);
    wire        clear_now = (state == REQUEST) && reset_ack;
    wire        held = (state == CLEARED) || (state == RELEASE);

    wire [4:0]  used = tentative_bin - read_bin;
    wire        room = running && !used[4];
    wire        store_entry = write && room;

    // The request stays up through the whole break, so the core side is
    // held in reset until rx_frame falls. No new break can start before the
    // acknowledge has fallen, because the handshake takes a few host_clk
    // cycles and a break needs 256. tests/formal/host_rx_fifo proves this
    // at the interface's clock rates.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= RUN;
            reset_request <= 1'b0;
        end else begin
            case (state)
                RUN: begin
                    if (break_active) begin
                        state <= REQUEST;
                        reset_request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (reset_ack) begin
                        state <= CLEARED;
                    end
                end
                CLEARED: begin
                    if (!break_active) begin
                        state <= RELEASE;
                        reset_request <= 1'b0;
                    end
                end
                default: begin
                    if (!reset_ack) begin
                        state <= RUN;
                    end
                end
            endcase
        end
    end

    // The core reads the entry that its own pointer names. An entry is
    // written long before the pointer that shows it reaches the core.
    assign read_entry = store[read_index];

    always @(posedge clk) begin
        if (store_entry) begin
            store[tentative_bin[3:0]] <= write_entry;
        end
    end

    // Read pointer from the core, registered after conversion
    // It is frozen while the request waits, because the core clears its own
    // pointer before the write pointers here are cleared.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 5'd0;
        end else if (clear_now || held) begin
            read_bin <= 5'd0;
        end else if (running) begin
            read_bin <= gray_to_binary(read_gray);
        end
    end

    // Tentative, committed and shown pointers
    // Committed entries still step out to the core until it acknowledges.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tentative_bin <= 5'd0;
            commit_bin <= 5'd0;
            shown_bin <= 5'd0;
            write_gray <= 5'd0;
        end else if (clear_now || held) begin
            tentative_bin <= 5'd0;
            commit_bin <= 5'd0;
            shown_bin <= 5'd0;
            write_gray <= 5'd0;
        end else begin
            if (rollback) begin
                tentative_bin <= commit_bin;
            end else if (store_entry) begin
                tentative_bin <= tentative_bin + 5'd1;
            end
            if (commit) begin
                commit_bin <= tentative_bin;
            end
            if (shown_bin != commit_bin) begin
                shown_bin <= shown_bin + 5'd1;
            end
            write_gray <= shown_bin ^ (shown_bin >> 1);
        end
    end

    // Overrun of the packet in progress
    // A write that comes before the handshake has ended finds no room, so
    // its packet can never commit with an entry missing.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
        end else if (break_active || commit || rollback) begin
            overrun <= 1'b0;
        end else if (write && !room) begin
            overrun <= 1'b1;
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (used <= 5'd16) else $error("host FIFO holds more than 16 entries");
            assert (!(write && (commit || rollback))) else $error("host FIFO written while a packet ends");
            assert (!(write && !running)) else $error("host FIFO written during its reset handshake");
        end
    end

    property write_gray_step;
        @(posedge clk) disable iff (!rst_n || clear_now || held) $onehot0(write_gray ^ $past(write_gray));
    endproperty
    assert property (write_gray_step) else $error("host FIFO write pointer changed in more than one bit");

endmodule
