// Patch registers of one engine
//
// Only the 57 pixels that the circles and the 5 x 5 use are kept, 15-bit
// timestamps without polarity. The class bus arrives with its lanes turned
// so that pixel dx always sits in lane dx mod 4. Its word is then one of two,
// picked by the column phase x mod 4, and the pixel loads in the cycle that
// word arrives. A word that was not read arrives as zero. In cycle 9 the
// hazard forward overwrites the one pixel of the previous event.
module evcat_quad_patch (
    input  wire             clk,
    input  wire [4:0]       phase,
    input  wire [1:0]       column_phase,
    input  wire [4*60-1:0]  class_stamp,
    input  wire             forward,
    input  wire [3:0]       forward_dx,
    input  wire [3:0]       forward_dy,
    input  wire [14:0]      forward_stamp,
    output wire [81*15-1:0] patch_time
);

    // widest |dx| that a test uses in row dy
    function integer extent;
        input integer dy;
        begin
            if (dy < -3 || dy > 3)
                extent = 1;
            else if (dy < -2 || dy > 2)
                extent = 2;
            else if (dy < -1 || dy > 1)
                extent = 3;
            else
                extent = 4;
        end
    endfunction

    // Frame cycle of the read of word dw in row dy: each class reads its rows
    // top to bottom, one per cycle from cycle 1.
    function integer read_cycle;
        input integer dy;
        input integer dw;
        integer k;
        integer row;
        begin
            k = (dy + dw) & 3;
            read_cycle = 1;
            for (row = -4; row < dy; row = row + 1) begin
                if (((k - row) & 3) != 2)
                    read_cycle = read_cycle + 1;
            end
        end
    endfunction

    // Class and load cycle of word dw in row dy
    function [6:0] source;
        input integer dy;
        input integer dw;
        integer k;
        integer cycle;
        begin
            k = (dy + dw) & 3;
            cycle = read_cycle(dy, dw) + 2;
            source = {k[1:0], cycle[4:0]};
        end
    endfunction

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 9; row = row + 1) begin : g_row
            for (column = 0; column < 9; column = column + 1) begin : g_column
                localparam integer DX = column - 4;
                localparam integer DY = row - 4;
                localparam integer INDEX = 9 * row + column;

                if (DX >= -extent(DY) && DX <= extent(DY)) begin : g_pixel
                    // The word left of x holds dx at low phases, the next
                    // word from phase 4 - (dx mod 4) on.
                    localparam integer LANE = (DX + 4) % 4;
                    localparam integer WORD = (DX + 4) / 4 - 1;
                    localparam [6:0] LOW = source(DY, WORD);
                    localparam [6:0] HIGH = source(DY, WORD + 1);
                    localparam [2:0] FIRST_HIGH = 4 - LANE;
                    localparam [3:0] OFFSET_X = DX;
                    localparam [3:0] OFFSET_Y = DY;

                    reg  [14:0] pixel;
                    wire        high;
                    wire [14:0] arriving;
                    wire        load;
                    wire        hit;

                    assign high = ({1'b0, column_phase} >= FIRST_HIGH);
                    assign arriving = high ? class_stamp[60*HIGH[6:5] + 15*LANE +: 15] : class_stamp[60*LOW[6:5] + 15*LANE +: 15];
                    assign load = high ? (phase == HIGH[4:0]) : (phase == LOW[4:0]);

                    assign hit = forward & (phase == 5'd9) & (forward_dx == OFFSET_X) & (forward_dy == OFFSET_Y);

                    always @(posedge clk) begin
                        if (hit)
                            pixel <= forward_stamp;
                        else if (load)
                            pixel <= arriving;
                    end

                    assign patch_time[15*INDEX +: 15] = pixel;
                end else begin : g_unused
                    assign patch_time[15*INDEX +: 15] = 15'd0;
                end
            end
        end
    endgenerate

endmodule
