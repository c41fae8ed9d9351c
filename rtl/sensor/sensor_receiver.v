module sensor_receiver #(
    parameter DWELL_CYCLES = 1024
) (
    input  wire        clock_sensor_edge,
    input  wire        clock_sensor_word,
    input  wire        reset_sensor,
    input  wire [7:0]  sensor_data_p,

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
    output wire        register_done,
    output wire [31:0] register_read_data,
    output wire        register_error,

    output wire        sensor_error,
    output wire [3:0]  sensor_error_flags
);

    wire [31:0] lane_captured;
    wire [7:0]  lane_delay_limit;
    wire [7:0]  lane_delay_load_n;
    wire [7:0]  lane_delay_move;
    wire [7:0]  lane_align;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            wire reset_sensor_capture;
            reset_leaf leaf_reset_sensor_capture (.clock(clock_sensor_word), .reset_in(reset_sensor), .reset_out(reset_sensor_capture));

            sensor_capture capture (
                .clock_sensor_edge(clock_sensor_edge),
                .clock_sensor_word(clock_sensor_word),
                .reset_sensor(reset_sensor_capture),
                .pad(sensor_data_p[lane]),
                .delay_load_n(lane_delay_load_n[lane]),
                .delay_move(lane_delay_move[lane]),
                .align_pulse(lane_align[lane]),
                .captured(lane_captured[4*lane +: 4]),
                .delay_limit(lane_delay_limit[lane])
            );
        end
    endgenerate

    wire reset_sensor_core;
    reset_leaf leaf_reset_sensor_core (.clock(clock_sensor_word), .reset_in(reset_sensor), .reset_out(reset_sensor_core));
    wire reset_pixel_core;
    reset_leaf leaf_reset_pixel_core (.clock(clock_pixel), .reset_in(reset_pixel), .reset_out(reset_pixel_core));

    sensor_receiver_core #(
        .DWELL_CYCLES(DWELL_CYCLES)
    ) core (
        .clock_sensor_word(clock_sensor_word),
        .reset_sensor(reset_sensor_core),
        .lane_captured(lane_captured),
        .lane_delay_limit(lane_delay_limit),
        .lane_delay_load_n(lane_delay_load_n),
        .lane_delay_move(lane_delay_move),
        .lane_align(lane_align),
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel_core),
        .pixel_valid(pixel_valid),
        .pixel_frame_start(pixel_frame_start),
        .pixel_line_start(pixel_line_start),
        .pixel_line_end(pixel_line_end),
        .pixel_frame_end(pixel_frame_end),
        .pixel_frame_error(pixel_frame_error),
        .pixel_data(pixel_data),
        .register_request(register_request),
        .register_write(register_write),
        .register_address(register_address),
        .register_write_data(register_write_data),
        .register_done(register_done),
        .register_read_data(register_read_data),
        .register_error(register_error),
        .sensor_error(sensor_error),
        .sensor_error_flags(sensor_error_flags)
    );

endmodule
