`timescale 1ns / 1ps
module sensor_receiver_tb;

    localparam real UI = 1.6666667;
    localparam real CLOCK_OFFSET = 0.3;
    localparam SLOTS = 524288;
    localparam FRAME_SLOTS = 8;
    localparam FRAME_LINES = 8;
    localparam MUST = 0;
    localparam CORRUPT = 1;
    localparam PADDED = 2;
    localparam CUT = 3;

    integer line_gap = 6;
    integer frame_tail = -1;
    integer stream_lines = 4;
    integer pixel_word = -1;

    // sensor timing: the bit period wanders by 3 ps a bit, data wanders
    // against the clock by up to 40 ps, and every edge has 30 ps of jitter
    function real bit_time;
        input integer n;
        integer phase;
        real ramp;
        begin
            phase = n % 2000;
            if (phase < 1000)
                ramp = 0.0000015 * phase * phase;
            else
                ramp = 3.0 - 0.0000015 * (2000 - phase) * (2000 - phase);
            bit_time = n * UI + (n / 2000) * 3.0 + ramp;
        end
    endfunction

    function real wander;
        input integer n;
        integer phase;
        begin
            phase = n % 40000;
            wander = (phase < 20000) ? 0.000002 * phase - 0.02 : 0.06 - 0.000002 * phase;
        end
    endfunction

    function real lane_skew;
        input integer k;
        begin
            case (k)
                0: lane_skew = 0.00;
                1: lane_skew = 0.41;
                2: lane_skew = 1.13;
                3: lane_skew = 0.77;
                4: lane_skew = 1.52;
                5: lane_skew = 0.05;
                6: lane_skew = 0.93;
                default: lane_skew = 1.29;
            endcase
        end
    endfunction

    function integer lane_word_skew;
        input integer k;
        begin
            case (k)
                0: lane_word_skew = 0;
                1: lane_word_skew = 3;
                2: lane_word_skew = 1;
                3: lane_word_skew = 0;
                4: lane_word_skew = 2;
                5: lane_word_skew = 3;
                6: lane_word_skew = 1;
                default: lane_word_skew = 2;
            endcase
        end
    endfunction

    reg        clock_sensor_edge = 1'b0;
    reg        clock_sensor_word = 1'b0;
    reg        clock_pixel = 1'b0;
    reg        reset_sensor = 1'b1;
    reg        reset_pixel = 1'b1;
    reg  [7:0] sensor_data = 8'd0;

    wire        pixel_valid;
    wire        pixel_frame_start;
    wire        pixel_line_start;
    wire        pixel_line_end;
    wire        pixel_frame_end;
    wire        pixel_frame_error;
    wire [39:0] pixel_data;
    reg         register_request = 1'b0;
    reg         register_write = 1'b0;
    reg  [11:0] register_address = 12'd0;
    reg  [31:0] register_write_data = 32'd0;
    wire        register_done;
    wire [31:0] register_read_data;
    wire        register_error;
    wire        sensor_error;
    wire [3:0]  sensor_error_flags;

    // the line rate cases stop this receiver's clocks and pads, which
    // saves a third of their run time
    reg        line_rate_run = 1'b0;
    wire [7:0] bench_data = line_rate_run ? 8'd0 : sensor_data;
    wire       bench_edge = clock_sensor_edge & ~line_rate_run;
    wire       bench_word = clock_sensor_word & ~line_rate_run;

    sensor_receiver #(
        .DWELL_CYCLES(128)
    ) dut (
        .clock_sensor_edge(bench_edge),
        .clock_sensor_word(bench_word),
        .reset_sensor(reset_sensor),
        .sensor_data_p(bench_data),
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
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

    // a second receiver at the default dwell, held in reset until its case
    reg         rate_reset = 1'b1;
    wire        rate_pixel_valid;
    wire        rate_pixel_frame_start;
    wire        rate_pixel_line_start;
    wire        rate_pixel_line_end;
    wire        rate_pixel_frame_end;
    wire        rate_pixel_frame_error;
    wire [39:0] rate_pixel_data;
    reg         rate_request = 1'b0;
    reg         rate_write = 1'b0;
    reg  [11:0] rate_address = 12'd0;
    reg  [31:0] rate_write_data = 32'd0;
    wire        rate_done;
    wire [31:0] rate_read_data;
    wire        rate_error;
    wire        rate_sensor_error;
    wire [3:0]  rate_sensor_error_flags;

    sensor_receiver line_rate (
        .clock_sensor_edge(clock_sensor_edge),
        .clock_sensor_word(clock_sensor_word),
        .reset_sensor(rate_reset),
        .sensor_data_p(sensor_data),
        .clock_pixel(clock_pixel),
        .reset_pixel(reset_pixel),
        .pixel_valid(rate_pixel_valid),
        .pixel_frame_start(rate_pixel_frame_start),
        .pixel_line_start(rate_pixel_line_start),
        .pixel_line_end(rate_pixel_line_end),
        .pixel_frame_end(rate_pixel_frame_end),
        .pixel_frame_error(rate_pixel_frame_error),
        .pixel_data(rate_pixel_data),
        .register_request(rate_request),
        .register_write(rate_write),
        .register_address(rate_address),
        .register_write_data(rate_write_data),
        .register_done(rate_done),
        .register_read_data(rate_read_data),
        .register_error(rate_error),
        .sensor_error(rate_sensor_error),
        .sensor_error_flags(rate_sensor_error_flags)
    );

    // pixel clock, free running
    always #4.0 clock_pixel = ~clock_pixel;

    // forwarded clock from the same timeline as the data
    integer edge_index = 0;
    real    edge_at;

    initial begin
        forever begin
            edge_at = bit_time(edge_index) + CLOCK_OFFSET;
            #(edge_at - $realtime);
            clock_sensor_edge = (edge_index % 2) == 0;
            if (edge_index % 4 == 0)
                clock_sensor_word = 1'b1;
            else if (edge_index % 4 == 2)
                clock_sensor_word = 1'b0;
            edge_index = edge_index + 1;
        end
    end

    // word slots, eight lanes each; unfilled slots carry the training word
    reg [79:0] slot_words [0:SLOTS-1];
    reg        slot_pixels [0:SLOTS-1];
    integer    fill_slot = 0;
    integer    s0;

    initial
        for (s0 = 0; s0 < SLOTS; s0 = s0 + 1) begin
            slot_words[s0] = {8{10'h3A6}};
            slot_pixels[s0] = 1'b0;
        end

    function [9:0] lane_word;
        input integer k;
        input integer slot;
        begin
            if (slot < 0)
                lane_word = 10'h3A6;
            else
                lane_word = slot_words[slot][10*k +: 10];
        end
    endfunction

    integer jitter_seed = 11;

    // extra bit delay of each lane, which moves its word boundary
    integer lane_delay_bits [0:7];
    integer s1;

    initial
        for (s1 = 0; s1 < 8; s1 = s1 + 1)
            lane_delay_bits[s1] = 0;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            integer n = 0;
            integer data_bit;
            real    change_at;
            reg [9:0] current;
            initial begin
                forever begin
                    change_at = bit_time(n) + lane_skew(lane) + wander(n)
                                + 0.001 * (($random(jitter_seed) % 31));
                    if (change_at > $realtime)
                        #(change_at - $realtime);
                    data_bit = n - lane_delay_bits[lane];
                    current = lane_word(lane, data_bit / 10 - lane_word_skew(lane));
                    sensor_data[lane] = current[9 - (data_bit % 10)];
                    n = n + 1;
                end
            end
        end
    endgenerate

    // the mean bit period is UI + 1.5 ps, which over milliseconds puts the
    // lanes hundreds of words behind the nominal rate
    function integer slot_now;
        input integer dummy;
        begin
            slot_now = $rtoi($realtime / (10.0 * (UI + 0.0015))) + dummy;
        end
    endfunction

    task put;
        input [79:0] words;
        begin
            slot_words[fill_slot] = words;
            fill_slot = fill_slot + 1;
        end
    endtask

    task put_all;
        input [9:0] word;
        begin
            put({8{word}});
        end
    endtask

    // expected frames
    localparam FRAMES = 32;
    reg [9:0] expected_pixels [0:FRAMES*FRAME_LINES*2048-1];
    integer   expected_kind [0:FRAMES-1];
    integer   expected_lines [0:FRAMES-1];
    integer   expected_error [0:FRAMES-1];
    integer   frames_queued = 0;
    integer   frames_whole = 0;
    integer   pixel_seed = 5;
    integer   frame_first_slot = 0;

    task send_frame;
        input integer lines;
        input integer kind;
        input integer bad_line;
        input integer bad_type;
        integer line, j, k, f, value;
        reg [79:0] group;
        begin
            if (fill_slot < slot_now(12))
                fill_slot = slot_now(12);
            f = frames_queued % FRAMES;
            frame_first_slot = fill_slot;
            expected_kind[f] = kind;
            expected_lines[f] = lines;
            // a frame cut by a reset may carry either flag, and bad type 5
            // marks a frame cut by training or a disable
            expected_error[f] = (kind == MUST) ? 0 : (bad_type != 0) ? 1 : -1;
            frames_queued = frames_queued + 1;
            if (kind != CORRUPT)
                frames_whole = frames_whole + 1;
            for (line = 0; line < lines; line = line + 1) begin
                put_all(10'h3FF);
                put_all(10'h000);
                put_all(10'h000);
                if (line == bad_line && bad_type == 2)
                    put_all(10'h081);
                else
                    put_all(line == 0 ? 10'h0AB : 10'h080);
                for (j = 0; j < ((line == bad_line && bad_type == 1) ? 255 : 256); j = j + 1) begin
                    for (k = 0; k < 8; k = k + 1) begin
                        value = (pixel_word < 0) ? $random(pixel_seed) & 1023 : pixel_word;
                        group[10*k +: 10] = value;
                        expected_pixels[(f * FRAME_LINES + line) * 2048 + 8 * j + k] = value;
                    end
                    slot_pixels[fill_slot] = 1'b1;
                    put(group);
                end
                put_all(10'h3FF);
                put_all(10'h000);
                put_all(10'h000);
                put_all(10'h09D);
                if (line == lines - 1 && bad_type == 4)
                    for (j = 0; j < line_gap; j = j + 1)
                        put_all(10'h3A6);
                if (line == lines - 1 && bad_type != 3) begin
                    put_all(10'h3FF);
                    put_all(10'h000);
                    put_all(10'h000);
                    put_all(10'h0B6);
                end
                if (line != lines - 1 || frame_tail < 0)
                    for (j = 0; j < line_gap; j = j + 1)
                        put_all(10'h3A6);
            end
            for (j = 0; j < (frame_tail < 0 ? FRAME_SLOTS : frame_tail); j = j + 1)
                put_all(10'h3A6);
        end
    endtask

    // a frame that must arrive whole but closed with the error flag
    task expect_last_flagged;
        begin
            expected_error[(frames_queued - 1) % FRAMES] = 1;
        end
    endtask

    // pixel reset pulse a given time after the first pixel of a line
    task reset_pixel_in_line;
        input integer line;
        input real    offset;
        input real    length;
        real          at;
        begin
            at = bit_time(10 * (frame_first_slot + line * (264 + line_gap) + 4)) + offset;
            if (at > $realtime)
                #(at - $realtime);
            reset_pixel = 1'b1;
            #(length);
            reset_pixel = 1'b0;
        end
    endtask

    task wait_sent;
        begin
            while (slot_now(-4) < fill_slot)
                #100;
            #8000;
        end
    endtask

    // register access in the sensor word domain
    integer failures = 0;
    reg [31:0] read_value;

    task fail;
        input [8*64-1:0] what;
        begin
            failures = failures + 1;
            if (failures < 30)
                $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    task access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        input        expect_error;
        integer cycles;
        begin
            @(negedge clock_sensor_word);
            register_request = 1'b1;
            register_write = write;
            register_address = address;
            register_write_data = data;
            @(negedge clock_sensor_word);
            register_request = 1'b0;
            cycles = 1;
            while (!register_done && cycles < 16) begin
                @(negedge clock_sensor_word);
                cycles = cycles + 1;
            end
            if (!register_done)
                fail("register access timed out");
            if (register_error !== expect_error)
                fail("register error flag");
            read_value = register_read_data;
        end
    endtask

    task access_rate;
        input        write;
        input [11:0] address;
        input [31:0] data;
        integer cycles;
        begin
            @(negedge clock_sensor_word);
            rate_request = 1'b1;
            rate_write = write;
            rate_address = address;
            rate_write_data = data;
            @(negedge clock_sensor_word);
            rate_request = 1'b0;
            cycles = 1;
            while (!rate_done && cycles < 16) begin
                @(negedge clock_sensor_word);
                cycles = cycles + 1;
            end
            if (!rate_done || rate_error)
                fail("line rate receiver register access");
            read_value = rate_read_data;
        end
    endtask

    // the wait of the top-level case, 1.5 ms
    real    rate_started;
    reg     rate_trained;
    integer rate_lane;
    real    rate_centre;

    task wait_rate_trained;
        input [8*40-1:0] way;
        integer polls;
        begin
            polls = 0;
            read_value = 0;
            while (read_value[0] !== 1'b1 && polls < 750) begin
                #2000;
                access_rate(1'b0, 12'h004, 0);
                polls = polls + 1;
            end
            rate_trained = read_value[0] === 1'b1;
            if (!rate_trained) begin
                fail("line rate receiver did not train");
                $display("  after %0s, status %h", way, read_value);
            end else begin
                $display("%0t line rate receiver trained %0.1f us after %0s", $time,
                         ($realtime - rate_started) / 1000.0, way);
                if ($realtime - rate_started > 1500000.0)
                    fail("line rate receiver trained later than 1,500 us");
            end
            for (rate_lane = 0; rate_lane < 8; rate_lane = rate_lane + 1) begin
                access_rate(1'b0, 12'h020 + 4 * rate_lane, 0);
                rate_centre = read_value[6:0] * 0.025 - (CLOCK_OFFSET - lane_skew(rate_lane) + UI / 2.0);
                while (rate_centre > UI / 2.0)
                    rate_centre = rate_centre - UI;
                while (rate_centre < -UI / 2.0)
                    rate_centre = rate_centre + UI;
                if (rate_centre > 0.2 || rate_centre < -0.2) begin
                    fail("line rate receiver tap off the eye centre");
                    $display("  lane %0d tap %0d, %0.3f ns", rate_lane, read_value[6:0], rate_centre);
                end
            end
        end
    endtask

    task wait_trained;
        integer polls;
        begin
            polls = 0;
            read_value = 0;
            while (read_value[0] !== 1'b1 && polls < 400) begin
                #2000;
                access(1'b0, 12'h004, 0, 1'b0);
                polls = polls + 1;
            end
            if (read_value[0] !== 1'b1)
                fail("training did not finish");
            else
                $display("%0t trained, status %h", $time, read_value);
        end
    endtask

    // output check: format always, pixels for frames that must arrive intact
    integer in_frame = 0;
    integer out_line = 0;
    integer out_beat = 0;
    integer frame_head = 0;
    integer frame_exact = 0;
    integer frames_exact = 0;
    integer frames_corrupt = 0;
    integer frames_flagged = 0;
    integer frames_cut = 0;
    integer head_slot;
    integer candidate;
    integer k2;
    integer head_matches;

    always @(posedge clock_pixel) begin
        if (reset_pixel) begin
            if (in_frame) begin
                frame_head = frame_head + 1;
                frames_corrupt = frames_corrupt + 1;
            end
            in_frame = 0;
            out_beat = 0;
        end else if (in_frame && out_beat != 0 && !pixel_valid) begin
            fail("gap inside a line");
            out_beat = 0;
        end else if (pixel_valid) begin
            if (in_frame && pixel_frame_start && out_beat == 0) begin
                head_slot = frame_head % FRAMES;
                if (frame_exact && expected_kind[head_slot] != CUT) begin
                    fail("frame start inside a frame");
                    $display("  frame %0d cut after %0d lines", frame_head, out_line);
                end
                if (frame_exact && out_line != expected_lines[head_slot])
                    fail("line count of a cut frame");
                if (frame_exact)
                    frames_cut = frames_cut + 1;
                else
                    frames_corrupt = frames_corrupt + 1;
                $display("- %0t frame %0d cut by the next frame start", $time, frame_head);
                frame_head = frame_head + 1;
                in_frame = 0;
            end
            if (pixel_line_start !== (out_beat == 0) || pixel_line_end !== (out_beat == 511))
                fail("line flags");
            if (pixel_frame_start !== (!in_frame && out_beat == 0))
                fail("frame start flag");
            if (!in_frame) begin
                if (!pixel_frame_start)
                    fail("beat outside a frame");
                in_frame = 1;
                out_line = 0;
                // skip corrupt frames that never arrived
                candidate = frame_head;
                while (candidate < frames_queued && expected_kind[candidate % FRAMES] == CORRUPT)
                    candidate = candidate + 1;
                if (candidate != frame_head && candidate < frames_queued) begin
                    head_matches = 1;
                    for (k2 = 0; k2 < 4; k2 = k2 + 1)
                        if (pixel_data[10*k2 +: 10] !== expected_pixels[(candidate % FRAMES) * FRAME_LINES * 2048 + k2])
                            head_matches = 0;
                    if (head_matches) begin
                        frames_corrupt = frames_corrupt + (candidate - frame_head);
                        frame_head = candidate;
                    end
                end
                if (frame_head >= frames_queued) begin
                    fail("frame not sent");
                    frame_exact = 0;
                end else begin
                    frame_exact = expected_kind[frame_head % FRAMES] != CORRUPT;
                end
            end
            head_slot = frame_head % FRAMES;
            if (frame_exact && out_line >= expected_lines[head_slot] && pixel_data !== 40'd0)
                fail("padding not zero");
            if (frame_exact && out_line < expected_lines[head_slot])
                for (k2 = 0; k2 < 4; k2 = k2 + 1)
                    if (pixel_data[10*k2 +: 10] !== expected_pixels[(head_slot * FRAME_LINES + out_line) * 2048 + 4 * out_beat + k2]) begin
                        fail("pixel");
                        $display("  frame %0d line %0d column %0d got %h expected %h", frame_head, out_line,
                                 4 * out_beat + k2, pixel_data[10*k2 +: 10],
                                 expected_pixels[(head_slot * FRAME_LINES + out_line) * 2048 + 4 * out_beat + k2]);
                    end
            if (pixel_frame_end && !pixel_line_end)
                fail("frame end off a line end");
            if (pixel_frame_end && frame_exact && expected_kind[head_slot] == CUT)
                fail("frame end on a cut frame");
            if (pixel_frame_error && !pixel_frame_end)
                fail("error flag off a frame end");
            if (pixel_frame_end && pixel_frame_error) begin
                if (frame_head < frames_queued && expected_error[head_slot] == 1)
                    frames_flagged = frames_flagged + 1;
                $display("- %0t frame %0d closed with the error flag", $time, frame_head);
            end
            if (pixel_frame_end && frame_head < frames_queued && expected_error[head_slot] >= 0
                    && pixel_frame_error !== (expected_error[head_slot] == 1)) begin
                fail("frame error flag");
                $display("  frame %0d error flag %b", frame_head, pixel_frame_error);
            end
            if (out_beat == 511) begin
                out_beat = 0;
                out_line = out_line + 1;
                if (pixel_frame_end) begin
                    in_frame = 0;
                    if (frame_exact) begin
                        if (out_line != expected_lines[head_slot] + (expected_kind[head_slot] == PADDED))
                            fail("line count");
                        frames_exact = frames_exact + 1;
                    end else begin
                        frames_corrupt = frames_corrupt + 1;
                    end
                    frame_head = frame_head + 1;
                end
            end else begin
                out_beat = out_beat + 1;
            end
        end
    end

    // The line rate receiver's frames are matched to a queued frame by their
    // first four pixels. A frame that closes without the error flag must be
    // whole and exact, unless a sensor reset cut it.
    integer rate_exact = 0;
    reg     rate_cut = 1'b0;
    integer rate_flagged = 0;
    integer rate_frame = -1;
    integer rate_line = 0;
    integer rate_beat = 0;
    integer rate_good = 0;
    integer rate_candidate;
    integer rate_k;
    integer rate_match;

    always @(posedge clock_pixel)
        if (rate_reset) begin
            rate_cut = 1'b1;
        end else if (rate_pixel_valid) begin
            if (rate_pixel_frame_start) begin
                rate_cut = 1'b0;
                rate_frame = -1;
                for (rate_candidate = frames_queued - 1;
                     rate_candidate >= 0 && rate_candidate >= frames_queued - FRAMES && rate_frame < 0;
                     rate_candidate = rate_candidate - 1) begin
                    rate_match = 1;
                    for (rate_k = 0; rate_k < 4; rate_k = rate_k + 1)
                        if (rate_pixel_data[10*rate_k +: 10]
                                !== expected_pixels[(rate_candidate % FRAMES) * FRAME_LINES * 2048 + rate_k])
                            rate_match = 0;
                    if (rate_match)
                        rate_frame = rate_candidate;
                end
                rate_good = rate_frame >= 0;
                rate_line = 0;
                rate_beat = 0;
            end
            if (rate_good && (rate_line >= expected_lines[rate_frame % FRAMES]))
                rate_good = 0;
            if (rate_good)
                for (rate_k = 0; rate_k < 4; rate_k = rate_k + 1)
                    if (rate_pixel_data[10*rate_k +: 10]
                            !== expected_pixels[((rate_frame % FRAMES) * FRAME_LINES + rate_line) * 2048 + 4 * rate_beat + rate_k])
                        rate_good = 0;
            if (rate_beat == 511) begin
                rate_beat = 0;
                rate_line = rate_line + 1;
            end else begin
                rate_beat = rate_beat + 1;
            end
            if (rate_pixel_frame_end) begin
                if (rate_pixel_frame_error)
                    rate_flagged = rate_flagged + 1;
                else if (rate_good && rate_line == expected_lines[rate_frame % FRAMES])
                    rate_exact = rate_exact + 1;
                else if (!rate_cut)
                    fail("line rate receiver frame closed without its error flag");
            end
        end

    // sensor streaming at its line rate, one frame queued ahead
    reg     streaming = 1'b0;
    integer stream_kind = MUST;

    initial
        forever begin
            wait (streaming);
            if (fill_slot < slot_now(1000))
                send_frame(stream_lines, stream_kind, -1, 0);
            else
                #1000;
        end

    task expect_rate_frames;
        integer exact_before;
        begin
            exact_before = rate_exact;
            #100000;
            if (rate_exact < exact_before + 2) begin
                fail("line rate receiver frames after training");
                $display("  %0d exact frames in 100 us", rate_exact - exact_before);
            end
        end
    endtask

    // error pulses
    reg [3:0] flags_seen = 4'd0;

    always @(posedge clock_sensor_word)
        if (sensor_error)
            flags_seen = flags_seen | sensor_error_flags;

    task expect_frames_done;
        begin
            wait_sent;
            if (frame_head != frames_queued) begin
                fail("frames missing");
                $display("  received up to %0d of %0d", frame_head, frames_queued);
            end
        end
    endtask

    integer k3;
    real    centre_error;
    reg [31:0] errors_before;

    task bench_cases;
        begin
            #200;
            reset_pixel = 1'b0;
            @(posedge clock_sensor_word);
            reset_sensor = 1'b0;
            access(1'b0, 12'h000, 0, 1'b0);
            if (read_value !== 32'd1)
                fail("control after reset");
            access(1'b1, 12'h004, 0, 1'b1);
            access(1'b0, 12'h010, 0, 1'b1);

            wait_trained;
            // the chosen tap must sit within 200 ps of the eye centre
            for (k3 = 0; k3 < 8; k3 = k3 + 1) begin
                access(1'b0, 12'h020 + 4 * k3, 0, 1'b0);
                centre_error = read_value[6:0] * 0.025 - (CLOCK_OFFSET - lane_skew(k3) + UI / 2.0);
                while (centre_error > UI / 2.0)
                    centre_error = centre_error - UI;
                while (centre_error < -UI / 2.0)
                    centre_error = centre_error + UI;
                $display("  lane %0d tap %0d slip %0d, %0.3f ns from the eye centre", k3, read_value[6:0],
                         read_value[11:8], centre_error);
                if (centre_error > 0.2 || centre_error < -0.2)
                    fail("tap off the eye centre");
            end

            // clean frames
            send_frame(4, MUST, -1, 0);
            send_frame(3, MUST, -1, 0);
            send_frame(1, MUST, -1, 0);
            expect_frames_done;
            access(1'b0, 12'h004, 0, 1'b0);
            if (read_value[16] !== 1'b1 || read_value[15:8] !== 8'hFF)
                fail("status after frames");
            access(1'b0, 12'h00C, 0, 1'b0);
            if (read_value !== 32'd3)
                fail("frame count");
            if (flags_seen !== 4'd0)
                fail("errors on clean frames");

            // one training word between lines
            line_gap = 1;
            send_frame(4, MUST, -1, 0);
            expect_frames_done;
            line_gap = 6;

            // a frame end that does not follow the line end directly closes the
            // frame with one padded line, and a frame start with no frame end
            // before it ends the frame at its last line
            send_frame(3, CUT, -1, 3);
            send_frame(2, MUST, -1, 0);
            send_frame(2, PADDED, -1, 4);
            expect_frames_done;
            #5000;
            send_frame(1, MUST, -1, 0);
            expect_frames_done;
            access(1'b0, 12'h008, 0, 1'b0);
            if (read_value !== 32'd2)
                fail("error count after frame end cases");

            // a short line, then a bad line code
            send_frame(4, CORRUPT, 1, 1);
            send_frame(2, MUST, -1, 0);
            send_frame(3, CORRUPT, 2, 2);
            send_frame(2, MUST, -1, 0);
            expect_frames_done;
            access(1'b0, 12'h008, 0, 1'b0);
            if (read_value !== 32'd4)
                fail("error count");
            if (flags_seen[1:0] !== 2'b11)
                fail("error flags");

            // four stream errors without a good line in between train again
            send_frame(1, CORRUPT, 0, 2);
            send_frame(1, CORRUPT, 0, 2);
            send_frame(1, CORRUPT, 0, 2);
            send_frame(1, CORRUPT, 0, 2);
            wait_sent;
            access(1'b0, 12'h004, 0, 1'b0);
            if (read_value[0] !== 1'b0)
                fail("no training after repeated errors");
            wait_trained;
            send_frame(2, MUST, -1, 0);
            expect_frames_done;
            access(1'b0, 12'h008, 0, 1'b0);
            if (read_value !== 32'd8)
                fail("error count after repeated errors");

            // pixel domain reset in mid-frame
            send_frame(4, CORRUPT, -1, 0);
            #7000;
            reset_pixel = 1'b1;
            #100;
            reset_pixel = 1'b0;
            send_frame(3, MUST, -1, 0);
            expect_frames_done;

            // sensor domain reset in mid-frame, then training again
            send_frame(4, CORRUPT, -1, 0);
            #7000;
            reset_sensor = 1'b1;
            #100;
            @(posedge clock_sensor_word);
            reset_sensor = 1'b0;
            access(1'b0, 12'h000, 0, 1'b0);
            if (read_value !== 32'd1)
                fail("control after sensor reset");
            wait_trained;
            send_frame(2, MUST, -1, 0);
            expect_frames_done;

            // a disabled receiver stays disabled through a sensor reset, and the
            // counters return to zero
            access(1'b1, 12'h000, 0, 1'b0);
            reset_sensor = 1'b1;
            #100;
            @(posedge clock_sensor_word);
            reset_sensor = 1'b0;
            access(1'b0, 12'h000, 0, 1'b0);
            if (read_value !== 32'd0)
                fail("enable lost in a sensor reset");
            access(1'b0, 12'h00C, 0, 1'b0);
            if (read_value !== 32'd0)
                fail("frame count kept through a sensor reset");
            #20000;
            access(1'b0, 12'h004, 0, 1'b0);
            if (read_value[15:0] !== 16'd0)
                fail("lanes trained while disabled");
            access(1'b1, 12'h000, 1, 1'b0);
            wait_trained;
            send_frame(2, MUST, -1, 0);
            expect_frames_done;

            // the receiver disabled in mid-frame
            send_frame(4, CORRUPT, -1, 5);
            #7000;
            access(1'b1, 12'h000, 0, 1'b0);
            #1000;
            access(1'b1, 12'h000, 1, 1'b0);
            wait_trained;
            send_frame(1, MUST, -1, 0);
            expect_frames_done;

            // training again on request, in mid-frame
            send_frame(4, CORRUPT, -1, 5);
            #7000;
            access(1'b1, 12'h000, 3, 1'b0);
            access(1'b0, 12'h000, 0, 1'b0);
            if (read_value !== 32'd1)
                fail("retrain bit reads back");
            #1000;
            wait_trained;
            send_frame(3, MUST, -1, 0);
            expect_frames_done;

            // A frame start right after the last line end finds the last group
            // still held, which closes the frame. With no training word for two
            // lines the lanes may lose lock in the next frame and cut it.
            access(1'b0, 12'h008, 0, 1'b0);
            errors_before = read_value;
            flags_seen = 4'd0;
            frame_tail = 0;
            send_frame(1, MUST, -1, 3);
            expect_last_flagged;
            frame_tail = -1;
            send_frame(2, CORRUPT, -1, 0);
            expect_frames_done;
            if (flags_seen[1:0] !== 2'b01)
                fail("error flags after a frame start with the last group held");
            wait_trained;
            send_frame(1, MUST, -1, 0);

            // frame start with no frame end after one training word, and in the
            // next line slot
            flags_seen = 4'd0;
            frame_tail = 1;
            send_frame(3, CUT, -1, 3);
            frame_tail = -1;
            send_frame(2, MUST, -1, 0);
            frame_tail = 194;
            send_frame(4, CUT, -1, 3);
            frame_tail = -1;
            send_frame(1, MUST, -1, 0);
            expect_frames_done;

            // a frame start in the next line slot while the pixel side still
            // pads the line of a frame end that came late
            frame_tail = 194;
            send_frame(2, PADDED, -1, 4);
            frame_tail = -1;
            send_frame(2, MUST, -1, 0);
            expect_frames_done;
            access(1'b0, 12'h008, 0, 1'b0);
            if (read_value !== errors_before + 4)
                fail("error count after frame start cases");
            if (flags_seen !== 4'b0001)
                fail("error flags after frame start cases");

            // pixel domain resets 1 to 3.4 us into a line, at steps that are not
            // a multiple of the word time, so that a refused write meets a word
            access(1'b0, 12'h008, 0, 1'b0);
            errors_before = read_value;
            flags_seen = 4'd0;
            for (k3 = 0; k3 < 12; k3 = k3 + 1) begin
                send_frame(2, CORRUPT, -1, 0);
                reset_pixel_in_line(k3 % 2, 1000.0 + 211.3 * k3, 100.0);
                send_frame(2, MUST, -1, 0);
                expect_frames_done;
            end

            // a long pixel reset released shortly before the next frame start
            frame_tail = 194;
            send_frame(2, CORRUPT, -1, 0);
            frame_tail = -1;
            reset_pixel_in_line(1, 1500.0, 5000.0);
            send_frame(2, MUST, -1, 0);
            expect_frames_done;
            access(1'b0, 12'h008, 0, 1'b0);
            if (read_value !== errors_before)
                fail("error count after pixel resets");
            if (flags_seen[2:0] !== 3'b000)
                fail("stream error on a pixel reset");


            // The receiver at its default dwell trains from training words,
            // then again from each way into training while the sensor streams
            // lines in their 7.63 us slots (194 training words between lines).
            line_gap = 194;
            rate_started = $realtime;
            rate_reset = 1'b0;
            wait_rate_trained("reset, sensor idle");

            streaming = 1'b1;
            expect_rate_frames;

            rate_reset = 1'b1;
            #100;
            @(posedge clock_sensor_word);
            rate_reset = 1'b0;
            rate_started = $realtime;
            wait_rate_trained("a domain reset");
            expect_rate_frames;

            rate_started = $realtime;
            access_rate(1'b1, 12'h000, 3);
            wait_rate_trained("SENSOR_CONTROL bit 1");
            expect_rate_frames;

            access_rate(1'b1, 12'h000, 0);
            #20000;
            rate_started = $realtime;
            access_rate(1'b1, 12'h000, 1);
            wait_rate_trained("the receiver enabled");
            expect_rate_frames;

            // lane 3 slips a bit, loses its lock and trains again in both
            // receivers, and the frames meanwhile may be cut
            stream_kind = CORRUPT;
            k3 = fill_slot;
            while (slot_now(0) < k3)
                #1000;
            lane_delay_bits[3] = 1;
            rate_started = $realtime;
            #20000;
            access_rate(1'b0, 12'h004, 0);
            if (read_value[11] !== 1'b0)
                fail("lane 3 kept its alignment after a slip");
            wait_rate_trained("a lane slip");
            wait_trained;
            #20000;
            stream_kind = MUST;
            expect_rate_frames;

            streaming = 1'b0;
            expect_frames_done;

            $display("sensor_receiver_tb: %0d exact frames, %0d cut frames, %0d corrupt frames closed, %0d frames flagged, error flags %b, %0d failures",
                     frames_exact, frames_cut, frames_corrupt, frames_flagged, flags_seen, failures);
            $display("sensor_receiver_tb: line rate receiver %0d exact frames, %0d frames flagged", rate_exact, rate_flagged);
            if (failures == 0 && frames_exact + frames_cut == frames_whole && frames_cut == 3 && frames_flagged == 7)
                $display("PASS");
            else
                $display("FAIL");
            $finish;
        end
    endtask

    // Line rate cases, one a run: +line_rate=V streams lines whose pixel
    // words all equal V (hex), +line_rate=random streams random pixel words
    // and +line_rate=idle sends training words only. The receiver at its
    // default dwell trains from each way in while the stream runs, with the
    // bench receiver held in reset.
    reg [8*16-1:0] line_rate_case = 0;
    reg            training_only = 1'b0;

    task wait_mid_line;
        begin
            while (!(slot_pixels[slot_now(-64)] && slot_pixels[slot_now(0)] && slot_pixels[slot_now(64)]))
                #20;
        end
    endtask

    task wait_line_end;
        begin
            while (!(slot_pixels[slot_now(-1)] && !slot_pixels[slot_now(0)]))
                #20;
        end
    endtask

    // framer-facing words while only training words arrive
    reg     words_checked = 1'b0;
    integer words_seen = 0;
    integer words_wrong = 0;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_words
            always @(posedge clock_sensor_word)
                if (words_checked && line_rate.core.lanes[lane].receiver.word_valid) begin
                    words_seen = words_seen + 1;
                    if (line_rate.core.lanes[lane].receiver.word !== 10'h3A6)
                        words_wrong = words_wrong + 1;
                end
        end
    endgenerate

    task expect_line_rate_output;
        integer exact_before;
        real    since;
        begin
            if (!rate_trained) begin
                $display("  no output check, the receiver is not trained");
            end else if (training_only) begin
                words_seen = 0;
                words_wrong = 0;
                words_checked = 1'b1;
                #20000;
                words_checked = 1'b0;
                if (words_wrong != 0 || words_seen < 1000) begin
                    fail("lane words after training");
                    $display("  %0d of %0d lane words are not the training word", words_wrong, words_seen);
                end
            end else begin
                exact_before = rate_exact;
                since = $realtime;
                while (rate_exact < exact_before + 2 && $realtime - since < 250000.0)
                    #1000;
                if (rate_exact < exact_before + 2) begin
                    fail("line rate receiver frames after training");
                    $display("  %0d exact frames in 250 us", rate_exact - exact_before);
                end
            end
        end
    endtask

    task line_rate_cases;
        integer polls;
        begin
            #200;
            reset_pixel = 1'b0;
            line_gap = 194;
            stream_lines = 8;
            streaming = !training_only;
            #20000;

            // reset released in mid-line
            if (streaming)
                wait_mid_line;
            rate_started = $realtime;
            rate_reset = 1'b0;
            wait_rate_trained("a reset in mid-line");
            expect_line_rate_output;

            // training again on request, in mid-line
            if (streaming)
                wait_mid_line;
            rate_started = $realtime;
            access_rate(1'b1, 12'h000, 3);
            wait_rate_trained("SENSOR_CONTROL bit 1 in mid-line");
            expect_line_rate_output;

            // disabled, then enabled at a line end
            access_rate(1'b1, 12'h000, 0);
            #20000;
            if (streaming)
                wait_line_end;
            rate_started = $realtime;
            access_rate(1'b1, 12'h000, 1);
            wait_rate_trained("the receiver enabled at a line end");
            expect_line_rate_output;

            // Lane 3 slips a bit in mid-line. Flat 0x34D then reads as
            // training words on that lane, which keeps its lock, so the
            // stream errors must start the training instead.
            if (streaming)
                wait_mid_line;
            lane_delay_bits[3] = 1;
            rate_started = $realtime;
            polls = 0;
            read_value = 1;
            while (read_value[0] !== 1'b0 && polls < 50) begin
                #2000;
                access_rate(1'b0, 12'h004, 0);
                polls = polls + 1;
            end
            if (read_value[0] !== 1'b0)
                fail("no training within 100 us of a lane slip");
            else
                $display("%0t line rate receiver left training %0.1f us after a lane slip, status %h", $time,
                         ($realtime - rate_started) / 1000.0, read_value);
            wait_rate_trained("a lane slip in mid-line");
            expect_line_rate_output;

            streaming = 1'b0;
            $display("sensor_receiver_tb: line rate case %0s, %0d exact frames, %0d frames flagged, %0d failures",
                     line_rate_case, rate_exact, rate_flagged, failures);
            if (failures == 0)
                $display("PASS");
            else
                $display("FAIL");
            $finish;
        end
    endtask

    initial begin
        if ($value$plusargs("line_rate=%s", line_rate_case)) begin
            line_rate_run = 1'b1;
            training_only = line_rate_case == "idle";
            if (line_rate_case != "idle" && line_rate_case != "random")
                if (!$value$plusargs("line_rate=%h", pixel_word) || pixel_word < 0 || pixel_word > 1023) begin
                    $display("FAIL: line rate case %0s is not a 10-bit hex word, random or idle", line_rate_case);
                    $finish;
                end
            line_rate_cases;
        end else begin
            bench_cases;
        end
    end

    initial begin
        #12000000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule
