module sensor_framer #(
    parameter DEPTH_LOG2 = 6
) (
    input  wire                clock_sensor_word,
    input  wire                reset_sensor,
    input  wire                deskewed,
    input  wire                group_valid,
    input  wire [79:0]         group,
    output wire                fifo_enable,
    output wire [82:0]         fifo_data,
    input  wire                fifo_full,
    input  wire [DEPTH_LOG2:0] fifo_level,
    input  wire                stream_fault,
    output reg                 deskew_restart = 1'b0,
    output reg                 sync_error = 1'b0,
    output reg                 length_error = 1'b0,
    output reg                 overflow_error = 1'b0,
    output reg                 frame_done = 1'b0,
    output reg                 line_done = 1'b0,
    output reg                 frame_end_written = 1'b0
);

    localparam TRAINING_WORD = 10'h3A6;
    localparam SYNC_WORD = 10'h3FF;
    localparam CODE_FRAME_START = 10'h0AB;
    localparam CODE_LINE_START = 10'h080;
    localparam CODE_LINE_END = 10'h09D;
    localparam CODE_FRAME_END = 10'h0B6;

    // one-hot parser states
    localparam GAP = 0;
    localparam SYNC_1 = 1;
    localparam SYNC_2 = 2;
    localparam CODE = 3;
    localparam PIXELS = 4;
    localparam END_0 = 5;
    localparam END_1 = 6;
    localparam END_2 = 7;
    localparam END_3 = 8;

    // Word classes, each lane's first, then all eight together, then the
    // step each word makes from the parser state. Words come at least two
    // cycles apart, so the state seen here is already the one that the word
    // will meet.
    reg  [7:0]  lane_training = 8'd0;
    reg  [7:0]  lane_sync = 8'd0;
    reg  [7:0]  lane_zero = 8'd0;
    reg  [7:0]  lane_frame_start = 8'd0;
    reg  [7:0]  lane_line_start = 8'd0;
    reg  [7:0]  lane_line_end = 8'd0;
    reg  [7:0]  lane_frame_end = 8'd0;
    reg         classed_valid = 1'b0;
    reg  [79:0] classed_words = 80'd0;
    reg         joined_valid = 1'b0;
    reg  [79:0] joined_words = 80'd0;
    reg         all_training = 1'b0;
    reg         all_sync = 1'b0;
    reg         all_zero = 1'b0;
    reg         code_frame_start = 1'b0;
    reg         code_line_start = 1'b0;
    reg         code_line_end = 1'b0;
    reg         code_frame_end = 1'b0;
    integer k;

    always @(posedge clock_sensor_word) begin
        classed_valid <= group_valid & deskewed;
        classed_words <= group;
        for (k = 0; k < 8; k = k + 1) begin
            lane_training[k] <= group[10*k +: 10] == TRAINING_WORD;
            lane_sync[k] <= group[10*k +: 10] == SYNC_WORD;
            lane_zero[k] <= group[10*k +: 10] == 10'd0;
            lane_frame_start[k] <= group[10*k +: 10] == CODE_FRAME_START;
            lane_line_start[k] <= group[10*k +: 10] == CODE_LINE_START;
            lane_line_end[k] <= group[10*k +: 10] == CODE_LINE_END;
            lane_frame_end[k] <= group[10*k +: 10] == CODE_FRAME_END;
        end

        joined_valid <= classed_valid & deskewed;
        joined_words <= classed_words;
        all_training <= &lane_training;
        all_sync <= &lane_sync;
        all_zero <= &lane_zero;
        code_frame_start <= &lane_frame_start;
        code_line_start <= &lane_line_start;
        code_line_end <= &lane_line_end;
        code_frame_end <= &lane_frame_end;
    end

    // parser and writer state
    reg [8:0]  state = 9'd1 << GAP;
    reg [7:0]  pixel_count = 8'd0;
    reg        in_frame = 1'b0;
    reg        first_line = 1'b0;
    reg        line_active = 1'b0;
    reg [8:0]  group_index = 9'd0;
    reg        group_last = 1'b0;
    reg        pending_valid = 1'b0;
    reg [79:0] pending = 80'd0;
    reg        fifo_write = 1'b0;
    reg [1:0]  fifo_flags = 2'd0;
    reg [79:0] fifo_pixels = 80'd0;
    reg        close_pending = 1'b0;
    reg        write_is_close = 1'b0;
    reg        resync = 1'b0;
    reg        frame_error = 1'b0;
    reg        fifo_error = 1'b0;

    // steps of the word at the parser
    reg        word_valid = 1'b0;
    reg [79:0] words = 80'd0;
    reg [8:0]  word_state = 9'd1 << GAP;
    reg        word_training = 1'b0;
    reg        word_frame_start = 1'b0;
    reg        word_line_start = 1'b0;
    reg        word_frame_end = 1'b0;
    reg        word_pixels = 1'b0;
    reg        word_line_end = 1'b0;
    reg        word_sync_error = 1'b0;
    reg        word_length_error = 1'b0;

    wire       zero_error = (state[SYNC_1] | state[SYNC_2] | state[END_1] | state[END_2]) & ~all_zero;
    wire       gap_error = state[GAP] & ~all_training & ~all_sync;
    wire       code_error = state[CODE] & ~code_frame_start & ~code_line_start & ~code_frame_end;
    wire       end_error = state[END_3] & ~code_line_end;

    always @(posedge clock_sensor_word) begin
        word_valid <= joined_valid & deskewed;
        words <= joined_words;
        word_training <= state[GAP] & all_training;
        word_frame_start <= state[CODE] & code_frame_start;
        word_line_start <= state[CODE] & code_line_start;
        word_frame_end <= state[CODE] & code_frame_end;
        word_pixels <= state[PIXELS];
        word_line_end <= state[END_3] & code_line_end;
        word_sync_error <= zero_error | gap_error | code_error | end_error;
        word_length_error <= state[END_0] & ~all_sync;

        word_state <= 9'd0;
        word_state[GAP] <= (state[GAP] & ~all_sync) | zero_error | code_error | (state[CODE] & code_frame_end)
                           | (state[END_0] & ~all_sync) | state[END_3];
        word_state[SYNC_1] <= state[GAP] & all_sync & ~all_training;
        word_state[SYNC_2] <= state[SYNC_1] & all_zero;
        word_state[CODE] <= state[SYNC_2] & all_zero;
        word_state[PIXELS] <= (state[CODE] & (code_frame_start | code_line_start)) | (state[PIXELS] & pixel_count != 8'd255);
        word_state[END_0] <= state[PIXELS] & pixel_count == 8'd255;
        word_state[END_1] <= state[END_0] & all_sync;
        word_state[END_2] <= state[END_1] & all_zero;
        word_state[END_3] <= state[END_2] & all_zero;
    end

`ifndef SYNTHESIS
    reg word_seen = 1'b0;

    always @(posedge clock_sensor_word) begin
        word_seen <= joined_valid;
        if (joined_valid && word_seen) begin
            $display("FAIL framer words on consecutive cycles");
            $finish;
        end
        if (word_valid && (word_state == 9'd0 || (word_state & (word_state - 1'b1)) != 9'd0)) begin
            $display("FAIL framer next state %b is not one-hot", word_state);
            $finish;
        end
    end
`endif

    // the fifo flags are registered, so a refused write is seen a cycle late
    // and the write behind it is held off
    reg fifo_room = 1'b0;
    reg refused = 1'b0;

    always @(posedge clock_sensor_word) begin
        fifo_room <= !fifo_full && !fifo_level[DEPTH_LOG2] && !fifo_level[DEPTH_LOG2-1];
        refused <= fifo_write & fifo_full & ~write_is_close & ~refused;
    end

    // A frame cut inside a line, or at a line end by anything but a frame
    // start, is closed with one zero entry flagged as frame end and error.
    // The pixel side pads the rest of that line itself, so a cut costs the
    // crossing one entry and a frame start can follow at once.
    wire close_go = ~reset_sensor & close_pending & ~fifo_write & fifo_room;

    assign fifo_enable = fifo_write & ~refused;

    // Frame end entries that the fifo took, a write late. Only a refused
    // write is lost, since a close entry waits for room.
    reg frame_end_offered = 1'b0;

    always @(posedge clock_sensor_word) begin
        frame_end_offered <= fifo_enable & fifo_flags[1];
        frame_end_written <= frame_end_offered & ~refused;
    end

    // Every write outside a frame is a close entry, and a held group is
    // always the next one written, so the pixel field needs no enable. The
    // held group follows the words until it is taken.
    always @(posedge clock_sensor_word) begin
        fifo_pixels <= !in_frame ? 80'd0 : pending_valid ? pending : words;
        if (!pending_valid)
            pending <= words;
    end

    assign fifo_data = {fifo_error, fifo_flags, fifo_pixels};

`ifndef SYNTHESIS
    // group_last stands for group_index at 255, decoded a cycle ahead
    always @(posedge clock_sensor_word)
        if (group_last != (group_index == 9'd255)) begin
            $display("FAIL framer group_last %b at group %0d", group_last, group_index);
            $finish;
        end
`endif

    // frame closing, always as a cut
    task close_frame;
        begin
            if (in_frame) begin
                if (pending_valid) begin
                    fifo_write <= 1'b1;
                    fifo_flags <= 2'b10;
                    fifo_error <= 1'b1;
                end else begin
                    close_pending <= 1'b1;
                end
            end
            frame_error <= 1'b0;
            in_frame <= 1'b0;
            pending_valid <= 1'b0;
            line_active <= 1'b0;
        end
    endtask

    task release_pending;
        input frame_end;
        begin
            fifo_write <= 1'b1;
            fifo_flags <= {frame_end, 1'b0};
            fifo_error <= frame_error | stream_fault;
            if (frame_end)
                frame_error <= 1'b0;
            pending_valid <= 1'b0;
        end
    endtask

    always @(posedge clock_sensor_word) begin
        fifo_write <= 1'b0;
        write_is_close <= 1'b0;
        deskew_restart <= 1'b0;
        sync_error <= 1'b0;
        length_error <= 1'b0;
        overflow_error <= 1'b0;
        frame_done <= 1'b0;
        line_done <= 1'b0;
        if (stream_fault && in_frame)
            frame_error <= 1'b1;

        if (reset_sensor) begin
            frame_error <= 1'b0;
            state <= 9'd1 << GAP;
            resync <= 1'b0;
            in_frame <= 1'b0;
            line_active <= 1'b0;
            pending_valid <= 1'b0;
            close_pending <= 1'b0;
        end else if (!deskewed) begin
            // a frame cut by the loss of lane alignment is flagged, even when
            // a retrain or a disable caused it and no stream error was raised
            state <= 9'd1 << GAP;
            resync <= 1'b0;
            close_frame;
        end else if (word_valid && !resync) begin
            state <= word_state;

            if (word_sync_error || word_length_error) begin
                sync_error <= word_sync_error;
                length_error <= word_length_error;
                deskew_restart <= 1'b1;
                resync <= 1'b1;
                close_frame;
            end

            if (word_training && pending_valid)
                release_pending(1'b0);

            // A frame start inside a frame cuts the old one. Its held group
            // closes it, and with none held the old frame ends at its last
            // line, which the writer drops when the new frame start reaches it.
            if (word_frame_start) begin
                pixel_count <= 8'd0;
                if (in_frame) begin
                    sync_error <= 1'b1;
                    if (pending_valid)
                        close_frame;
                end
                if (!close_pending || close_go) begin
                    in_frame <= 1'b1;
                    frame_error <= 1'b0;
                    first_line <= 1'b1;
                    line_active <= 1'b1;
                    group_index <= 9'd0;
                    group_last <= 1'b0;
                end
            end

            if (word_line_start) begin
                pixel_count <= 8'd0;
                if (in_frame) begin
                    if (pending_valid)
                        release_pending(1'b0);
                    line_active <= 1'b1;
                    group_index <= 9'd0;
                    group_last <= 1'b0;
                end
            end

            if (word_frame_end) begin
                if (in_frame && pending_valid) begin
                    release_pending(1'b1);
                    in_frame <= 1'b0;
                    line_active <= 1'b0;
                    frame_done <= 1'b1;
                end else if (in_frame) begin
                    sync_error <= 1'b1;
                    close_frame;
                end
            end

            if (word_pixels) begin
                pixel_count <= pixel_count + 1'b1;
                if (in_frame && line_active) begin
                    group_index <= group_index + 1'b1;
                    group_last <= group_index == 9'd254;
                    if (group_last) begin
                        pending_valid <= 1'b1;
                        first_line <= 1'b0;
                    end else begin
                        fifo_write <= 1'b1;
                        fifo_flags <= {1'b0, first_line && group_index == 9'd0};
                    end
                end
            end

            if (word_line_end) begin
                line_active <= 1'b0;
                line_done <= 1'b1;
            end
        end

        // A refusal is seen two cycles after the word that wrote, when the
        // next word may already be here. That word still makes its step in
        // the parser, and any write that it asks for is cancelled with the
        // frame.
        if (refused && !reset_sensor) begin
            overflow_error <= 1'b1;
            fifo_write <= 1'b0;
            in_frame <= 1'b0;
            line_active <= 1'b0;
            pending_valid <= 1'b0;
            close_pending <= 1'b1;
        end

        // close entry
        if (close_go) begin
            fifo_write <= 1'b1;
            write_is_close <= 1'b1;
            fifo_flags <= 2'b10;
            fifo_error <= 1'b1;
            close_pending <= 1'b0;
        end
    end

endmodule
