module sensor_receiver_core #(
    parameter DWELL_CYCLES = 1024
) (
    input  wire        clock_sensor_word,
    input  wire        reset_sensor,
    input  wire [31:0] lane_captured,
    input  wire [7:0]  lane_delay_limit,
    output wire [7:0]  lane_delay_load_n,
    output wire [7:0]  lane_delay_move,
    output wire [7:0]  lane_align,

    input  wire        clock_pixel,
    input  wire        reset_pixel,
    output wire        pixel_valid,
    output wire        pixel_frame_start,
    output wire        pixel_line_start,
    output wire        pixel_line_end,
    output wire        pixel_frame_end,
    output wire        pixel_frame_error,
    output wire [39:0] pixel_data,

    input  wire        register_request,
    input  wire        register_write,
    input  wire [11:0] register_address,
    input  wire [31:0] register_write_data,
    output reg         register_done = 1'b0,
    output reg  [31:0] register_read_data = 32'd0,
    output reg         register_error = 1'b0,

    output reg         sensor_error = 1'b0,
    output reg  [3:0]  sensor_error_flags = 4'd0
);

    localparam FIFO_DEPTH_LOG2 = 6;
    localparam FIFO_PRELOAD_LOG2 = 5;

    reg control_enable = 1'b1;
    reg retrain = 1'b0;
    reg error_retrain = 1'b0;
    reg lane_restart = 1'b0;

    always @(posedge clock_sensor_word)
        lane_restart <= retrain | error_retrain;

    // lanes
    wire [7:0]  lane_aligned;
    wire [7:0]  lane_lost;
    wire [55:0] lane_tap;
    wire [31:0] lane_slip;
    wire [7:0]  lane_word_valid;
    wire [79:0] lane_words;
    wire [7:0]  lane_start_found;
    wire [7:0]  lane_start_aged;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            sensor_lane #(
                .DWELL_CYCLES(DWELL_CYCLES)
            ) receiver (
                .clock_sensor_word(clock_sensor_word),
                .reset_sensor(reset_sensor),
                .captured(lane_captured[4*lane +: 4]),
                .delay_limit(lane_delay_limit[lane]),
                .delay_load_n(lane_delay_load_n[lane]),
                .delay_move(lane_delay_move[lane]),
                .align_pulse(lane_align[lane]),
                .enable(control_enable),
                .restart(lane_restart),
                .aligned(lane_aligned[lane]),
                .lock_lost(lane_lost[lane]),
                .tap(lane_tap[7*lane +: 7]),
                .slip(lane_slip[4*lane +: 4]),
                .word_valid(lane_word_valid[lane]),
                .word(lane_words[10*lane +: 10]),
                .start_found(lane_start_found[lane]),
                .start_aged(lane_start_aged[lane])
            );
        end
    endgenerate

    // Line starts of every lane, returned one line (650 cycles) later. The
    // block RAM is written and read every cycle, in reset too, so it always
    // holds the last 1,024 cycles. Its output register keeps the block RAM
    // clock to output off the lane paths. Four registers lie between a
    // lane's start_found and its start_aged besides the memory itself.
    localparam LINE_CYCLES = 650;
    localparam START_PIPELINE = 4;

    reg  [7:0]  start_written = 8'd0;
    reg  [9:0]  start_address = 10'd0;
    wire [9:0]  start_read_address = start_address - (LINE_CYCLES - START_PIPELINE);
    wire [17:0] start_read;
    wire [17:0] start_port_a;
    wire        unused_start_bits = &{1'b0, start_read[17:8], start_port_a};
    reg  [7:0]  start_returned = 8'd0;

    always @(posedge clock_sensor_word) begin
        start_written <= lane_start_found;
        start_address <= start_address + 1'b1;
        start_returned <= start_read[7:0];
    end

    DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL")
    ) start_memory (
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0),
        .DIA7(start_written[7]), .DIA6(start_written[6]), .DIA5(start_written[5]), .DIA4(start_written[4]),
        .DIA3(start_written[3]), .DIA2(start_written[2]), .DIA1(start_written[1]), .DIA0(start_written[0]),
        .ADA13(start_address[9]), .ADA12(start_address[8]), .ADA11(start_address[7]), .ADA10(start_address[6]),
        .ADA9(start_address[5]), .ADA8(start_address[4]), .ADA7(start_address[3]), .ADA6(start_address[2]),
        .ADA5(start_address[1]), .ADA4(start_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clock_sensor_word), .WEA(1'b1),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), .RSTA(1'b0),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(start_read_address[9]), .ADB12(start_read_address[8]), .ADB11(start_read_address[7]),
        .ADB10(start_read_address[6]), .ADB9(start_read_address[5]), .ADB8(start_read_address[4]),
        .ADB7(start_read_address[3]), .ADB6(start_read_address[2]), .ADB5(start_read_address[1]),
        .ADB4(start_read_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clock_sensor_word), .WEB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0), .RSTB(1'b0),
        .DOA17(start_port_a[17]), .DOA16(start_port_a[16]), .DOA15(start_port_a[15]),
        .DOA14(start_port_a[14]), .DOA13(start_port_a[13]), .DOA12(start_port_a[12]),
        .DOA11(start_port_a[11]), .DOA10(start_port_a[10]), .DOA9(start_port_a[9]), .DOA8(start_port_a[8]),
        .DOA7(start_port_a[7]), .DOA6(start_port_a[6]), .DOA5(start_port_a[5]), .DOA4(start_port_a[4]),
        .DOA3(start_port_a[3]), .DOA2(start_port_a[2]), .DOA1(start_port_a[1]), .DOA0(start_port_a[0]),
        .DOB17(start_read[17]), .DOB16(start_read[16]), .DOB15(start_read[15]), .DOB14(start_read[14]),
        .DOB13(start_read[13]), .DOB12(start_read[12]), .DOB11(start_read[11]), .DOB10(start_read[10]),
        .DOB9(start_read[9]), .DOB8(start_read[8]), .DOB7(start_read[7]), .DOB6(start_read[6]),
        .DOB5(start_read[5]), .DOB4(start_read[4]), .DOB3(start_read[3]), .DOB2(start_read[2]),
        .DOB1(start_read[1]), .DOB0(start_read[0])
    );

    assign lane_start_aged = start_returned;

    // deskew and framing
    reg         lanes_trained = 1'b0;

    always @(posedge clock_sensor_word)
        lanes_trained <= &lane_aligned & ~reset_sensor;
    wire        deskewed;
    wire        deskew_restart;
    wire        group_valid;
    wire [79:0] group;

    sensor_deskew deskew (
        .clock_sensor_word(clock_sensor_word),
        .reset_sensor(reset_sensor),
        .lanes_ready(lanes_trained),
        .restart(deskew_restart),
        .word_valid(lane_word_valid),
        .words(lane_words),
        .deskewed(deskewed),
        .group_valid(group_valid),
        .group(group)
    );

    wire                     fifo_write;
    wire [82:0]              fifo_write_data;
    wire                     fifo_full;
    wire [FIFO_DEPTH_LOG2:0] fifo_write_level;
    wire                     sync_error;
    wire                     length_error;
    wire                     overflow_error;
    wire                     frame_done;
    wire                     line_done;
    wire                     underflow_seen;
    wire                     frame_end_written;
    reg                      stream_fault = 1'b0;

    always @(posedge clock_sensor_word)
        stream_fault <= |lane_lost | underflow_seen;

    sensor_framer #(
        .DEPTH_LOG2(FIFO_DEPTH_LOG2)
    ) framer (
        .clock_sensor_word(clock_sensor_word),
        .reset_sensor(reset_sensor),
        .deskewed(deskewed),
        .group_valid(group_valid),
        .group(group),
        .fifo_enable(fifo_write),
        .fifo_data(fifo_write_data),
        .fifo_full(fifo_full),
        .fifo_level(fifo_write_level),
        .stream_fault(stream_fault),
        .deskew_restart(deskew_restart),
        .sync_error(sync_error),
        .length_error(length_error),
        .overflow_error(overflow_error),
        .frame_done(frame_done),
        .line_done(line_done),
        .frame_end_written(frame_end_written)
    );

    // crossing to the pixel clock
    wire                     fifo_read;
    wire [82:0]              fifo_read_data;
    wire                     fifo_empty;
    wire [FIFO_DEPTH_LOG2:0] fifo_read_level;

    // The full flag is a register, which keeps the pointer compare off the
    // write enables of the 83-bit LUT memory at the cost of one entry.
    async_fifo #(
        .WIDTH(83),
        .DEPTH_LOG2(FIFO_DEPTH_LOG2),
        .REGISTERED_FULL(1)
    ) pixel_fifo (
        .write_clock(clock_sensor_word),
        .write_reset(reset_sensor),
        .write_enable(fifo_write),
        .write_data(fifo_write_data),
        .write_full(fifo_full),
        .write_level(fifo_write_level),
        .read_clock(clock_pixel),
        .read_reset(reset_pixel),
        .read_enable(fifo_read),
        .read_data(fifo_read_data),
        .read_empty(fifo_empty),
        .read_level(fifo_read_level)
    );

    // frame ends written, so that a line cut early can leave without the
    // preload that a stopped receiver never completes
    wire [FIFO_DEPTH_LOG2:0] frame_ends_written;

    count_crossing #(
        .WIDTH(FIFO_DEPTH_LOG2 + 1)
    ) frame_end_crossing (
        .clock_in(clock_sensor_word),
        .event_in(frame_end_written),
        .clock_out(clock_pixel),
        .count_out(frame_ends_written)
    );

    wire sensor_in_reset;
    wire underflow;

    sync_bit #(
        .RESET_VALUE(1'b1)
    ) sync_sensor_reset (
        .clock(clock_pixel),
        .in(reset_sensor),
        .out(sensor_in_reset)
    );

    sensor_pixel_output #(
        .DEPTH_LOG2(FIFO_DEPTH_LOG2),
        .PRELOAD_LOG2(FIFO_PRELOAD_LOG2)
    ) pixel_output (
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
        .sensor_in_reset(sensor_in_reset),
        .fifo_data(fifo_read_data),
        .fifo_empty(fifo_empty),
        .fifo_level(fifo_read_level),
        .frame_ends_written(frame_ends_written),
        .fifo_read(fifo_read),
        .pixel_valid(pixel_valid),
        .pixel_frame_start(pixel_frame_start),
        .pixel_line_start(pixel_line_start),
        .pixel_line_end(pixel_line_end),
        .pixel_frame_end(pixel_frame_end),
        .pixel_frame_error(pixel_frame_error),
        .pixel_data(pixel_data),
        .underflow(underflow)
    );

    pulse_crossing underflow_crossing (
        .clock_in(clock_pixel),
        .reset_in(reset_pixel),
        .pulse_in(underflow),
        .clock_out(clock_sensor_word),
        .reset_out(reset_sensor),
        .pulse_out(underflow_seen)
    );

    // errors and counters
    wire [3:0] error_flags = {overflow_error | underflow_seen, |lane_lost, length_error, sync_error};
    reg [31:0] error_count = 32'd0;
    reg [31:0] frame_count = 32'd0;
    reg [1:0]  errors_in_row = 2'd0;

    // Four stream errors without a good line between them train the lanes
    // again, because a lane sampling near an edge can still see enough
    // training words to keep its lock.
    always @(posedge clock_sensor_word) begin
        sensor_error <= |error_flags;
        sensor_error_flags <= error_flags;
        error_retrain <= 1'b0;
        if (reset_sensor) begin
            error_count <= 32'd0;
            frame_count <= 32'd0;
            errors_in_row <= 2'd0;
        end else begin
            if (line_done) begin
                errors_in_row <= 2'd0;
            end else if (sync_error || length_error) begin
                errors_in_row <= errors_in_row + 1'b1;
                error_retrain <= errors_in_row == 2'd3;
            end
            if (sync_error || length_error)
                error_count <= error_count + 1'b1;
            if (frame_done)
                frame_count <= frame_count + 1'b1;
        end
    end

    // register window, decoded a cycle ahead of the access
    wire       unused_write_bits = &{1'b0, register_write_data[31:2]};
    wire [2:0] lane_select = register_address[4:2];
    reg        access = 1'b0;
    reg        access_write = 1'b0;
    reg  [1:0] access_data = 2'd0;
    reg        select_control = 1'b0;
    reg        select_status = 1'b0;
    reg        select_errors = 1'b0;
    reg        select_frames = 1'b0;
    reg        select_lane = 1'b0;
    reg [10:0] lane_readback = 11'd0;

    always @(posedge clock_sensor_word) begin
        access <= register_request & ~reset_sensor;
        access_write <= register_write;
        access_data <= register_write_data[1:0];
        select_control <= register_address == 12'h000;
        select_status <= register_address == 12'h004;
        select_errors <= register_address == 12'h008;
        select_frames <= register_address == 12'h00C;
        select_lane <= register_address[11:5] == 7'b0000001;
        lane_readback <= {lane_slip[4*lane_select +: 4], lane_tap[7*lane_select +: 7]};
    end

    // control_enable is a setting and keeps its value through a domain reset
    always @(posedge clock_sensor_word) begin
        register_done <= 1'b0;
        register_error <= 1'b0;
        retrain <= 1'b0;

        if (access && !reset_sensor) begin
            register_done <= 1'b1;
            register_error <= access_write ? !select_control
                              : !(select_control || select_status || select_errors || select_frames || select_lane);
            register_read_data <= ({32{select_control}} & {31'd0, control_enable})
                                  | ({32{select_status}} & {15'd0, deskewed, lane_aligned, 7'd0, lanes_trained})
                                  | ({32{select_errors}} & error_count)
                                  | ({32{select_frames}} & frame_count)
                                  | ({32{select_lane}} & {20'd0, lane_readback[10:7], 1'b0, lane_readback[6:0]});
            if (select_control && access_write) begin
                control_enable <= access_data[0];
                retrain <= access_data[1];
            end
        end
    end

endmodule
