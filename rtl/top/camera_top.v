module camera_top (
    input  wire        oscillator_25m,

    input  wire        sensor_clock_p,
    input  wire [7:0]  sensor_data_p,

    output wire [7:0]  link_tx_p,
    input  wire        uplink_rx_p,

    output wire [20:0] sram_a_address,
    inout  wire [31:0] sram_a_dq,
    output wire        sram_a_clock,
    output wire        sram_a_ce_n,
    output wire        sram_a_we_n,

    output wire [20:0] sram_b_address,
    inout  wire [31:0] sram_b_dq,
    output wire        sram_b_clock,
    output wire        sram_b_ce_n,
    output wire        sram_b_we_n,

    output wire        sensor_reference_clock,
    output wire        sensor_exposure,
    output wire        sensor_reset_n,
    output wire        sensor_spi_clock,
    output wire        sensor_spi_select_n,
    output wire        sensor_spi_mosi,
    input  wire        sensor_spi_miso,

    input  wire [7:0]  sfp_tx_fault,
    input  wire        sfp_los_0,

    inout  wire        i2c_scl,
    inout  wire        i2c_sda,
    input  wire        expander_interrupt_n,
    output wire [3:0]  led,

    output wire        flash_cs_n,
    output wire        flash_d0,
    input  wire        flash_d1,
    output wire        flash_d2,
    output wire        flash_d3,
    output wire        reboot_n
);

    // clocks and resets
    // Each domain reset sets its reset_leaf copies asynchronously and is also
    // sampled on the clock by the register crossings, which is intended.
    /* verilator lint_off SYNCASYNCNET */
    wire       clock_sensor_edge;
    wire       clock_sensor_word;
    wire       reset_sensor;
    wire       clock_pixel;
    wire       reset_pixel;
    wire       clock_sram;
    wire       clock_sram_capture;
    wire       reset_sram;
    wire       clock_packet;
    wire       reset_packet;
    wire       clock_link_edge;
    wire       clock_link_word;
    wire       reset_link;
    wire [3:0] clock_uplink;
    wire       reset_uplink;
    wire       clock_tracking;
    wire       reset_tracking;
    wire       reset_tracking_steps;
    wire       clock_reference;
    /* verilator lint_on SYNCASYNCNET */

    wire       power_up;
    wire [4:0] domain_in_reset;
    wire       sensor_clock_missing;
    wire [2:0] pll_locked;
    wire [4:0] domain_reset_request;
    wire       tracking_reset_request;
    wire [1:0] phase_select;
    wire       phase_direction;
    wire       phase_step;

    clock_reset clocks (
        .oscillator_25m(oscillator_25m),
        .sensor_clock(sensor_clock_p),
        .domain_reset_request(domain_reset_request),
        .tracking_reset_request(tracking_reset_request),
        .phase_select(phase_select),
        .phase_direction(phase_direction),
        .phase_step(phase_step),
        .clock_sensor_edge(clock_sensor_edge),
        .clock_sensor_word(clock_sensor_word),
        .reset_sensor(reset_sensor),
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
        .clock_sram(clock_sram),
        .clock_sram_capture(clock_sram_capture),
        .reset_sram(reset_sram),
        .clock_packet(clock_packet),
        .reset_packet(reset_packet),
        .clock_link_edge(clock_link_edge),
        .clock_link_word(clock_link_word),
        .reset_link(reset_link),
        .clock_uplink(clock_uplink),
        .reset_uplink(reset_uplink),
        .clock_tracking(clock_tracking),
        .reset_tracking(reset_tracking),
        .reset_tracking_steps(reset_tracking_steps),
        .clock_reference(clock_reference),
        .power_up(power_up),
        .domain_in_reset(domain_in_reset),
        .sensor_clock_missing(sensor_clock_missing),
        .pll_locked(pll_locked)
    );

    // sensor receiver and pixel correction
    wire        pixel_valid;
    wire        pixel_frame_start;
    wire        pixel_line_start;
    wire        pixel_line_end;
    wire        pixel_frame_end;
    wire        pixel_frame_error;
    wire [39:0] pixel_data;

    wire        sensor_register_request;
    wire        sensor_register_write;
    wire [11:0] sensor_register_address;
    wire [31:0] sensor_register_write_data;
    wire        sensor_register_done;
    wire [31:0] sensor_register_read_data;
    wire        sensor_register_error;
    wire        sensor_error;
    wire [3:0]  sensor_error_flags;

    sensor_receiver sensor (
        .clock_sensor_edge(clock_sensor_edge),
        .clock_sensor_word(clock_sensor_word),
        .reset_sensor(reset_sensor),
        .sensor_data_p(sensor_data_p),
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
        .pixel_valid(pixel_valid),
        .pixel_frame_start(pixel_frame_start),
        .pixel_line_start(pixel_line_start),
        .pixel_line_end(pixel_line_end),
        .pixel_frame_end(pixel_frame_end),
        .pixel_frame_error(pixel_frame_error),
        .pixel_data(pixel_data),
        .register_request(sensor_register_request),
        .register_write(sensor_register_write),
        .register_address(sensor_register_address),
        .register_write_data(sensor_register_write_data),
        .register_done(sensor_register_done),
        .register_read_data(sensor_register_read_data),
        .register_error(sensor_register_error),
        .sensor_error(sensor_error),
        .sensor_error_flags(sensor_error_flags)
    );

    wire        corrected_valid;
    wire        corrected_frame_start;
    wire        corrected_line_start;
    wire        corrected_line_end;
    wire        corrected_frame_end;
    wire        corrected_frame_error;
    wire [39:0] corrected_data;

    wire        pixel_register_request;
    wire        pixel_register_write;
    wire [11:0] pixel_register_address;
    wire [31:0] pixel_register_write_data;
    wire        pixel_register_done;
    wire [31:0] pixel_register_read_data;
    wire        pixel_register_error;

    wire reset_pixel_correction;
    reset_leaf leaf_reset_pixel_correction (.clock(clock_pixel), .reset_in(reset_pixel), .reset_out(reset_pixel_correction));

    pixel_correction correction (
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel_correction),
        .pixel_valid(pixel_valid),
        .pixel_frame_start(pixel_frame_start),
        .pixel_line_start(pixel_line_start),
        .pixel_line_end(pixel_line_end),
        .pixel_frame_end(pixel_frame_end),
        .pixel_frame_error(pixel_frame_error),
        .pixel_data(pixel_data),
        .corrected_valid(corrected_valid),
        .corrected_frame_start(corrected_frame_start),
        .corrected_line_start(corrected_line_start),
        .corrected_line_end(corrected_line_end),
        .corrected_frame_end(corrected_frame_end),
        .corrected_frame_error(corrected_frame_error),
        .corrected_data(corrected_data),
        .register_request(pixel_register_request),
        .register_write(pixel_register_write),
        .register_address(pixel_register_address),
        .register_write_data(pixel_register_write_data),
        .register_done(pixel_register_done),
        .register_read_data(pixel_register_read_data),
        .register_error(pixel_register_error)
    );

    // frame store and region engines
    wire [31:0]  sram_a_dq_out;
    wire [31:0]  sram_a_dq_oe;
    wire [31:0]  sram_a_dq_in;
    wire [31:0]  sram_b_dq_out;
    wire [31:0]  sram_b_dq_oe;
    wire [31:0]  sram_b_dq_in;

    wire         sram_register_request;
    wire         sram_register_write;
    wire [11:0]  sram_register_address;
    wire [31:0]  sram_register_write_data;
    wire         sram_register_done;
    wire [31:0]  sram_register_read_data;
    wire         sram_register_error;

    wire         frame_dropped;
    wire [31:0]  dropped_frame;
    wire         region_skipped;
    wire [2:0]   skipped_region;

    wire [7:0]   stream_header_valid;
    wire [255:0] stream_frame;
    wire [95:0]  stream_line;
    wire [7:0]   stream_packet_index;
    wire [87:0]  stream_payload_bytes;
    wire [7:0]   stream_frame_last;
    wire [7:0]   stream_valid;
    wire [7:0]   stream_ready;
    wire [511:0] stream_data;
    wire [7:0]   stream_last;
    wire [23:0]  stream_last_bytes;
    wire [15:0]  stream_factor;
    wire [7:0]   stream_trailer;
    wire         frame_start_report;
    wire [31:0]  frame_start_number;

    frame_store store (
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
        .reset_sensor(reset_sensor),
        .corrected_pixel_valid(corrected_valid),
        .corrected_pixel_frame_start(corrected_frame_start),
        .corrected_pixel_line_start(corrected_line_start),
        .corrected_pixel_line_end(corrected_line_end),
        .corrected_pixel_frame_end(corrected_frame_end),
        .corrected_frame_error(corrected_frame_error),
        .corrected_pixel_data(corrected_data),
        .clock_sram(clock_sram),
        .clock_sram_capture(clock_sram_capture),
        .reset_sram(reset_sram),
        .sram_a_clock(sram_a_clock),
        .sram_a_address(sram_a_address),
        .sram_a_ce_n(sram_a_ce_n),
        .sram_a_we_n(sram_a_we_n),
        .sram_a_dq_out(sram_a_dq_out),
        .sram_a_dq_oe(sram_a_dq_oe),
        .sram_a_dq_in(sram_a_dq_in),
        .sram_b_clock(sram_b_clock),
        .sram_b_address(sram_b_address),
        .sram_b_ce_n(sram_b_ce_n),
        .sram_b_we_n(sram_b_we_n),
        .sram_b_dq_out(sram_b_dq_out),
        .sram_b_dq_oe(sram_b_dq_oe),
        .sram_b_dq_in(sram_b_dq_in),
        .register_request(sram_register_request),
        .register_write(sram_register_write),
        .register_address(sram_register_address),
        .register_write_data(sram_register_write_data),
        .register_done(sram_register_done),
        .register_read_data(sram_register_read_data),
        .register_error(sram_register_error),
        .frame_dropped(frame_dropped),
        .dropped_frame(dropped_frame),
        .region_skipped(region_skipped),
        .skipped_region(skipped_region),
        .clock_packet(clock_packet),
        .reset_packet(reset_packet),
        .stream_header_valid(stream_header_valid),
        .stream_frame(stream_frame),
        .stream_line(stream_line),
        .stream_packet_index(stream_packet_index),
        .stream_payload_bytes(stream_payload_bytes),
        .stream_frame_last(stream_frame_last),
        .stream_valid(stream_valid),
        .stream_ready(stream_ready),
        .stream_data(stream_data),
        .stream_last(stream_last),
        .stream_last_bytes(stream_last_bytes),
        .stream_factor(stream_factor),
        .stream_trailer(stream_trailer),
        .frame_start_report(frame_start_report),
        .frame_start_number(frame_start_number)
    );

    // SRAM data pads
    // Each T input is driven straight from the tristate register in its I/O
    // cell, so the buffer is instantiated and the inversion folds into it.
    genvar dq_pin;
    generate
        for (dq_pin = 0; dq_pin < 32; dq_pin = dq_pin + 1) begin : sram_dq_pads
            BB sram_a_pad (.I(sram_a_dq_out[dq_pin]), .T(~sram_a_dq_oe[dq_pin]), .O(sram_a_dq_in[dq_pin]), .B(sram_a_dq[dq_pin]));
            BB sram_b_pad (.I(sram_b_dq_out[dq_pin]), .T(~sram_b_dq_oe[dq_pin]), .O(sram_b_dq_in[dq_pin]), .B(sram_b_dq[dq_pin]));
        end
    endgenerate

    // packet path and link transmitters
    wire         ack_write;
    wire [63:0]  ack_entry;
    wire         ack_full;
    wire         event_write;
    wire [111:0] event_entry;
    wire         event_full;

    wire         packet_register_request;
    wire         packet_register_write;
    wire [11:0]  packet_register_address;
    wire [31:0]  packet_register_write_data;
    wire         packet_register_done;
    wire [31:0]  packet_register_read_data;
    wire         packet_register_error;

    wire         link_register_request;
    wire         link_register_write;
    wire [11:0]  link_register_address;
    wire [31:0]  link_register_write_data;
    wire         link_register_done;
    wire [31:0]  link_register_read_data;
    wire         link_register_error;

    wire [7:0]   link_lock_mask;
    wire         link_status_received;
    wire         link_zero_uplink_down;
    wire         unused_link_zero_los;
    wire         time_synchronized;

    wire         link_down;
    wire [2:0]   link_down_index;
    wire [7:0]   link_down_cause;
    wire         link_up;
    wire [2:0]   link_up_index;
    wire [7:0]   links_in_use;

    // exposure record ring, read by the framer
    wire        record_read_enable;
    wire [6:0]  record_read_address;
    wire [31:0] record_read_data;

    // the uplink does not report the arrival of each link status message yet
    packet_path packets (
        .clock_packet(clock_packet),
        .reset_packet(reset_packet),
        .clock_link_word(clock_link_word),
        .clock_link_edge(clock_link_edge),
        .reset_link(reset_link),
        .clock_uplink(clock_uplink[0]),
        .reset_uplink(reset_uplink),
        .stream_header_valid(stream_header_valid),
        .stream_frame(stream_frame),
        .stream_line(stream_line),
        .stream_packet_index(stream_packet_index),
        .stream_payload_bytes(stream_payload_bytes),
        .stream_frame_last(stream_frame_last),
        .stream_valid(stream_valid),
        .stream_ready(stream_ready),
        .stream_data(stream_data),
        .stream_last(stream_last),
        .stream_last_bytes(stream_last_bytes),
        .stream_factor(stream_factor),
        .stream_trailer(stream_trailer),
        .record_read_enable(record_read_enable),
        .record_read_address(record_read_address),
        .record_read_data(record_read_data),
        .ack_write(ack_write),
        .ack_entry(ack_entry),
        .ack_full(ack_full),
        .event_write(event_write),
        .event_entry(event_entry),
        .event_full(event_full),
        .link_lock(link_lock_mask),
        .link_status_received(link_status_received),
        .link_zero_uplink_down(link_zero_uplink_down),
        .sfp_los_0(sfp_los_0),
        .sfp_tx_fault(sfp_tx_fault),
        .power_up(power_up),
        .time_synchronized(time_synchronized),
        .packet_register_request(packet_register_request),
        .packet_register_write(packet_register_write),
        .packet_register_address(packet_register_address),
        .packet_register_write_data(packet_register_write_data),
        .packet_register_done(packet_register_done),
        .packet_register_read_data(packet_register_read_data),
        .packet_register_error(packet_register_error),
        .link_register_request(link_register_request),
        .link_register_write(link_register_write),
        .link_register_address(link_register_address),
        .link_register_write_data(link_register_write_data),
        .link_register_done(link_register_done),
        .link_register_read_data(link_register_read_data),
        .link_register_error(link_register_error),
        .link_down(link_down),
        .link_down_index(link_down_index),
        .link_down_cause(link_down_cause),
        .link_up(link_up),
        .link_up_index(link_up_index),
        .links_in_use(links_in_use),
        .link_tx_p(link_tx_p)
    );

    // uplink, register bus and management
    wire i2c_scl_drive_low;
    wire i2c_sda_drive_low;
    wire flash_clock;
    wire reboot_release;

    uplink_control uplink (
        .clock_uplink(clock_uplink),
        .reset_uplink(reset_uplink),
        .uplink_rx_p(uplink_rx_p),
        .clock_tracking(clock_tracking),
        .reset_tracking(reset_tracking),
        .reset_tracking_steps(reset_tracking_steps),
        .clock_reference(clock_reference),
        .phase_select(phase_select),
        .phase_direction(phase_direction),
        .phase_step(phase_step),
        .tracking_reset_request(tracking_reset_request),
        .clock_sensor_word(clock_sensor_word),
        .reset_sensor(reset_sensor),
        .sensor_register_request(sensor_register_request),
        .sensor_register_write(sensor_register_write),
        .sensor_register_address(sensor_register_address),
        .sensor_register_write_data(sensor_register_write_data),
        .sensor_register_done(sensor_register_done),
        .sensor_register_read_data(sensor_register_read_data),
        .sensor_register_error(sensor_register_error),
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
        .pixel_register_request(pixel_register_request),
        .pixel_register_write(pixel_register_write),
        .pixel_register_address(pixel_register_address),
        .pixel_register_write_data(pixel_register_write_data),
        .pixel_register_done(pixel_register_done),
        .pixel_register_read_data(pixel_register_read_data),
        .pixel_register_error(pixel_register_error),
        .clock_sram(clock_sram),
        .reset_sram(reset_sram),
        .sram_register_request(sram_register_request),
        .sram_register_write(sram_register_write),
        .sram_register_address(sram_register_address),
        .sram_register_write_data(sram_register_write_data),
        .sram_register_done(sram_register_done),
        .sram_register_read_data(sram_register_read_data),
        .sram_register_error(sram_register_error),
        .clock_packet(clock_packet),
        .reset_packet(reset_packet),
        .packet_register_request(packet_register_request),
        .packet_register_write(packet_register_write),
        .packet_register_address(packet_register_address),
        .packet_register_write_data(packet_register_write_data),
        .packet_register_done(packet_register_done),
        .packet_register_read_data(packet_register_read_data),
        .packet_register_error(packet_register_error),
        .clock_link_word(clock_link_word),
        .reset_link(reset_link),
        .link_register_request(link_register_request),
        .link_register_write(link_register_write),
        .link_register_address(link_register_address),
        .link_register_write_data(link_register_write_data),
        .link_register_done(link_register_done),
        .link_register_read_data(link_register_read_data),
        .link_register_error(link_register_error),
        .ack_write(ack_write),
        .ack_entry(ack_entry),
        .ack_full(ack_full),
        .event_write(event_write),
        .event_entry(event_entry),
        .event_full(event_full),
        .frame_start_report(frame_start_report),
        .frame_start_number(frame_start_number),
        .record_read_enable(record_read_enable),
        .record_read_address(record_read_address),
        .record_read_data(record_read_data),
        .frame_dropped(frame_dropped),
        .frame_dropped_number(dropped_frame),
        .region_skipped(region_skipped),
        .region_skipped_index(skipped_region),
        .sensor_error(sensor_error),
        .sensor_error_flags({4'd0, sensor_error_flags}),
        .link_down(link_down),
        .link_down_index(link_down_index),
        .link_down_cause(link_down_cause),
        .link_up(link_up),
        .link_up_index(link_up_index),
        .domain_in_reset(domain_in_reset),
        .sensor_clock_missing(sensor_clock_missing),
        .pll_lock({1'b0, pll_locked}),
        .links_in_use(links_in_use),
        .domain_reset_request(domain_reset_request),
        .link_lock_mask(link_lock_mask),
        .link_status_received(link_status_received),
        .link_zero_uplink_down(link_zero_uplink_down),
        .link_zero_los(unused_link_zero_los),
        .time_synchronized(time_synchronized),
        .sensor_exposure(sensor_exposure),
        .sensor_reference_clock(sensor_reference_clock),
        .sensor_reset_n(sensor_reset_n),
        .sensor_spi_clock(sensor_spi_clock),
        .sensor_spi_select_n(sensor_spi_select_n),
        .sensor_spi_mosi(sensor_spi_mosi),
        .sensor_spi_miso(sensor_spi_miso),
        .sfp_tx_fault(sfp_tx_fault),
        .sfp_los_0(sfp_los_0),
        .i2c_scl_in(i2c_scl),
        .i2c_sda_in(i2c_sda),
        .i2c_scl_drive_low(i2c_scl_drive_low),
        .i2c_sda_drive_low(i2c_sda_drive_low),
        .expander_interrupt_n(expander_interrupt_n),
        .led(led),
        .flash_clock(flash_clock),
        .flash_select_n(flash_cs_n),
        .flash_data_out(flash_d0),
        .flash_data_in(flash_d1),
        .reboot_release(reboot_release)
    );

    assign i2c_scl = i2c_scl_drive_low ? 1'b0 : 1'bz;
    assign i2c_sda = i2c_sda_drive_low ? 1'b0 : 1'bz;

    // configuration flash
    // SCK reaches the dedicated MCLK pin only through USRMCLK, and a
    // testbench reads that pin as flash_clock_pin.mclk, which is the same
    // path in the RTL and in the netlist because the cell sits at this level.
    USRMCLK flash_clock_pin (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));

    assign flash_d2 = 1'b1;
    assign flash_d3 = 1'b1;

    // PROGRAMN is pulled low only, its T input straight from the tristate
    // register in the I/O cell
    OBZ reboot_pad (.I(1'b0), .T(reboot_release), .O(reboot_n));

endmodule
