module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    // Synthesis maps BB to the bidirectional form and OBZ to the output form
    // with T, in both of which T high releases the pad. A plain output leaves
    // T open.
    generate
        if (DIR == "OUTPUT") begin : output_only
            assign B = (T === 1'b1) ? 1'bz : I;
        end else if (DIR == "BIDIR") begin : bidirectional
            assign B = T ? 1'bz : I;
        end
    endgenerate

    assign O = B;

endmodule
