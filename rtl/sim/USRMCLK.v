module USRMCLK (
    input  wire USRMCLKI,
    input  wire USRMCLKTS
);

    // the MCLK pin, read by testbenches through the instance as <instance>.mclk
    /* verilator lint_off UNUSEDSIGNAL */
    wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
