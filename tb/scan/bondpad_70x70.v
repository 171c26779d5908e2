// Bond pad of the pad ring, which has no function in simulation
module bondpad_70x70 (
    inout wire pad
);
endmodule
