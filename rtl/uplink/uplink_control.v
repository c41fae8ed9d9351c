module uplink_control (
    input  wire [3:0]   clock_uplink,
    input  wire         reset_uplink,
    input  wire         uplink_rx_p,

    input  wire         clock_tracking,
    input  wire         reset_tracking,
    input  wire         reset_tracking_steps,
    input  wire         clock_reference,
    output wire [1:0]   phase_select,
    output wire         phase_direction,
    output wire         phase_step,
    output wire         tracking_reset_request,

    input  wire         clock_sensor_word,
    input  wire         reset_sensor,
    output wire         sensor_register_request,
    output wire         sensor_register_write,
    output wire [11:0]  sensor_register_address,
    output wire [31:0]  sensor_register_write_data,
    input  wire         sensor_register_done,
    input  wire [31:0]  sensor_register_read_data,
    input  wire         sensor_register_error,
    input  wire         clock_pixel,
    input  wire         reset_pixel,
    output wire         pixel_register_request,
    output wire         pixel_register_write,
    output wire [11:0]  pixel_register_address,
    output wire [31:0]  pixel_register_write_data,
    input  wire         pixel_register_done,
    input  wire [31:0]  pixel_register_read_data,
    input  wire         pixel_register_error,
    input  wire         clock_sram,
    input  wire         reset_sram,
    output wire         sram_register_request,
    output wire         sram_register_write,
    output wire [11:0]  sram_register_address,
    output wire [31:0]  sram_register_write_data,
    input  wire         sram_register_done,
    input  wire [31:0]  sram_register_read_data,
    input  wire         sram_register_error,
    input  wire         clock_packet,
    input  wire         reset_packet,
    output wire         packet_register_request,
    output wire         packet_register_write,
    output wire [11:0]  packet_register_address,
    output wire [31:0]  packet_register_write_data,
    input  wire         packet_register_done,
    input  wire [31:0]  packet_register_read_data,
    input  wire         packet_register_error,
    input  wire         clock_link_word,
    input  wire         reset_link,
    output wire         link_register_request,
    output wire         link_register_write,
    output wire [11:0]  link_register_address,
    output wire [31:0]  link_register_write_data,
    input  wire         link_register_done,
    input  wire [31:0]  link_register_read_data,
    input  wire         link_register_error,

    output wire         ack_write,
    output wire [63:0]  ack_entry,
    input  wire         ack_full,
    output wire         event_write,
    output wire [111:0] event_entry,
    input  wire         event_full,

    input  wire         frame_dropped,
    input  wire [31:0]  frame_dropped_number,
    input  wire         region_skipped,
    input  wire [2:0]   region_skipped_index,
    input  wire         sensor_error,
    input  wire [7:0]   sensor_error_flags,
    input  wire         link_down,
    input  wire [2:0]   link_down_index,
    input  wire [7:0]   link_down_cause,
    input  wire         link_up,
    input  wire [2:0]   link_up_index,

    input  wire         frame_start_report,
    input  wire [31:0]  frame_start_number,
    input  wire         record_read_enable,
    input  wire [6:0]   record_read_address,
    output wire [31:0]  record_read_data,

    input  wire [4:0]   domain_in_reset,
    input  wire         sensor_clock_missing,
    input  wire [3:0]   pll_lock,
    input  wire [7:0]   links_in_use,
    output wire [4:0]   domain_reset_request,
    output wire [7:0]   link_lock_mask,
    output wire         link_status_received,
    output wire         link_zero_uplink_down,
    output wire         link_zero_los,
    output wire         time_synchronized,

    output wire         sensor_exposure,
    output wire         sensor_reference_clock,
    output wire         sensor_reset_n,
    output wire         sensor_spi_clock,
    output wire         sensor_spi_select_n,
    output wire         sensor_spi_mosi,
    input  wire         sensor_spi_miso,
    input  wire [7:0]   sfp_tx_fault,
    input  wire         sfp_los_0,
    input  wire         i2c_scl_in,
    input  wire         i2c_sda_in,
    output wire         i2c_scl_drive_low,
    output wire         i2c_sda_drive_low,
    input  wire         expander_interrupt_n,
    output wire [3:0]   led,

    output wire         flash_clock,
    output wire         flash_select_n,
    output wire         flash_data_out,
    input  wire         flash_data_in,
    output wire         reboot_release
);

    wire clock = clock_uplink[0];

    // a sample set reaches the trigger and the time base eleven cycles after
    // its phase-0 sample, and a symbol arrives at its first bit, nine bits
    // before its last
    localparam [63:0] SYMBOL_LATENCY = 64'd11;
    localparam [63:0] ARRIVAL_OFFSET = 8 * SYMBOL_LATENCY + 64'd72;
    localparam [63:0] MARKER_OFFSET = ARRIVAL_OFFSET + 64'd8;

    // receive
    wire [3:0] samples;

    uplink_sampler sampler (
        .clock_uplink(clock_uplink),
        .uplink_rx_p(uplink_rx_p),
        .samples(samples)
    );

    wire [1:0] recovered_count;
    wire       recovered_first;
    wire       recovered_second;
    wire [1:0] recovered_phase;
    wire       recovered_later;
    wire       recovered_earlier;

    wire reset_uplink_recovery;
    reset_leaf leaf_reset_uplink_recovery (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_recovery));

    uplink_recovery recovery (
        .clock(clock),
        .reset(reset_uplink_recovery),
        .samples(samples),
        .bit_count(recovered_count),
        .bit_first(recovered_first),
        .bit_second(recovered_second),
        .first_phase(recovered_phase),
        .step_later(recovered_later),
        .step_earlier(recovered_earlier)
    );

    wire       symbol_valid;
    wire [7:0] symbol_data;
    wire       symbol_error;
    wire [1:0] symbol_phase;
    wire       symbol_ends_first;
    wire [5:0] symbol_kind;
    wire       symbol_lock;
    wire       lock_gained;
    wire       lock_lost;
    wire [1:0] symbol_bit_count;
    wire [1:0] symbol_first_phase;
    wire       symbol_step_later;
    wire       symbol_step_earlier;

    wire reset_uplink_symbol;
    reset_leaf leaf_reset_uplink_symbol (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_symbol));

    uplink_symbol symbol (
        .clock(clock),
        .reset(reset_uplink_symbol),
        .bit_count(recovered_count),
        .bit_first(recovered_first),
        .bit_second(recovered_second),
        .first_phase(recovered_phase),
        .step_later(recovered_later),
        .step_earlier(recovered_earlier),
        .symbol_valid(symbol_valid),
        .symbol_data(symbol_data),
        .symbol_error(symbol_error),
        .symbol_phase(symbol_phase),
        .symbol_ends_first(symbol_ends_first),
        .symbol_kind(symbol_kind),
        .symbol_lock(symbol_lock),
        .lock_gained(lock_gained),
        .lock_lost(lock_lost),
        .aligned_bit_count(symbol_bit_count),
        .aligned_first_phase(symbol_first_phase),
        .aligned_step_later(symbol_step_later),
        .aligned_step_earlier(symbol_step_earlier)
    );

    wire        request_valid;
    wire        request_write;
    wire [7:0]  request_tag;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        link_status_valid;
    wire [7:0]  link_status_mask;

    assign link_status_received = link_status_valid;
    wire        time_valid;
    wire [63:0] time_value;
    wire        message_discarded;
    wire        code_error;
    wire        trigger_arrival;
    wire        marker_arrival;
    wire [1:0]  arrival_phase;
    wire [3:0]  marker_adjust;
    wire        arrival_ends_first;
    wire        stream_lock;
    wire [1:0]  stream_bit_count;
    wire [1:0]  stream_first_phase;
    wire        stream_step_later;
    wire        stream_step_earlier;

    wire reset_uplink_parser;
    reset_leaf leaf_reset_uplink_parser (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_parser));

    uplink_parser parser (
        .clock(clock),
        .reset(reset_uplink_parser),
        .symbol_valid(symbol_valid),
        .symbol_data(symbol_data),
        .symbol_error(symbol_error),
        .symbol_kind(symbol_kind),
        .symbol_phase(symbol_phase),
        .symbol_ends_first(symbol_ends_first),
        .symbol_lock(symbol_lock),
        .aligned_bit_count(symbol_bit_count),
        .aligned_first_phase(symbol_first_phase),
        .aligned_step_later(symbol_step_later),
        .aligned_step_earlier(symbol_step_earlier),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_tag(request_tag),
        .request_address(request_address),
        .request_data(request_data),
        .link_status_valid(link_status_valid),
        .link_status_mask(link_status_mask),
        .time_valid(time_valid),
        .time_value(time_value),
        .message_discarded(message_discarded),
        .code_error(code_error),
        .trigger_arrival(trigger_arrival),
        .marker_arrival(marker_arrival),
        .arrival_phase(arrival_phase),
        .marker_adjust(marker_adjust),
        .arrival_ends_first(arrival_ends_first),
        .lock(stream_lock),
        .bit_count(stream_bit_count),
        .first_phase(stream_first_phase),
        .step_later(stream_step_later),
        .step_earlier(stream_step_earlier)
    );

    // registered, because the packet domain synchronizes it
    reg uplink_down = 1'b1;

    always @(posedge clock)
        uplink_down <= !symbol_lock;

    assign link_zero_uplink_down = uplink_down;

    // time base and trigger
    wire [63:0] time_now;
    wire        time_set;
    wire [63:0] set_timestamp;
    wire [31:0] delay_correction;
    wire        trigger_enable;
    wire [23:0] trigger_delay;
    wire [23:0] exposure_width;

    wire reset_uplink_timing;
    reset_leaf leaf_reset_uplink_timing (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_timing));

    time_base #(.MARKER_OFFSET(MARKER_OFFSET)) timing (
        .clock(clock),
        .reset(reset_uplink_timing),
        .lock(stream_lock),
        .step_later(stream_step_later),
        .step_earlier(stream_step_earlier),
        .marker_arrival(marker_arrival),
        .marker_adjust(marker_adjust),
        .time_valid(time_valid),
        .time_value(time_value),
        .delay_correction(delay_correction),
        .time_now(time_now),
        .time_synchronized(time_synchronized),
        .time_set(time_set),
        .set_timestamp(set_timestamp)
    );

    wire [31:0] trigger_count;
    wire        received_event;
    wire        ignored_event;
    wire [31:0] received_argument;
    wire [63:0] received_timestamp;
    wire        issued_event;
    wire [31:0] issued_argument;
    wire [63:0] issued_timestamp;

    // tracking domain: trigger, request, sensor reference and phase steps
    wire [31:0] tracking_control_setting;
    wire        unused_tracking_control = &{1'b0, tracking_control_setting[15:4], stream_first_phase};

    // settings copied every 16 cycles, so the tracking domain takes them again after its reset
    reg [3:0]  settings_count = 4'd0;
    reg        settings_toggle = 1'b0;
    reg [68:0] settings = 69'd0;

    always @(posedge clock) begin
        settings_count <= settings_count + 4'd1;
        if (settings_count == 4'd0)
            settings <= {trigger_enable, trigger_delay, exposure_width, tracking_control_setting[3:0],
                         tracking_control_setting[31:16]};
        if (settings_count == 4'd2)
            settings_toggle <= ~settings_toggle;
    end

    wire reset_tracking_leaf;
    reset_leaf leaf_reset_tracking (.clock(clock_tracking), .reset_in(reset_tracking), .reset_out(reset_tracking_leaf));

    wire        tracking_accepted;
    wire        tracking_ignored;
    wire        tracking_rose;
    wire        accepted_unaligned;
    wire        ignored_unaligned;
    wire [23:0] accepted_delay;
    wire [2:0]  accepted_residue;
    wire        status_toggle;
    wire [31:0] status;

    tracking_control tracking (
        .clock(clock_tracking),
        .reset(reset_tracking_leaf),
        .reset_steps(reset_tracking_steps),
        .clock_reference(clock_reference),
        .uplink_rx_p(uplink_rx_p),
        .uplink_lock(symbol_lock),
        .settings_toggle(settings_toggle),
        .settings(settings),
        .phase_select(phase_select),
        .phase_direction(phase_direction),
        .phase_step(phase_step),
        .sensor_exposure(sensor_exposure),
        .sensor_reference_clock(sensor_reference_clock),
        .accepted(tracking_accepted),
        .ignored(tracking_ignored),
        .rose(tracking_rose),
        .accepted_unaligned(accepted_unaligned),
        .ignored_unaligned(ignored_unaligned),
        .accepted_delay(accepted_delay),
        .accepted_residue(accepted_residue),
        .status_toggle(status_toggle),
        .status(status)
    );

    wire reset_uplink_trigger;
    reset_leaf leaf_reset_uplink_trigger (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_trigger));

    wire report_accepted;
    wire report_ignored;
    wire report_rose;

    pulse_crossing accepted_crossing (.clock_in(clock_tracking), .reset_in(reset_tracking_leaf), .pulse_in(tracking_accepted),
                                      .clock_out(clock), .reset_out(reset_uplink_trigger), .pulse_out(report_accepted));
    pulse_crossing ignored_crossing (.clock_in(clock_tracking), .reset_in(reset_tracking_leaf), .pulse_in(tracking_ignored),
                                     .clock_out(clock), .reset_out(reset_uplink_trigger), .pulse_out(report_ignored));
    pulse_crossing rose_crossing (.clock_in(clock_tracking), .reset_in(reset_tracking_leaf), .pulse_in(tracking_rose),
                                  .clock_out(clock), .reset_out(reset_uplink_trigger), .pulse_out(report_rose));

    wire received_unaligned;
    wire issued_unaligned;

    trigger_unit #(.ARRIVAL_OFFSET(ARRIVAL_OFFSET)) trigger (
        .clock(clock),
        .reset(reset_uplink_trigger),
        .trigger_arrival(trigger_arrival),
        .arrival_phase(arrival_phase),
        .arrival_ends_first(arrival_ends_first),
        .bit_count(stream_bit_count),
        .time_now(time_now),
        .trigger_enable(trigger_enable),
        .accepted(report_accepted),
        .ignored(report_ignored),
        .rose(report_rose),
        .accepted_unaligned(accepted_unaligned),
        .ignored_unaligned(ignored_unaligned),
        .accepted_delay(accepted_delay),
        .accepted_residue(accepted_residue),
        .trigger_count(trigger_count),
        .received_event(received_event),
        .ignored_event(ignored_event),
        .received_argument(received_argument),
        .received_timestamp(received_timestamp),
        .received_unaligned(received_unaligned),
        .issued_event(issued_event),
        .issued_argument(issued_argument),
        .issued_timestamp(issued_timestamp),
        .issued_unaligned(issued_unaligned)
    );

    // status copy, taken a cycle after its toggle is seen
    wire       status_synced;
    reg        status_seen = 1'b0;
    reg        status_take = 1'b0;
    reg [31:0] tracking_status = 32'd0;
    wire       tracking_in_reset;

    sync_bit sync_status (.clock(clock), .in(status_toggle), .out(status_synced));
    sync_bit #(.RESET_VALUE(1'b1)) sync_tracking_reset (.clock(clock), .in(reset_tracking), .out(tracking_in_reset));

    always @(posedge clock) begin
        status_seen <= status_synced;
        status_take <= status_synced != status_seen;
        if (status_take)
            tracking_status <= status;
    end

    // events
    wire [3:0]  events_discarded;
    wire        flash_event;
    wire [31:0] flash_argument;

    wire reset_uplink_events;
    reset_leaf leaf_reset_uplink_events (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_events));

    event_collector events (
        .clock(clock),
        .reset(reset_uplink_events),
        .time_now(time_now),
        .time_synchronized(time_synchronized),
        .lock_gained(lock_gained),
        .lock_lost(lock_lost),
        .time_set(time_set),
        .set_timestamp(set_timestamp),
        .received_event(received_event),
        .ignored_event(ignored_event),
        .received_argument(received_argument),
        .received_unaligned(received_unaligned),
        .received_timestamp(received_timestamp),
        .issued_event(issued_event),
        .issued_argument(issued_argument),
        .issued_unaligned(issued_unaligned),
        .issued_timestamp(issued_timestamp),
        .flash_event(flash_event),
        .flash_argument(flash_argument),
        .clock_sram(clock_sram),
        .reset_sram(reset_sram),
        .frame_dropped(frame_dropped),
        .frame_dropped_number(frame_dropped_number),
        .region_skipped(region_skipped),
        .region_skipped_index(region_skipped_index),
        .clock_sensor_word(clock_sensor_word),
        .reset_sensor(reset_sensor),
        .sensor_error(sensor_error),
        .sensor_error_flags(sensor_error_flags),
        .clock_packet(clock_packet),
        .reset_packet(reset_packet),
        .link_down(link_down),
        .link_down_index(link_down_index),
        .link_down_cause(link_down_cause),
        .link_up(link_up),
        .link_up_index(link_up_index),
        .event_write(event_write),
        .event_entry(event_entry),
        .event_full(event_full),
        .events_discarded(events_discarded)
    );

    // exposure records
    wire [23:0] readout_window;
    wire [31:0] exposure_stale;

    wire reset_uplink_records;
    reset_leaf leaf_reset_uplink_records (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_records));

    exposure_records records (
        .clock(clock),
        .reset(reset_uplink_records),
        .issued_event(issued_event),
        .issued_argument(issued_argument),
        .issued_timestamp(issued_timestamp),
        .issued_unaligned(issued_unaligned),
        .time_synchronized(time_synchronized),
        .exposure_width(exposure_width),
        .readout_window(readout_window),
        .stale_count(exposure_stale),
        .clock_sram(clock_sram),
        .reset_sram(reset_sram),
        .frame_start_report(frame_start_report),
        .frame_start_number(frame_start_number),
        .clock_packet(clock_packet),
        .record_read_enable(record_read_enable),
        .record_read_address(record_read_address),
        .record_read_data(record_read_data)
    );

    // register master and its windows
    wire         access_write;
    wire [11:0]  access_address;
    wire [31:0]  access_write_data;
    wire         system_request;
    wire         system_done;
    wire [31:0]  system_read_data;
    wire         system_error;
    wire         management_request;
    wire         management_write;
    wire [11:0]  management_address;
    wire [16:0]  management_write_data;
    wire         management_done;
    wire [31:0]  management_read_data;
    wire         management_error;
    wire         flash_request;
    wire         flash_done;
    wire [31:0]  flash_read_data;
    wire         flash_error;
    wire [4:0]   crossing_request;
    wire [4:0]   crossing_done;
    wire [159:0] crossing_read_data;
    wire [39:0]  crossing_status;
    wire [4:0]   unit_in_reset;
    wire         request_dropped;

    sync_bit #(.RESET_VALUE(1'b1)) sync_sensor_reset (.clock(clock), .in(reset_sensor), .out(unit_in_reset[0]));
    sync_bit #(.RESET_VALUE(1'b1)) sync_pixel_reset (.clock(clock), .in(reset_pixel), .out(unit_in_reset[1]));
    sync_bit #(.RESET_VALUE(1'b1)) sync_sram_reset (.clock(clock), .in(reset_sram), .out(unit_in_reset[2]));
    sync_bit #(.RESET_VALUE(1'b1)) sync_packet_reset (.clock(clock), .in(reset_packet), .out(unit_in_reset[3]));
    sync_bit #(.RESET_VALUE(1'b1)) sync_link_reset (.clock(clock), .in(reset_link), .out(unit_in_reset[4]));

    wire reset_uplink_master;
    reset_leaf leaf_reset_uplink_master (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_master));

    register_master master (
        .clock(clock),
        .reset(reset_uplink_master),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_tag(request_tag),
        .request_address(request_address),
        .request_data(request_data),
        .request_dropped(request_dropped),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .management_write(management_write),
        .management_address(management_address),
        .management_write_data(management_write_data),
        .system_request(system_request),
        .system_done(system_done),
        .system_read_data(system_read_data),
        .system_error(system_error),
        .management_request(management_request),
        .management_done(management_done),
        .management_read_data(management_read_data),
        .management_error(management_error),
        .flash_request(flash_request),
        .flash_done(flash_done),
        .flash_read_data(flash_read_data),
        .flash_error(flash_error),
        .crossing_request(crossing_request),
        .crossing_done(crossing_done),
        .crossing_read_data(crossing_read_data),
        .crossing_status(crossing_status),
        .unit_in_reset(unit_in_reset),
        .ack_write(ack_write),
        .ack_entry(ack_entry),
        .ack_full(ack_full)
    );

    wire reset_uplink_sensor_crossing;
    reset_leaf leaf_reset_uplink_sensor_crossing (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_sensor_crossing));

    register_crossing sensor_crossing (
        .clock_master(clock), .reset_master(reset_uplink_sensor_crossing),
        .master_request(crossing_request[0]), .master_write(access_write),
        .master_address(access_address), .master_write_data(access_write_data),
        .master_done(crossing_done[0]), .master_read_data(crossing_read_data[31:0]),
        .master_status(crossing_status[7:0]),
        .clock_unit(clock_sensor_word), .reset_unit(reset_sensor),
        .register_request(sensor_register_request), .register_write(sensor_register_write),
        .register_address(sensor_register_address), .register_write_data(sensor_register_write_data),
        .register_done(sensor_register_done), .register_read_data(sensor_register_read_data),
        .register_error(sensor_register_error)
    );
    wire reset_uplink_pixel_crossing;
    reset_leaf leaf_reset_uplink_pixel_crossing (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_pixel_crossing));

    register_crossing pixel_crossing (
        .clock_master(clock), .reset_master(reset_uplink_pixel_crossing),
        .master_request(crossing_request[1]), .master_write(access_write),
        .master_address(access_address), .master_write_data(access_write_data),
        .master_done(crossing_done[1]), .master_read_data(crossing_read_data[63:32]),
        .master_status(crossing_status[15:8]),
        .clock_unit(clock_pixel), .reset_unit(reset_pixel),
        .register_request(pixel_register_request), .register_write(pixel_register_write),
        .register_address(pixel_register_address), .register_write_data(pixel_register_write_data),
        .register_done(pixel_register_done), .register_read_data(pixel_register_read_data),
        .register_error(pixel_register_error)
    );
    wire reset_uplink_sram_crossing;
    reset_leaf leaf_reset_uplink_sram_crossing (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_sram_crossing));

    register_crossing sram_crossing (
        .clock_master(clock), .reset_master(reset_uplink_sram_crossing),
        .master_request(crossing_request[2]), .master_write(access_write),
        .master_address(access_address), .master_write_data(access_write_data),
        .master_done(crossing_done[2]), .master_read_data(crossing_read_data[95:64]),
        .master_status(crossing_status[23:16]),
        .clock_unit(clock_sram), .reset_unit(reset_sram),
        .register_request(sram_register_request), .register_write(sram_register_write),
        .register_address(sram_register_address), .register_write_data(sram_register_write_data),
        .register_done(sram_register_done), .register_read_data(sram_register_read_data),
        .register_error(sram_register_error)
    );
    wire reset_uplink_packet_crossing;
    reset_leaf leaf_reset_uplink_packet_crossing (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_packet_crossing));

    register_crossing packet_crossing (
        .clock_master(clock), .reset_master(reset_uplink_packet_crossing),
        .master_request(crossing_request[3]), .master_write(access_write),
        .master_address(access_address), .master_write_data(access_write_data),
        .master_done(crossing_done[3]), .master_read_data(crossing_read_data[127:96]),
        .master_status(crossing_status[31:24]),
        .clock_unit(clock_packet), .reset_unit(reset_packet),
        .register_request(packet_register_request), .register_write(packet_register_write),
        .register_address(packet_register_address), .register_write_data(packet_register_write_data),
        .register_done(packet_register_done), .register_read_data(packet_register_read_data),
        .register_error(packet_register_error)
    );
    wire reset_uplink_link_crossing;
    reset_leaf leaf_reset_uplink_link_crossing (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_link_crossing));

    register_crossing link_crossing (
        .clock_master(clock), .reset_master(reset_uplink_link_crossing),
        .master_request(crossing_request[4]), .master_write(access_write),
        .master_address(access_address), .master_write_data(access_write_data),
        .master_done(crossing_done[4]), .master_read_data(crossing_read_data[159:128]),
        .master_status(crossing_status[39:32]),
        .clock_unit(clock_link_word), .reset_unit(reset_link),
        .register_request(link_register_request), .register_write(link_register_write),
        .register_address(link_register_address), .register_write_data(link_register_write_data),
        .register_done(link_register_done), .register_read_data(link_register_read_data),
        .register_error(link_register_error)
    );

    // system window
    wire [4:0] domain_in_reset_synced;
    wire       clock_missing_synced;
    wire [3:0] pll_lock_synced;
    wire [7:0] links_in_use_synced;
    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : domain_sync
            sync_bit sync_domain (.clock(clock), .in(domain_in_reset[k]), .out(domain_in_reset_synced[k]));
        end
        for (k = 0; k < 4; k = k + 1) begin : pll_sync
            sync_bit sync_pll (.clock(clock), .in(pll_lock[k]), .out(pll_lock_synced[k]));
        end
        for (k = 0; k < 8; k = k + 1) begin : links_sync
            sync_bit sync_links (.clock(clock), .in(links_in_use[k]), .out(links_in_use_synced[k]));
        end
    endgenerate
    sync_bit sync_clock_missing (.clock(clock), .in(sensor_clock_missing), .out(clock_missing_synced));

    wire reset_uplink_system;
    reset_leaf leaf_reset_uplink_system (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_system));

    system_registers system (
        .clock(clock),
        .reset(reset_uplink_system),
        .request(system_request),
        .write(access_write),
        .address(access_address),
        .write_data(access_write_data),
        .done(system_done),
        .read_data(system_read_data),
        .error(system_error),
        .symbol_lock(symbol_lock),
        .time_synchronized(time_synchronized),
        .pll_lock(pll_lock_synced),
        .domain_in_reset(domain_in_reset_synced),
        .sensor_clock_missing(clock_missing_synced),
        .links_in_use(links_in_use_synced),
        .link_status_valid(link_status_valid),
        .link_status_mask(link_status_mask),
        .time_now(time_now),
        .trigger_count(trigger_count),
        .code_error(code_error),
        .message_discarded(message_discarded || request_dropped),
        .events_discarded(events_discarded),
        .tracking_in_reset(tracking_in_reset),
        .tracking_status(tracking_status),
        .exposure_stale(exposure_stale),
        .domain_reset_request(domain_reset_request),
        .tracking_reset_request(tracking_reset_request),
        .link_lock_mask(link_lock_mask),
        .delay_correction(delay_correction),
        .trigger_enable(trigger_enable),
        .trigger_delay(trigger_delay),
        .exposure_width(exposure_width),
        .tracking_control(tracking_control_setting),
        .readout_window(readout_window)
    );

    // management window
    wire reset_uplink_management;
    reset_leaf leaf_reset_uplink_management (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_management));

    management_registers management (
        .clock(clock),
        .reset(reset_uplink_management),
        .request(management_request),
        .write(management_write),
        .address(management_address),
        .write_data(management_write_data),
        .done(management_done),
        .read_data(management_read_data),
        .error(management_error),
        .sensor_reset_n(sensor_reset_n),
        .sensor_spi_clock(sensor_spi_clock),
        .sensor_spi_select_n(sensor_spi_select_n),
        .sensor_spi_mosi(sensor_spi_mosi),
        .sensor_spi_miso(sensor_spi_miso),
        .sfp_tx_fault(sfp_tx_fault),
        .sfp_los_0(sfp_los_0),
        .expander_interrupt_n(expander_interrupt_n),
        .i2c_scl_in(i2c_scl_in),
        .i2c_sda_in(i2c_sda_in),
        .i2c_scl_drive_low(i2c_scl_drive_low),
        .i2c_sda_drive_low(i2c_sda_drive_low),
        .led(led),
        .link_zero_los(link_zero_los)
    );

    // flash window
    wire reset_uplink_flash;
    reset_leaf leaf_reset_uplink_flash (.clock(clock), .reset_in(reset_uplink), .reset_out(reset_uplink_flash));

    flash_controller flash (
        .clock(clock),
        .reset(reset_uplink_flash),
        .request(flash_request),
        .write(access_write),
        .address(access_address),
        .write_data(access_write_data),
        .done(flash_done),
        .read_data(flash_read_data),
        .error(flash_error),
        .event_raise(flash_event),
        .event_argument(flash_argument),
        .spi_clock(flash_clock),
        .spi_select_n(flash_select_n),
        .spi_data_out(flash_data_out),
        .spi_data_in(flash_data_in),
        .reboot_release(reboot_release)
    );

endmodule
