`timescale 1ns / 1ps

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter [63:0] CLKOP_ENABLE = "ENABLED",
    parameter [63:0] CLKOS_ENABLE = "DISABLED",
    parameter [63:0] CLKOS2_ENABLE = "DISABLED",
    parameter [63:0] CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter [63:0] FEEDBK_PATH = "CLKOP",
    parameter [63:0] CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter [63:0] CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter [63:0] OUTDIVIDER_MUXA = "DIVA",
    parameter [63:0] OUTDIVIDER_MUXB = "DIVB",
    parameter [63:0] OUTDIVIDER_MUXC = "DIVC",
    parameter [63:0] OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter [63:0] STDBY_ENABLE = "DISABLED",
    parameter [63:0] REFIN_RESET = "DISABLED",
    parameter [63:0] SYNC_ENABLE = "DISABLED",
    parameter [63:0] INT_LOCK_STICKY = "ENABLED",
    parameter [63:0] DPHASE_SOURCE = "DISABLED",
    parameter [63:0] PLLRST_ENA = "DISABLED",
    parameter [63:0] INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // input edges that must repeat within 1% before the outputs start
    localparam STABLE_EDGES = 8;
    localparam LOCK_EDGES = 4;

    localparam [63:0] PATH_CLKOS = "CLKOS";
    localparam [63:0] PATH_CLKOS2 = "CLKOS2";
    localparam [63:0] PATH_CLKOS3 = "CLKOS3";
    localparam [63:0] PATH_INT_OS = "INT_OS";
    localparam [63:0] PATH_INT_OS2 = "INT_OS2";
    localparam [63:0] PATH_INT_OS3 = "INT_OS3";
    localparam [63:0] SETTING_ENABLED = "ENABLED";

    localparam FEEDBACK_SELECT =
        (FEEDBK_PATH == PATH_CLKOS || FEEDBK_PATH == PATH_INT_OS) ? 1 :
        (FEEDBK_PATH == PATH_CLKOS2 || FEEDBK_PATH == PATH_INT_OS2) ? 2 :
        (FEEDBK_PATH == PATH_CLKOS3 || FEEDBK_PATH == PATH_INT_OS3) ? 3 : 0;
    localparam FEEDBACK_DIV = FEEDBACK_SELECT == 1 ? CLKOS_DIV : FEEDBACK_SELECT == 2 ? CLKOS2_DIV :
                              FEEDBACK_SELECT == 3 ? CLKOS3_DIV : CLKOP_DIV;
    localparam FEEDBACK_CPHASE = FEEDBACK_SELECT == 1 ? CLKOS_CPHASE : FEEDBACK_SELECT == 2 ? CLKOS2_CPHASE :
                                 FEEDBACK_SELECT == 3 ? CLKOS3_CPHASE : CLKOP_CPHASE;
    localparam FEEDBACK_FPHASE = FEEDBACK_SELECT == 1 ? CLKOS_FPHASE : FEEDBACK_SELECT == 2 ? CLKOS2_FPHASE :
                                 FEEDBACK_SELECT == 3 ? CLKOS3_FPHASE : CLKOP_FPHASE;

    wire unused_inputs = &{1'b0, CLKFB, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

    // settings that the model does not act on
    wire unused_settings = ^{CLKOP_TRIM_POL, CLKOS_TRIM_POL, OUTDIVIDER_MUXA, OUTDIVIDER_MUXB,
                             OUTDIVIDER_MUXC, OUTDIVIDER_MUXD, REFIN_RESET, SYNC_ENABLE,
                             INT_LOCK_STICKY, PLLRST_ENA, INTFB_WAKE,
                             CLKOP_TRIM_DELAY != 0, CLKOS_TRIM_DELAY != 0,
                             PLL_LOCK_MODE != 0, PLL_LOCK_DELAY != 0};

    wire held = RST | (STDBY & (STDBY_ENABLE == SETTING_ENABLED));

    // steps are counted for good, and each output takes those since its last start
    integer steps_op = 0;
    integer steps_os = 0;
    integer steps_os2 = 0;
    integer steps_os3 = 0;
    integer loaded_op = 0;
    integer loaded_os = 0;
    integer loaded_os2 = 0;
    integer loaded_os3 = 0;

    // Start phase. With +pll_start_seed=N every output of an instance starts
    // a whole number of feedback output periods (0 to CLKFB_DIV - 1, chosen
    // from N and the instance name) later than without it. The loop stays
    // aligned, outputs at the feedback frequency or a multiple of it are
    // unchanged, and slower outputs start on a different edge of them.
    integer start_seed = 0;
    integer start_periods = 0;
    reg [8*64-1:0] instance_name = {64{8'd0}};
    integer name_index;
    integer name_hash;

    initial begin
        if ($value$plusargs("pll_start_seed=%d", start_seed)) begin
            $sformat(instance_name, "%m");
            name_hash = start_seed;
            for (name_index = 0; name_index < 64; name_index = name_index + 1)
                name_hash = (name_hash * 31 + {24'd0, instance_name[name_index*8 +: 8]}) % 1000003;
            start_periods = name_hash % CLKFB_DIV;
            $display("%m: pll_start_seed %0d starts the outputs %0d feedback periods later",
                     start_seed, start_periods);
        end
    end

    // reference measurement and lock
    real last_edge = -1.0;
    real input_period = 0.0;
    real gap = 0.0;
    integer stable_count = 0;
    integer lock_count = 0;
    reg running = 1'b0;
    reg locked = 1'b0;
    reg input_lost = 1'b0;
    reg [31:0] start_count = 32'd0;
    reg [63:0] vco_period_bits = 64'd0;
    reg [63:0] start_time_bits = 64'd0;

    always begin
        @(posedge CLKI or posedge held or posedge input_lost);
        if (held || input_lost) begin
            running = 1'b0;
            locked = 1'b0;
            stable_count = 0;
            lock_count = 0;
        end else begin
            if (last_edge >= 0.0) begin
                gap = $realtime - last_edge;
                if (gap > 0.99 * input_period && gap < 1.01 * input_period) begin
                    if (stable_count < STABLE_EDGES)
                        stable_count = stable_count + 1;
                end else begin
                    stable_count = 0;
                    input_period = gap;
                end
            end
            last_edge = $realtime;

            if (running && lock_count < LOCK_EDGES) begin
                lock_count = lock_count + 1;
                if (lock_count == LOCK_EDGES)
                    locked = 1'b1;
            end

            if (!running && stable_count == STABLE_EDGES) begin
                vco_period_bits = $realtobits(input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV));
                start_time_bits = $realtobits($realtime + start_periods * FEEDBACK_DIV
                                              * input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV));
                loaded_op = steps_op;
                loaded_os = steps_os;
                loaded_os2 = steps_os2;
                loaded_os3 = steps_os3;

                start_count = start_count + 1;
                running = 1'b1;
            end
        end
    end

    // stopped reference
    always begin
        #1;
        input_lost = running && ($realtime - last_edge > 3.0 * input_period);
    end

    // Dynamic phase steps, as assumed here: with DPHASE_SOURCE enabled, each
    // falling edge of PHASESTEP moves the output chosen by PHASESEL (0 CLKOS,
    // 1 CLKOS2, 2 CLKOS3, 3 CLKOP) by an eighth of a VCO period, later for
    // PHASEDIR 0 and earlier for 1. PHASESEL and PHASEDIR must be steady for
    // 4 ns before that edge. Steps apply from the output's next edge, and a
    // lock restart clears them. PHASELOADREG, which would return the outputs
    // to their static phases, is not modelled, and a falling edge of it
    // stops the simulation.
    localparam DYNAMIC = DPHASE_SOURCE == SETTING_ENABLED;
    localparam [1:0] FEEDBACK_OUTPUT = FEEDBACK_SELECT == 0 ? 2'd3 : FEEDBACK_SELECT - 1;

    real    select_change = 0.0;

    always @(PHASESEL1 or PHASESEL0 or PHASEDIR)
        select_change = $realtime;

    always begin
        @(negedge PHASESTEP);
        if (DYNAMIC && running) begin
            if ($realtime - select_change < 4.0) begin
                $display("FAIL %m: PHASESEL or PHASEDIR changed %0.3f ns before PHASESTEP fell",
                         $realtime - select_change);
                $finish;
            end
            if ({PHASESEL1, PHASESEL0} == FEEDBACK_OUTPUT) begin
                $display("FAIL %m: dynamic step of the feedback output, which would break lock");
                $finish;
            end
            case ({PHASESEL1, PHASESEL0})
                2'd0: steps_os = steps_os + (PHASEDIR ? -1 : 1);
                2'd1: steps_os2 = steps_os2 + (PHASEDIR ? -1 : 1);
                2'd2: steps_os3 = steps_os3 + (PHASEDIR ? -1 : 1);
                default: steps_op = steps_op + (PHASEDIR ? -1 : 1);
            endcase
        end
    end

    always begin
        @(negedge PHASELOADREG);
        if (DYNAMIC && running) begin
            $display("FAIL %m: PHASELOADREG is not modelled");
            $finish;
        end
    end

    wire [31:0] offset_op = steps_op - loaded_op;
    wire [31:0] offset_os = steps_os - loaded_os;
    wire [31:0] offset_os2 = steps_os2 - loaded_os2;
    wire [31:0] offset_os3 = steps_os3 - loaded_os3;

    // output dividers
    wire feedback_clock;

    EHXPLLL_divider #(
        .DIV(CLKOP_DIV), .CPHASE(CLKOP_CPHASE), .FPHASE(CLKOP_FPHASE),
        .FEEDBACK_DIV(FEEDBACK_DIV), .FEEDBACK_CPHASE(FEEDBACK_CPHASE), .FEEDBACK_FPHASE(FEEDBACK_FPHASE),
        .ENABLE(CLKOP_ENABLE == SETTING_ENABLED)
    ) divider_op (
        .running(running), .start_count(start_count), .start_time_bits(start_time_bits),
        .vco_period_bits(vco_period_bits), .phase_steps(offset_op), .clock(CLKOP)
    );

    EHXPLLL_divider #(
        .DIV(CLKOS_DIV), .CPHASE(CLKOS_CPHASE), .FPHASE(CLKOS_FPHASE),
        .FEEDBACK_DIV(FEEDBACK_DIV), .FEEDBACK_CPHASE(FEEDBACK_CPHASE), .FEEDBACK_FPHASE(FEEDBACK_FPHASE),
        .ENABLE(CLKOS_ENABLE == SETTING_ENABLED)
    ) divider_os (
        .running(running), .start_count(start_count), .start_time_bits(start_time_bits),
        .vco_period_bits(vco_period_bits), .phase_steps(offset_os), .clock(CLKOS)
    );

    EHXPLLL_divider #(
        .DIV(CLKOS2_DIV), .CPHASE(CLKOS2_CPHASE), .FPHASE(CLKOS2_FPHASE),
        .FEEDBACK_DIV(FEEDBACK_DIV), .FEEDBACK_CPHASE(FEEDBACK_CPHASE), .FEEDBACK_FPHASE(FEEDBACK_FPHASE),
        .ENABLE(CLKOS2_ENABLE == SETTING_ENABLED)
    ) divider_os2 (
        .running(running), .start_count(start_count), .start_time_bits(start_time_bits),
        .vco_period_bits(vco_period_bits), .phase_steps(offset_os2), .clock(CLKOS2)
    );

    EHXPLLL_divider #(
        .DIV(CLKOS3_DIV), .CPHASE(CLKOS3_CPHASE), .FPHASE(CLKOS3_FPHASE),
        .FEEDBACK_DIV(FEEDBACK_DIV), .FEEDBACK_CPHASE(FEEDBACK_CPHASE), .FEEDBACK_FPHASE(FEEDBACK_FPHASE),
        .ENABLE(CLKOS3_ENABLE == SETTING_ENABLED)
    ) divider_os3 (
        .running(running), .start_count(start_count), .start_time_bits(start_time_bits),
        .vco_period_bits(vco_period_bits), .phase_steps(offset_os3), .clock(CLKOS3)
    );

    // the internal feedback divider always runs, whatever the output enables
    EHXPLLL_divider #(
        .DIV(FEEDBACK_DIV), .CPHASE(FEEDBACK_CPHASE), .FPHASE(FEEDBACK_FPHASE),
        .FEEDBACK_DIV(FEEDBACK_DIV), .FEEDBACK_CPHASE(FEEDBACK_CPHASE), .FEEDBACK_FPHASE(FEEDBACK_FPHASE),
        .ENABLE(1'b1)
    ) divider_feedback (
        .running(running), .start_count(start_count), .start_time_bits(start_time_bits),
        .vco_period_bits(vco_period_bits), .phase_steps(32'd0), .clock(feedback_clock)
    );

    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = feedback_clock;

endmodule
