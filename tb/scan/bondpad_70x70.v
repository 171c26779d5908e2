// Bond pad of the pad ring, which has no function in simulation. Its pin is
// an input, as the kit's LEF of the pad gives it no direction.
module bondpad_70x70 (
    input wire pad
);
endmodule
