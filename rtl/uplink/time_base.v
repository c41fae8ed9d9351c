module time_base #(
    parameter [63:0] MARKER_OFFSET = 64'd136
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        lock,
    input  wire        step_later,
    input  wire        step_earlier,
    input  wire        marker_arrival,
    input  wire [3:0]  marker_adjust,
    input  wire        time_valid,
    input  wire [63:0] time_value,
    input  wire [31:0] delay_correction,

    output reg  [63:0] time_now = 64'd0,
    output reg         time_synchronized = 1'b0,
    output reg         time_set = 1'b0,
    output reg  [63:0] set_timestamp = 64'd0
);

    // correction alone and with the marker's own age at this stage, kept
    // 8 ns early and 8 ns late
    localparam [33:0] EARLY_OFFSET = MARKER_OFFSET[33:0] - 34'd8;
    localparam [33:0] LATE_OFFSET = MARKER_OFFSET[33:0] + 34'd8;

    wire [33:0] correction_wide = {{2{delay_correction[31]}}, delay_correction};
    wire [33:0] early_sum = correction_wide + EARLY_OFFSET;
    wire [33:0] late_sum = correction_wide + LATE_OFFSET;

    reg [63:0] correction = 64'd0;
    reg [63:0] correction_early = 64'd0;
    reg [63:0] correction_late = 64'd0;

    always @(posedge clock) begin
        correction <= {{32{delay_correction[31]}}, delay_correction};
        correction_early <= {{30{early_sum[33]}}, early_sum};
        correction_late <= {{30{late_sum[33]}}, late_sum};
    end

    // Received time plus each correction, added in two halves over two
    // cycles. A marker comes at least five cycles after its time message, so
    // the sums are settled when it needs them.
    reg        pending = 1'b0;
    reg [63:0] pending_value = 64'd0;

    reg [32:0] corrected_low = 33'd0;
    reg [32:0] early_low = 33'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [32:0] late_low = 33'd0;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [31:0] pending_high = 32'd0;
    reg [31:0] correction_high = 32'd0;
    reg [31:0] early_high = 32'd0;
    reg [31:0] late_high = 32'd0;

    reg [63:0] corrected = 64'd0;
    reg [63:0] marker_base = 64'd0;
    reg [59:0] marker_upper_next = 60'd0;

    wire [31:0] late_upper = pending_high + late_high + {31'd0, late_low[32]};

    always @(posedge clock) begin
        corrected_low <= {1'b0, pending_value[31:0]} + {1'b0, correction[31:0]};
        early_low <= {1'b0, pending_value[31:0]} + {1'b0, correction_early[31:0]};
        late_low <= {1'b0, pending_value[31:0]} + {1'b0, correction_late[31:0]};
        pending_high <= pending_value[63:32];
        correction_high <= correction[63:32];
        early_high <= correction_early[63:32];
        late_high <= correction_late[63:32];

        corrected <= {pending_high + correction_high + {31'd0, corrected_low[32]}, corrected_low[31:0]};
        marker_base <= {pending_high + early_high + {31'd0, early_low[32]}, early_low[31:0]};
        marker_upper_next <= {late_upper, late_low[31:4]};
    end

`ifndef SYNTHESIS
    reg [1:0] time_recent = 2'd0;

    always @(posedge clock) begin
        time_recent <= {time_recent[0], time_valid};
        if (marker_arrival && (time_valid || time_recent != 2'd0)) begin
            $display("FAIL time base marker within two cycles of a time message");
            $finish;
        end
    end
`endif

    // The adjustment adds 0 to 10 to the low four bits of the early marker
    // time and picks one of the two upper parts by its carry. The step adds
    // 6, 8 or 10 to the low four bits of the time and its carry picks the
    // time or the time plus 16.
    wire [3:0]  advance = !lock ? 4'd8 : step_later ? 4'd6 : step_earlier ? 4'd10 : 4'd8;
    wire [4:0]  marker_low = {1'b0, marker_base[3:0]} + {1'b0, marker_adjust};
    wire [59:0] marker_high = marker_low[4] ? marker_upper_next : marker_base[63:4];
    wire [4:0]  step_low = {1'b0, time_now[3:0]} + {1'b0, advance};
    wire [59:0] step_high_above = time_now[63:4] + 60'd1;
    wire [59:0] step_high = step_low[4] ? step_high_above : time_now[63:4];

    always @(posedge clock) begin
        time_set <= 1'b0;
        if (reset) begin
            time_now <= 64'd0;
            time_synchronized <= 1'b0;
            pending <= 1'b0;
            pending_value <= 64'd0;
        end else begin
            if (lock && marker_arrival && pending) begin
                time_now <= {marker_high, marker_low[3:0]};
                time_synchronized <= 1'b1;
                pending <= 1'b0;
                time_set <= 1'b1;
                set_timestamp <= corrected;
            end else begin
                time_now <= {step_high, step_low[3:0]};
            end

            if (!lock) begin
                time_synchronized <= 1'b0;
                pending <= 1'b0;
            end else if (time_valid) begin
                pending <= 1'b1;
                pending_value <= time_value;
            end
        end
    end

endmodule
