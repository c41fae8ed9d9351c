module tracking_slew_side #(
    parameter WINDOW = 2500,
    parameter STAMP_BITS = 12,
    parameter DEPTH_BITS = 5
) (
    input  wire                  clock,
    input  wire                  reset,
    input  wire [STAMP_BITS-1:0] now,
    input  wire                  push,
    input  wire                  pop,
    output reg  [DEPTH_BITS:0]   count = {(DEPTH_BITS+1){1'b0}}
);

    // Positions on this side held in the window, nearest at the top, each
    // with the cycle at which it was last left. A position is last left no
    // later than any position between it and the present one, so the
    // oldest entry is always the next to expire.
    localparam ENTRIES = 1 << DEPTH_BITS;
    localparam [DEPTH_BITS:0] TWO = 2;

    reg [STAMP_BITS-1:0] stamps [0:ENTRIES-1];
    reg [DEPTH_BITS-1:0] top = {DEPTH_BITS{1'b0}};
    reg [DEPTH_BITS-1:0] oldest = {DEPTH_BITS{1'b0}};

    always @(posedge clock)
        if (push)
            stamps[top + 1'b1] <= now;

    // The oldest stamp is read and aged in two registered stages, so an
    // entry leaves two cycles late. After the oldest entry changes its
    // expiry waits for both stages, and entries lie at least 8 cycles apart.
    reg [STAMP_BITS-1:0] oldest_stamp = {STAMP_BITS{1'b0}};
    reg                  expire_ready = 1'b0;
    reg [1:0]            settle = 2'd0;
    reg                  occupied = 1'b0;
    wire                 expire = expire_ready && settle == 2'd0 && occupied;
    wire                 take = pop && occupied;

    wire [STAMP_BITS-1:0] oldest_age = now - oldest_stamp;

    always @(posedge clock) begin
        oldest_stamp <= stamps[oldest];
        expire_ready <= oldest_age >= WINDOW;
    end

    always @(posedge clock) begin
        if (reset) begin
            top <= {DEPTH_BITS{1'b0}};
            oldest <= {DEPTH_BITS{1'b0}};
            count <= {(DEPTH_BITS+1){1'b0}};
            occupied <= 1'b0;
            settle <= 2'd0;
        end else begin
            settle <= settle == 2'd0 ? 2'd0 : settle - 2'd1;

            if (push) begin
                top <= top + 1'b1;
                occupied <= 1'b1;
                if (!expire)
                    count <= count + 1'b1;
                if (!occupied) begin
                    oldest <= top + 1'b1;
                    settle <= 2'd2;
                end else if (expire) begin
                    oldest <= oldest + 1'b1;
                    settle <= 2'd2;
                end
            end else if (take) begin
                top <= top - 1'b1;
                if (count == 1 || (count == 2 && expire)) begin
                    count <= {(DEPTH_BITS+1){1'b0}};
                    occupied <= 1'b0;
                end else if (expire) begin
                    count <= count - TWO;
                    oldest <= oldest + 1'b1;
                    settle <= 2'd2;
                end else begin
                    count <= count - 1'b1;
                end
            end else if (expire) begin
                count <= count - 1'b1;
                occupied <= count != 1;
                oldest <= oldest + 1'b1;
                settle <= 2'd2;
            end
        end
    end

`ifdef FORMAL
    // flat copy of the stamps for the proof's invariants
    wire [ENTRIES*STAMP_BITS-1:0] stamps_flat;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : flat
            assign stamps_flat[entry*STAMP_BITS +: STAMP_BITS] = stamps[entry];
        end
    endgenerate
`endif

endmodule
