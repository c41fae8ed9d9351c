module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    // synthesis maps BB to the bidirectional form, in which T high releases the pad
    generate
        if (DIR == "OUTPUT") begin : output_only
            assign B = I;
        end else if (DIR == "BIDIR") begin : bidirectional
            assign B = T ? 1'bz : I;
        end
    endgenerate

    assign O = B;

endmodule
