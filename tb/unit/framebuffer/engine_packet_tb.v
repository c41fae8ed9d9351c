`timescale 1ns / 1ps

module engine_packet_tb;

    localparam real PIXEL_PERIOD = 8.0;
    localparam real SRAM_PERIOD = 20.0 / 3.0;
    localparam real DEVICE_CLOCK_LAG = SRAM_PERIOD * 2.0 / 3.0;
    localparam real PACKET_PERIOD = 100.0 / 9.0;
    localparam LINES = 4;

    // cycles from the last word of a packet to the first of the next, plus
    // the whole words skipped at the start of a line (*Frame buffer and
    // regions*, section Packet side)
    localparam SECOND_PACKET_CYCLES = 11;
    localparam NEXT_LINE_CYCLES = 17;

    // board delays at nominal figures, I/O register to pad plus flight and
    // flight plus pad to input register
    parameter real OUT_DELAY = 1.75;
    parameter real IN_DELAY = 0.9;

    // The drive enable leaves from the tristate register of each DQ cell, so
    // it reaches the pads with the data. A port that drives it from the fabric
    // needs a later value (-GENABLE_DELAY=3.8 for a half-cycle pulse), which is
    // taken in two steps because each delay must be shorter than the pulse.
    parameter real ENABLE_DELAY = OUT_DELAY;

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
    reg reset_sensor = 1'b0;

    // pixel stream
    reg        pixel_valid = 1'b0;
    reg        pixel_frame_start = 1'b0;
    reg        pixel_line_start = 1'b0;
    reg        pixel_line_end = 1'b0;
    reg        pixel_frame_end = 1'b0;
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
    wire [7:0]   stream_ready;
    wire [511:0] stream_data;
    wire [7:0]   stream_last;
    wire [23:0]  stream_last_bytes;

    // SRAM pins at the FPGA
    wire        sram_a_clock;
    wire [20:0] sram_a_address;
    wire        sram_a_ce_n;
    wire        sram_a_we_n;
    wire [31:0] sram_a_dq_out;
    wire        sram_a_dq_oe;
    reg  [31:0] sram_a_dq_in = 32'd0;
    wire        sram_b_clock;
    wire [20:0] sram_b_address;
    wire        sram_b_ce_n;
    wire        sram_b_we_n;
    wire [31:0] sram_b_dq_out;
    wire        sram_b_dq_oe;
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
        .corrected_frame_error(1'b0),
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

    // board
    reg        pin_a_clock = 1'b0;
    reg [20:0] pin_a_address = 21'd0;
    reg        pin_a_ce_n = 1'b1;
    reg        pin_a_we_n = 1'b1;
    reg [31:0] pin_a_dq_out = 32'd0;
    reg        pin_a_dq_oe = 1'b0;
    reg        enable_a_route = 1'b0;
    reg        pin_b_clock = 1'b0;
    reg [20:0] pin_b_address = 21'd0;
    reg        pin_b_ce_n = 1'b1;
    reg        pin_b_we_n = 1'b1;
    reg [31:0] pin_b_dq_out = 32'd0;
    reg        pin_b_dq_oe = 1'b0;
    reg        enable_b_route = 1'b0;
    wire [31:0] bus_a;
    wire [31:0] bus_b;
    wire        device_a_drive;
    wire [31:0] device_a_value;
    wire        device_b_drive;
    wire [31:0] device_b_value;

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
    always @(sram_a_dq_oe) enable_a_route <= #(ENABLE_DELAY / 2.0) sram_a_dq_oe;
    always @(enable_a_route) pin_a_dq_oe <= #(ENABLE_DELAY / 2.0) enable_a_route;
    always @(bus_a) sram_a_dq_in <= #(IN_DELAY) bus_a;
    assign bus_a = pin_a_dq_oe ? pin_a_dq_out : device_a_drive ? device_a_value : 32'h5A5A_A5A5;

    always @(sram_b_clock) pin_b_clock <= #(OUT_DELAY) sram_b_clock;
    always @(sram_b_address) pin_b_address <= #(OUT_DELAY) sram_b_address;
    always @(sram_b_ce_n) pin_b_ce_n <= #(OUT_DELAY) sram_b_ce_n;
    always @(sram_b_we_n) pin_b_we_n <= #(OUT_DELAY) sram_b_we_n;
    always @(sram_b_dq_out) pin_b_dq_out <= #(OUT_DELAY) sram_b_dq_out;
    always @(sram_b_dq_oe) enable_b_route <= #(ENABLE_DELAY / 2.0) sram_b_dq_oe;
    always @(enable_b_route) pin_b_dq_oe <= #(ENABLE_DELAY / 2.0) enable_b_route;
    always @(bus_b) sram_b_dq_in <= #(IN_DELAY) bus_b;
    assign bus_b = pin_b_dq_oe ? pin_b_dq_out : device_b_drive ? device_b_value : 32'h5A5A_A5A5;

    sram_device #(.NAME("SRAM A")) device_a (
        .clock(pin_a_clock), .address(pin_a_address), .ce_n(pin_a_ce_n), .we_n(pin_a_we_n),
        .dq(bus_a), .controller_drive(pin_a_dq_oe), .driving(device_a_drive), .drive_value(device_a_value)
    );

    sram_device #(.NAME("SRAM B")) device_b (
        .clock(pin_b_clock), .address(pin_b_address), .ce_n(pin_b_ce_n), .we_n(pin_b_we_n),
        .dq(bus_b), .controller_drive(pin_b_dq_oe), .driving(device_b_drive), .drive_value(device_b_value)
    );

    // pixels
    integer errors = 0;

    function [9:0] pixel;
        input integer frame;
        input integer line;
        input integer column;
        pixel = (column * 3) ^ (column >> 4) ^ (line * 41) ^ (frame * 97 + 5);
    endfunction

    integer frames_sent = 0;

    task send_frame;
        integer line;
        integer beat;
        begin
            for (line = 0; line < LINES; line = line + 1) begin
                for (beat = 0; beat < 512; beat = beat + 1) begin
                    @(posedge clock_pixel);
                    pixel_valid <= 1'b1;
                    pixel_frame_start <= line == 0 && beat == 0;
                    pixel_line_start <= beat == 0;
                    pixel_line_end <= beat == 511;
                    pixel_frame_end <= line == LINES - 1 && beat == 511;
                    pixel_data <= {pixel(frames_sent, line, 4 * beat + 3), pixel(frames_sent, line, 4 * beat + 2),
                                   pixel(frames_sent, line, 4 * beat + 1), pixel(frames_sent, line, 4 * beat)};
                end
                @(posedge clock_pixel);
                pixel_valid <= 1'b0;
                pixel_frame_start <= 1'b0;
                pixel_line_start <= 1'b0;
                pixel_line_end <= 1'b0;
                pixel_frame_end <= 1'b0;
                repeat (100) @(posedge clock_pixel);
            end
            frames_sent = frames_sent + 1;
        end
    endtask

    // register access in the SRAM domain
    task write_register;
        input [11:0] address;
        input [31:0] data;
        integer wait_cycles;
        begin
            @(negedge clock_sram);
            register_request = 1'b1;
            register_write = 1'b1;
            register_address = address;
            register_write_data = data;
            @(negedge clock_sram);
            register_request = 1'b0;
            wait_cycles = 1;
            while (!register_done && wait_cycles < 16) begin
                @(negedge clock_sram);
                wait_cycles = wait_cycles + 1;
            end
            if (!register_done || register_error) begin
                errors = errors + 1;
                $display("%t register write %h = %0d: done %b, error %b", $realtime, address, data,
                         register_done, register_error);
            end
        end
    endtask

    // Regions start and end on even and odd groups in all four pairings, from
    // a single group to the full line, and start at each of the eight 5-byte
    // offsets into a group pair.
    integer region_x [0:7];
    integer region_width [0:7];

    initial begin
        region_x[0] = 0;    region_width[0] = 2048;
        region_x[1] = 16;   region_width[1] = 2016;
        region_x[2] = 4;    region_width[2] = 2028;
        region_x[3] = 24;   region_width[3] = 2024;
        region_x[4] = 12;   region_width[4] = 1880;
        region_x[5] = 20;   region_width[5] = 1028;
        region_x[6] = 2044; region_width[6] = 4;
        region_x[7] = 1032; region_width[7] = 1016;
    end

    // whole words skipped at the start of a line, 5 x[4:2] bytes into its pair
    function integer skipped_words;
        input integer r;
        skipped_words = 5 * ((region_x[r] >> 2) & 7) / 8;
    endfunction

    function integer line_words;
        input integer r;
        line_words = (packet_bytes_of(r, 0) + 7) / 8 + (line_bytes(r) > 1280 ? (packet_bytes_of(r, 1) + 7) / 8 : 0);
    endfunction

    function integer line_bytes;
        input integer r;
        line_bytes = region_width[r] * 5 / 4;
    endfunction

    function integer packet_bytes_of;
        input integer r;
        input integer index;
        packet_bytes_of = index == 0 ? (line_bytes(r) > 1280 ? 1280 : line_bytes(r)) : line_bytes(r) - 1280;
    endfunction

    function [7:0] expected_byte;
        input integer r;
        input integer frame;
        input integer line;
        input integer index;
        input integer position;
        integer bit_index;
        integer column;
        reg [19:0] pair;
        begin
            bit_index = 8 * (1280 * index + position);
            column = region_x[r] + bit_index / 10;
            pair = {pixel(frame, line, column + 1), pixel(frame, line, column)};
            expected_byte = pair >> (bit_index % 10);
        end
    endfunction

    // Planted faults act at the stream port, so that each check below is seen
    // to fail without a change to the design. A withheld word is hidden from
    // the checker while ready to the engine is low, which delays it without a
    // loss: 1 withholds the second packet of a line for 12 cycles, 2 hides a
    // taken word (a lost word), 3 flips a payload bit, 4 withholds a word in
    // mid-packet for one cycle, 5 withholds a line from a full bank for 20
    // cycles.
    integer fault = 0;
    reg     fault_armed = 1'b0;
    reg     withheld = 1'b0;
    integer withhold_left = 0;

    initial
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;

    // ready, held high, held low or stalled at random
    reg  [7:0] ready = 8'd0;
    reg        stalls = 1'b0;
    reg        long_stall = 1'b0;
    reg        hold_low = 1'b0;
    reg        backlog = 1'b0;

    always @(posedge clock_packet)
        if (hold_low || long_stall)
            ready <= 8'd0;
        else if (stalls)
            ready <= $random;
        else
            ready <= 8'hFF;

    assign stream_ready = ready & {7'h7F, ~withheld};

    // stream checker
    reg  [7:0]  in_packet = 8'd0;
    reg  [7:0]  first_seen = 8'd0;
    integer     packet_frame [0:7];
    integer     packet_line [0:7];
    integer     packet_index [0:7];
    integer     packet_bytes [0:7];
    integer     packet_beats [0:7];
    integer     expected_line [0:7];
    integer     expected_index [0:7];
    integer     line_first_beat [0:7];
    integer     packets_done [0:7];
    integer     lines_done [0:7];
    integer     bubbles [0:7];
    integer     cycles_per_line [0:7];
    integer     line_gap [0:7];
    integer     last_beat [0:7];
    integer     packet_gap [0:7];
    integer     line_start_gap [0:7];
    integer     frame_number = -1;
    integer     frame_content = 0;
    integer     cycle = 0;

    task fail;
        input integer r;
        input [8*56-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("%t region %0d frame %0d line %0d packet %0d: %0s", $realtime, r, packet_frame[r],
                         packet_line[r], packet_index[r], text);
        end
    endtask

    always @(posedge clock_packet) begin : stream_check
        integer r;
        integer k;
        integer position;
        reg [63:0] beat;
        reg        taken;
        reg        valid;
        cycle = cycle + 1;
        for (r = 0; r < 8; r = r + 1) begin
            if (!reset_packet) begin
                valid = stream_valid[r] && !(r == 0 && withheld);
                taken = valid && ready[r];
                if (stream_header_valid[r] && !in_packet[r]) begin
                    in_packet[r] = 1'b1;
                    packet_frame[r] = stream_frame[r*32 +: 32];
                    packet_line[r] = stream_line[r*12 +: 12];
                    packet_index[r] = stream_packet_index[r];
                    packet_bytes[r] = stream_payload_bytes[r*11 +: 11];
                    packet_beats[r] = 0;
                    if (frame_number < 0)
                        frame_number = packet_frame[r];
                    if (packet_frame[r] != frame_number)
                        fail(r, "frame number is not that of the frame sent");
                    if (packet_line[r] != expected_line[r] || packet_index[r] != expected_index[r])
                        fail(r, "line or packet index out of order");
                    if (packet_bytes[r] != packet_bytes_of(r, packet_index[r]))
                        fail(r, "payload byte count");
                    if (stream_frame_last[r] != (packet_line[r] == LINES - 1 &&
                                                 (packet_index[r] == 1 || line_bytes(r) <= 1280)))
                        fail(r, "frame last flag");
                end

                // first word of a packet against the last of the packet before
                if (in_packet[r] && valid && packet_beats[r] == 0 && !first_seen[r]) begin
                    first_seen[r] = 1'b1;
                    if (packet_index[r] == 1) begin
                        packet_gap[r] = cycle - last_beat[r];
                        if (!stalls && packet_gap[r] > SECOND_PACKET_CYCLES + skipped_words(r))
                            fail(r, "second packet of a line starts late");
                    end else begin
                        if (expected_line[r] > 0) begin
                            line_gap[r] = cycle - line_first_beat[r] - cycles_per_line[r];
                            if (backlog && (packet_line[r] == 1 || packet_line[r] == 2)) begin
                                line_start_gap[r] = cycle - last_beat[r];
                                if (line_start_gap[r] > NEXT_LINE_CYCLES + skipped_words(r))
                                    fail(r, "line from a full bank starts late");
                            end
                        end
                        line_first_beat[r] = cycle;
                    end
                end

                // once started, a packet moves a word in every cycle that ready is high
                if (in_packet[r] && ready[r] && !valid && packet_beats[r] > 0) begin
                    bubbles[r] = bubbles[r] + 1;
                    if (!stalls)
                        fail(r, "no word in a cycle with ready held high");
                end

                if (fault == 2 && fault_armed && r == 0 && taken && packet_beats[r] == 7) begin
                    fault_armed = 1'b0;
                    taken = 1'b0;
                end

                if (taken) begin
                    if (!in_packet[r])
                        fail(r, "word outside a packet");
                    beat = stream_data[r*64 +: 64];
                    last_beat[r] = cycle;
                    if (fault == 3 && fault_armed && r == 3 && packet_beats[r] == 40) begin
                        fault_armed = 1'b0;
                        beat[17] = ~beat[17];
                    end
                    for (k = 0; k < 8; k = k + 1) begin
                        position = 8 * packet_beats[r] + k;
                        if (position < packet_bytes[r] &&
                            beat[8*k +: 8] !== expected_byte(r, frame_content, packet_line[r], packet_index[r], position)) begin
                            fail(r, "payload byte differs from Mono10p");
                            k = 8;
                        end else if (position >= packet_bytes[r] && beat[8*k +: 8] !== 8'd0) begin
                            fail(r, "byte after the payload is not zero");
                            k = 8;
                        end
                    end
                    packet_beats[r] = packet_beats[r] + 1;
                    if (stream_last[r] != (8 * packet_beats[r] >= packet_bytes[r]))
                        fail(r, "last flag on the wrong word");
                    if (stream_last[r]) begin
                        if (stream_last_bytes[r*3 +: 3] != packet_bytes[r] % 8)
                            fail(r, "valid bytes of the last word");
                        in_packet[r] = 1'b0;
                        first_seen[r] = 1'b0;
                        if (r == 0 && fault_armed && ((fault == 1 && packet_index[r] == 0 && line_bytes(r) > 1280) ||
                                                      (fault == 5 && backlog && packet_line[r] == 0 && packet_index[r] == 1))) begin
                            fault_armed = 1'b0;
                            withhold_left = fault == 1 ? 12 : 20;
                        end
                        packets_done[r] = packets_done[r] + 1;
                        if (packet_index[r] == 1 || line_bytes(r) <= 1280) begin
                            cycles_per_line[r] = cycle - line_first_beat[r] + 1;
                            lines_done[r] = lines_done[r] + 1;
                            expected_line[r] = expected_line[r] + 1;
                            expected_index[r] = 0;
                        end else begin
                            expected_index[r] = 1;
                        end
                    end
                end
            end
        end
        if (fault == 4 && fault_armed && in_packet[0] && packet_beats[0] == 9) begin
            fault_armed = 1'b0;
            withhold_left = 1;
        end
        withheld <= withhold_left > 0;
        if (withhold_left > 0)
            withhold_left = withhold_left - 1;
    end

    // one frame through every region, ready held high or stalled
    integer r;
    integer waited;
    integer all_done;

    task run_frame;
        input with_stalls;
        input with_backlog;
        begin
            stalls = with_stalls;
            backlog = with_backlog;
            hold_low = with_backlog;
            for (r = 0; r < 8; r = r + 1) begin
                expected_line[r] = 0;
                expected_index[r] = 0;
                lines_done[r] = 0;
                bubbles[r] = 0;
                line_gap[r] = 0;
                packet_gap[r] = 0;
                line_start_gap[r] = 0;
            end
            frame_number = -1;
            frame_content = frames_sent;
            fault_armed = fault != 0 && !with_stalls;
            send_frame;

            // every line-store bank fills while ready is low
            if (with_backlog) begin
                #(40_000.0);
                @(posedge clock_packet);
                hold_low = 1'b0;
            end

            waited = 0;
            all_done = 0;
            while (!all_done && waited < 200000) begin
                @(posedge clock_packet);
                waited = waited + 1;
                all_done = 1;
                for (r = 0; r < 8; r = r + 1)
                    if (lines_done[r] < LINES || in_packet[r])
                        all_done = 0;
            end
            for (r = 0; r < 8; r = r + 1)
                if (lines_done[r] != LINES) begin
                    errors = errors + 1;
                    $display("%t region %0d: %0d of %0d lines delivered", $realtime, r, lines_done[r], LINES);
                end
            stalls = 1'b0;
            backlog = 1'b0;
        end
    endtask

    task show_figures;
        begin
            for (r = 0; r < 8; r = r + 1)
                $display("- region %0d: x %0d width %0d, %0d words a line in %0d cycles, second packet after %0d, next line after %0d, %0d cycles between lines",
                         r, region_x[r], region_width[r], line_words(r), cycles_per_line[r], packet_gap[r],
                         line_start_gap[r], line_gap[r]);
        end
    endtask

    // a long stall in mid-packet, then random ready until the frame is out
    initial begin
        wait (stalls);
        wait (in_packet[0] && packet_beats[0] == 20);
        @(posedge clock_packet);
        long_stall = 1'b1;
        repeat (300) @(posedge clock_packet);
        long_stall = 1'b0;
    end

    initial begin
        for (r = 0; r < 8; r = r + 1) begin
            packets_done[r] = 0;
            cycles_per_line[r] = 0;
            in_packet[r] = 1'b0;
        end

        repeat (10) @(posedge clock_sram);
        reset_pixel = 1'b0;
        reset_packet = 1'b0;
        @(posedge clock_sram);
        reset_sram <= 1'b0;
        repeat (20) @(posedge clock_sram);

        for (r = 0; r < 8; r = r + 1) begin
            write_register(12'h100 + 12'h20 * r, region_x[r]);
            write_register(12'h104 + 12'h20 * r, 0);
            write_register(12'h108 + 12'h20 * r, region_width[r]);
            write_register(12'h10C + 12'h20 * r, LINES);
            write_register(12'h110 + 12'h20 * r, 1);
        end

        // ready held high while the lines arrive
        run_frame(1'b0, 1'b0);
        show_figures;
        $display("%t ready held high done", $realtime);

        // every bank full before ready rises, then held high
        run_frame(1'b0, 1'b1);
        show_figures;
        $display("%t full banks done", $realtime);

        // ready stalls, nothing may be lost
        run_frame(1'b1, 1'b0);
        $display("%t ready stalls done, %0d cycles without a word in region 0 with ready high", $realtime, bubbles[0]);

        // ready held high again after the stalls
        run_frame(1'b0, 1'b0);
        $display("%t ready held high again done", $realtime);

        $display("packets by region %0d %0d %0d %0d %0d %0d %0d %0d", packets_done[0], packets_done[1],
                 packets_done[2], packets_done[3], packets_done[4], packets_done[5], packets_done[6], packets_done[7]);
        $display("SRAM A: %0d writes, %0d reads, %0d errors", device_a.writes, device_a.reads, device_a.errors);
        $display("SRAM B: %0d writes, %0d reads, %0d errors", device_b.writes, device_b.reads, device_b.errors);
        if (errors == 0 && device_a.errors == 0 && device_b.errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors + device_a.errors + device_b.errors);
        $finish;
    end

    initial begin
        #(5_000_000.0);
        $display("FAIL: timeout");
        $finish;
    end

endmodule
