module frame_store (
    input  wire         clock_pixel,
    input  wire         reset_pixel,
    input  wire         reset_sensor,
    input  wire         corrected_pixel_valid,
    input  wire         corrected_pixel_frame_start,
    input  wire         corrected_pixel_line_start,
    input  wire         corrected_pixel_line_end,
    input  wire         corrected_pixel_frame_end,
    input  wire         corrected_frame_error,
    input  wire [39:0]  corrected_pixel_data,

    input  wire         clock_sram,
    input  wire         clock_sram_capture,
    input  wire         reset_sram,

    output wire         sram_a_clock,
    output wire [20:0]  sram_a_address,
    output wire         sram_a_ce_n,
    output wire         sram_a_we_n,
    output wire [31:0]  sram_a_dq_out,
    output wire [31:0]  sram_a_dq_oe,
    input  wire [31:0]  sram_a_dq_in,

    output wire         sram_b_clock,
    output wire [20:0]  sram_b_address,
    output wire         sram_b_ce_n,
    output wire         sram_b_we_n,
    output wire [31:0]  sram_b_dq_out,
    output wire [31:0]  sram_b_dq_oe,
    input  wire [31:0]  sram_b_dq_in,

    input  wire         register_request,
    input  wire         register_write,
    input  wire [11:0]  register_address,
    input  wire [31:0]  register_write_data,
    output wire         register_done,
    output wire [31:0]  register_read_data,
    output wire         register_error,

    output wire         frame_dropped,
    output wire [31:0]  dropped_frame,
    output wire         region_skipped,
    output wire [2:0]   skipped_region,
    output wire         frame_start_report,
    output wire [31:0]  frame_start_number,

    input  wire         clock_packet,
    input  wire         reset_packet,
    output wire [7:0]   stream_header_valid,
    output wire [255:0] stream_frame,
    output wire [95:0]  stream_line,
    output wire [7:0]   stream_packet_index,
    output wire [87:0]  stream_payload_bytes,
    output wire [7:0]   stream_frame_last,
    output wire [15:0]  stream_factor,
    output wire [7:0]   stream_trailer,
    output wire [7:0]   stream_valid,
    input  wire [7:0]   stream_ready,
    output wire [511:0] stream_data,
    output wire [7:0]   stream_last,
    output wire [23:0]  stream_last_bytes
);

    // writer
    wire         writer_start;
    wire         writer_abort;
    wire         writer_complete;
    wire [11:0]  writer_height;
    wire         start_done;
    wire         start_taken;
    wire [1:0]   start_buffer;
    wire [31:0]  crossing_overflows;
    wire [1:0]   write_valid;
    wire [41:0]  write_address;
    wire [319:0] write_data;
    wire [1:0]   write_accept;

    wire reset_pixel_writer;
    reset_leaf leaf_reset_pixel_writer (.clock(clock_pixel), .reset_in(reset_pixel), .reset_out(reset_pixel_writer));
    wire reset_sram_writer;
    reset_leaf leaf_reset_sram_writer (.clock(clock_sram), .reset_in(reset_sram), .reset_out(reset_sram_writer));

    frame_writer writer (
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel_writer),
        .reset_sensor(reset_sensor),
        .pixel_valid(corrected_pixel_valid),
        .pixel_frame_start(corrected_pixel_frame_start),
        .pixel_line_start(corrected_pixel_line_start),
        .pixel_line_end(corrected_pixel_line_end),
        .pixel_frame_end(corrected_pixel_frame_end),
        .pixel_frame_error(corrected_frame_error),
        .pixel_data(corrected_pixel_data),
        .clock_sram(clock_sram),
        .reset_sram(reset_sram_writer),
        .writer_start(writer_start),
        .writer_abort(writer_abort),
        .writer_complete(writer_complete),
        .writer_height(writer_height),
        .start_done(start_done),
        .start_taken(start_taken),
        .start_buffer(start_buffer),
        .crossing_overflows(crossing_overflows),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_data(write_data),
        .write_accept(write_accept)
    );

    // buffers
    wire [7:0]  region_enable;
    wire [7:0]  claim_request;
    wire [7:0]  claim_grant;
    wire [7:0]  release_buffer;
    wire        newest_valid;
    wire [31:0] newest_frame;
    wire [1:0]  grant_buffer;
    wire [31:0] grant_frame;
    wire [11:0] grant_height;
    wire [31:0] buffer_status;
    wire [31:0] frames_written;
    wire [31:0] frames_dropped;

    wire reset_sram_buffers;
    reset_leaf leaf_reset_sram_buffers (.clock(clock_sram), .reset_in(reset_sram), .reset_out(reset_sram_buffers));

    buffer_manager #(.REGIONS(8)) buffers (
        .clock(clock_sram),
        .reset(reset_sram_buffers),
        .writer_start(writer_start),
        .writer_abort(writer_abort),
        .writer_complete(writer_complete),
        .writer_height(writer_height),
        .start_done(start_done),
        .start_taken(start_taken),
        .start_buffer(start_buffer),
        .region_enable(region_enable),
        .claim_request(claim_request),
        .release_buffer(release_buffer),
        .newest_valid(newest_valid),
        .newest_frame(newest_frame),
        .claim_grant(claim_grant),
        .grant_buffer(grant_buffer),
        .grant_frame(grant_frame),
        .grant_height(grant_height),
        .frame_dropped(frame_dropped),
        .dropped_frame(dropped_frame),
        .region_skipped(region_skipped),
        .skipped_region(skipped_region),
        .frame_start_report(frame_start_report),
        .frame_start_number(frame_start_number),
        .buffer_status(buffer_status),
        .frames_written(frames_written),
        .frames_dropped(frames_dropped)
    );

    // register window
    wire [95:0] region_x;
    wire [95:0] region_y;
    wire [95:0] region_width;
    wire [95:0] region_height;
    wire [15:0] region_factor;
    wire        trailer_enable;

    wire reset_sram_registers;
    reset_leaf leaf_reset_sram_registers (.clock(clock_sram), .reset_in(reset_sram), .reset_out(reset_sram_registers));

    region_registers #(.REGIONS(8)) registers (
        .clock(clock_sram),
        .reset(reset_sram_registers),
        .register_request(register_request),
        .register_write(register_write),
        .register_address(register_address),
        .register_write_data(register_write_data),
        .register_done(register_done),
        .register_read_data(register_read_data),
        .register_error(register_error),
        .buffer_status(buffer_status),
        .frames_written(frames_written),
        .frames_dropped(frames_dropped),
        .crossing_overflows(crossing_overflows),
        .region_x(region_x),
        .region_y(region_y),
        .region_width(region_width),
        .region_height(region_height),
        .region_factor(region_factor),
        .region_enable(region_enable),
        .trailer_enable(trailer_enable)
    );

    // region engines
    // Each engine sequences its lines here and drives one half beside each
    // bank. Every SRAM domain signal between an engine and a half is a
    // register at both ends.
    wire [7:0]    half_running;
    wire [7:0]    command_valid;
    wire [15:0]   command_bank;
    wire [335:0]  command_address;
    wire [111:0]  command_groups;
    wire [15:0]   command_skip;
    wire [511:0]  command_header;
    wire [7:0]    line_done_a;
    wire [7:0]    line_done_b;
    wire [7:0]    quiet_a;
    wire [7:0]    quiet_b;
    wire [7:0]    store_read_enable;
    wire [15:0]   store_read_bank;
    wire [71:0]   store_read_entry;
    wire [7:0]    store_word_load;
    wire [39:0]   slot_load;
    wire [1279:0] slots_a;
    wire [1279:0] slots_b;

    wire [167:0] address_a;
    wire [167:0] address_b;
    wire [55:0]  groups_a;
    wire [55:0]  groups_b;
    wire [7:0]   skip_a;
    wire [7:0]   skip_b;
    wire [255:0] header_a;
    wire [255:0] header_b;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : regions
            assign address_a[g*21 +: 21] = command_address[g*42 +: 21];
            assign address_b[g*21 +: 21] = command_address[g*42+21 +: 21];
            assign groups_a[g*7 +: 7] = command_groups[g*14 +: 7];
            assign groups_b[g*7 +: 7] = command_groups[g*14+7 +: 7];
            assign skip_a[g] = command_skip[2*g];
            assign skip_b[g] = command_skip[2*g+1];
            assign header_a[g*32 +: 32] = command_header[g*64 +: 32];
            assign header_b[g*32 +: 32] = command_header[g*64+32 +: 32];

            wire reset_sram_engine;
            reset_leaf leaf_reset_sram_engine (.clock(clock_sram), .reset_in(reset_sram), .reset_out(reset_sram_engine));

            region_engine engine (
                .clock_sram(clock_sram),
                .reset_sram(reset_sram_engine),
                .enable(region_enable[g]),
                .geometry_x(region_x[g*12 +: 12]),
                .geometry_y(region_y[g*12 +: 12]),
                .geometry_width(region_width[g*12 +: 12]),
                .geometry_height(region_height[g*12 +: 12]),
                .geometry_factor(region_factor[g*2 +: 2]),
                .trailer_enable(trailer_enable),
                .newest_valid(newest_valid),
                .newest_frame(newest_frame),
                .claim_request(claim_request[g]),
                .claim_grant(claim_grant[g]),
                .grant_buffer(grant_buffer),
                .grant_frame(grant_frame),
                .grant_height(grant_height),
                .release_buffer(release_buffer[g]),
                .half_running(half_running[g]),
                .command_valid(command_valid[g]),
                .command_bank(command_bank[g*2 +: 2]),
                .command_address(command_address[g*42 +: 42]),
                .command_groups(command_groups[g*14 +: 14]),
                .command_skip(command_skip[g*2 +: 2]),
                .command_header(command_header[g*64 +: 64]),
                .line_done({line_done_b[g], line_done_a[g]}),
                .quiet({quiet_b[g], quiet_a[g]}),
                .clock_packet(clock_packet),
                .reset_packet(reset_packet),
                .store_read_enable(store_read_enable[g]),
                .store_read_bank(store_read_bank[g*2 +: 2]),
                .store_read_entry(store_read_entry[g*9 +: 9]),
                .store_word_load(store_word_load[g]),
                .slot_load(slot_load[g*5 +: 5]),
                .slots_a(slots_a[g*160 +: 160]),
                .slots_b(slots_b[g*160 +: 160]),
                .stream_header_valid(stream_header_valid[g]),
                .stream_frame(stream_frame[g*32 +: 32]),
                .stream_line(stream_line[g*12 +: 12]),
                .stream_packet_index(stream_packet_index[g]),
                .stream_payload_bytes(stream_payload_bytes[g*11 +: 11]),
                .stream_frame_last(stream_frame_last[g]),
                .stream_factor(stream_factor[g*2 +: 2]),
                .stream_trailer(stream_trailer[g]),
                .stream_valid(stream_valid[g]),
                .stream_ready(stream_ready[g]),
                .stream_data(stream_data[g*64 +: 64]),
                .stream_last(stream_last[g]),
                .stream_last_bytes(stream_last_bytes[g*3 +: 3])
            );
        end
    endgenerate

    // bank sides
    // Everything of one bank in the SRAM domain sits in its own side: the bank
    // controller, the engine halves with their line stores, and their reset
    // leaves.
    frame_store_side #(.BANK(0)) side_a (
        .clock_sram(clock_sram),
        .clock_sram_capture(clock_sram_capture),
        .reset_sram(reset_sram),
        .write_valid(write_valid[0]),
        .write_address(write_address[20:0]),
        .write_data(write_data[159:0]),
        .write_accept(write_accept[0]),
        .half_running(half_running),
        .command_valid(command_valid),
        .command_bank(command_bank),
        .command_address(address_a),
        .command_groups(groups_a),
        .command_skip(skip_a),
        .command_header(header_a),
        .line_done(line_done_a),
        .quiet(quiet_a),
        .clock_packet(clock_packet),
        .store_read_enable(store_read_enable),
        .store_read_bank(store_read_bank),
        .store_read_entry(store_read_entry),
        .store_word_load(store_word_load),
        .slot_load(slot_load),
        .slots(slots_a),
        .sram_clock(sram_a_clock),
        .sram_address(sram_a_address),
        .sram_ce_n(sram_a_ce_n),
        .sram_we_n(sram_a_we_n),
        .sram_dq_out(sram_a_dq_out),
        .sram_dq_oe(sram_a_dq_oe),
        .sram_dq_in(sram_a_dq_in)
    );

    frame_store_side #(.BANK(1)) side_b (
        .clock_sram(clock_sram),
        .clock_sram_capture(clock_sram_capture),
        .reset_sram(reset_sram),
        .write_valid(write_valid[1]),
        .write_address(write_address[41:21]),
        .write_data(write_data[319:160]),
        .write_accept(write_accept[1]),
        .half_running(half_running),
        .command_valid(command_valid),
        .command_bank(command_bank),
        .command_address(address_b),
        .command_groups(groups_b),
        .command_skip(skip_b),
        .command_header(header_b),
        .line_done(line_done_b),
        .quiet(quiet_b),
        .clock_packet(clock_packet),
        .store_read_enable(store_read_enable),
        .store_read_bank(store_read_bank),
        .store_read_entry(store_read_entry),
        .store_word_load(store_word_load),
        .slot_load(slot_load),
        .slots(slots_b),
        .sram_clock(sram_b_clock),
        .sram_address(sram_b_address),
        .sram_ce_n(sram_b_ce_n),
        .sram_we_n(sram_b_we_n),
        .sram_dq_out(sram_b_dq_out),
        .sram_dq_oe(sram_b_dq_oe),
        .sram_dq_in(sram_b_dq_in)
    );

endmodule
