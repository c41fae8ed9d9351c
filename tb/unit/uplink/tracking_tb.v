`timescale 1ns / 1ps

module tracking_tb;

    localparam [7:0] K28_4 = 8'h9C;
    localparam [7:0] K28_5 = 8'hBC;

    `include "encoder_8b10b.vh"

    // run settings
    real    ppm = 0.0;
    real    jitter = 0.0;
    real    start_offset = 0.0;
    real    cut_length = 0.0;
    integer seed = 1;
    integer walk = 64;
    integer invert_steps = 0;
    integer residue_override = -1;
    integer failures = 0;

    initial begin
        if (!$value$plusargs("ppm=%f", ppm)) ppm = 0.0;
        if (!$value$plusargs("jitter=%f", jitter)) jitter = 0.0;
        if (!$value$plusargs("offset=%f", start_offset)) start_offset = 0.0;
        if (!$value$plusargs("cut=%f", cut_length)) cut_length = 0.0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("walk=%d", walk)) walk = 64;
        if (!$value$plusargs("invert_steps=%d", invert_steps)) invert_steps = 0;
        if (!$value$plusargs("residue=%d", residue_override)) residue_override = -1;
    end

    task fail(input [8*64-1:0] what);
        begin
            failures = failures + 1;
            if (failures <= 10)
                $display("FAIL %0s at %0.3f ns", what, $realtime);
        end
    endtask

    // oscillator and pixel pll as in clock_reset
    reg oscillator = 1'b0;
    initial forever #20 oscillator = ~oscillator;

    wire       clock_pixel;
    wire       clock_tracking;
    wire       clock_reference;
    wire       pll_lock;
    wire [1:0] phase_select;
    wire       phase_direction;
    wire       phase_step;
    wire       feedback;
    wire [2:0] unused_outputs;

    // +invert_steps=1 turns every step the wrong way, which the checks must catch
    wire direction_at_pll = invert_steps != 0 ? !phase_direction : phase_direction;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(20), .CLKOS2_CPHASE(19), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("DISABLED"), .DPHASE_SOURCE("ENABLED")
    ) pll (
        .CLKI(oscillator), .CLKFB(feedback),
        .PHASESEL1(phase_select[1]), .PHASESEL0(phase_select[0]), .PHASEDIR(direction_at_pll),
        .PHASESTEP(phase_step), .PHASELOADREG(1'b1),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clock_pixel), .CLKOS(clock_tracking), .CLKOS2(clock_reference), .CLKOS3(unused_outputs[0]),
        .LOCK(pll_lock), .INTLOCK(unused_outputs[1]), .REFCLK(unused_outputs[2]), .CLKINTFB(feedback)
    );

    wire reset_steps;
    wire reset_tracking;
    reg  tracking_reset_request = 1'b0;

    reset_sync sync_steps (.clock(clock_tracking), .reset_in(!pll_lock), .reset_out(reset_steps));
    reset_sync sync_tracking (.clock(clock_tracking), .reset_in(!pll_lock || tracking_reset_request),
                              .reset_out(reset_tracking));

    // settings, as the uplink domain sends them
    reg        settings_toggle = 1'b0;
    reg [68:0] settings = 69'd0;
    reg        trigger_enable = 1'b1;
    reg [23:0] trigger_delay = 24'd0;
    reg [23:0] exposure_width = 24'd3;

    task send_settings;
        begin
            settings = {trigger_enable, trigger_delay, exposure_width,
                        residue_override >= 0 ? 1'b1 : 1'b0, residue_override >= 0 ? residue_override[2:0] : 3'd0,
                        walk[15:0]};
            #20 settings_toggle = ~settings_toggle;
            #200;
        end
    endtask

    // transmitter, a comma every eighth symbol, triggers on request
    reg     uplink_line = 1'b0;
    reg     uplink_lock = 1'b0;
    reg     tx_disparity = 1'b0;
    real    bit_period;
    real    tx_start;
    real    edge_time;
    integer bit_number = 0;
    integer symbol_number = 0;
    integer triggers_wanted = 0;
    integer triggers_sent = 0;
    real    trigger_time [0:63];
    real    cut_start = -1.0;
    real    cut_end = -1.0;

    initial begin : transmitter
        reg [10:0] encoded;
        reg [9:0]  code;
        reg        control;
        reg [7:0]  value;
        integer    i;
        #1;
        bit_period = 8.0 * (1.0 + ppm * 1.0e-6);
        tx_start = 1000.0 + start_offset;
        forever begin
            control = 1'b0;
            value = $random(seed);
            if (triggers_wanted > triggers_sent && symbol_number % 8 != 0) begin
                control = 1'b1;
                value = K28_4;
                trigger_time[triggers_sent % 64] = tx_start + bit_number * bit_period;
                triggers_sent = triggers_sent + 1;
            end else if (symbol_number % 8 == 0) begin
                control = 1'b1;
                value = K28_5;
            end
            encoded = encode_symbol(control, value, tx_disparity);
            code = encoded[9:0];
            tx_disparity = encoded[10];
            for (i = 9; i >= 0; i = i - 1) begin
                edge_time = tx_start + bit_number * bit_period + jitter * (($random(seed) % 1001) / 2000.0);
                if (edge_time > $realtime)
                    #(edge_time - $realtime);
                uplink_line = ($realtime >= cut_start && $realtime < cut_end) ? 1'b0 : code[i];
                bit_number = bit_number + 1;
            end
            symbol_number = symbol_number + 1;
        end
    end

    // symbol lock of the uplink domain, as it would follow the line
    always @(posedge clock_pixel)
        uplink_lock <= $realtime > tx_start + 2000.0
                    && !($realtime >= cut_start + 1300.0 && $realtime < cut_end + 1000.0);

    // design
    wire        sensor_exposure;
    wire        sensor_reference_clock;
    wire        accepted;
    wire        ignored;
    wire        rose;
    wire        accepted_unaligned;
    wire        ignored_unaligned;
    wire [23:0] accepted_delay;
    wire [2:0]  accepted_residue;
    wire        status_toggle;
    wire [31:0] status;

    tracking_control dut (
        .clock(clock_tracking),
        .reset(reset_tracking),
        .reset_steps(reset_steps),
        .clock_reference(clock_reference),
        .uplink_rx_p(uplink_line),
        .uplink_lock(uplink_lock),
        .settings_toggle(settings_toggle),
        .settings(settings),
        .phase_select(phase_select),
        .phase_direction(phase_direction),
        .phase_step(phase_step),
        .sensor_exposure(sensor_exposure),
        .sensor_reference_clock(sensor_reference_clock),
        .accepted(accepted),
        .ignored(ignored),
        .rose(rose),
        .accepted_unaligned(accepted_unaligned),
        .ignored_unaligned(ignored_unaligned),
        .accepted_delay(accepted_delay),
        .accepted_residue(accepted_residue),
        .status_toggle(status_toggle),
        .status(status)
    );

    wire locked = status[0];
    wire aligned = status[1];

    // distance of a time from the nearest grabber bit edge, and that edge
    function real edge_error(input real when);
        real position;
        begin
            position = (when - tx_start) / bit_period;
            edge_error = (position - $floor(position + 0.5)) * bit_period;
        end
    endfunction

    function integer edge_index(input real when);
        edge_index = $rtoi($floor((when - tx_start) / bit_period + 0.5));
    endfunction

    // tracking edges against the grabber's bit edges while aligned
    real    worst_tracking = 0.0;
    integer tracking_checked = 0;
    real    error_now;

    always @(posedge clock_tracking)
        if (aligned && !(cut_start >= 0.0 && $realtime >= cut_start && $realtime < cut_end + 20000.0)) begin
            error_now = edge_error($realtime);
            if (error_now < 0.0) error_now = -error_now;
            if (error_now > worst_tracking) worst_tracking = error_now;
            tracking_checked = tracking_checked + 1;
            if (error_now > 0.5)
                fail("tracking edge more than 0.5 ns from the bit edge");
        end

    // reference edges, never a jump, and on symbol boundaries once aligned
    real    reference_rise = -1.0;
    real    period_now;
    real    worst_period = 0.0;
    integer reference_checked = 0;
    integer reference_steps = 0;

    always @(posedge sensor_reference_clock) begin
        if (reference_rise > 0.0) begin
            period_now = $realtime - reference_rise;
            if (period_now - 40.0 > worst_period) worst_period = period_now - 40.0;
            if (40.0 - period_now > worst_period) worst_period = 40.0 - period_now;
            if (period_now < 39.7 || period_now > 40.3)
                fail("reference period moved by more than one step");
            if (period_now < 39.9 || period_now > 40.1)
                reference_steps = reference_steps + 1;
        end
        reference_rise = $realtime;
        if (aligned && !(cut_start >= 0.0 && $realtime >= cut_start && $realtime < cut_end + 20000.0)) begin
            reference_checked = reference_checked + 1;
            error_now = edge_error($realtime);
            if (error_now < -0.5 || error_now > 0.5 || edge_index($realtime) % 5 != 0)
                fail("reference edge off the symbol grid");
        end
    end

    // requests against their triggers
    integer rises = 0;
    real    latency;
    integer expected_cycles;
    integer residue_expected;
    real    worst_latency = 0.0;

    always @(posedge sensor_exposure) begin
        residue_expected = residue_override >= 0 ? residue_override : 1;
        expected_cycles = 20 + 5 * trigger_delay + residue_expected;
        latency = $realtime - trigger_time[rises % 64];
        error_now = latency - expected_cycles * bit_period;
        if (error_now < 0.0) error_now = -error_now;
        if (error_now > worst_latency) worst_latency = error_now;
        $display("trigger %0d delay %0d: latency %0.3f ns, expected %0d bits, off by %0.3f ns",
                 rises + 1, trigger_delay, latency, expected_cycles, error_now);
        if (error_now > 0.5)
            fail("request latency");
        rises = rises + 1;
    end

    integer unaligned_seen = 0;
    always @(posedge clock_tracking)
        if (accepted && accepted_unaligned)
            unaligned_seen = unaligned_seen + 1;

    task trigger_and_wait(input integer delay);
        begin
            trigger_delay = delay;
            send_settings;
            triggers_wanted = triggers_wanted + 1;
            wait (rises == triggers_wanted);
            #500;
        end
    endtask

    task wait_aligned(input real limit);
        real started;
        begin
            started = $realtime;
            while (!aligned && $realtime - started < limit)
                #100;
            if (!aligned)
                fail("reference not aligned in time");
            else
                $display("aligned after %0.1f us (walk interval %0d cycles)", ($realtime - started) / 1000.0, walk);
        end
    endtask

    // walk steps seen on the phase step port
    integer reference_walked = 0;
    integer walked_before = 0;
    reg [7:0] distance_before = 8'd0;

    always @(negedge phase_step)
        if (phase_select == 2'd1 && !dut.steps.serving_tracking)
            reference_walked = reference_walked + 1;

    // reference slew at the pll port
    localparam SLEW_WINDOW = 2500;
    localparam SLEW_LIMIT = 20;
    localparam SLEW_HISTORY = 512;

`ifdef SLEW_LIMIT_PLANTED
    defparam dut.steps.SLEW_LIMIT = 200;
    defparam dut.steps.WALK_SPACING = 0;
`endif

    integer tracking_cycle = 0;
    integer slew_position = 0;
    integer slew_steps = 0;
    integer slew_worst = 0;
    integer slew_violations = 0;
    integer step_cycle [0:SLEW_HISTORY-1];
    integer step_position [0:SLEW_HISTORY-1];
    integer span_high;
    integer span_low;
    integer older;
    reg     window_open;

    always @(posedge clock_tracking)
        tracking_cycle = tracking_cycle + 1;

    // The positions of any window are among those of the window that ends at its last step, so
    // only the windows that end at a step are scanned.
    always @(posedge phase_step)
        if (phase_select === 2'd1) begin
            slew_position = slew_position + (direction_at_pll ? -1 : 1);
            step_cycle[slew_steps % SLEW_HISTORY] = tracking_cycle;
            step_position[slew_steps % SLEW_HISTORY] = slew_position;
            slew_steps = slew_steps + 1;

            span_high = slew_position;
            span_low = slew_position;
            window_open = 1'b1;
            older = slew_steps - 2;
            while (window_open && older >= 0 && older >= slew_steps - SLEW_HISTORY) begin
                if (step_position[older % SLEW_HISTORY] > span_high) span_high = step_position[older % SLEW_HISTORY];
                if (step_position[older % SLEW_HISTORY] < span_low) span_low = step_position[older % SLEW_HISTORY];
                if (step_cycle[older % SLEW_HISTORY] <= tracking_cycle - SLEW_WINDOW + 1)
                    window_open = 1'b0;
                older = older - 1;
            end
            if (window_open && older < 0) begin
                if (span_high < 0) span_high = 0;
                if (span_low > 0) span_low = 0;
            end else if (window_open)
                fail("reference step history too short for the slew window");

            if (span_high - span_low > slew_worst)
                slew_worst = span_high - span_low;
            if (span_high - span_low > SLEW_LIMIT) begin
                slew_violations = slew_violations + 1;
                failures = failures + 1;
                if (slew_violations == 1 || failures <= 10)
                    $display("FAIL reference moved %0d steps within 2,500 tracking cycles (to cycle %0d) at %0.3f ns",
                             span_high - span_low, tracking_cycle, $realtime);
            end
        end

    // walk time, the drift's way at the limiter's spare
    real    drift_steps;
    real    walk_room;
    real    walk_step_cycles;
    real    walk_limit;

    initial begin
        #1;
        drift_steps = $ceil((ppm < 0.0 ? -ppm : ppm) * SLEW_WINDOW * 32.0 / 1.0e6);

        // A walk step leaves one step of the limit clear, and the loop may add two steps of dither.
        walk_room = SLEW_LIMIT - 1 - 2 - drift_steps;
        if (walk_room < 1.0) begin
            fail("no spare for the walk at this frequency offset");
            walk_room = 1.0;
        end

        walk_step_cycles = SLEW_WINDOW / walk_room;
        if (walk > walk_step_cycles)
            walk_step_cycles = walk;

        // and never faster than two steps in the window
        if (walk_step_cycles < SLEW_WINDOW / 2)
            walk_step_cycles = SLEW_WINDOW / 2;
        walk_limit = 80.0 * walk_step_cycles * 8.0 + 200000.0;
    end

    integer k;

    initial begin
        #2;
        send_settings;

        // start: a trigger before alignment is flagged
        wait (locked);
        triggers_wanted = triggers_wanted + 1;
        wait (rises == triggers_wanted);
        if (unaligned_seen == 0 && !aligned)
            fail("trigger before alignment not flagged");
        wait_aligned(walk_limit);

        // steady state, several delays
        for (k = 0; k < 6; k = k + 1)
            trigger_and_wait(k * 7);
        if (unaligned_seen > 1)
            fail("aligned trigger flagged");

        // an uplink outage, the walk onto the new grid, and triggers after it
        if (cut_length > 0.0) begin
            cut_start = $realtime + 1000.0;
            cut_end = cut_start + cut_length;
            #(cut_length + 6000.0);
            wait_aligned(walk_limit);
            for (k = 0; k < 3; k = k + 1)
                trigger_and_wait(k * 3 + 1);
        end

        // a tracking domain reset keeps the reference on its grid
        walked_before = reference_walked;
        distance_before = status[15:8];
        tracking_reset_request = 1'b1;
        #200 tracking_reset_request = 1'b0;
        #2000;
        if (aligned)
            fail("aligned through a tracking domain reset");
        wait_aligned(200000.0);
        if (reference_walked != walked_before)
            fail("reference walked after a tracking domain reset");
        if (reference_steps > 0)
            $display("reference periods with a step: %0d", reference_steps);
        trigger_and_wait(2);

        $display("run ppm %0.0f jitter %0.2f ns cut %0.0f ns: tracking within %0.3f ns over %0d edges, reference period within %0.3f ns, %0d reference edges checked, latency within %0.3f ns, reference span within %0d steps over any 2,500 cycles, %0d reference steps counted",
                 ppm, jitter, cut_length, worst_tracking, tracking_checked, worst_period, reference_checked, worst_latency,
                 slew_worst, slew_steps);
        if (tracking_checked == 0 || reference_checked == 0 || rises == 0 || slew_steps == 0)
            fail("nothing checked");
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d checks", failures);
        $finish;
    end

    // time limit
    initial begin
        #5000000;
        fail("time limit");
        $display("FAIL %0d checks", failures);
        $finish;
    end

endmodule
