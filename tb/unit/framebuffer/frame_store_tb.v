`timescale 1ns / 1ps

module frame_store_tb;

    localparam real PIXEL_PERIOD = 8.0;
    localparam real SRAM_PERIOD = 20.0 / 3.0;
    localparam real DEVICE_CLOCK_LAG = SRAM_PERIOD * 2.0 / 3.0;
    localparam real PACKET_PERIOD = 100.0 / 9.0;

    // board delays at their nominal values: I/O register to pad plus flight,
    // and flight plus pad to input register
    parameter real OUT_DELAY = 1.75;
    parameter real IN_DELAY = 0.9;

    localparam LINES = 6;

    // clocks
    reg clock_pixel = 1'b0;
    reg clock_sram = 1'b0;
    reg clock_sram_capture = 1'b0;
    reg clock_packet = 1'b0;

    initial begin
        #(3.0);
        forever #(PIXEL_PERIOD / 2.0) clock_pixel = ~clock_pixel;
    end

    initial begin
        #(5.0);
        forever #(SRAM_PERIOD / 2.0) clock_sram = ~clock_sram;
    end

    initial begin
        #(5.0 + DEVICE_CLOCK_LAG);
        forever #(SRAM_PERIOD / 2.0) clock_sram_capture = ~clock_sram_capture;
    end

    initial begin
        #(7.0);
        forever #(PACKET_PERIOD / 2.0) clock_packet = ~clock_packet;
    end

    reg reset_pixel = 1'b1;
    reg reset_sram = 1'b1;
    reg reset_packet = 1'b1;

    // pixel stream
    reg        pixel_valid = 1'b0;
    reg        pixel_frame_start = 1'b0;
    reg        pixel_line_start = 1'b0;
    reg        pixel_line_end = 1'b0;
    reg        pixel_frame_end = 1'b0;
    reg        pixel_frame_error = 1'b0;
    reg [39:0] pixel_data = 40'd0;

    // register window
    reg         register_request = 1'b0;
    reg         register_write = 1'b0;
    reg  [11:0] register_address = 12'd0;
    reg  [31:0] register_write_data = 32'd0;
    wire        register_done;
    wire [31:0] register_read_data;
    wire        register_error;

    wire        frame_dropped;
    wire [31:0] dropped_frame;
    wire        region_skipped;
    wire [2:0]  skipped_region;
    wire        frame_start_report;
    wire [31:0] frame_start_number;

    // streams
    wire [7:0]   stream_header_valid;
    wire [255:0] stream_frame;
    wire [95:0]  stream_line;
    wire [7:0]   stream_packet_index;
    wire [87:0]  stream_payload_bytes;
    wire [7:0]   stream_frame_last;
    wire [15:0]  stream_factor;
    wire [7:0]   stream_trailer;
    wire [7:0]   stream_valid;
    reg  [7:0]   stream_ready = 8'd0;
    wire [511:0] stream_data;
    wire [7:0]   stream_last;
    wire [23:0]  stream_last_bytes;

    // SRAM pins at the FPGA
    wire        sram_a_clock;
    wire [20:0] sram_a_address;
    wire        sram_a_ce_n;
    wire        sram_a_we_n;
    wire [31:0] sram_a_dq_out;
    wire [31:0] sram_a_dq_oe;
    reg  [31:0] sram_a_dq_in = 32'd0;
    wire        sram_b_clock;
    wire [20:0] sram_b_address;
    wire        sram_b_ce_n;
    wire        sram_b_we_n;
    wire [31:0] sram_b_dq_out;
    wire [31:0] sram_b_dq_oe;
    reg  [31:0] sram_b_dq_in = 32'd0;

    frame_store dut (
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
        .reset_sensor(reset_sensor),
        .corrected_pixel_valid(pixel_valid),
        .corrected_pixel_frame_start(pixel_frame_start),
        .corrected_pixel_line_start(pixel_line_start),
        .corrected_pixel_line_end(pixel_line_end),
        .corrected_pixel_frame_end(pixel_frame_end),
        .corrected_frame_error(pixel_frame_error),
        .corrected_pixel_data(pixel_data),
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
        .register_request(register_request),
        .register_write(register_write),
        .register_address(register_address),
        .register_write_data(register_write_data),
        .register_done(register_done),
        .register_read_data(register_read_data),
        .register_error(register_error),
        .frame_dropped(frame_dropped),
        .dropped_frame(dropped_frame),
        .region_skipped(region_skipped),
        .skipped_region(skipped_region),
        .frame_start_report(frame_start_report),
        .frame_start_number(frame_start_number),
        .clock_packet(clock_packet),
        .reset_packet(reset_packet),
        .stream_header_valid(stream_header_valid),
        .stream_frame(stream_frame),
        .stream_line(stream_line),
        .stream_packet_index(stream_packet_index),
        .stream_payload_bytes(stream_payload_bytes),
        .stream_frame_last(stream_frame_last),
        .stream_factor(stream_factor),
        .stream_trailer(stream_trailer),
        .stream_valid(stream_valid),
        .stream_ready(stream_ready),
        .stream_data(stream_data),
        .stream_last(stream_last),
        .stream_last_bytes(stream_last_bytes)
    );

    // board, with transport delays both ways
    reg        pin_a_clock = 1'b0;
    reg [20:0] pin_a_address = 21'd0;
    reg        pin_a_ce_n = 1'b1;
    reg        pin_a_we_n = 1'b1;
    reg [31:0] pin_a_dq_out = 32'd0;
    reg [31:0] pin_a_dq_oe = 32'd0;
    reg        pin_b_clock = 1'b0;
    reg [20:0] pin_b_address = 21'd0;
    reg        pin_b_ce_n = 1'b1;
    reg        pin_b_we_n = 1'b1;
    reg [31:0] pin_b_dq_out = 32'd0;
    reg [31:0] pin_b_dq_oe = 32'd0;
    wire [31:0] bus_a;
    wire [31:0] bus_b;

    // the pins show the state left by configuration, which no change event carries
    initial begin
        #(OUT_DELAY);
        pin_a_ce_n = sram_a_ce_n;
        pin_a_we_n = sram_a_we_n;
        pin_b_ce_n = sram_b_ce_n;
        pin_b_we_n = sram_b_we_n;
    end

    always @(sram_a_clock) pin_a_clock <= #(OUT_DELAY) sram_a_clock;
    always @(sram_a_address) pin_a_address <= #(OUT_DELAY) sram_a_address;
    always @(sram_a_ce_n) pin_a_ce_n <= #(OUT_DELAY) sram_a_ce_n;
    always @(sram_a_we_n) pin_a_we_n <= #(OUT_DELAY) sram_a_we_n;
    always @(sram_a_dq_out) pin_a_dq_out <= #(OUT_DELAY) sram_a_dq_out;
    always @(sram_a_dq_oe) pin_a_dq_oe <= #(OUT_DELAY) sram_a_dq_oe;
    wire        device_a_drive;
    wire [31:0] device_a_value;
    always @(bus_a) sram_a_dq_in <= #(IN_DELAY) bus_a;
    assign bus_a = pin_a_dq_oe & pin_a_dq_out | ~pin_a_dq_oe & (device_a_drive ? device_a_value : 32'h5A5A_A5A5);

    always @(sram_b_clock) pin_b_clock <= #(OUT_DELAY) sram_b_clock;
    always @(sram_b_address) pin_b_address <= #(OUT_DELAY) sram_b_address;
    always @(sram_b_ce_n) pin_b_ce_n <= #(OUT_DELAY) sram_b_ce_n;
    always @(sram_b_we_n) pin_b_we_n <= #(OUT_DELAY) sram_b_we_n;
    always @(sram_b_dq_out) pin_b_dq_out <= #(OUT_DELAY) sram_b_dq_out;
    always @(sram_b_dq_oe) pin_b_dq_oe <= #(OUT_DELAY) sram_b_dq_oe;
    wire        device_b_drive;
    wire [31:0] device_b_value;
    always @(bus_b) sram_b_dq_in <= #(IN_DELAY) bus_b;
    assign bus_b = pin_b_dq_oe & pin_b_dq_out | ~pin_b_dq_oe & (device_b_drive ? device_b_value : 32'h5A5A_A5A5);

    sram_device #(.NAME("SRAM A")) device_a (
        .clock(pin_a_clock), .address(pin_a_address), .ce_n(pin_a_ce_n), .we_n(pin_a_we_n),
        .dq(bus_a), .controller_drive(|pin_a_dq_oe), .driving(device_a_drive), .drive_value(device_a_value)
    );

    sram_device #(.NAME("SRAM B")) device_b (
        .clock(pin_b_clock), .address(pin_b_address), .ce_n(pin_b_ce_n), .we_n(pin_b_we_n),
        .dq(bus_b), .controller_drive(|pin_b_dq_oe), .driving(device_b_drive), .drive_value(device_b_value)
    );

    // Every SRAM B access must show one address on all 21 pins, or the
    // stream checks fail. Accesses that cross buffers on bank B are counted.
    integer b_buffer_switches = 0;
    reg [1:0] b_last_buffer = 2'd0;
    always @(posedge pin_b_clock)
        if (pin_b_ce_n === 1'b0) begin
            if ((pin_b_address >= 21'd1310720 ? 2'd2 : pin_b_address >= 21'd655360 ? 2'd1 : 2'd0) != b_last_buffer)
                b_buffer_switches = b_buffer_switches + 1;
            b_last_buffer = pin_b_address >= 21'd1310720 ? 2'd2 : pin_b_address >= 21'd655360 ? 2'd1 : 2'd0;
        end

    // pixel content, recoverable from one pixel so the checker can name the frame
    integer errors = 0;
    integer inverse_37;

    function [9:0] column_hash;
        input integer column;
        column_hash = ((column * column) >> 3) ^ (column * 5) ^ (column >> 2);
    endfunction

    function [9:0] line_hash;
        input integer line;
        line_hash = line * line * 3 + line * 7 + 101;
    endfunction

    function [9:0] pixel;
        input integer id;
        input integer line;
        input integer column;
        pixel = column_hash(column) + line_hash(line) + id * 37;
    endfunction

    initial begin : find_inverse
        integer candidate;
        for (candidate = 1; candidate < 1024; candidate = candidate + 2)
            if (((candidate * 37) & 1023) == 1)
                inverse_37 = candidate;
    end

    // sensor side
    integer next_id = 0;
    integer frames_sent = 0;
    integer pixel_cut_line = -1;
    integer sensor_cut_line = -1;
    integer sensor_stop_line = -1;
    integer sram_cut_line = -1;
    integer frame_lines [0:1023];
    reg [1023:0] id_cut = 1024'd0;
    reg reset_sensor = 1'b0;
    reg error_frame = 1'b0;
    integer line_gap = 40;

    // The sensor side closes a frame that its reset cuts with zero pixels and
    // a frame end, as the sensor receiver does.
    task send_frame;
        input integer lines;
        integer line;
        integer beat;
        integer id;
        integer last_line;
        integer pulse_beat;
        reg     padding;
        reg     stream_error;
        begin
            stream_error = error_frame;
            error_frame = 1'b0;
            id = next_id;
            next_id = next_id + 1;
            frame_lines[id & 1023] = lines;
            if (stream_error)
                id_cut[id & 1023] = 1'b1;
            last_line = lines - 1;
            padding = 1'b0;
            pulse_beat = -1;
            for (line = 0; line <= last_line; line = line + 1) begin
                beat = 0;
                while (beat < 512) begin
                    @(posedge clock_pixel);
                    if (line == pixel_cut_line && beat == 200) begin
                        pixel_valid <= 1'b0;
                        reset_pixel <= 1'b1;
                        repeat (12) @(posedge clock_pixel);
                        reset_pixel <= 1'b0;
                        pixel_cut_line = -1;
                        line = lines;
                        last_line = -1;
                        beat = 512;
                    end else if ($random % 25 == 0) begin
                        pixel_valid <= 1'b0;
                    end else begin
                        if (line == sensor_cut_line && beat == 200) begin
                            reset_sensor <= 1'b1;
                            id_cut[id & 1023] = 1'b1;
                            padding = 1'b1;
                            last_line = line;
                            pulse_beat = 206;
                            sensor_cut_line = -1;
                        end else if (beat == pulse_beat) begin
                            reset_sensor <= 1'b0;
                            pulse_beat = -1;
                        end
                        if (line == sram_cut_line && beat == 200) begin
                            sram_cut_line = -1;
                            fork
                                begin
                                    @(posedge clock_sram);
                                    reset_sram <= 1'b1;
                                    repeat (10) @(posedge clock_sram);
                                    reset_sram <= 1'b0;
                                end
                            join_none
                        end
                        pixel_valid <= 1'b1;
                        pixel_frame_start <= line == 0 && beat == 0;
                        pixel_line_start <= beat == 0;
                        pixel_line_end <= beat == 511;
                        pixel_frame_end <= line == last_line && beat == 511;
                        pixel_frame_error <= line == last_line && beat == 511 && stream_error;
                        pixel_data <= padding ? 40'd0 : {pixel(id, line, 4 * beat + 3), pixel(id, line, 4 * beat + 2),
                                                         pixel(id, line, 4 * beat + 1), pixel(id, line, 4 * beat)};
                        beat = beat + 1;
                    end
                end
                if (line <= last_line) begin
                    @(posedge clock_pixel);
                    pixel_valid <= 1'b0;
                    repeat (line_gap) @(posedge clock_pixel);
                end
                if (line == sensor_stop_line && line < last_line) begin
                    reset_sensor <= 1'b1;
                    id_cut[id & 1023] = 1'b1;
                    padding = 1'b1;
                    last_line = line + 1;
                    sensor_stop_line = -1;
                end
            end
            // the sensor retrains before its next frame
            if (padding) begin
                repeat (200) @(posedge clock_pixel);
                reset_sensor <= 1'b0;
                repeat (200) @(posedge clock_pixel);
            end
            frames_sent = frames_sent + 1;
        end
    endtask

    // register access in the SRAM domain
    reg [31:0] read_value;
    reg        read_error;

    task access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        integer wait_cycles;
        begin
            @(negedge clock_sram);
            register_request = 1'b1;
            register_write = write;
            register_address = address;
            register_write_data = data;
            @(negedge clock_sram);
            register_request = 1'b0;
            wait_cycles = 1;
            while (!register_done && wait_cycles < 16) begin
                @(negedge clock_sram);
                wait_cycles = wait_cycles + 1;
            end
            if (!register_done) begin
                errors = errors + 1;
                $display("%t register %h: no answer within 16 cycles", $realtime, address);
            end
            read_value = register_read_data;
            read_error = register_error;
        end
    endtask

    task write_expect;
        input [11:0] address;
        input [31:0] data;
        input        refused;
        begin
            access(1'b1, address, data);
            if (read_error !== refused) begin
                errors = errors + 1;
                $display("%t register write %h = %0d: error %b, wanted %b", $realtime, address, data, read_error, refused);
            end
        end
    endtask

    task read_refused;
        input [11:0] address;
        begin
            access(1'b0, address, 32'd0);
            if (!read_error) begin
                errors = errors + 1;
                $display("%t register read %h not refused", $realtime, address);
            end
        end
    endtask

    task read_expect;
        input [11:0] address;
        input [31:0] value;
        begin
            access(1'b0, address, 32'd0);
            if (read_error || read_value !== value) begin
                errors = errors + 1;
                $display("%t register read %h = %0d (error %b), wanted %0d", $realtime, address, read_value, read_error, value);
            end
        end
    endtask

    // region layout used throughout
    integer region_x [0:7];
    integer region_y [0:7];
    integer region_width [0:7];
    integer region_height [0:7];
    reg [7:0] region_on = 8'd0;

    task configure_regions;
        integer r;
        begin
            for (r = 0; r < 8; r = r + 1) begin
                write_expect(12'h100 + 12'h20 * r, region_x[r], 1'b0);
                write_expect(12'h104 + 12'h20 * r, region_y[r], 1'b0);
                write_expect(12'h108 + 12'h20 * r, region_width[r], 1'b0);
                write_expect(12'h10C + 12'h20 * r, region_height[r], 1'b0);
                write_expect(12'h110 + 12'h20 * r, 32'd1, 1'b0);
            end
            region_on = 8'hFF;
        end
    endtask

    // the settings of every region survive an SRAM domain reset
    task check_settings_kept;
        integer r;
        begin
            for (r = 0; r < 8; r = r + 1) begin
                read_expect(12'h100 + 12'h20 * r, region_x[r]);
                read_expect(12'h104 + 12'h20 * r, region_y[r]);
                read_expect(12'h108 + 12'h20 * r, region_width[r]);
                read_expect(12'h10C + 12'h20 * r, region_height[r]);
                read_expect(12'h110 + 12'h20 * r, region_on[r]);
            end
            read_expect(12'h00C, 2048 * 6 + 1032 * 3 + 4 * 2 + 24 * 6 + 4 * 1 + 1028 * 3 + 1024 * 10 + 200 * 6);
        end
    endtask

    // stream checker
    reg  [7:0]  in_packet = 8'd0;
    reg  [7:0]  stalled = 8'd0;
    integer     ready_percent = 75;
    integer     packet_frame [0:7];
    integer     packet_line [0:7];
    integer     packet_index [0:7];
    integer     packet_bytes [0:7];
    integer     packet_beats [0:7];
    integer     packet_id [0:7];
    integer     packet_last [0:7];
    integer     current_frame [0:7];
    integer     current_id [0:7];
    integer     expected_line [0:7];
    integer     expected_index [0:7];
    integer     frames_done [0:7];
    integer     packets_done [0:7];
    integer     last_header_frame [0:7];
    reg  [7:0]  restart = 8'hFF;
    reg  [255:0] frame_known = 256'd0;
    reg  [255:0] dropped_known = 256'd0;
    integer     dropped_number [0:255];
    integer     frame_number_seen [0:255];
    integer     frame_content [0:255];
    integer     unwanted_frame [0:7];

    function integer region_lines;
        input integer r;
        input integer lines;
        region_lines = region_y[r] + region_height[r] > lines ? lines - region_y[r] : region_height[r];
    endfunction

    function [7:0] expected_byte;
        input integer r;
        input integer id;
        input integer line;
        input integer index;
        input integer position;
        integer bit_index;
        integer pixel_index;
        integer offset;
        reg [19:0] pair;
        begin
            bit_index = 8 * (1280 * index + position);
            pixel_index = bit_index / 10;
            offset = bit_index % 10;
            pair = {pixel(id, region_y[r] + line, region_x[r] + pixel_index + 1),
                    pixel(id, region_y[r] + line, region_x[r] + pixel_index)};
            expected_byte = pair >> offset;
        end
    endfunction

    integer region_errors [0:7];

    task fail;
        input integer r;
        input [8*48-1:0] text;
        begin
            errors = errors + 1;
            region_errors[r] = region_errors[r] + 1;
            if (errors <= 30)
                $display("%t region %0d: %0s", $realtime, r, text);
        end
    endtask

    always @(posedge clock_packet) begin : stream_check
        integer r;
        integer k;
        integer bytes;
        integer id;
        reg [9:0] first_pixel;
        reg [63:0] beat;
        for (r = 0; r < 8; r = r + 1) begin
            if (reset_packet) begin
                in_packet[r] = 1'b0;
                restart[r] = 1'b1;
                if (packet_reset_seen && (stream_header_valid[r] || stream_valid[r]))
                    fail(r, "stream active in packet reset");
            end else begin
                if (stream_header_valid[r] && !in_packet[r]) begin
                    in_packet[r] = 1'b1;
                    packet_frame[r] = stream_frame[r*32 +: 32];
                    packet_line[r] = stream_line[r*12 +: 12];
                    packet_index[r] = stream_packet_index[r];
                    packet_bytes[r] = stream_payload_bytes[r*11 +: 11];
                    packet_last[r] = stream_frame_last[r];
                    packet_beats[r] = 0;
                    last_header_frame[r] = packet_frame[r];
                    if (!stream_valid[r])
                        fail(r, "header without its first beat");
                    first_pixel = {stream_data[r*64+8 +: 2], stream_data[r*64 +: 8]};
                    id = ((first_pixel - column_hash(region_x[r] + 1024 * packet_index[r])
                           - line_hash(region_y[r] + packet_line[r])) * inverse_37) & 1023;
                    packet_id[r] = id;

                    if (restart[r] || packet_frame[r] != current_frame[r]) begin
                        if (packet_line[r] != 0 || packet_index[r] != 0)
                            fail(r, "region frame does not start at line 0");
                        if (!restart[r] && expected_line[r] != 0)
                            fail(r, "previous region frame cut short");
                        if (packet_frame[r] <= current_frame[r])
                            fail(r, "frame number did not advance");
                        if (dropped_known[packet_frame[r] & 255] && dropped_number[packet_frame[r] & 255] == packet_frame[r])
                            fail(r, "packet from a dropped frame");
                        if (packet_frame[r] == unwanted_frame[r])
                            fail(r, "packet of a frame reported skipped");
                        if (current_id[r] >= 0 && (((id - current_id[r]) & 1023) == 0 || ((id - current_id[r]) & 1023) > 64))
                            fail(r, "content older than the last region frame");
                        if (frame_known[packet_frame[r] & 255] && frame_number_seen[packet_frame[r] & 255] == packet_frame[r]) begin
                            if (frame_content[packet_frame[r] & 255] != id)
                                fail(r, "frame number and content disagree");
                        end else begin
                            frame_known[packet_frame[r] & 255] = 1'b1;
                            frame_number_seen[packet_frame[r] & 255] = packet_frame[r];
                            frame_content[packet_frame[r] & 255] = id;
                        end
                        current_frame[r] = packet_frame[r];
                        current_id[r] = id;
                        expected_line[r] = 0;
                        expected_index[r] = 0;
                        restart[r] = 1'b0;
                    end
                    if (id != current_id[r])
                        fail(r, "content from another frame");
                    if (id_cut[id & 1023])
                        fail(r, "packet from a frame cut upstream");
                    if (region_y[r] >= frame_lines[id & 1023])
                        fail(r, "packet from a frame that ends above the region");
                    if (packet_line[r] != expected_line[r] || packet_index[r] != expected_index[r])
                        fail(r, "line or packet out of order");
                    bytes = 5 * region_width[r] / 4 - 1280 * packet_index[r];
                    if (bytes > 1280)
                        bytes = 1280;
                    if (packet_bytes[r] != bytes)
                        fail(r, "payload length");
                    if (packet_last[r] != (packet_line[r] == region_lines(r, frame_lines[id & 1023]) - 1 && 5 * region_width[r] / 4 <= 1280 * (packet_index[r] + 1)))
                        fail(r, "frame last flag");
                end

                if (in_packet[r]) begin
                    if (!stream_header_valid[r] || !stream_valid[r])
                        fail(r, "gap inside a packet");
                    if (stream_frame[r*32 +: 32] != packet_frame[r] || stream_line[r*12 +: 12] != packet_line[r])
                        fail(r, "header changed inside a packet");
                    if (stream_valid[r] && stream_ready[r]) begin
                        beat = stream_data[r*64 +: 64];
                        bytes = packet_bytes[r] - 8 * packet_beats[r];
                        if (bytes > 8)
                            bytes = 8;
                        for (k = 0; k < bytes; k = k + 1)
                            if (beat[8*k +: 8] !== expected_byte(r, packet_id[r], packet_line[r], packet_index[r], 8 * packet_beats[r] + k)) begin
                                if (errors < 12 || (r != 0 && region_errors[r] < 3))
                                    $display("frame %0d line %0d packet %0d byte %0d: %h, wanted %h", packet_frame[r], packet_line[r],
                                             packet_index[r], 8 * packet_beats[r] + k, beat[8*k +: 8],
                                             expected_byte(r, packet_id[r], packet_line[r], packet_index[r], 8 * packet_beats[r] + k));
                                fail(r, "payload byte");
                                k = 8;
                            end
                        packet_beats[r] = packet_beats[r] + 1;
                        if (stream_last[r] != (8 * packet_beats[r] >= packet_bytes[r]))
                            fail(r, "last beat flag");
                        if (stream_last[r]) begin
                            if (stream_last_bytes[r*3 +: 3] != packet_bytes[r] % 8)
                                fail(r, "last beat byte count");
                            in_packet[r] = 1'b0;
                            packets_done[r] = packets_done[r] + 1;
                            if (5 * region_width[r] / 4 > 1280 * (packet_index[r] + 1)) begin
                                expected_index[r] = 1;
                            end else begin
                                expected_index[r] = 0;
                                expected_line[r] = expected_line[r] + 1;
                                if (packet_last[r]) begin
                                    expected_line[r] = 0;
                                    frames_done[r] = frames_done[r] + 1;
                                end
                            end
                        end
                    end
                end
            end
        end
    end

    reg packet_reset_seen = 1'b0;

    always @(posedge clock_packet)
        packet_reset_seen <= reset_packet;

    always @(posedge clock_packet) begin : readiness
        integer r;
        for (r = 0; r < 8; r = r + 1)
            stream_ready[r] <= !stalled[r] && ($unsigned($random) % 100) < ready_percent;
    end

    // events
    integer drop_events = 0;
    integer skip_events = 0;
    reg [31:0] last_dropped = 32'd0;
    integer skips_by_region [0:7];

    always @(posedge clock_sram) begin
        if (frame_dropped) begin
            drop_events = drop_events + 1;
            last_dropped = dropped_frame;
            dropped_known[dropped_frame & 255] = 1'b1;
            dropped_number[dropped_frame & 255] = dropped_frame;
            $display("%t frame %0d dropped", $realtime, dropped_frame);
        end
        if (region_skipped) begin
            skip_events = skip_events + 1;
            skips_by_region[skipped_region] = skips_by_region[skipped_region] + 1;
            skip_cycle[skipped_region] = sram_cycles;
        end
    end

    // cycle of the last frame completion and of the last skip of each region
    integer sram_cycles = 0;
    integer completion_cycle = 0;
    integer skip_cycle [0:7];

    always @(posedge clock_sram) begin
        sram_cycles = sram_cycles + 1;
        if (dut.writer_complete)
            completion_cycle = sram_cycles;
    end

    // every grant names a frame later than the one the engine read last
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : claim_check
            wire [31:0] distance = dut.grant_frame - dut.regions[g].engine.frame;
            always @(posedge clock_sram)
                if (!reset_sram && dut.claim_grant[g] && dut.regions[g].engine.read_any && (distance == 32'd0 || distance[31]))
                    fail(g, "claim of a frame not later than the last");

            // an idle engine holds no claim for more than the release delay
            integer idle_holding = 0;
            always @(posedge clock_sram) begin
                idle_holding = dut.regions[g].engine.state[0] && !reset_sram
                               && (dut.buffer_status[8 + g] || dut.buffer_status[16 + g] || dut.buffer_status[24 + g]) ? idle_holding + 1 : 0;
                if (idle_holding == 5)
                    fail(g, "claim held by an idle engine");
            end
        end
    endgenerate

    // The bank masks an engine out of its choice for four cycles after a
    // load, which holds only if the engine moves its request or its address
    // in the second cycle after the accept.
    genvar s;
    generate
        for (g = 0; g < 8; g = g + 1) begin : accept_check
            for (s = 0; s < 2; s = s + 1) begin : bank
                reg [20:0] accepted_address [0:1];
                reg [1:0]  accept_seen = 2'b00;
                wire        read_accept = s == 0 ? dut.side_a.read_accept[g] : dut.side_b.read_accept[g];
                wire        read_request = s == 0 ? dut.side_a.read_request[g] : dut.side_b.read_request[g];
                wire [20:0] read_address = s == 0 ? dut.side_a.read_address[g*21 +: 21] : dut.side_b.read_address[g*21 +: 21];
                always @(posedge clock_sram) begin
                    accept_seen <= {accept_seen[0], read_accept & !reset_sram};
                    accepted_address[0] <= read_address;
                    accepted_address[1] <= accepted_address[0];
                    if (accept_seen[1] && !reset_sram && read_request && read_address == accepted_address[1])
                        fail(g, "request not moved two cycles after its accept");
                end
            end
        end
    endgenerate

    // the writer stores a group without waiting, which holds only while each
    // bank takes its slot before the next group for that bank
    always @(posedge clock_sram)
        if (!reset_sram && dut.writer.store_group && dut.writer.pending[dut.writer.group_bank]) begin
            errors = errors + 1;
            $display("%t group stored into a busy bank slot", $realtime);
        end

    // and the landing register of each queue must be free or moving on when
    // the slot hands it the next group
    always @(posedge clock_sram)
        if (!reset_sram && (dut.writer.pending[0] && dut.writer.queues[0].landing && !dut.writer.queues[0].push ||
                            dut.writer.pending[1] && dut.writer.queues[1].landing && !dut.writer.queues[1].push)) begin
            errors = errors + 1;
            $display("%t group handed to a busy landing register", $realtime);
        end

    // the writer reads the crossing on its level of the cycle before, which
    // must never find it empty outside a flush
    always @(posedge clock_sram)
        if (dut.writer.fifo_take && dut.writer.pixel_fifo.read_empty && !dut.writer.pixel_fifo.read_hold) begin
            errors = errors + 1;
            $display("%t pixel crossing read while empty", $realtime);
        end

    // no beat may be written into a full crossing, and the crossing may
    // overflow only in the malformed stream test
    integer overflow_marks = 0;
    reg     overflow_allowed = 1'b0;

    always @(posedge clock_pixel)
        if (dut.writer.crossing_write && dut.writer.unused_write_full && !dut.writer.pixel_fifo.write_hold) begin
            errors = errors + 1;
            $display("%t beat written into a full pixel crossing", $realtime);
        end

    always @(posedge clock_sram)
        if (!reset_sram && dut.writer.beat_take && dut.writer.beat_overflow) begin
            overflow_marks = overflow_marks + 1;
            if (!overflow_allowed) begin
                errors = errors + 1;
                $display("%t pixel crossing overflow", $realtime);
            end
        end

    task wait_quiet;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 3000) begin
                @(posedge clock_packet);
                quiet = (stream_header_valid == 8'd0 || (stream_ready & stream_valid) == 8'd0 && stalled != 8'd0) ? quiet + 1 : 0;
            end
        end
    endtask

    task expect_progress;
        input integer minimum;
        integer r;
        begin
            for (r = 0; r < 8; r = r + 1)
                if (frames_done[r] - frames_before[r] < minimum)
                    fail(r, "too few region frames");
            for (r = 0; r < 8; r = r + 1)
                frames_before[r] = frames_done[r];
        end
    endtask

    integer frames_before [0:7];
    task reset_packet_at_claims;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(posedge clock_sram);
                while (!dut.writer_complete)
                    @(posedge clock_sram);
                repeat (3 + n % 4) @(posedge clock_sram);
                reset_packet = 1'b1;
                repeat (8) @(posedge clock_packet);
                reset_packet = 1'b0;
            end
        end
    endtask

    integer skips_before [0:7];
    integer expected_drop;

    task check_drop;
        input integer drops_at_start;
        input integer number;
        input [8*48-1:0] text;
        begin
            if (drop_events != drops_at_start + 1 || last_dropped != number) begin
                errors = errors + 1;
                $display("%t %0s: %0d drop events, last frame %0d, wanted 1 for frame %0d", $realtime, text,
                         drop_events - drops_at_start, last_dropped, number);
            end
        end
    endtask

    integer r;
    integer drops_before;
    integer total_frames;
    integer f;

    // packet resets timed to meet the grants that follow a frame end, after
    // which no claim may be left behind
    task check_packet_resets_at_claims;
        begin
            fork
                begin
                    for (f = 0; f < 5; f = f + 1)
                        send_frame(LINES);
                end
                reset_packet_at_claims(4);
            join
            wait_quiet;
            access(1'b0, 12'h000, 32'd0);
            if (read_value[31:8] != 24'd0) begin
                errors = errors + 1;
                $display("%t claims left after packet resets: %h", $realtime, read_value);
            end
            send_frame(LINES);
            send_frame(LINES);
            wait_quiet;
            expect_progress(1);
            $display("%t packet resets at a claim done", $realtime);
        end
    endtask

    // sensor reset in mid-line, then the sensor clock stopping between lines
    task check_sensor_cuts;
        begin
            drops_before = drop_events;
            expected_drop = next_id + current_frame[3] - current_id[3];
            sensor_cut_line = 2;
            for (f = 0; f < 3; f = f + 1)
                send_frame(LINES);
            wait_quiet;
            expect_progress(1);
            check_drop(drops_before, expected_drop, "frame cut by a sensor reset");

            drops_before = drop_events;
            expected_drop = next_id + current_frame[3] - current_id[3];
            sensor_stop_line = 3;
            for (f = 0; f < 3; f = f + 1)
                send_frame(LINES);
            wait_quiet;
            expect_progress(1);
            check_drop(drops_before, expected_drop, "frame cut by a sensor clock stop");
            $display("%t sensor cuts done", $realtime);
        end
    endtask

    // pixel reset while the buffer manager decides on a frame start
    task check_pixel_reset_at_start;
        begin
            drops_before = drop_events;
            expected_drop = next_id + current_frame[3] - current_id[3];
            fork
                send_frame(LINES);
                begin
                    wait (dut.writer.writer_start);
                    reset_pixel = 1'b1;
                    repeat (12) @(posedge clock_pixel);
                    reset_pixel = 1'b0;
                end
            join
            for (f = 0; f < 2; f = f + 1)
                send_frame(LINES);
            wait_quiet;
            expect_progress(1);
            check_drop(drops_before, expected_drop, "frame cut while its buffer was chosen");
            $display("%t pixel reset at a frame start done", $realtime);
        end
    endtask

    // SRAM reset while the writer is in mid-frame
    task check_sram_reset_mid_frame;
        begin
            fork
                begin
                    sram_cut_line = 2;
                    for (f = 0; f < 3; f = f + 1)
                        send_frame(LINES);
                end
                begin
                    wait (reset_sram);
                    fork
                        begin
                            repeat (10) @(posedge clock_packet);
                            restart = 8'hFF;
                        end
                    join_none
                    wait (!reset_sram);
                    read_expect(12'h000, 32'h00000003);
                    check_settings_kept;
                end
            join
            wait_quiet;
            expect_progress(1);
            $display("%t SRAM reset in mid-frame done", $realtime);
        end
    endtask

    // a frame that ends above the first line of regions 4, 5 and 6
    task check_short_frame;
        begin
            for (r = 0; r < 8; r = r + 1)
                skips_before[r] = skips_by_region[r];
            send_frame(3);
            wait_quiet;
            for (r = 0; r < 8; r = r + 1) begin
                if (frames_done[r] - frames_before[r] != (region_y[r] < 3 ? 1 : 0))
                    fail(r, "region frames from a short frame");
                if (skips_by_region[r] != skips_before[r])
                    fail(r, "region skipped on a short frame");
                frames_before[r] = frames_done[r];
            end
            read_expect(12'h000, {24'd0, 3'd0, dut.buffer_status[4:0]});
            for (f = 0; f < 2; f = f + 1)
                send_frame(LINES);
            wait_quiet;
            expect_progress(1);
            $display("%t short frame done", $realtime);
        end
    endtask

    // a frame end with a stream error drops the frame, and the next frame is delivered
    integer dropped_before;

    task check_frame_error;
        begin
            drops_before = drop_events;
            expected_drop = next_id + current_frame[3] - current_id[3];
            access(1'b0, 12'h008, 32'd0);
            dropped_before = read_value;
            error_frame = 1'b1;
            send_frame(LINES);
            send_frame(LINES);
            wait_quiet;
            expect_progress(1);
            check_drop(drops_before, expected_drop, "frame with a stream error");
            read_expect(12'h008, dropped_before + 1);
            for (r = 0; r < 8; r = r + 1)
                if (current_frame[r] != expected_drop + 1)
                    fail(r, "frame after a stream error not delivered");
            $display("%t frame with a stream error done", $realtime);
        end
    endtask

    // Frames of one line back to back, the next frame start arriving while
    // the writer completes the frame before, overflow the crossing. Every
    // frame still gets its number and is either written or dropped with its
    // event, and the frames after the burst are delivered.
    integer marks_before;
    integer written_before;
    integer numbers_before;
    integer burst_frames;

    task check_crossing_overflow;
        begin
            wait_quiet;
            drops_before = drop_events;
            marks_before = overflow_marks;
            numbers_before = dut.buffers.frame_count;
            access(1'b0, 12'h004, 32'd0);
            written_before = read_value;
            access(1'b0, 12'h008, 32'd0);
            dropped_before = read_value;
            read_expect(12'h014, 32'd0);

            overflow_allowed = 1'b1;
            line_gap = 0;
            burst_frames = 8;
            for (f = 0; f < burst_frames; f = f + 1)
                send_frame(1);
            line_gap = 40;
            repeat (40) @(posedge clock_pixel);
            overflow_allowed = 1'b0;

            // each overflow has dropped its frame without waiting for the next frame start
            repeat (100) @(posedge clock_sram);
            access(1'b0, 12'h000, 32'd0);
            if (read_value[1:0] != 2'd3 || drop_events - drops_before < overflow_marks - marks_before) begin
                errors = errors + 1;
                $display("%t open frame after an overflow: buffer status %h, %0d drop events for %0d overflows",
                         $realtime, read_value, drop_events - drops_before, overflow_marks - marks_before);
            end
            expected_drop = next_id + current_frame[3] - current_id[3];
            send_frame(LINES);
            send_frame(LINES);
            wait_quiet;

            if (overflow_marks == marks_before) begin
                errors = errors + 1;
                $display("%t no overflow from frames back to back", $realtime);
            end
            read_expect(12'h014, overflow_marks - marks_before);
            if (dut.buffers.frame_count - numbers_before != burst_frames + 2) begin
                errors = errors + 1;
                $display("%t %0d frame numbers spent on %0d frames", $realtime, dut.buffers.frame_count - numbers_before,
                         burst_frames + 2);
            end
            access(1'b0, 12'h004, 32'd0);
            written_before = read_value - written_before;
            access(1'b0, 12'h008, 32'd0);
            dropped_before = read_value - dropped_before;
            if (written_before + dropped_before != burst_frames + 2 || dropped_before != drop_events - drops_before
                    || dropped_before < overflow_marks - marks_before) begin
                errors = errors + 1;
                $display("%t %0d frames written and %0d dropped with %0d events, for %0d frames and %0d overflows",
                         $realtime, written_before, dropped_before, drop_events - drops_before, burst_frames + 2,
                         overflow_marks - marks_before);
            end
            for (r = 0; r < 8; r = r + 1)
                if (current_frame[r] != expected_drop + 1)
                    fail(r, "frame after an overflow not delivered");

            // an SRAM domain reset clears the count, read in the first cycle after
            @(posedge clock_sram);
            reset_sram <= 1'b1;
            fork
                begin
                    repeat (10) @(posedge clock_packet);
                    restart = 8'hFF;
                end
            join_none
            repeat (10) @(posedge clock_sram);
            reset_sram <= 1'b0;
            read_expect(12'h014, 32'd0);
            send_frame(LINES);
            send_frame(LINES);
            wait_quiet;
            expect_progress(1);
            $display("%t crossing overflow done, %0d overflows in %0d frames", $realtime, overflow_marks - marks_before,
                     burst_frames);
        end
    endtask

    // Region 0 holds frame a while b and c complete. It misses b when c
    // completes, so the event must come then, with no frame after c.
    integer number_b;
    integer skip_delay;

    task check_skips_expected;
        input integer region_zero;
        input integer region_seven;
        input [8*48-1:0] text;
        begin
            for (r = 0; r < 8; r = r + 1)
                if (skips_by_region[r] - skips_before[r] != (r == 0 ? region_zero : r == 7 ? region_seven : 0)) begin
                    errors = errors + 1;
                    $display("%t region %0d: %0d skips %0s", $realtime, r, skips_by_region[r] - skips_before[r], text);
                end
        end
    endtask

    task check_skip_at_completion;
        begin
            wait_quiet;
            for (r = 0; r < 8; r = r + 1)
                skips_before[r] = skips_by_region[r];
            drops_before = drop_events;

            stalled[0] = 1'b1;
            send_frame(LINES);
            number_b = dut.buffers.frame_count;
            unwanted_frame[0] = number_b;
            send_frame(LINES);
            send_frame(LINES);
            repeat (300) @(posedge clock_sram);
            check_skips_expected(1, 0, "after a newer frame completed");
            skip_delay = skip_cycle[0] - completion_cycle;
            if (skips_by_region[0] != skips_before[0] && (skip_delay < 0 || skip_delay > 100)) begin
                errors = errors + 1;
                $display("%t region 0 skip %0d cycles after the frame that superseded it", $realtime, skip_delay);
            end

            stalled[0] = 1'b0;
            wait_quiet;
            for (f = 0; f < 2; f = f + 1)
                send_frame(LINES);
            wait_quiet;
            check_skips_expected(1, 0, "after its buffer was taken again");
            if (drop_events != drops_before)
                fail(0, "frame dropped with a buffer free");
            expect_progress(1);
            unwanted_frame[0] = -1;
            $display("%t skip at a completion done, %0d cycles after it", $realtime, skip_delay);
        end
    endtask

    // Region 0 holds frame a and region 7 frame b. Region 0 misses b when c
    // completes. The writer then takes c, which regions 0 and 7 miss, and b
    // is the newest frame again while d is written. Region 0 finishes a then
    // and must not claim b, whose skip it has already reported.
    task check_skip_newest_again;
        begin
            wait_quiet;
            for (r = 0; r < 8; r = r + 1)
                skips_before[r] = skips_by_region[r];
            drops_before = drop_events;

            stalled[0] = 1'b1;
            send_frame(LINES);
            number_b = dut.buffers.frame_count;
            unwanted_frame[0] = number_b;
            fork
                send_frame(LINES);
                begin
                    while (last_header_frame[7] != number_b)
                        @(posedge clock_packet);
                    stalled[7] = 1'b1;
                end
            join
            send_frame(LINES);
            repeat (3000) @(posedge clock_sram);
            check_skips_expected(1, 0, "before the newest buffer was taken");

            fork
                send_frame(20);
                begin
                    @(posedge clock_sram);
                    while (!frame_start_report)
                        @(posedge clock_sram);
                    repeat (20) @(posedge clock_sram);
                    if (dut.buffers.newest_frame != number_b) begin
                        errors = errors + 1;
                        $display("%t newest frame %0d after the newest buffer was taken, wanted %0d", $realtime,
                                 dut.buffers.newest_frame, number_b);
                    end
                    stalled[0] = 1'b0;
                end
            join
            repeat (300) @(posedge clock_sram);
            stalled[7] = 1'b0;
            wait_quiet;
            check_skips_expected(2, 1, "with a skipped frame newest again");
            if (drop_events != drops_before)
                fail(0, "frame dropped with a buffer free");

            for (f = 0; f < 2; f = f + 1)
                send_frame(LINES);
            wait_quiet;
            check_skips_expected(2, 1, "after the frames that followed");
            expect_progress(1);
            unwanted_frame[0] = -1;
            $display("%t skipped frame newest again done", $realtime);
        end
    endtask

    // A second initial block keeps the first small enough that Verilator
    // does not split it, which breaks its fork joins.
    reg run_later_checks = 1'b0;
    reg later_checks_done = 1'b0;

    initial begin
        wait (run_later_checks);
        check_packet_resets_at_claims;
        check_sensor_cuts;
        check_pixel_reset_at_start;
        check_sram_reset_mid_frame;
        check_short_frame;
        check_frame_error;
        check_crossing_overflow;
        check_skip_at_completion;
        check_skip_newest_again;
        later_checks_done = 1'b1;
    end

    initial begin
        for (r = 0; r < 8; r = r + 1) begin
            current_frame[r] = -1;
            current_id[r] = -1;
            expected_line[r] = 0;
            expected_index[r] = 0;
            frames_done[r] = 0;
            packets_done[r] = 0;
            last_header_frame[r] = -1;
            region_errors[r] = 0;
            frames_before[r] = 0;
            skips_by_region[r] = 0;
            skip_cycle[r] = 0;
            unwanted_frame[r] = -1;
        end
        for (f = 0; f < 1024; f = f + 1)
            frame_lines[f] = LINES;

        region_x[0] = 0;    region_y[0] = 0; region_width[0] = 2048; region_height[0] = 6;
        region_x[1] = 4;    region_y[1] = 1; region_width[1] = 1032; region_height[1] = 3;
        region_x[2] = 8;    region_y[2] = 2; region_width[2] = 4;    region_height[2] = 2;
        region_x[3] = 12;   region_y[3] = 0; region_width[3] = 24;   region_height[3] = 6;
        region_x[4] = 2044; region_y[4] = 5; region_width[4] = 4;    region_height[4] = 1;
        region_x[5] = 1020; region_y[5] = 3; region_width[5] = 1028; region_height[5] = 3;
        region_x[6] = 16;   region_y[6] = 4; region_width[6] = 1024; region_height[6] = 10;
        region_x[7] = 100;  region_y[7] = 0; region_width[7] = 200;  region_height[7] = 6;

        repeat (10) @(posedge clock_sram);
        reset_pixel = 1'b0;
        reset_packet = 1'b0;
        @(posedge clock_sram);
        reset_sram <= 1'b0;

        // reset values, an access in the first cycle after reset
        read_expect(12'h108, 32'd2048);
        read_expect(12'h10C, 32'd2048);
        read_expect(12'h110, 32'd0);
        read_expect(12'h000, 32'h00000003);
        read_expect(12'h00C, 32'd0);
        read_expect(12'h014, 32'd0);

        configure_regions;
        read_expect(12'h00C, 2048 * 6 + 1032 * 3 + 4 * 2 + 24 * 6 + 4 * 1 + 1028 * 3 + 1024 * 10 + 200 * 6);

        // refused writes leave the registers as they were
        write_expect(12'h100, 32'd2, 1'b1);
        write_expect(12'h108, 32'd0, 1'b1);
        write_expect(12'h108, 32'd2052, 1'b1);
        write_expect(12'h10C, 32'd0, 1'b1);
        write_expect(12'h104, 32'd4096, 1'b1);
        write_expect(12'h180, 32'd2048, 1'b1);
        write_expect(12'h10C, 32'd2048, 1'b1);
        write_expect(12'h114, 32'd0, 1'b1);
        write_expect(12'h004, 32'd0, 1'b1);
        write_expect(12'h014, 32'd0, 1'b1);
        read_refused(12'h200);
        read_refused(12'h018);
        read_refused(12'h118);
        read_expect(12'h100, 32'd0);
        read_expect(12'h108, 32'd2048);
        read_expect(12'h10C, 32'd6);
        read_expect(12'h180, 32'd2044);

        // disabled regions take any legal geometry, enabling checks the rest
        write_expect(12'h1F0, 32'd0, 1'b0);
        write_expect(12'h1E8, 32'd2048, 1'b0);
        write_expect(12'h1EC, 32'd2048, 1'b0);
        write_expect(12'h1F0, 32'd1, 1'b1);
        write_expect(12'h1E0, 32'd0, 1'b0);
        write_expect(12'h1F0, 32'd1, 1'b1);
        read_expect(12'h1F0, 32'd0);
        write_expect(12'h1E0, 32'd100, 1'b0);
        write_expect(12'h1E8, 32'd200, 1'b0);
        write_expect(12'h1EC, 32'd6, 1'b0);
        write_expect(12'h1F0, 32'd1, 1'b0);
        write_expect(12'h100, 32'd4, 1'b1);
        write_expect(12'h12C, 32'd2048, 1'b1);
        write_expect(12'h12C, 32'd2047, 1'b0);
        write_expect(12'h12C, 32'd3, 1'b0);
        read_expect(12'h00C, 2048 * 6 + 1032 * 3 + 4 * 2 + 24 * 6 + 4 * 1 + 1028 * 3 + 1024 * 10 + 200 * 6);

        // normal traffic
        fork
            begin
                for (f = 0; f < 4; f = f + 1)
                    send_frame(LINES);
            end
        join
        wait_quiet;
        expect_progress(2);
        $display("%t normal traffic done, frames per region %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
                 frames_done[0], frames_done[1], frames_done[2], frames_done[3],
                 frames_done[4], frames_done[5], frames_done[6], frames_done[7]);

        // drop rule: three regions hold three different buffers
        drops_before = drop_events;
        stalled[0] = 1'b1;
        fork
            begin
                for (f = 0; f < 6; f = f + 1)
                    send_frame(LINES);
            end
            begin
                while (last_header_frame[1] <= last_header_frame[0])
                    @(posedge clock_packet);
                stalled[1] = 1'b1;
                while (last_header_frame[2] <= last_header_frame[1])
                    @(posedge clock_packet);
                stalled[2] = 1'b1;
            end
        join
        if (drop_events == drops_before)
            fail(0, "no frame dropped with every buffer held");
        if (skip_events == 0)
            fail(0, "no region skipped");
        read_expect(12'h008, drop_events);
        stalled = 8'd0;
        wait_quiet;
        frames_before[0] = frames_done[0];
        frames_before[1] = frames_done[1];
        frames_before[2] = frames_done[2];
        for (f = 0; f < 2; f = f + 1)
            send_frame(LINES);
        wait_quiet;
        expect_progress(1);
        $display("%t drop test done, %0d drops, %0d skips", $realtime, drop_events, skip_events);

        // pixel domain reset in mid-frame, a frame start in the first cycle after
        drops_before = drop_events;
        pixel_cut_line = 2;
        send_frame(LINES);
        send_frame(LINES);
        send_frame(LINES);
        wait_quiet;
        expect_progress(1);
        if (drop_events != drops_before + 1)
            fail(0, "cut frame not dropped exactly once");
        $display("%t pixel reset done", $realtime);

        // packet domain reset in mid-traffic
        fork
            begin
                send_frame(LINES);
                send_frame(LINES);
                send_frame(LINES);
            end
            begin
                // The reset changes on the falling edge. Set at a rising edge,
                // it reaches the clocked blocks of that edge in a Verilator
                // run, but a reset leaf rises only after them.
                wait (in_packet[0] && packet_line[0] == 2);
                @(negedge clock_packet);
                reset_packet <= 1'b1;
                repeat (8) @(negedge clock_packet);
                reset_packet <= 1'b0;
            end
        join
        wait_quiet;
        expect_progress(1);
        $display("%t packet reset done", $realtime);

        // SRAM domain reset in mid-traffic, a register read in the first cycle after
        fork
            begin
                send_frame(LINES);
                send_frame(LINES);
            end
            begin
                wait (in_packet[0] && packet_line[0] == 3);
                @(posedge clock_sram);
                reset_sram <= 1'b1;
                fork
                    begin
                        // a packet may still start until the packet side has seen the reset
                        repeat (10) @(posedge clock_packet);
                        restart = 8'hFF;
                    end
                join_none
                repeat (10) @(posedge clock_sram);
                reset_sram <= 1'b0;
                read_expect(12'h004, 32'd0);
                read_expect(12'h000, 32'h00000003);
                check_settings_kept;
            end
        join
        for (f = 0; f < 3; f = f + 1)
            send_frame(LINES);
        wait_quiet;
        expect_progress(1);
        $display("%t SRAM reset done", $realtime);

        run_later_checks = 1'b1;
        wait (later_checks_done);

        repeat (2000) @(posedge clock_packet);
        total_frames = 0;
        for (r = 0; r < 8; r = r + 1)
            total_frames = total_frames + frames_done[r];
        $display("frames sent %0d, region frames %0d %0d %0d %0d %0d %0d %0d %0d, drops %0d, skips %0d",
                 frames_sent, frames_done[0], frames_done[1], frames_done[2], frames_done[3],
                 frames_done[4], frames_done[5], frames_done[6], frames_done[7], drop_events, skip_events);
        $display("errors by region %0d %0d %0d %0d %0d %0d %0d %0d", region_errors[0], region_errors[1], region_errors[2],
                 region_errors[3], region_errors[4], region_errors[5], region_errors[6], region_errors[7]);
        $display("SRAM A: %0d writes, %0d reads, %0d errors", device_a.writes, device_a.reads, device_a.errors);
        $display("SRAM B: %0d writes, %0d reads, %0d errors, %0d buffer changes", device_b.writes, device_b.reads, device_b.errors, b_buffer_switches);
        if (errors == 0 && device_a.errors == 0 && device_b.errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors + device_a.errors + device_b.errors);
        $finish;
    end

    initial begin
        #(20_000_000.0);
        $display("FAIL: timeout");
        $finish;
    end

endmodule
