module tracking_slew #(
    parameter WINDOW = 2500,
    parameter LIMIT = 20,
    parameter RESERVE = 1,
    parameter STAMP_BITS = 12,
    parameter DEPTH_BITS = 5
) (
    input  wire clock,
    input  wire reset,

    input  wire moved,
    input  wire moved_later,

    output wire room_later,
    output wire room_earlier,
    output wire spare_later,
    output wire spare_earlier
);

    reg [STAMP_BITS-1:0] now = {STAMP_BITS{1'b0}};

    always @(posedge clock)
        now <= reset ? {STAMP_BITS{1'b0}} : now + 1'b1;

    // A step later leaves a position on the earlier side and takes the new
    // one off the later side, and the other way round.
    wire [DEPTH_BITS:0] later_count;
    wire [DEPTH_BITS:0] earlier_count;

    tracking_slew_side #(
        .WINDOW(WINDOW),
        .STAMP_BITS(STAMP_BITS),
        .DEPTH_BITS(DEPTH_BITS)
    ) later_side (
        .clock(clock),
        .reset(reset),
        .now(now),
        .push(moved && !moved_later),
        .pop(moved && moved_later),
        .count(later_count)
    );

    tracking_slew_side #(
        .WINDOW(WINDOW),
        .STAMP_BITS(STAMP_BITS),
        .DEPTH_BITS(DEPTH_BITS)
    ) earlier_side (
        .clock(clock),
        .reset(reset),
        .now(now),
        .push(moved && moved_later),
        .pop(moved && !moved_later),
        .count(earlier_count)
    );

    // Span after one more step either way, summed and compared in two
    // registered stages. A count changes the span only in cycle 3 of its
    // operation, and no step starts before cycle 8, so the held room is never
    // stale when a step starts on it. Expiries only add room.
    localparam [DEPTH_BITS:0] ONE = 1;

    reg [DEPTH_BITS:0] later_after = {(DEPTH_BITS+1){1'b1}};
    reg [DEPTH_BITS:0] earlier_after = {(DEPTH_BITS+1){1'b1}};
    reg                room_later_held = 1'b0;
    reg                room_earlier_held = 1'b0;
    reg                spare_later_held = 1'b0;
    reg                spare_earlier_held = 1'b0;

    always @(posedge clock) begin
        later_after <= earlier_count + (later_count == 0 ? ONE : later_count);
        earlier_after <= later_count + (earlier_count == 0 ? ONE : earlier_count);
        room_later_held <= later_after <= LIMIT;
        room_earlier_held <= earlier_after <= LIMIT;
        spare_later_held <= later_after <= LIMIT - RESERVE;
        spare_earlier_held <= earlier_after <= LIMIT - RESERVE;
    end

    assign room_later = room_later_held;
    assign room_earlier = room_earlier_held;
    assign spare_later = spare_later_held;
    assign spare_earlier = spare_earlier_held;

endmodule
