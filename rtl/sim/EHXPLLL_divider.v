`timescale 1ns / 1ps

module EHXPLLL_divider #(
    parameter DIV = 1,
    parameter CPHASE = 0,
    parameter FPHASE = 0,
    parameter FEEDBACK_DIV = 1,
    parameter FEEDBACK_CPHASE = 0,
    parameter FEEDBACK_FPHASE = 0,
    parameter ENABLE = 1'b1
) (
    input  wire        running,
    input  wire [31:0] start_count,
    input  wire [63:0] start_time_bits,
    input  wire [63:0] vco_period_bits,
    input  wire [31:0] phase_steps,
    output reg         clock
);

    real vco_period = 0.0;
    real half_period = 0.0;
    real offset = 0.0;
    real start_time = 0.0;
    real edge_time = 0.0;
    integer edge_count = 0;
    reg [31:0] own_start = 32'd0;

    initial clock = 1'b0;

    // a divider is at zero phase with cphase = div - 1, and each fphase step adds
    // an eighth of a vco period. phases are relative to the fed-back output,
    // which the loop aligns with the reference.
    always begin
        wait (running && own_start != start_count);
        own_start = start_count;
        start_time = $bitstoreal(start_time_bits);
        vco_period = $bitstoreal(vco_period_bits);
        half_period = vco_period * DIV / 2.0;
        offset = ((CPHASE - (DIV - 1)) + FPHASE / 8.0
                  - (FEEDBACK_CPHASE - (FEEDBACK_DIV - 1)) - FEEDBACK_FPHASE / 8.0) * vco_period;
        while (offset < 0.0)
            offset = offset + 2.0 * half_period;
        while (offset >= 2.0 * half_period)
            offset = offset - 2.0 * half_period;

        edge_count = 0;
        while (start_time + offset + edge_count * half_period <= $realtime)
            edge_count = edge_count + 1;
        while (running && own_start == start_count) begin
            // a dynamic step, an eighth of a vco period, moves every later edge
            edge_time = start_time + offset + edge_count * half_period
                      + $itor($signed(phase_steps)) * vco_period / 8.0;
            // edges not later than now were skipped above, so the delay is never zero
            /* verilator lint_off ZERODLY */
            #(edge_time - $realtime);
            /* verilator lint_on ZERODLY */
            if (running && own_start == start_count && ENABLE)
                clock = (edge_count % 2) == 0;
            edge_count = edge_count + 1;
        end
        clock = 1'b0;
    end

endmodule
