module tracking_steps #(
    parameter [2:0] MEASURE_LATENCY = 3'd0,
    parameter [2:0] BOUNDARY_LATENCY = 3'd0,
    parameter SLEW_WINDOW = 2500,
    parameter SLEW_LIMIT = 20,
    parameter SLEW_RESERVE = 1,
    parameter SLEW_STAMP_BITS = 12,
    parameter SLEW_DEPTH_BITS = 5,
    parameter WALK_SPACING = 1250
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        tracking_request,
    input  wire        tracking_later,
    output reg         tracking_done = 1'b0,
    input  wire        locked,
    input  wire        symbol_lock,
    input  wire        tracking_in_reset,
    input  wire        symbol_end,
    input  wire        step_hold,
    input  wire        reference_toggle,
    input  wire [15:0] walk_interval,

    output reg  [1:0]  phase_select = 2'd0,
    output reg         phase_direction = 1'b0,
    output reg         phase_step = 1'b1,

    output reg         measured = 1'b0,
    output reg         aligned = 1'b0,
    output reg         walking = 1'b0,
    output reg  [7:0]  distance = 8'd0,
    output reg  [7:0]  tracking_steps = 8'd0
);

    localparam [1:0] SELECT_TRACKING = 2'd0;
    localparam [1:0] SELECT_REFERENCE = 2'd1;

    // grid of tracking cycles, one reference period
    reg [2:0] grid = 3'd0;

    always @(posedge clock)
        grid <= reset || grid == 3'd4 ? 3'd0 : grid + 3'd1;

    function [2:0] grid_less(input [2:0] value, input [2:0] amount);
        grid_less = value >= amount ? value - amount : value + 3'd5 - amount;
    endfunction

    function [7:0] grid_steps(input [2:0] value);
        grid_steps = {value, 5'd0};
    endfunction

    // The toggle changes on a reference edge that lies on a tracking edge when
    // the pll locks, so at that time it crosses like a phase-related path.
    wire toggle_synced;
    reg  toggle_seen = 1'b0;
    reg  [2:0] change_grid = 3'd0;
    reg  [1:0] repeats = 2'd0;

    sync_bit sync_toggle (.clock(clock), .in(reference_toggle), .out(toggle_synced));

    // reference position, in steps behind the tracking edge at grid 0
    reg  [7:0] position = 8'd0;
    reg  [7:0] target = 8'd0;
    reg        target_valid = 1'b0;
    reg  [7:0] around = 8'd0;
    reg  [7:0] difference = 8'd0;

    // Signed distance from the target, the shorter way round 160 steps. It is
    // registered, and a walk step waits at least 16 cycles for the next, so it
    // is never used stale.
    always @(*) begin
        around = position >= target ? position - target : position + 8'd160 - target;
        if (around >= 8'd80)
            around = around - 8'd160;
    end

    always @(posedge clock)
        difference <= around;

    // Every reference step is counted in the slew limiter when its PHASESTEP
    // pulse ends, the same cycle of the operation for walk steps and copies.
    // A step is started only when the limiter has room for it, and the room
    // cannot shrink before the step is counted.
    wire reference_moved;
    wire room_later;
    wire room_earlier;
    wire spare_later;
    wire spare_earlier;

    tracking_slew #(
        .WINDOW(SLEW_WINDOW),
        .LIMIT(SLEW_LIMIT),
        .RESERVE(SLEW_RESERVE),
        .STAMP_BITS(SLEW_STAMP_BITS),
        .DEPTH_BITS(SLEW_DEPTH_BITS)
    ) slew (
        .clock(clock),
        .reset(reset),
        .moved(reference_moved),
        .moved_later(!phase_direction),
        .room_later(room_later),
        .room_earlier(room_earlier),
        .spare_later(spare_later),
        .spare_earlier(spare_earlier)
    );

    // step operations: selects for 2 cycles, step low for 2, selects held 4 more
    reg  [2:0]  cycle = 3'd0;
    reg         busy = 1'b0;
    reg         copy_next = 1'b0;
    reg         copy_later = 1'b0;
    reg         serving_tracking = 1'b0;
    reg  [15:0] walk_wait = 16'd0;
    reg         walk_due = 1'b0;
    reg         walk_wanted = 1'b0;

    // Steps are copied to the reference from the first lock of the tracking
    // clock until the tracking domain loses symbol lock by itself. The pull-in
    // after an outage is therefore not copied, but the steps during the walk
    // are, because a walk that did not follow them could be held still by a
    // drift of one step per walk interval the other way.
    reg following = 1'b0;
    reg symbol_lock_seen = 1'b0;

    assign reference_moved = busy && cycle == 3'd3 && phase_select == SELECT_REFERENCE;

    // a copy needs room, a walk step only the spare
    wire tracking_room = !following || (tracking_later ? room_later : room_earlier);
    wire walk_room = difference[7] ? spare_later : spare_earlier;

    always @(posedge clock) begin
        tracking_done <= 1'b0;
        toggle_seen <= toggle_synced;
        if (reset) begin
            measured <= 1'b0;
            repeats <= 2'd0;
            position <= 8'd0;
            target_valid <= 1'b0;
            busy <= 1'b0;
            copy_next <= 1'b0;
            cycle <= 3'd0;
            phase_step <= 1'b1;
            walk_wait <= 16'd0;
            tracking_steps <= 8'd0;
            following <= 1'b0;
        end else begin
            symbol_lock_seen <= symbol_lock;
            if (symbol_lock_seen && !symbol_lock && !tracking_in_reset)
                following <= 1'b0;
            else if (locked)
                following <= 1'b1;

            // position measured once after lock, four changes on one grid value
            if (!measured && toggle_synced != toggle_seen) begin
                change_grid <= grid;
                repeats <= change_grid == grid ? repeats + 2'd1 : 2'd0;
                if (change_grid == grid && repeats == 2'd3) begin
                    measured <= 1'b1;
                    position <= grid_steps(grid_less(grid, MEASURE_LATENCY));
                end
            end

            // target from the symbol boundary while the tracking clock is locked
            if (!locked)
                target_valid <= 1'b0;
            else if (symbol_end) begin
                target_valid <= 1'b1;
                target <= grid_steps(grid_less(grid, BOUNDARY_LATENCY));
            end

            if (walk_wait != 16'hFFFF)
                walk_wait <= walk_wait + 16'd1;
            // The walk never goes faster than the spare of the slew limit, two steps
            // in its window beside 200 ppm of tracking and its dither. A faster walk
            // fills the window in a burst, and the tracking then finds no room
            // until the burst's first positions expire.
            walk_due <= walk_wait >= walk_interval && walk_wait >= WALK_SPACING;
            walk_wanted <= measured && target_valid && locked && difference != 8'd0;

            if (busy) begin
                cycle <= cycle + 3'd1;
                phase_step <= !(cycle == 3'd1 || cycle == 3'd2);
                if (cycle == 3'd7) begin
                    busy <= copy_next;
                    copy_next <= 1'b0;
                    tracking_done <= serving_tracking && !copy_next;
                    serving_tracking <= serving_tracking && copy_next;
                    if (copy_next) begin
                        phase_select <= SELECT_REFERENCE;
                        phase_direction <= !copy_later;
                    end
                end
            end else if (measured && !step_hold && tracking_request && !tracking_done && tracking_room) begin
                busy <= 1'b1;
                serving_tracking <= 1'b1;
                cycle <= 3'd0;
                phase_select <= SELECT_TRACKING;
                phase_direction <= !tracking_later;
                copy_next <= following;
                copy_later <= tracking_later;
                tracking_steps <= tracking_later ? tracking_steps + 8'd1 : tracking_steps - 8'd1;
                if (!following)
                    position <= tracking_later ? position_less(position) : position_more(position);
            end else if (measured && !step_hold && tracking_request && !tracking_done) begin
                // Refused for want of room, answered without a step. A request held
                // until the window frees could keep its direction long after the
                // drift has turned the loop's need the other way.
                tracking_done <= 1'b1;
            end else if (!step_hold && !tracking_request && !tracking_done && walk_due && walk_wanted && locked
                         && walk_room) begin
                busy <= 1'b1;
                serving_tracking <= 1'b0;
                cycle <= 3'd0;
                phase_select <= SELECT_REFERENCE;
                phase_direction <= !difference[7];
                walk_wait <= 16'd0;
                walk_due <= 1'b0;
                walk_wanted <= 1'b0;
                position <= difference[7] ? position_more(position) : position_less(position);
            end
        end
    end

    function [7:0] position_more(input [7:0] value);
        position_more = value == 8'd159 ? 8'd0 : value + 8'd1;
    endfunction

    function [7:0] position_less(input [7:0] value);
        position_less = value == 8'd0 ? 8'd159 : value - 8'd1;
    endfunction

    // status
    always @(posedge clock) begin
        aligned <= measured && target_valid && difference == 8'd0;
        walking <= measured && target_valid && difference != 8'd0;
        distance <= target_valid ? difference : 8'd0;
    end

endmodule
