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
    output wire spare_earlier,
    output wire [DEPTH_BITS:0] span
);

    // Each side keeps the levels that the reference has held in the window,
    // nearest first, with the cycle at which it last left each one. The last
    // leave of a level lies no later than that of any level between it and
    // the present one, so the side's oldest entry is the next to expire.
    localparam ENTRIES = 1 << DEPTH_BITS;

    reg [STAMP_BITS-1:0] now = {STAMP_BITS{1'b0}};

    always @(posedge clock)
        now <= reset ? {STAMP_BITS{1'b0}} : now + 1'b1;

    reg [STAMP_BITS-1:0] later_stamps [0:ENTRIES-1];
    reg [STAMP_BITS-1:0] earlier_stamps [0:ENTRIES-1];
    reg [DEPTH_BITS-1:0] later_top = {DEPTH_BITS{1'b0}};
    reg [DEPTH_BITS-1:0] earlier_top = {DEPTH_BITS{1'b0}};
    reg [DEPTH_BITS:0]   later_count = {(DEPTH_BITS+1){1'b0}};
    reg [DEPTH_BITS:0]   earlier_count = {(DEPTH_BITS+1){1'b0}};

    // oldest entry of each side and its age
    wire [DEPTH_BITS-1:0] later_oldest = later_top - later_count[DEPTH_BITS-1:0] + 1'b1;
    wire [DEPTH_BITS-1:0] earlier_oldest = earlier_top - earlier_count[DEPTH_BITS-1:0] + 1'b1;
    wire [STAMP_BITS-1:0] later_age = now - later_stamps[later_oldest];
    wire [STAMP_BITS-1:0] earlier_age = now - earlier_stamps[earlier_oldest];
    wire later_expires = later_count != 0 && later_age >= WINDOW;
    wire earlier_expires = earlier_count != 0 && earlier_age >= WINDOW;

    // span after one more step either way
    wire [DEPTH_BITS:0] later_after = earlier_count + (later_count == 0 ? 1'b1 : later_count);
    wire [DEPTH_BITS:0] earlier_after = later_count + (earlier_count == 0 ? 1'b1 : earlier_count);

    assign span = later_count + earlier_count;
    assign room_later = later_after <= LIMIT;
    assign room_earlier = earlier_after <= LIMIT;
    assign spare_later = later_after <= LIMIT - RESERVE;
    assign spare_earlier = earlier_after <= LIMIT - RESERVE;

    // a step later pushes the level left onto the earlier side and takes the
    // new level off the later side
    wire push_earlier = moved && moved_later;
    wire push_later = moved && !moved_later;

`ifdef FORMAL
    // flat copies of the stamps for the proof's invariants
    wire [ENTRIES*STAMP_BITS-1:0] later_stamps_flat;
    wire [ENTRIES*STAMP_BITS-1:0] earlier_stamps_flat;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : flat
            assign later_stamps_flat[entry*STAMP_BITS +: STAMP_BITS] = later_stamps[entry];
            assign earlier_stamps_flat[entry*STAMP_BITS +: STAMP_BITS] = earlier_stamps[entry];
        end
    endgenerate
`endif

    always @(posedge clock) begin
        if (push_earlier)
            earlier_stamps[earlier_top + 1'b1] <= now;
        if (push_later)
            later_stamps[later_top + 1'b1] <= now;
    end

    always @(posedge clock) begin
        if (reset) begin
            later_top <= {DEPTH_BITS{1'b0}};
            earlier_top <= {DEPTH_BITS{1'b0}};
            later_count <= {(DEPTH_BITS+1){1'b0}};
            earlier_count <= {(DEPTH_BITS+1){1'b0}};
        end else begin
            if (push_earlier) begin
                earlier_top <= earlier_top + 1'b1;
                earlier_count <= earlier_count + 1'b1 - earlier_expires;
            end else if (push_later && earlier_count != 0) begin
                earlier_top <= earlier_top - 1'b1;
                earlier_count <= earlier_count == 1 ? 1'b0 : earlier_count - 1'b1 - earlier_expires;
            end else begin
                earlier_count <= earlier_count - earlier_expires;
            end

            if (push_later) begin
                later_top <= later_top + 1'b1;
                later_count <= later_count + 1'b1 - later_expires;
            end else if (push_earlier && later_count != 0) begin
                later_top <= later_top - 1'b1;
                later_count <= later_count == 1 ? 1'b0 : later_count - 1'b1 - later_expires;
            end else begin
                later_count <= later_count - later_expires;
            end
        end
    end

endmodule
