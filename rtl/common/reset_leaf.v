module reset_leaf (
    input  wire clock,
    input  wire reset_in,
    output wire reset_out
);

    // One copy per block, so that no reset net spans the device. The keep
    // stops synthesis from merging the copies back into one register.
    reg leaf = 1'b1;

    (* keep *)
    always @(posedge clock or posedge reset_in)
        if (reset_in)
            leaf <= 1'b1;
        else
            leaf <= 1'b0;

    assign reset_out = leaf;

endmodule
