module clock_reset (
    input  wire       oscillator_25m,
    input  wire       sensor_clock,
    input  wire [4:0] domain_reset_request,
    input  wire       tracking_reset_request,
    input  wire [1:0] phase_select,
    input  wire       phase_direction,
    input  wire       phase_step,

    output wire       clock_sensor_edge,
    output wire       clock_sensor_word,
    output wire       reset_sensor,
    output wire       clock_pixel,
    output wire       reset_pixel,
    output wire       clock_sram,
    output wire       clock_sram_capture,
    output wire       reset_sram,
    output wire       clock_packet,
    output wire       reset_packet,
    output wire       clock_link_edge,
    output wire       clock_link_word,
    output wire       reset_link,
    output wire [3:0] clock_uplink,
    output wire       reset_uplink,
    output wire       clock_tracking,
    output wire       reset_tracking,
    output wire       reset_tracking_steps,
    output wire       clock_reference,

    output wire       power_up,
    output wire [4:0] domain_in_reset,
    output wire       sensor_clock_missing,
    output wire [2:0] pll_locked
);

    localparam SENSOR = 0;
    localparam PIXEL = 1;
    localparam SRAM = 2;
    localparam PACKET = 3;
    localparam LINK = 4;

    // the lower-left pll takes the oscillator pin directly, the other three take it on a global
    wire reference_clock;

    DCCA reference_buffer (
        .CLKI(oscillator_25m),
        .CE(1'b1),
        .CLKO(reference_clock)
    );

    // fabric clocks, each on its own global
    wire       pixel_source;
    wire       sram_source;
    wire       sram_capture_source;
    wire       packet_source;
    wire [3:0] uplink_source;
    wire       sensor_word_source;
    wire       link_word_source;
    wire       tracking_source;
    wire       sensor_reference_source;

    wire [11:0] clock_sources = {sensor_reference_source, tracking_source, uplink_source, link_word_source,
                                 packet_source, sram_capture_source, sram_source, pixel_source, sensor_word_source};
    wire [11:0] clock_globals;

    // the uplink phases have few loads and would stay on fabric routing without explicit buffers
    genvar clock_index;
    generate
        for (clock_index = 0; clock_index < 12; clock_index = clock_index + 1) begin : global_buffer
            DCCA buffer (
                .CLKI(clock_sources[clock_index]),
                .CE(1'b1),
                .CLKO(clock_globals[clock_index])
            );
        end
    endgenerate

    assign {clock_reference, clock_tracking, clock_uplink, clock_link_word, clock_packet, clock_sram_capture,
            clock_sram, clock_pixel, clock_sensor_word} = clock_globals;

    // pixel pll, lower right, with the tracking clock and the sensor reference
    // CLKOS and CLKOS2 start with their rising edges on one of CLKOP, and only they take
    // dynamic phase steps. CLKOP is the feedback and a step of it would break lock.
    wire pixel_lock_raw;
    wire pixel_feedback;
    wire [2:0] unused_pixel_outputs;

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(20),
        .CLKOS2_CPHASE(19),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("DISABLED"),
        .DPHASE_SOURCE("ENABLED")
    ) pll_pixel (
        .CLKI(reference_clock),
        .CLKFB(pixel_feedback),
        .PHASESEL1(phase_select[1]),
        .PHASESEL0(phase_select[0]),
        .PHASEDIR(phase_direction),
        .PHASESTEP(phase_step),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(pixel_source),
        .LOCK(pixel_lock_raw),
        .CLKOS(tracking_source),
        .CLKOS2(sensor_reference_source),
        .CLKOS3(unused_pixel_outputs[0]),
        .INTLOCK(unused_pixel_outputs[1]),
        .REFCLK(unused_pixel_outputs[2]),
        .CLKINTFB(pixel_feedback)
    );

    // sram, device clock and packet pll, upper right
    // CLKOS lags clock_sram by two vco periods (4.44 ns, 240 degrees). It drives only the forwarded
    // device clock, and at this phase both the device setup and hold and the rising-edge read sample close.
    wire core_lock_raw;
    wire core_feedback;
    wire [2:0] unused_core_outputs;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(6),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(3),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(3),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(4),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("DISABLED")
    ) pll_sram_packet (
        .CLKI(reference_clock),
        .CLKFB(core_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(sram_source),
        .CLKOS(sram_capture_source),
        .CLKOS2(packet_source),
        .LOCK(core_lock_raw),
        .CLKOS3(unused_core_outputs[0]),
        .INTLOCK(unused_core_outputs[1]),
        .REFCLK(unused_core_outputs[2]),
        .CLKINTFB(core_feedback)
    );

    // link pll, lower left
    wire link_lock_raw;
    wire link_feedback;
    wire [4:0] unused_link_outputs;
    wire link_fast;

    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(12),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("DISABLED"),
        .CLKOS2_ENABLE("DISABLED"),
        .CLKOS3_ENABLE("DISABLED")
    ) pll_link (
        .CLKI(oscillator_25m),
        .CLKFB(link_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(link_fast),
        .LOCK(link_lock_raw),
        .CLKOS(unused_link_outputs[0]),
        .CLKOS2(unused_link_outputs[1]),
        .CLKOS3(unused_link_outputs[2]),
        .INTLOCK(unused_link_outputs[3]),
        .REFCLK(unused_link_outputs[4]),
        .CLKINTFB(link_feedback)
    );

    // uplink pll, upper left, one vco period (90 degrees) between phases
    wire uplink_lock_raw;
    wire uplink_feedback;
    wire [1:0] unused_uplink_outputs;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(4),
        .CLKOS2_CPHASE(5),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(4),
        .CLKOS3_CPHASE(6),
        .CLKOS3_FPHASE(0)
    ) pll_uplink (
        .CLKI(reference_clock),
        .CLKFB(uplink_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(uplink_source[0]),
        .CLKOS(uplink_source[1]),
        .CLKOS2(uplink_source[2]),
        .CLKOS3(uplink_source[3]),
        .LOCK(uplink_lock_raw),
        .INTLOCK(unused_uplink_outputs[0]),
        .REFCLK(unused_uplink_outputs[1]),
        .CLKINTFB(uplink_feedback)
    );

    // lock status in the uplink domain
    wire pixel_locked;
    wire core_locked;
    wire link_locked;
    wire uplink_locked;

    sync_bit sync_pixel_lock (.clock(clock_uplink[0]), .in(pixel_lock_raw), .out(pixel_locked));
    sync_bit sync_core_lock (.clock(clock_uplink[0]), .in(core_lock_raw), .out(core_locked));
    sync_bit sync_link_lock (.clock(clock_uplink[0]), .in(link_lock_raw), .out(link_locked));
    sync_bit sync_uplink_lock (.clock(clock_uplink[0]), .in(uplink_lock_raw), .out(uplink_locked));

    assign pll_locked = {uplink_locked, link_locked, pixel_locked & core_locked};

    // power-up pulse, counted from the first uplink lock and never again
    reg [6:0] power_up_count = 7'd0;
    reg       power_up_register = 1'b1;

    always @(posedge clock_uplink[0]) begin
        if (uplink_locked && !power_up_count[6])
            power_up_count <= power_up_count + 1'b1;
        power_up_register <= ~power_up_count[6];
    end

    assign power_up = power_up_register;

    reset_sync sync_reset_uplink (
        .clock(clock_uplink[0]),
        .reset_in(power_up | ~uplink_lock_raw),
        .reset_out(reset_uplink)
    );

    // soft reset requests, stretched to 64 uplink cycles
    wire [4:0] soft_hold;

    genvar domain;
    generate
        for (domain = 0; domain < 5; domain = domain + 1) begin : soft_reset
            reg [6:0] count = 7'd0;

            always @(posedge clock_uplink[0])
                if (reset_uplink)
                    count <= 7'd0;
                else if (domain_reset_request[domain])
                    count <= 7'd64;
                else if (count != 7'd0)
                    count <= count - 1'b1;

            assign soft_hold[domain] = count != 7'd0;
        end
    endgenerate

    // edge clock start sequences
    wire sensor_edge_stop;
    wire sensor_divider_reset;
    wire sensor_running;

    edge_clock_start sensor_start (
        .clock(clock_uplink[0]),
        .reset(reset_uplink),
        .source_ready(1'b1),
        .word_clock(clock_sensor_word),
        .edge_clock_stop(sensor_edge_stop),
        .divider_reset(sensor_divider_reset),
        .running(sensor_running),
        .clock_missing(sensor_clock_missing)
    );

    ECLKSYNCB sensor_edge_sync (
        .ECLKI(sensor_clock),
        .STOP(sensor_edge_stop),
        .ECLKO(clock_sensor_edge)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) sensor_word_divider (
        .CLKI(clock_sensor_edge),
        .RST(sensor_divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(sensor_word_source)
    );

    wire link_edge_stop;
    wire link_divider_reset;
    wire link_running;
    wire unused_link_clock_missing;

    edge_clock_start link_start (
        .clock(clock_uplink[0]),
        .reset(reset_uplink),
        .source_ready(link_locked),
        .word_clock(clock_link_word),
        .edge_clock_stop(link_edge_stop),
        .divider_reset(link_divider_reset),
        .running(link_running),
        .clock_missing(unused_link_clock_missing)
    );

    ECLKSYNCB link_edge_sync (
        .ECLKI(link_fast),
        .STOP(link_edge_stop),
        .ECLKO(clock_link_edge)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) link_word_divider (
        .CLKI(clock_link_edge),
        .RST(link_divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(link_word_source)
    );

    // domain reset sources
    // A lost lock sets the hold register at once, without waiting for a clock
    // edge, so each synchronizer's reset comes straight from one flip-flop.
    reg  hold_sensor = 1'b1;
    reg  hold_pixel = 1'b1;
    reg  hold_sram = 1'b1;
    reg  hold_packet = 1'b1;
    reg  hold_link = 1'b1;
    wire sensor_lock_lost = ~uplink_lock_raw;
    wire pixel_lock_lost = ~pixel_lock_raw | ~uplink_lock_raw;
    wire core_lock_lost = ~core_lock_raw | ~uplink_lock_raw;
    wire link_lock_lost = ~link_lock_raw | ~uplink_lock_raw;

    always @(posedge clock_uplink[0] or posedge sensor_lock_lost)
        if (sensor_lock_lost)
            hold_sensor <= 1'b1;
        else
            hold_sensor <= power_up | soft_hold[SENSOR] | ~sensor_running;

    always @(posedge clock_uplink[0] or posedge pixel_lock_lost)
        if (pixel_lock_lost)
            hold_pixel <= 1'b1;
        else
            hold_pixel <= power_up | soft_hold[PIXEL] | ~pixel_locked;

    always @(posedge clock_uplink[0] or posedge core_lock_lost)
        if (core_lock_lost) begin
            hold_sram <= 1'b1;
            hold_packet <= 1'b1;
        end else begin
            hold_sram <= power_up | soft_hold[SRAM] | ~core_locked;
            hold_packet <= power_up | soft_hold[PACKET] | ~core_locked;
        end

    always @(posedge clock_uplink[0] or posedge link_lock_lost)
        if (link_lock_lost)
            hold_link <= 1'b1;
        else
            hold_link <= power_up | soft_hold[LINK] | ~link_running;

    reset_sync sync_reset_sensor (
        .clock(clock_sensor_word),
        .reset_in(hold_sensor),
        .reset_out(reset_sensor)
    );

    reset_sync sync_reset_pixel (
        .clock(clock_pixel),
        .reset_in(hold_pixel),
        .reset_out(reset_pixel)
    );

    reset_sync sync_reset_sram (
        .clock(clock_sram),
        .reset_in(hold_sram),
        .reset_out(reset_sram)
    );

    reset_sync sync_reset_packet (
        .clock(clock_packet),
        .reset_in(hold_packet),
        .reset_out(reset_packet)
    );

    reset_sync sync_reset_link (
        .clock(clock_link_word),
        .reset_in(hold_link),
        .reset_out(reset_link)
    );

    // tracking domain, held like the others, and its step controller, which
    // only a loss of pixel pll lock resets, so the sensor reference runs through every domain reset
    reg [6:0] tracking_soft_count = 7'd0;
    reg       tracking_hold = 1'b1;

    always @(posedge clock_uplink[0])
        if (reset_uplink)
            tracking_soft_count <= 7'd0;
        else if (tracking_reset_request)
            tracking_soft_count <= 7'd64;
        else if (tracking_soft_count != 7'd0)
            tracking_soft_count <= tracking_soft_count - 1'b1;

    always @(posedge clock_uplink[0] or posedge pixel_lock_lost)
        if (pixel_lock_lost)
            tracking_hold <= 1'b1;
        else
            tracking_hold <= power_up | (tracking_soft_count != 7'd0) | ~pixel_locked;

    reset_sync sync_reset_tracking (
        .clock(clock_tracking),
        .reset_in(tracking_hold),
        .reset_out(reset_tracking)
    );

    reset_sync sync_reset_tracking_steps (
        .clock(clock_tracking),
        .reset_in(~pixel_lock_raw),
        .reset_out(reset_tracking_steps)
    );

    // domains in reset, seen from the uplink domain
    sync_bit #(.RESET_VALUE(1'b1)) sync_sensor_in_reset (.clock(clock_uplink[0]), .in(reset_sensor), .out(domain_in_reset[SENSOR]));
    sync_bit #(.RESET_VALUE(1'b1)) sync_pixel_in_reset (.clock(clock_uplink[0]), .in(reset_pixel), .out(domain_in_reset[PIXEL]));
    sync_bit #(.RESET_VALUE(1'b1)) sync_sram_in_reset (.clock(clock_uplink[0]), .in(reset_sram), .out(domain_in_reset[SRAM]));
    sync_bit #(.RESET_VALUE(1'b1)) sync_packet_in_reset (.clock(clock_uplink[0]), .in(reset_packet), .out(domain_in_reset[PACKET]));
    sync_bit #(.RESET_VALUE(1'b1)) sync_link_in_reset (.clock(clock_uplink[0]), .in(reset_link), .out(domain_in_reset[LINK]));

endmodule
