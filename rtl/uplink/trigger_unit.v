module trigger_unit #(
    parameter [63:0] ARRIVAL_OFFSET = 64'd128,
    parameter REPORT_DELAY = 16,
    parameter EXPIRY = 64
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        trigger_arrival,
    input  wire [1:0]  arrival_phase,
    input  wire        arrival_ends_first,
    input  wire [1:0]  bit_count,
    input  wire [63:0] time_now,
    input  wire        trigger_enable,

    input  wire        accepted,
    input  wire        ignored,
    input  wire        rose,
    input  wire        accepted_unaligned,
    input  wire        ignored_unaligned,
    input  wire [23:0] accepted_delay,
    input  wire [2:0]  accepted_residue,

    output reg  [31:0] trigger_count = 32'd0,

    output reg         received_event = 1'b0,
    output reg         ignored_event = 1'b0,
    output reg  [31:0] received_argument = 32'd0,
    output reg  [63:0] received_timestamp = 64'd0,
    output reg         received_unaligned = 1'b0,
    output reg         issued_event = 1'b0,
    output reg  [31:0] issued_argument = 32'd0,
    output reg  [63:0] issued_timestamp = 64'd0,
    output reg         issued_unaligned = 1'b0
);

    // arrival stamps, computed a cycle later from held copies. The second bit
    // of a two-bit cycle lies 8 ns after the first in grabber time although
    // it was sampled 6 ns after it, so it is stamped one bin later.
    reg        arrival_held = 1'b0;
    reg [63:0] arrival_time = 64'd0;
    reg [2:0]  arrival_bin = 3'd0;
    reg [31:0] arrival_count = 32'd0;
    wire [1:0] trigger_index = (bit_count == 2'd2 && !arrival_ends_first) ? 2'd2 : 2'd1;
    wire [31:0] count_next = trigger_count + 32'd1;

    always @(posedge clock) begin
        arrival_held <= !reset && trigger_arrival && trigger_enable;
        arrival_time <= time_now;
        arrival_bin <= {1'b0, arrival_phase} + {2'd0, trigger_index == 2'd2};
        arrival_count <= count_next;
        if (reset)
            trigger_count <= 32'd0;
        else if (trigger_arrival)
            trigger_count <= count_next;
    end

    // reports wait until their stamps are surely queued
    reg [REPORT_DELAY-1:0] accepted_line = {REPORT_DELAY{1'b0}};
    reg [REPORT_DELAY-1:0] ignored_line = {REPORT_DELAY{1'b0}};
    reg [REPORT_DELAY-1:0] rose_line = {REPORT_DELAY{1'b0}};

    always @(posedge clock)
        if (reset) begin
            accepted_line <= {REPORT_DELAY{1'b0}};
            ignored_line <= {REPORT_DELAY{1'b0}};
            rose_line <= {REPORT_DELAY{1'b0}};
        end else begin
            accepted_line <= {accepted_line[REPORT_DELAY-2:0], accepted};
            ignored_line <= {ignored_line[REPORT_DELAY-2:0], ignored};
            rose_line <= {rose_line[REPORT_DELAY-2:0], rose};
        end

    // The tracking domain's fields are taken into registers of this domain
    // before any logic reads them, so every crossing leaves a flip-flop. They
    // are stable from their report pulse on, which waits REPORT_DELAY cycles here.
    reg        accepted_unaligned_seen = 1'b0;
    reg        ignored_unaligned_seen = 1'b0;
    reg [23:0] accepted_delay_seen = 24'd0;
    reg [2:0]  accepted_residue_seen = 3'd0;

    always @(posedge clock) begin
        accepted_unaligned_seen <= accepted_unaligned;
        ignored_unaligned_seen <= ignored_unaligned;
        accepted_delay_seen <= accepted_delay;
        accepted_residue_seen <= accepted_residue;
    end

    wire report_accepted = accepted_line[REPORT_DELAY-1];
    wire report_ignored = ignored_line[REPORT_DELAY-1];
    wire report_rose = rose_line[REPORT_DELAY-1];

    // queue of four stamps with their counts and push cycles
    reg [63:0]  stamp [0:3];
    reg [31:0]  stamp_count [0:3];
    reg [15:0]  stamp_cycle [0:3];
    reg [1:0]   head = 2'd0;
    reg [1:0]   tail = 2'd0;
    reg [2:0]   filled = 3'd0;
    reg [15:0]  cycle_now = 16'd0;
    wire [15:0] head_age = cycle_now - stamp_cycle[head];
    reg         expired = 1'b0;
    wire        report = report_accepted || report_ignored;
    wire        pop = (report && filled != 3'd0) || (!report && expired);
    wire        push = arrival_held && filled != 3'd4;

    integer k;
    initial
        for (k = 0; k < 4; k = k + 1) begin
            stamp[k] = 64'd0;
            stamp_count[k] = 32'd0;
            stamp_cycle[k] = 16'd0;
        end

    // the age test is registered, and a pop clears it, so it never acts on the next head stale
    always @(posedge clock) begin
        cycle_now <= cycle_now + 16'd1;
        expired <= !reset && filled != 3'd0 && !pop && head_age >= EXPIRY;
        if (push) begin
            stamp[tail] <= arrival_time - ARRIVAL_OFFSET + {60'd0, arrival_bin, 1'b0};
            stamp_count[tail] <= arrival_count;
            stamp_cycle[tail] <= cycle_now;
        end
        if (reset) begin
            head <= 2'd0;
            tail <= 2'd0;
            filled <= 3'd0;
        end else begin
            if (push)
                tail <= tail + 2'd1;
            if (pop)
                head <= head + 2'd1;
            filled <= filled + {2'd0, push} - {2'd0, pop};
        end
    end

    // events, a report without a stamp is stamped from the time base
    reg [63:0] accepted_stamp = 64'd0;
    reg [31:0] accepted_argument = 32'd0;
    reg        accepted_flag = 1'b0;
    reg [63:0] exposure_offset = 64'd0;
    reg [63:0] unstamped_time = 64'd0;

    always @(posedge clock) begin
        unstamped_time <= time_now - ARRIVAL_OFFSET;
        received_event <= !reset && report_accepted;
        ignored_event <= !reset && (report_ignored || (!report && expired));
        if (report || expired) begin
            received_timestamp <= pop ? stamp[head] : unstamped_time;
            received_argument <= pop ? stamp_count[head] : trigger_count;
            received_unaligned <= report_accepted ? accepted_unaligned_seen || !pop
                                : report_ignored ? ignored_unaligned_seen || !pop : 1'b1;
        end
        if (report_accepted) begin
            accepted_stamp <= filled != 3'd0 ? stamp[head] : unstamped_time;
            accepted_argument <= filled != 3'd0 ? stamp_count[head] : trigger_count;
            accepted_flag <= accepted_unaligned_seen || filled == 3'd0;
            exposure_offset <= 64'd160 + {35'd0, accepted_delay_seen, 5'd0} + {37'd0, accepted_delay_seen, 3'd0}
                             + {58'd0, accepted_residue_seen, 3'd0};
        end
        issued_event <= !reset && report_rose;
        if (report_rose) begin
            issued_timestamp <= accepted_stamp + exposure_offset;
            issued_argument <= accepted_argument;
            issued_unaligned <= accepted_flag;
        end
    end

endmodule
