module tracking_control #(
    parameter [2:0] DEFAULT_RESIDUE = 3'd1
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        reset_steps,
    input  wire        clock_reference,
    input  wire        uplink_rx_p,

    input  wire        uplink_lock,
    input  wire        settings_toggle,
    input  wire [68:0] settings,

    output wire [1:0]  phase_select,
    output wire        phase_direction,
    output wire        phase_step,

    output wire        sensor_exposure,
    output wire        sensor_reference_clock,

    output wire        accepted,
    output wire        ignored,
    output wire        rose,
    output wire        accepted_unaligned,
    output wire        ignored_unaligned,
    output wire [23:0] accepted_delay,
    output wire [2:0]  accepted_residue,
    output reg         status_toggle = 1'b0,
    output reg  [31:0] status = 32'd0
);

    // settings, taken a cycle after their toggle is seen
    wire settings_synced;
    reg  settings_seen = 1'b0;
    reg  settings_take = 1'b0;
    reg        trigger_enable = 1'b0;
    reg [23:0] trigger_delay = 24'd0;
    reg [23:0] exposure_width = 24'd125;
    reg [2:0]  residue_override = 3'd0;
    reg        override = 1'b0;
    reg [15:0] walk_interval = 16'd1250;

    sync_bit sync_settings (.clock(clock), .in(settings_toggle), .out(settings_synced));

    always @(posedge clock) begin
        settings_seen <= settings_synced;
        settings_take <= settings_synced != settings_seen;
        if (settings_take)
            {trigger_enable, trigger_delay, exposure_width, override, residue_override, walk_interval} <= settings[68:0];
    end

    wire [2:0] residue = override ? residue_override : DEFAULT_RESIDUE;

    wire uplink_lock_synced;
    sync_bit sync_lock (.clock(clock), .in(uplink_lock), .out(uplink_lock_synced));

    // samples, detector and symbols
    wire edge_sample;
    wire centre_sample;

    tracking_sampler sampler (
        .clock(clock),
        .uplink_rx_p(uplink_rx_p),
        .edge_sample(edge_sample),
        .centre_sample(centre_sample)
    );

    wire step_request;
    wire step_later;
    wire step_done;
    wire converged;

    tracking_detector detector (
        .clock(clock),
        .reset(reset),
        .enable(uplink_lock_synced),
        .edge_sample(edge_sample),
        .centre_sample(centre_sample),
        .step_request(step_request),
        .step_later(step_later),
        .step_done(step_done),
        .converged(converged)
    );

    wire symbol_lock;
    wire symbol_end;
    wire trigger;

    tracking_symbol symbols (
        .clock(clock),
        .reset(reset),
        .centre_sample(centre_sample),
        .symbol_lock(symbol_lock),
        .symbol_end(symbol_end),
        .trigger(trigger)
    );

    wire locked = symbol_lock && converged;

    // lock as the step logic sees it, registered because it gates the walk
    // step and the target on the far side of the unit
    reg steps_locked = 1'b0;

    always @(posedge clock)
        steps_locked <= locked && !reset;

    // sensor reference, free of every domain reset
    reg reference_toggle = 1'b0;

    always @(posedge clock_reference)
        reference_toggle <= ~reference_toggle;

    ODDRX1F reference_output (
        .D0(1'b1),
        .D1(1'b0),
        .SCLK(clock_reference),
        .RST(1'b0),
        .Q(sensor_reference_clock)
    );

    // phase steps
    wire       step_hold;
    wire       measured;
    wire       aligned;
    wire       walking;
    wire [7:0] distance;
    wire [7:0] tracking_steps;

    tracking_steps #(.MEASURE_LATENCY(3'd2), .BOUNDARY_LATENCY(3'd2)) steps (
        .clock(clock),
        .reset(reset_steps),
        .tracking_request(step_request),
        .tracking_later(step_later),
        .tracking_done(step_done),
        .locked(steps_locked),
        .symbol_lock(symbol_lock),
        .tracking_in_reset(reset),
        .symbol_end(symbol_end),
        .step_hold(step_hold),
        .reference_toggle(reference_toggle),
        .walk_interval(walk_interval),
        .phase_select(phase_select),
        .phase_direction(phase_direction),
        .phase_step(phase_step),
        .measured(measured),
        .aligned(aligned),
        .walking(walking),
        .distance(distance),
        .tracking_steps(tracking_steps)
    );

    // trigger and request
    wire request;

    tracking_trigger #(.PIPELINE_PAD(28'd4)) trigger_unit (
        .clock(clock),
        .reset(reset),
        .trigger(trigger),
        .aligned(locked && aligned),
        .trigger_enable(trigger_enable),
        .trigger_delay(trigger_delay),
        .exposure_width(exposure_width),
        .residue(residue),
        .request(request),
        .step_hold(step_hold),
        .accepted(accepted),
        .ignored(ignored),
        .rose(rose),
        .accepted_unaligned(accepted_unaligned),
        .ignored_unaligned(ignored_unaligned),
        .accepted_delay(accepted_delay),
        .accepted_residue(accepted_residue)
    );

    ODDRX1F request_output (
        .D0(request),
        .D1(request),
        .SCLK(clock),
        .RST(1'b0),
        .Q(sensor_exposure)
    );

    // status copy every 32 cycles
    reg [4:0] status_count = 5'd0;

    always @(posedge clock) begin
        status_count <= status_count + 5'd1;
        if (status_count == 5'd0) begin
            status_toggle <= ~status_toggle;
            status <= {5'd0, residue, tracking_steps, distance, 2'd0, reset, symbol_lock && !reset,
                       measured, walking, aligned, locked && !reset};
        end
    end

endmodule
