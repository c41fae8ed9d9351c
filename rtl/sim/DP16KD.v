module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter GSR = "ENABLED"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // only the 1024 x 18 shape with chip selects at zero is modelled
    /* verilator lint_off WIDTHEXPAND */
    initial
        if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18 || WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL"
                || RESETMODE != "SYNC" || ASYNC_RESET_RELEASE != "SYNC" || CSDECODE_A != "0b000"
                || CSDECODE_B != "0b000" || GSR == ""
                || (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG")
                || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model: unsupported parameters");
    /* verilator lint_on WIDTHEXPAND */

    // contents after configuration, with no initial values given
    reg [17:0] memory [0:1023];
    integer    word;

    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = 18'd0;

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [9:0]  address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
    wire [9:0]  address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
    wire        selected_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        selected_b = {CSB2, CSB1, CSB0} == 3'b000;

    reg [17:0] latch_a = 18'd0;
    reg [17:0] latch_b = 18'd0;
    reg [17:0] register_a = 18'd0;
    reg [17:0] register_b = 18'd0;

    // in x18 mode the two low address bits are byte write enables
    always @(posedge CLKA) begin
        if (RSTA)
            latch_a <= 18'd0;
        else if (CEA && selected_a) begin
            if (WEA) begin
                if (ADA0)
                    memory[address_a][8:0] <= data_a[8:0];
                if (ADA1)
                    memory[address_a][17:9] <= data_a[17:9];
            end else
                latch_a <= memory[address_a];
        end
        if (RSTA)
            register_a <= 18'd0;
        else if (OCEA)
            register_a <= latch_a;
    end

    always @(posedge CLKB) begin
        if (RSTB)
            latch_b <= 18'd0;
        else if (CEB && selected_b) begin
            if (WEB) begin
                if (ADB0)
                    memory[address_b][8:0] <= data_b[8:0];
                if (ADB1)
                    memory[address_b][17:9] <= data_b[17:9];
            end else
                latch_b <= memory[address_b];
        end
        if (RSTB)
            register_b <= 18'd0;
        else if (OCEB)
            register_b <= latch_b;
    end

    wire [17:0] out_a = (REGMODE_A == "NOREG") ? latch_a : register_a;
    wire [17:0] out_b = (REGMODE_B == "NOREG") ? latch_b : register_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
