module trigger_unit #(
    parameter [63:0] ARRIVAL_OFFSET = 64'd128,
    parameter [63:0] EDGE_OFFSET = 64'd16
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        trigger_arrival,
    input  wire [1:0]  arrival_phase,
    input  wire        arrival_ends_first,
    input  wire [1:0]  bit_count,
    input  wire [1:0]  first_phase,
    input  wire [63:0] time_now,

    input  wire        trigger_enable,
    input  wire [23:0] trigger_delay,
    input  wire [23:0] exposure_width,

    output reg  [3:0]  edge_toggle = 4'd0,
    output reg  [31:0] trigger_count = 32'd0,

    output reg         received_event = 1'b0,
    output reg         ignored_event = 1'b0,
    output reg  [31:0] received_argument = 32'd0,
    output reg  [63:0] received_timestamp = 64'd0,
    output reg         issued_event = 1'b0,
    output reg  [31:0] issued_argument = 32'd0,
    output reg  [63:0] issued_timestamp = 64'd0
);

    // the rising edge is found on the bit stream of this cycle and the
    // falling edge one cycle later on the same stream held a cycle, so both
    // edges of a set leave together two cycles after the set
    reg        delaying = 1'b0;
    reg        pulsing = 1'b0;
    reg [23:0] delay_left = 24'd0;
    reg [23:0] width_left = 24'd0;
    reg        delay_left_below_16 = 1'b0;
    reg        width_left_below_16 = 1'b0;
    reg [31:0] pending_count = 32'd0;

    // Settings pass three registers. The last holds every form the counts
    // load from, the value less 0 to 3 bits and the tests of its high bits,
    // all taken from one value.
    reg [23:0] delay_setting = 24'd0;
    reg [23:0] width_setting = 24'd125;
    reg [23:0] delay_chosen = 24'd0;
    reg [23:0] width_chosen = 24'd1;
    reg [23:0] delay = 24'd0;
    reg [23:0] width = 24'd1;
    reg [71:0] delay_less = {24'hFFFFFD, 24'hFFFFFE, 24'hFFFFFF};
    reg [71:0] width_less = {24'hFFFFFE, 24'hFFFFFF, 24'd0};
    reg        delay_small = 1'b1;
    reg        width_small = 1'b1;
    reg        delay_below_16 = 1'b1;
    reg        width_below_16 = 1'b1;

    always @(posedge clock) begin
        delay_setting <= trigger_delay;
        width_setting <= exposure_width;
        delay_chosen <= delay_setting;
        width_chosen <= width_setting == 24'd0 ? 24'd1 : width_setting;
        delay <= delay_chosen;
        delay_less <= {delay_chosen - 24'd3, delay_chosen - 24'd2, delay_chosen - 24'd1};
        delay_small <= delay_chosen[23:2] == 22'd0;
        delay_below_16 <= delay_chosen[23:4] == 20'd0;
        width <= width_chosen;
        width_less <= {width_chosen - 24'd3, width_chosen - 24'd2, width_chosen - 24'd1};
        width_small <= width_chosen[23:2] == 22'd0;
        width_below_16 <= width_chosen[23:4] == 20'd0;
    end

    function [23:0] less(input [23:0] value, input [71:0] value_less, input [1:0] step);
        case (step)
            2'd0: less = value;
            2'd1: less = value_less[23:0];
            2'd2: less = value_less[47:24];
            default: less = value_less[71:48];
        endcase
    endfunction

    // A running count falls by the bits of a cycle in its low four bits, and
    // the borrow picks its upper part or the upper part less one, which is
    // formed from the register alone.
    function [23:0] counted(input [23:0] value, input [1:0] step);
        reg [4:0] low;
        begin
            low = {1'b0, value[3:0]} - {3'd0, step};
            counted = {low[4] ? value[23:4] - 20'd1 : value[23:4], low[3:0]};
        end
    endfunction

    function [1:0] bit_phase(input [1:0] index, input [1:0] count, input [1:0] phase);
        bit_phase = (count == 2'd2 && index == 2'd2) ? 2'd3 : (count == 2'd2) ? 2'd0 : phase;
    endfunction

    // rising edge, counted in bits after the last bit of the trigger symbol
    reg         rise_held = 1'b0;
    wire        busy = delaying || pulsing || rise_held;
    wire        accept = trigger_arrival && trigger_enable && !busy;
    wire [31:0] count_next = trigger_count + 32'd1;

    wire [1:0] trigger_index = (bit_count == 2'd2 && !arrival_ends_first) ? 2'd2 : 2'd1;
    wire [1:0] after_trigger = bit_count - trigger_index;
    wire       delay_within = delay_small && delay[1:0] <= after_trigger;
    wire       delay_done = delay_left_below_16 && delay_left[3:0] <= {2'd0, bit_count};

    reg        rise;
    reg [1:0]  rise_index;

    // accept needs the unit idle, so it never meets a delay being counted
    always @(*) begin
        rise = (accept && delay_within) || (delaying && delay_done);
        rise_index = delaying ? delay_left[1:0] : trigger_index + delay[1:0];
    end

    wire [1:0] rise_phase = bit_phase(rise_index, bit_count, first_phase);

    // falling edge, counted in bits after the rising one
    reg [1:0] rise_index_held = 2'd0;
    reg [1:0] rise_phase_held = 2'd0;
    reg [1:0] bit_count_held = 2'd0;
    reg [1:0] first_phase_held = 2'd0;
    reg [1:0] after_rise = 2'd0;

    wire       width_within = width_small && width[1:0] <= after_rise;
    wire       width_done = width_left_below_16 && width_left[3:0] <= {2'd0, bit_count_held};

    reg        fall;
    reg [1:0]  fall_index;

    // a rise needs the unit idle, so it never meets a width being counted
    always @(*) begin
        fall = (rise_held && width_within) || (pulsing && width_done);
        fall_index = pulsing ? width_left[1:0] : rise_index_held + width[1:0];
    end

    wire [1:0] fall_phase = bit_phase(fall_index, bit_count_held, first_phase_held);

    // timestamps are added up a cycle later from held copies
    reg        received_pending = 1'b0;
    reg        ignored_pending = 1'b0;
    reg        issued_pending = 1'b0;
    reg [63:0] received_time = 64'd0;
    reg [63:0] issued_time = 64'd0;
    // The second bit of a two-bit cycle lies 8 ns after the first in
    // grabber time although it was sampled 6 ns after it, so it is stamped
    // one bin later than its phase.
    reg [2:0]  received_bin = 3'd0;
    reg [2:0]  issued_bin = 3'd0;
    reg [31:0] rise_argument = 32'd0;

    always @(posedge clock) begin
        received_event <= received_pending;
        ignored_event <= ignored_pending;
        issued_event <= issued_pending;
        if (received_pending || ignored_pending)
            received_timestamp <= received_time - ARRIVAL_OFFSET + {60'd0, received_bin, 1'b0};
        if (issued_pending)
            issued_timestamp <= issued_time + EDGE_OFFSET + {60'd0, issued_bin, 1'b0};
        if (reset) begin
            received_pending <= 1'b0;
            ignored_pending <= 1'b0;
            issued_pending <= 1'b0;
        end else begin
            received_pending <= accept;
            ignored_pending <= trigger_arrival && trigger_enable && !accept;
            issued_pending <= rise;
        end
        received_time <= time_now;
        received_bin <= {1'b0, arrival_phase} + {2'd0, trigger_index == 2'd2};
        issued_time <= time_now;
        issued_bin <= {1'b0, rise_phase} + {2'd0, bit_count == 2'd2 && rise_index == 2'd2};
        if (trigger_arrival)
            received_argument <= count_next;
        rise_argument <= accept ? count_next : pending_count;
        if (issued_pending)
            issued_argument <= rise_argument;
    end

    always @(posedge clock) begin
        rise_index_held <= rise_index;
        after_rise <= bit_count - rise_index;
        rise_phase_held <= rise_phase;
        bit_count_held <= bit_count;
        first_phase_held <= first_phase;
        if (reset) begin
            delaying <= 1'b0;
            pulsing <= 1'b0;
            rise_held <= 1'b0;
            edge_toggle <= 4'd0;
            trigger_count <= 32'd0;
        end else begin
            if (trigger_arrival)
                trigger_count <= count_next;
            if (accept)
                pending_count <= count_next;

            rise_held <= rise;
            edge_toggle <= edge_toggle ^ ({3'd0, rise_held} << rise_phase_held) ^ ({3'd0, fall} << fall_phase);

            if (accept && !delay_within)
                delaying <= 1'b1;
            else if (rise)
                delaying <= 1'b0;

            if (rise_held && !width_within)
                pulsing <= 1'b1;
            else if (fall)
                pulsing <= 1'b0;
        end

        // A count that is not running loads on every cycle, so it holds the
        // right start when its edge begins. The high bits are tested on the
        // value of the cycle before, which is enough because a count falls by
        // at most two a cycle, and a new count takes the flag of its setting.
        if (delaying) begin
            delay_left <= counted(delay_left, bit_count);
            delay_left_below_16 <= delay_left[23:4] == 20'd0;
        end else begin
            delay_left <= less(delay, delay_less, after_trigger);
            delay_left_below_16 <= delay_below_16;
        end

        if (pulsing) begin
            width_left <= counted(width_left, bit_count_held);
            width_left_below_16 <= width_left[23:4] == 20'd0;
        end else begin
            width_left <= less(width, width_less, after_rise);
            width_left_below_16 <= width_below_16;
        end
    end

endmodule
