// Patch registers of one engine
//
// Only the 57 pixels that the circles and the 5 x 5 use are kept, 15-bit
// timestamps without polarity. Each pixel loads from the class bus in the
// cycle its word arrives from the bank pins, which depends on the column
// phase x mod 4, and a word that was not read arrives as zero. In cycle 9 the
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

    // class bus position of pixel dx at column phase q: class, lane, cycle
    function [10:0] source;
        input integer dx;
        input integer dy;
        input integer q;
        integer dw;
        integer lane;
        integer k;
        integer cycle;
        begin
            dw = (dx + q + 4) / 4 - 1;
            lane = (dx + q + 4) % 4;
            k = (dy + dw) & 3;
            cycle = read_cycle(dy, dw) + 2;
            source = {k[1:0], lane[1:0], 2'd0, cycle[4:0]};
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
                    localparam [10:0] SOURCE0 = source(DX, DY, 0);
                    localparam [10:0] SOURCE1 = source(DX, DY, 1);
                    localparam [10:0] SOURCE2 = source(DX, DY, 2);
                    localparam [10:0] SOURCE3 = source(DX, DY, 3);
                    localparam [3:0] OFFSET_X = DX;
                    localparam [3:0] OFFSET_Y = DY;

                    reg  [14:0] pixel;
                    reg  [14:0] arriving;
                    reg         load;
                    wire        hit;

                    always @* begin
                        case (column_phase)
                            2'd0: begin
                                arriving = class_stamp[60*SOURCE0[10:9] + 15*SOURCE0[8:7] +: 15];
                                load = (phase == SOURCE0[4:0]);
                            end
                            2'd1: begin
                                arriving = class_stamp[60*SOURCE1[10:9] + 15*SOURCE1[8:7] +: 15];
                                load = (phase == SOURCE1[4:0]);
                            end
                            2'd2: begin
                                arriving = class_stamp[60*SOURCE2[10:9] + 15*SOURCE2[8:7] +: 15];
                                load = (phase == SOURCE2[4:0]);
                            end
                            default: begin
                                arriving = class_stamp[60*SOURCE3[10:9] + 15*SOURCE3[8:7] +: 15];
                                load = (phase == SOURCE3[4:0]);
                            end
                        endcase
                    end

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
