module tracking_slew_check #(
    parameter WINDOW = 40,
    parameter LIMIT = 2,
    parameter RESERVE = 1,
    parameter STAMP_BITS = 6,
    parameter DEPTH_BITS = 2
) (
    input wire        clock,
    input wire        reset,
    input wire        tracking_request,
    input wire        tracking_later,
    input wire        locked,
    input wire        symbol_lock,
    input wire        tracking_in_reset,
    input wire        symbol_end,
    input wire        step_hold,
    input wire        reference_toggle,
    input wire [15:0] walk_interval
);

    wire [1:0] phase_select;
    wire       phase_direction;
    wire       phase_step;
    wire       tracking_done;

    tracking_steps #(
        .MEASURE_LATENCY(3'd2),
        .BOUNDARY_LATENCY(3'd2),
        .SLEW_WINDOW(WINDOW),
        .SLEW_LIMIT(LIMIT),
        .SLEW_RESERVE(RESERVE),
        .SLEW_STAMP_BITS(STAMP_BITS),
        .SLEW_DEPTH_BITS(DEPTH_BITS),
        .WALK_SPACING(WINDOW / 2)
    ) steps (
        .clock(clock),
        .reset(reset),
        .tracking_request(tracking_request),
        .tracking_later(tracking_later),
        .tracking_done(tracking_done),
        .locked(locked),
        .symbol_lock(symbol_lock),
        .tracking_in_reset(tracking_in_reset),
        .symbol_end(symbol_end),
        .step_hold(step_hold),
        .reference_toggle(reference_toggle),
        .walk_interval(walk_interval),
        .phase_select(phase_select),
        .phase_direction(phase_direction),
        .phase_step(phase_step),
        .measured(),
        .aligned(),
        .walking(),
        .distance(),
        .tracking_steps()
    );

    // state of the step unit named by the invariants and covers
    wire       unit_busy = steps.busy;
    wire [2:0] unit_cycle = steps.cycle;
    wire [1:0] unit_select = steps.phase_select;
    wire       unit_direction = steps.phase_direction;
    wire       unit_copy_next = steps.copy_next;
    wire       unit_copy_later = steps.copy_later;
    wire       unit_serving = steps.serving_tracking;
    wire       unit_following = steps.following;
    wire       unit_measured = steps.measured;
    wire       unit_walking = steps.walking;
    wire       unit_done = steps.tracking_done;
    wire       unit_tracking_room = steps.tracking_room;

    // reference position as the pll sees it, counted at the end of each
    // PHASESTEP pulse with the reference selected
    reg       step_seen = 1'b1;
    reg       reset_seen = 1'b1;
    reg [4:0] position = 5'd0;
    reg [5*(WINDOW-1)-1:0] past = {5*(WINDOW-1){1'b0}};

    // A pulse cut short by a reset of the step unit ends without a count. The
    // reset follows only a loss of pll lock, after which the window starts again.
    wire       reference_step = phase_step && !step_seen && !reset_seen && phase_select == 2'd1;
    wire [4:0] here = !reference_step ? position : !phase_direction ? position + 5'd1 : position - 5'd1;

    always @(posedge clock) begin
        step_seen <= phase_step;
        reset_seen <= reset;
        position <= here;
        past <= reset ? {(WINDOW-1){here}} : {past[5*(WINDOW-2)-1:0], here};
    end

    // position g cycles ago and its signed offset from the present one
    genvar g;
    generate
        for (g = 1; g < WINDOW; g = g + 1) begin : window
            wire [4:0]        past_position = past[5*(g-1) +: 5];
            wire [4:0]        difference = past_position - here;
            wire signed [5:0] offset = {difference[4], difference};

            // every position of the last WINDOW cycles lies within LIMIT of the present one
            always @(*)
                if (!reset_seen)
                    assert (offset <= LIMIT && offset >= -LIMIT);
        end
    endgenerate

`ifdef INVARIANTS
    // Induction invariants. Each side holds the positions visited in the
    // window, nearest first, and since the last leave of a position the
    // present one has stayed on the near side of it.
    localparam ENTRIES = 1 << DEPTH_BITS;

    function automatic [STAMP_BITS-1:0] stamp(input [ENTRIES*STAMP_BITS-1:0] stamps, input [DEPTH_BITS-1:0] index);
        stamp = stamps >> (index * STAMP_BITS);
    endfunction

    wire [STAMP_BITS-1:0]         stamp_now = steps.slew.now;
    wire                          unit_step = steps.phase_step;
    wire                          room_later_held = steps.slew.room_later_held;
    wire                          room_earlier_held = steps.slew.room_earlier_held;
    wire                          spare_later_held = steps.slew.spare_later_held;
    wire                          spare_earlier_held = steps.slew.spare_earlier_held;

    wire [DEPTH_BITS:0]           later_count = steps.slew.later_side.count;
    wire [DEPTH_BITS-1:0]         later_top = steps.slew.later_side.top;
    wire [DEPTH_BITS-1:0]         later_oldest = steps.slew.later_side.oldest;
    wire [STAMP_BITS-1:0]         later_oldest_stamp = steps.slew.later_side.oldest_stamp;
    wire                          later_expire_ready = steps.slew.later_side.expire_ready;
    wire [1:0]                    later_settle = steps.slew.later_side.settle;
    wire                          later_occupied = steps.slew.later_side.occupied;
    wire [ENTRIES*STAMP_BITS-1:0] later_stamps = steps.slew.later_side.stamps_flat;

    wire [DEPTH_BITS:0]           earlier_count = steps.slew.earlier_side.count;
    wire [DEPTH_BITS-1:0]         earlier_top = steps.slew.earlier_side.top;
    wire [DEPTH_BITS-1:0]         earlier_oldest = steps.slew.earlier_side.oldest;
    wire [STAMP_BITS-1:0]         earlier_oldest_stamp = steps.slew.earlier_side.oldest_stamp;
    wire                          earlier_expire_ready = steps.slew.earlier_side.expire_ready;
    wire [1:0]                    earlier_settle = steps.slew.earlier_side.settle;
    wire                          earlier_occupied = steps.slew.earlier_side.occupied;
    wire [ENTRIES*STAMP_BITS-1:0] earlier_stamps = steps.slew.earlier_side.stamps_flat;

    // span after one more step, from the counts of this cycle
    wire [DEPTH_BITS:0] later_after_now = earlier_count + (later_count == 0 ? 1 : later_count);
    wire [DEPTH_BITS:0] earlier_after_now = later_count + (earlier_count == 0 ? 1 : earlier_count);
    wire                room_later_now = later_after_now <= LIMIT;
    wire                room_earlier_now = earlier_after_now <= LIMIT;
    wire [DEPTH_BITS:0] later_after_held = steps.slew.later_after;
    wire [DEPTH_BITS:0] earlier_after_held = steps.slew.earlier_after;

    // the PHASESTEP pulse and its count in the monitor follow the operation
    // cycle, and an operation of the reference records no further copy
    always @(*) begin
        assert (unit_select[1] == 1'b0);
        assert (unit_step == !(unit_busy && (unit_cycle == 3'd2 || unit_cycle == 3'd3)));
        if (!reset_seen)
            assert (step_seen == !(unit_busy && (unit_cycle == 3'd3 || unit_cycle == 3'd4)));
        if (!unit_busy || unit_select == 2'd1)
            assert (!unit_copy_next);
        if (reset_seen) begin
            assert (!unit_busy && later_count == 0 && earlier_count == 0);
            assert (past == {(WINDOW-1){position}});
        end
    end

    // the held span and room are never less and more than those of this
    // cycle, except in the two cycles after a count, when no step can start
    always @(*)
        if (!(unit_busy && unit_cycle == 3'd4))
            assert (later_after_held >= later_after_now && earlier_after_held >= earlier_after_now);

    always @(*)
        if (!(unit_busy && (unit_cycle == 3'd4 || unit_cycle == 3'd5))) begin
            if (room_later_held)
                assert (room_later_now);
            if (room_earlier_held)
                assert (room_earlier_now);
            if (spare_later_held)
                assert (room_later_now);
            if (spare_earlier_held)
                assert (room_earlier_now);
        end

    always @(*)
        if (!reset_seen) begin
            assert (later_count + earlier_count <= LIMIT);
            if (unit_busy && unit_select == 2'd1 && unit_cycle <= 3'd3)
                assert (unit_direction ? room_earlier_now : room_later_now);
            if (unit_busy && unit_select == 2'd0 && unit_copy_next)
                assert (unit_copy_later ? room_later_now : room_earlier_now);
        end

    // Cycles since the last count, saturating, so that counts are seen to
    // lie at least 8 cycles apart. It equals the age of the newest entry.
    reg [3:0] since_count = 4'd15;

    always @(posedge clock)
        since_count <= reset ? 4'd15 : steps.reference_moved ? 4'd1 : since_count == 4'd15 ? 4'd15 : since_count + 4'd1;

    always @(*)
        if (!reset_seen) begin
            if (!unit_busy)
                assert (since_count >= 4'd5);
            if (unit_busy && (unit_select == 2'd0 || unit_cycle <= 3'd3))
                assert (since_count >= unit_cycle + 4'd5);
            if (unit_busy && unit_select == 2'd1 && unit_cycle >= 3'd4)
                assert (since_count >= unit_cycle - 3'd3);
        end

    // the expiry pipeline of each side
    wire [STAMP_BITS-1:0] later_oldest_age = stamp_now - stamp(later_stamps, later_oldest);
    wire [STAMP_BITS-1:0] earlier_oldest_age = stamp_now - stamp(earlier_stamps, earlier_oldest);

    always @(*) begin
        if (later_occupied) begin
            if (later_settle == 2'd2)
                assert (later_oldest_age <= WINDOW - 5);
            if (later_settle == 2'd1)
                assert (later_oldest_age <= WINDOW - 4);
            if (later_settle == 2'd0)
                assert (later_oldest_age <= WINDOW + 1);
            if (later_settle == 2'd0 && later_oldest_age >= WINDOW + 1)
                assert (later_expire_ready);
        end
        if (earlier_occupied) begin
            if (earlier_settle == 2'd2)
                assert (earlier_oldest_age <= WINDOW - 5);
            if (earlier_settle == 2'd1)
                assert (earlier_oldest_age <= WINDOW - 4);
            if (earlier_settle == 2'd0)
                assert (earlier_oldest_age <= WINDOW + 1);
            if (earlier_settle == 2'd0 && earlier_oldest_age >= WINDOW + 1)
                assert (earlier_expire_ready);
        end
    end

    always @(*) begin
        assert (later_occupied == (later_count != 0));
        assert (earlier_occupied == (earlier_count != 0));
        assert (later_settle <= 2'd2 && earlier_settle <= 2'd2);
        if (later_occupied) begin
            assert (later_oldest == later_top - later_count[DEPTH_BITS-1:0] + 1'b1);
            if (later_settle <= 2'd1)
                assert (later_oldest_stamp == stamp(later_stamps, later_oldest));
            if (later_settle == 2'd0 && later_expire_ready)
                assert (later_oldest_age >= WINDOW);
        end
        if (earlier_occupied) begin
            assert (earlier_oldest == earlier_top - earlier_count[DEPTH_BITS-1:0] + 1'b1);
            if (earlier_settle <= 2'd1)
                assert (earlier_oldest_stamp == stamp(earlier_stamps, earlier_oldest));
            if (earlier_settle == 2'd0 && earlier_expire_ready)
                assert (earlier_oldest_age >= WINDOW);
        end
    end

    genvar depth;
    generate
        for (depth = 0; depth < ENTRIES; depth = depth + 1) begin : side_check
            wire [DEPTH_BITS-1:0] later_index = later_top - depth;
            wire [DEPTH_BITS-1:0] earlier_index = earlier_top - depth;
            wire [STAMP_BITS-1:0] later_age = stamp_now - stamp(later_stamps, later_index);
            wire [STAMP_BITS-1:0] earlier_age = stamp_now - stamp(earlier_stamps, earlier_index);
            wire later_valid = depth < later_count;
            wire earlier_valid = depth < earlier_count;

            always @(*)
                if (!reset_seen) begin
                    if (later_valid)
                        assert (later_age >= since_count && later_age >= 1 && later_age <= WINDOW + 1);
                    if (earlier_valid)
                        assert (earlier_age >= since_count && earlier_age >= 1 && earlier_age <= WINDOW + 1);
                end

            if (depth > 0) begin : order
                wire [DEPTH_BITS-1:0] later_nearer = later_top - (depth - 1);
                wire [DEPTH_BITS-1:0] earlier_nearer = earlier_top - (depth - 1);
                wire [STAMP_BITS-1:0] later_nearer_age = stamp_now - stamp(later_stamps, later_nearer);
                wire [STAMP_BITS-1:0] earlier_nearer_age = stamp_now - stamp(earlier_stamps, earlier_nearer);

                always @(*)
                    if (!reset_seen) begin
                        if (later_valid)
                            assert (later_nearer_age + 8 <= later_age);
                        if (earlier_valid)
                            assert (earlier_nearer_age + 8 <= earlier_age);
                    end
            end

            for (g = 1; g < WINDOW; g = g + 1) begin : since_leave
                always @(*)
                    if (!reset_seen) begin
                        if (later_valid && g < later_age)
                            assert (window[g].offset < depth + 1);
                        if (earlier_valid && g < earlier_age)
                            assert (window[g].offset > -(depth + 1));
                    end
            end
        end

        for (g = 1; g < WINDOW; g = g + 1) begin : window_range
            always @(*)
                if (!reset_seen)
                    assert (window[g].offset <= $signed({1'b0, later_count})
                            && window[g].offset >= -$signed({1'b0, earlier_count}));
        end
    endgenerate
`endif

`ifdef COVER
    // the limit is reached by a walk and by copies, and a copy is held back
    always @(*) begin
        cover (window[WINDOW-1].offset == -LIMIT && unit_walking);
        cover (unit_busy && unit_serving && window[WINDOW-1].offset == LIMIT);
        cover (unit_following && tracking_request && !step_hold && unit_measured && !unit_busy
               && !unit_done && !unit_tracking_room);
    end
`endif

endmodule
