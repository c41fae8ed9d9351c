module OBZ (
    input  wire I,
    input  wire T,
    output wire O
);

    // T high releases the pad
    assign O = T ? 1'bz : I;

endmodule
