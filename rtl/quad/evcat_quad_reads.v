// Patch reads of one frame cycle: which bank reads which word
//
// Class k = (dy + dw) mod 4 of a patch lives on bank (b0 + k) mod 4 and reads
// its rows top to bottom, one per frame cycle from cycle 1. A word is read
// only when a circle or the 5 x 5 uses one of its pixels at the event's
// column phase and when it lies inside the quadrant.
module evcat_quad_reads (
    input  wire           go,
    input  wire [2:0]     cycle,
    input  wire [5:0]     x,
    input  wire [5:0]     y,
    output reg  [3:0]     bank_read,
    output reg  [4*8-1:0] bank_addr
);

    // Rows of class k, cycle 1 in the lowest field: dy + 4, or 15 for none
    function [27:0] class_rows;
        input integer k;
        integer dy;
        integer slot;
        begin
            class_rows = {7{4'd15}};
            slot = 0;
            for (dy = -4; dy <= 4; dy = dy + 1) begin
                if (((k - dy) & 3) != 2) begin
                    class_rows[4*slot +: 4] = dy[3:0] + 4'd4;
                    slot = slot + 1;
                end
            end
        end
    endfunction

    // word offset of class k in row dy
    function integer class_word;
        input integer k;
        input integer dy;
        begin
            case ((k - dy) & 3)
                1:       class_word = 1;
                3:       class_word = -1;
                default: class_word = 0;
            endcase
        end
    endfunction

    // Bit q set when word dw of row dy holds a used pixel at column phase q.
    // The used pixels of a row are |dx| <= 4, 4, 3, 2, 1 for |dy| = 0 to 4.
    function [3:0] word_used;
        input integer dy;
        input integer dw;
        integer extent;
        integer q;
        begin
            if (dy < -3 || dy > 3)
                extent = 1;
            else if (dy < -2 || dy > 2)
                extent = 2;
            else if (dy < -1 || dy > 1)
                extent = 3;
            else
                extent = 4;
            for (q = 0; q < 4; q = q + 1) begin
                if (dw == 0)
                    word_used[q] = 1'b1;
                else if (dw < 0)
                    word_used[q] = (extent >= q + 1);
                else
                    word_used[q] = (extent >= 4 - q);
            end
        end
    endfunction

    // Per class, cycles 1 to 7 plus an empty eighth: present, dy, dw, use bits
    function [11*8-1:0] slot_table;
        input integer k;
        reg [27:0] rows;
        integer slot;
        integer dy;
        integer dw;
        reg [3:0] used;
        begin
            rows = class_rows(k);
            slot_table = {11*8{1'b0}};
            for (slot = 0; slot < 7; slot = slot + 1) begin
                if (rows[4*slot +: 4] != 4'd15) begin
                    dy = rows[4*slot +: 4];
                    dy = dy - 4;
                    dw = class_word(k, dy);
                    used = word_used(dy, dw);
                    slot_table[11*slot +: 11] = {1'b1, dy[3:0], dw[1:0], used};
                end
            end
        end
    endfunction

    wire [1:0] base_bank;
    wire [3:0] class_read;
    wire [4*8-1:0] class_addr;

    assign base_bank = y[1:0] + x[3:2];

    // reads by class
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_class
            localparam [11*8-1:0] TABLE = slot_table(k);

            wire [10:0] slot;
            wire [7:0]  row;
            wire [5:0]  word;
            wire [3:0]  used;

            assign slot = TABLE[11*(cycle - 3'd1) +: 11];
            assign used = slot[3:0];
            assign row = {2'b00, y} + {{4{slot[9]}}, slot[9:6]};
            assign word = {2'b00, x[5:2]} + {{4{slot[5]}}, slot[5:4]};
            assign class_read[k] = go & slot[10] & used[x[1:0]] & (row[7:6] == 2'b00) & (word[5:4] == 2'b00);
            assign class_addr[8*k +: 8] = {row[5:0], word[3:2]};
        end
    endgenerate

    // classes to banks
    integer b;
    reg [1:0] class_of_bank;

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            class_of_bank = b[1:0] - base_bank;
            bank_read[b] = class_read[class_of_bank];
            bank_addr[8*b +: 8] = class_addr[8*class_of_bank +: 8];
        end
    end

endmodule
