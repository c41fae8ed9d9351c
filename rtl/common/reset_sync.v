module reset_sync #(
    parameter STAGES = 2,
    parameter MINIMUM_CYCLES = 16
) (
    input  wire clock,
    input  wire reset_in,
    output wire reset_out
);

    // asserted at once, released on the clock
    (* async_reg = "true" *) reg [STAGES-1:0] chain = {STAGES{1'b1}};

    // A glitch on reset_in, such as a short loss of PLL lock, is stretched
    // so that every crossing sees the reset on both of its sides. The output
    // is a flip-flop of its own, because other domains synchronize it.
    reg [4:0] hold_count = 5'd0;
    /* verilator lint_off SYNCASYNCNET */
    reg       held = 1'b1;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clock or posedge reset_in)
        if (reset_in) begin
            chain <= {STAGES{1'b1}};
            hold_count <= 5'd0;
            held <= 1'b1;
        end else begin
            chain <= {chain[STAGES-2:0], 1'b0};
            if (chain[STAGES-1]) begin
                hold_count <= 5'd0;
                held <= 1'b1;
            end else if (hold_count != MINIMUM_CYCLES - 1) begin
                hold_count <= hold_count + 1'b1;
            end else begin
                held <= 1'b0;
            end
        end

    assign reset_out = held;

endmodule
