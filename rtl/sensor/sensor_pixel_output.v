module sensor_pixel_output #(
    parameter DEPTH_LOG2 = 6,
    parameter PRELOAD_LOG2 = 5
) (
    input  wire                clock_pixel,
    input  wire                reset_pixel,
    input  wire                sensor_in_reset,
    input  wire [82:0]         fifo_data,
    input  wire                fifo_empty,
    input  wire [DEPTH_LOG2:0] fifo_level,
    input  wire [DEPTH_LOG2:0] frame_ends_written,
    output wire                fifo_read,
    output reg                 pixel_valid = 1'b0,
    output reg                 pixel_frame_start = 1'b0,
    output reg                 pixel_line_start = 1'b0,
    output reg                 pixel_line_end = 1'b0,
    output reg                 pixel_frame_end = 1'b0,
    output reg                 pixel_frame_error = 1'b0,
    output reg  [39:0]         pixel_data = 40'd0,
    output reg                 underflow = 1'b0
);

    localparam OUTSIDE = 2'd0;
    localparam BETWEEN = 2'd1;
    localparam LINE = 2'd2;
    localparam PAD = 2'd3;

    reg [1:0] state = OUTSIDE;
    reg [8:0] beat = 9'd0;
    reg       first_line = 1'b0;

    wire last_beat = beat == 9'd511;

    // The head entry may sit in the fifo memory output register, so its
    // flags are copied once more before any decision depends on them. A head
    // is checked only after it has stayed put for a cycle, and the last
    // entry of a line is loaded two beats before its frame end flag is used.
    reg        head_valid = 1'b0;
    reg [82:0] head = 83'd0;
    reg        head_stable = 1'b0;
    reg        head_starts_frame = 1'b0;
    reg        head_ends_frame = 1'b0;
    reg        head_frame_error = 1'b0;
    wire       discard = (state == OUTSIDE) & head_stable & ~head_starts_frame;
    wire       consume = discard | ((state == LINE) & head_valid & beat[0]);

    assign fifo_read = ~head_valid | consume;

    always @(posedge clock_pixel) begin
        head_starts_frame <= head[80];
        head_ends_frame <= head[81];
        head_frame_error <= head[82];
        head_stable <= head_valid & ~fifo_read & ~reset_pixel;
        if (reset_pixel) begin
            head_valid <= 1'b0;
        end else if (fifo_read) begin
            head_valid <= !fifo_empty;
            head <= fifo_data;
        end
    end

    // registered levels lag the fifo, so they never overstate it
    wire [PRELOAD_LOG2-1:0] unused_level_bits = fifo_level[PRELOAD_LOG2-1:0];
    reg                     preloaded = 1'b0;

    always @(posedge clock_pixel)
        preloaded <= |fifo_level[DEPTH_LOG2:PRELOAD_LOG2];

    // A frame end written and not yet taken into the head means that every
    // group before it is in the fifo, so a line may start short of the
    // preload. A cut early in a line would otherwise wait for groups that a
    // stopped receiver never sends. The count arrives no earlier than the
    // write pointer of the same entry. While either side is in reset the
    // fifo is flushed and the counts are made equal.
    reg [DEPTH_LOG2:0] frame_ends_taken = {(DEPTH_LOG2+1){1'b0}};
    reg                frame_end_waiting = 1'b0;
    wire               line_ready = preloaded | frame_end_waiting;

    always @(posedge clock_pixel) begin
        if (reset_pixel || sensor_in_reset)
            frame_ends_taken <= frame_ends_written;
        else if (fifo_read && !fifo_empty && fifo_data[81])
            frame_ends_taken <= frame_ends_taken + 1'b1;
        frame_end_waiting <= !reset_pixel && !sensor_in_reset && frame_ends_written != frame_ends_taken;
    end

`ifndef SYNTHESIS
    // a line let out short of the preload holds every group up to its frame end
    reg line_short = 1'b0;

    always @(posedge clock_pixel) begin
        if ((state == OUTSIDE || state == BETWEEN) && !reset_pixel)
            line_short <= !preloaded;
        if (state == LINE && line_short && !head_valid && !reset_pixel) begin
            $display("FAIL pixel output ran dry in a line let out on a waiting frame end");
            $finish;
        end
    end
`endif

    // Every line leaves as 512 beats back to back. A line that runs dry or
    // meets a close entry, and a frame left open by a sensor reset or closed
    // between lines, is finished with zero pixels. A frame start that comes
    // between lines leaves the open frame without a frame end. The beat is
    // chosen here and its pixels are taken a cycle later from a fabric copy
    // of the head entry.
    reg        beat_valid = 1'b0;
    reg [3:0]  beat_flags = 4'd0;
    reg        beat_error = 1'b0;
    reg        pad_error = 1'b0;
    reg        beat_high = 1'b0;
    reg        beat_zero = 1'b0;
    reg [79:0] head_copy = 80'd0;

    always @(posedge clock_pixel) begin
        head_copy <= head[79:0];
        pixel_valid <= beat_valid & ~reset_pixel;
        {pixel_frame_start, pixel_line_start, pixel_line_end, pixel_frame_end} <= beat_valid ? beat_flags : 4'd0;
        pixel_frame_error <= beat_valid & beat_flags[0] & beat_error;
        pixel_data <= beat_zero ? 40'd0 : beat_high ? head_copy[79:40] : head_copy[39:0];
    end

    always @(posedge clock_pixel) begin
        beat_valid <= 1'b0;
        beat_flags <= 4'd0;
        beat_error <= 1'b0;
        beat_high <= beat[0];
        beat_zero <= 1'b1;
        underflow <= 1'b0;

        if (reset_pixel) begin
            state <= OUTSIDE;
            beat <= 9'd0;
        end else begin
            case (state)
                OUTSIDE: begin
                    beat <= 9'd0;
                    first_line <= 1'b1;
                    if (head_stable && head_starts_frame && line_ready)
                        state <= LINE;
                end

                BETWEEN: begin
                    beat <= 9'd0;
                    first_line <= 1'b0;
                    pad_error <= 1'b0;
                    if (sensor_in_reset) begin
                        state <= PAD;
                    end else if (head_stable && head_starts_frame) begin
                        state <= OUTSIDE;
                    end else if (head_stable && head_ends_frame) begin
                        pad_error <= 1'b1;
                        state <= PAD;
                    end else if (head_stable && line_ready) begin
                        state <= LINE;
                    end
                end

                LINE: begin
                    beat <= beat + 1'b1;
                    beat_valid <= 1'b1;
                    beat_flags <= {beat == 9'd0 && first_line, beat == 9'd0, 2'b00};
                    beat_zero <= !head_valid;
                    if (!head_valid) begin
                        underflow <= 1'b1;
                        pad_error <= 1'b1;
                        state <= PAD;
                    end else if (beat[0] && head_ends_frame) begin
                        pad_error <= 1'b1;
                        state <= PAD;
                    end
                    if (last_beat) begin
                        beat_flags <= 4'b0011;
                        beat_error <= !head_valid || head_frame_error;
                        state <= OUTSIDE;
                        if (head_valid && !head_ends_frame) begin
                            beat_flags <= 4'b0010;
                            state <= BETWEEN;
                        end
                    end
                end

                default: begin
                    beat <= beat + 1'b1;
                    beat_valid <= 1'b1;
                    beat_flags <= {1'b0, beat == 9'd0, 2'b00};
                    if (last_beat) begin
                        beat_flags <= 4'b0011;
                        beat_error <= pad_error;
                        state <= OUTSIDE;
                    end
                end
            endcase
        end
    end

endmodule
