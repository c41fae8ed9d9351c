`timescale 1ns / 1ps
module pixel_correction_tb;

    localparam LINE_GAP = 38;
    localparam LIST_SIZE = 8192;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #4 clock = ~clock;

    reg         pixel_valid = 1'b0;
    reg         pixel_frame_start = 1'b0;
    reg         pixel_line_start = 1'b0;
    reg         pixel_line_end = 1'b0;
    reg         pixel_frame_end = 1'b0;
    reg         pixel_frame_error = 1'b0;
    reg  [39:0] pixel_data = 40'd0;
    wire        corrected_valid;
    wire        corrected_frame_start;
    wire        corrected_line_start;
    wire        corrected_line_end;
    wire        corrected_frame_end;
    wire        corrected_frame_error;
    wire [39:0] corrected_data;

    reg         register_request = 1'b0;
    reg         register_write = 1'b0;
    reg  [11:0] register_address = 12'd0;
    reg  [31:0] register_write_data = 32'd0;
    wire        register_done;
    wire [31:0] register_read_data;
    wire        register_error;

    pixel_correction dut (
        .clock_pixel(clock),
        .reset_pixel(reset),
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
        .register_request(register_request),
        .register_write(register_write),
        .register_address(register_address),
        .register_write_data(register_write_data),
        .register_done(register_done),
        .register_read_data(register_read_data),
        .register_error(register_error)
    );

    integer failures = 0;
    integer pixel_errors = 0;
    integer checked_pixels = 0;
    integer seed = 7;
    integer line_gap = LINE_GAP;

    // model state
    integer column_offset [0:2047];
    integer list_line [0:LIST_SIZE-1];
    integer list_column [0:LIST_SIZE-1];
    integer list_entries = 0;
    integer model_count = 0;
    integer model_black = 0;
    integer model_control = 0;
    integer model_uncorrected = 0;
    integer frame_control = 0;
    integer frame_black = 0;
    integer frame_count = 0;

    // expected beats, one line per slot
    localparam SLOTS = 16;
    reg [9:0] expected [0:SLOTS*2048-1];
    reg [9:0] expected_other [0:SLOTS*2048-1];
    reg [4:0] expected_flags [0:SLOTS*512-1];
    integer write_slot = 0;
    integer read_beat = 0;
    integer lines_sent = 0;
    integer lines_checked = 0;

    task fail;
        input [8*64-1:0] what;
        begin
            failures = failures + 1;
            if (failures < 20)
                $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    task access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        input        expect_error;
        output [31:0] read_data;
        integer wait_cycles;
        begin
            @(negedge clock);
            register_request = 1'b1;
            register_write = write;
            register_address = address;
            register_write_data = data;
            @(negedge clock);
            register_request = 1'b0;
            wait_cycles = 1;
            while (!register_done && wait_cycles < 16) begin
                @(negedge clock);
                wait_cycles = wait_cycles + 1;
            end
            if (!register_done)
                fail("register access timed out");
            if (register_error !== expect_error) begin
                fail("register error flag");
                $display("  address %h write %0d error %b", address, write, register_error);
            end
            read_data = register_read_data;
        end
    endtask

    reg [31:0] scratch;

    task write_register;
        input [11:0] address;
        input [31:0] data;
        begin
            access(1'b1, address, data, 1'b0, scratch);
        end
    endtask

    // defect list for the test, sorted by line then column
    task add_defect;
        input integer line;
        input integer column;
        begin
            list_line[list_entries] = line;
            list_column[list_entries] = column;
            list_entries = list_entries + 1;
        end
    endtask

    task add_entry;
        input integer index;
        input integer line;
        input integer column;
        begin
            list_line[index] = line;
            list_column[index] = column;
        end
    endtask

    task build_list;
        integer c;
        begin
            list_entries = 0;
            // line 0: edges, pairs, triples
            add_defect(0, 0); add_defect(0, 1); add_defect(0, 2);
            add_defect(0, 5);
            add_defect(0, 100); add_defect(0, 101);
            add_defect(0, 200); add_defect(0, 201); add_defect(0, 202);
            add_defect(0, 300); add_defect(0, 302);
            add_defect(0, 1023); add_defect(0, 1024);
            add_defect(0, 2045); add_defect(0, 2046); add_defect(0, 2047);
            // line 1: every column
            for (c = 0; c < 2048; c = c + 1)
                add_defect(1, c);
            // line 2: every other column
            for (c = 0; c < 2048; c = c + 2)
                add_defect(2, c);
            // line 3: three of every four, offset so each quad spans groups
            for (c = 0; c < 2048; c = c + 1)
                if (c % 4 != 0)
                    add_defect(3, c);
            // line 4: one in each group, the worst case for word writes
            for (c = 1; c < 2048; c = c + 4)
                add_defect(4, c);
            // line 6: columns 1, 2046 and a sparse scatter
            add_defect(6, 1);
            for (c = 7; c < 2040; c = c + 37)
                add_defect(6, c);
            add_defect(6, 2046);
            // line 7: pairs straddling word boundaries
            for (c = 3; c < 2047; c = c + 16) begin
                add_defect(7, c);
                add_defect(7, c + 1);
            end
            add_defect(7, 2047);
            // line 9 is only seen by frames that long
            add_defect(9, 10);
            add_defect(9, 11);
        end
    endtask

    function integer clamp;
        input integer value;
        begin
            clamp = value < 0 ? 0 : (value > 1023 ? 1023 : value);
        end
    endfunction

    // reference for one line, straight from the rule
    integer line_value [0:2047];
    reg     line_defect [0:2047];
    integer input_value [0:2047];

    // entries that a frame in progress may see old or new
    integer changing_entries = 0;
    integer changing_index [0:1];
    integer old_line [0:1];
    integer old_column [0:1];
    integer new_line [0:1];
    integer new_column [0:1];
    integer kept_line [0:1];
    integer kept_column [0:1];

    task model_line;
        input integer line;
        input integer first_flags;
        input integer frame_error;
        integer e, counted;
        begin
            counted = model_uncorrected;
            for (e = 0; e < changing_entries; e = e + 1) begin
                kept_line[e] = list_line[changing_index[e]];
                kept_column[e] = list_column[changing_index[e]];
                list_line[changing_index[e]] = new_line[e];
                list_column[changing_index[e]] = new_column[e];
            end
            model_table_line(line, first_flags, frame_error);
            for (e = 0; e < 2048; e = e + 1)
                expected_other[(write_slot % SLOTS) * 2048 + e] = expected[(write_slot % SLOTS) * 2048 + e];
            if (changing_entries > 0) begin
                for (e = 0; e < changing_entries; e = e + 1) begin
                    list_line[changing_index[e]] = old_line[e];
                    list_column[changing_index[e]] = old_column[e];
                end
                model_uncorrected = counted;
                model_table_line(line, first_flags, frame_error);
            end
            for (e = changing_entries - 1; e >= 0; e = e - 1) begin
                list_line[changing_index[e]] = kept_line[e];
                list_column[changing_index[e]] = kept_column[e];
            end
        end
    endtask

    task model_table_line;
        input integer line;
        input integer first_flags;
        input integer frame_error;
        integer c, e, left, right, has_left, has_right, out_value;
        begin
            for (c = 0; c < 2048; c = c + 1) begin
                line_value[c] = clamp(input_value[c]
                                      - ((frame_control & 2) ? frame_black : 0)
                                      + ((frame_control & 4) ? column_offset[c] : 0));
                line_defect[c] = 1'b0;
            end
            if (frame_control & 1)
                for (e = 0; e < frame_count; e = e + 1)
                    if (list_line[e] == line)
                        line_defect[list_column[e]] = 1'b1;
            for (c = 0; c < 2048; c = c + 1) begin
                out_value = line_value[c];
                if (line_defect[c]) begin
                    has_left = 0;
                    has_right = 0;
                    left = 0;
                    right = 0;
                    if (c >= 1 && !line_defect[c-1]) begin
                        has_left = 1; left = line_value[c-1];
                    end else if (c >= 2 && line_defect[c-1] && !line_defect[c-2]) begin
                        has_left = 1; left = line_value[c-2];
                    end
                    if (c <= 2046 && !line_defect[c+1]) begin
                        has_right = 1; right = line_value[c+1];
                    end else if (c <= 2045 && line_defect[c+1] && !line_defect[c+2]) begin
                        has_right = 1; right = line_value[c+2];
                    end
                    if (has_left && has_right)
                        out_value = (left + right + 1) >> 1;
                    else if (has_left)
                        out_value = left;
                    else if (has_right)
                        out_value = right;
                    else
                        model_uncorrected = model_uncorrected + 1;
                end
                expected[(write_slot % SLOTS) * 2048 + c] = out_value;
            end
            for (c = 0; c < 512; c = c + 1)
                expected_flags[(write_slot % SLOTS) * 512 + c] =
                    {c == 511 && first_flags[0] && frame_error != 0, c == 0 && first_flags[1], c == 0, c == 511,
                     c == 511 && first_flags[0]};
        end
    endtask

    // the error flag is driven on every beat, and only its value at the
    // frame end may come out
    task send_frame_flagged;
        input integer lines;
        input integer style;
        input integer frame_error;
        integer line, beat, c, k, value;
        begin
            frame_control = model_control;
            frame_black = model_black;
            frame_count = model_count;
            for (line = 0; line < lines; line = line + 1) begin
                for (c = 0; c < 2048; c = c + 1) begin
                    value = $random(seed) & 1023;
                    if (style == 1 && (c % 3) == 0)
                        value = (c % 2) ? 1023 : 3;
                    input_value[c] = value;
                end
                model_line(line, {line == 0, line == lines - 1}, frame_error);
                write_slot = write_slot + 1;
                lines_sent = lines_sent + 1;
                for (beat = 0; beat < 512; beat = beat + 1) begin
                    @(negedge clock);
                    pixel_valid = 1'b1;
                    pixel_frame_start = beat == 0 && line == 0;
                    pixel_line_start = beat == 0;
                    pixel_line_end = beat == 511;
                    pixel_frame_end = beat == 511 && line == lines - 1;
                    pixel_frame_error = frame_error != 0;
                    for (k = 0; k < 4; k = k + 1)
                        pixel_data[10*k +: 10] = input_value[4*beat + k];
                end
                if (line_gap > 0 || line == lines - 1) begin
                    @(negedge clock);
                    pixel_valid = 1'b0;
                    pixel_frame_start = 1'b0;
                    pixel_line_start = 1'b0;
                    pixel_line_end = 1'b0;
                    pixel_frame_end = 1'b0;
                    pixel_frame_error = 1'b0;
                    repeat (line_gap - 1) @(negedge clock);
                end
            end
        end
    endtask

    task send_frame;
        input integer lines;
        input integer style;
        begin
            send_frame_flagged(lines, style, 0);
        end
    endtask

    // latency and output check
    integer input_cycle [0:4095];
    integer input_count = 0;
    integer output_count = 0;
    integer cycle = 0;
    integer latency = -1;
    integer out_slot;
    integer k2;
    integer frames_flagged = 0;

    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (pixel_valid && !reset) begin
            input_cycle[input_count % 4096] = cycle;
            input_count = input_count + 1;
        end
    end

    integer frame_line = 0;
    integer line_errors [0:3];

    always @(posedge clock) begin
        if (corrected_valid) begin
            if (corrected_frame_start)
                frame_line = 0;
            if (latency < 0)
                latency = cycle - input_cycle[output_count % 4096];
            else if (cycle - input_cycle[output_count % 4096] != latency)
                fail("latency changed");
            output_count = output_count + 1;
            out_slot = (lines_checked % SLOTS);
            if ({corrected_frame_error, corrected_frame_start, corrected_line_start, corrected_line_end,
                 corrected_frame_end} !== expected_flags[out_slot * 512 + read_beat]) begin
                fail("flags");
                $display("  line %0d beat %0d flags %b", lines_checked, read_beat,
                         {corrected_frame_error, corrected_frame_start, corrected_line_start, corrected_line_end,
                          corrected_frame_end});
            end
            if (corrected_frame_error && corrected_frame_end)
                frames_flagged = frames_flagged + 1;
            for (k2 = 0; k2 < 4; k2 = k2 + 1) begin
                if (corrected_data[10*k2 +: 10] !== expected[out_slot * 2048 + 4*read_beat + k2]
                        && corrected_data[10*k2 +: 10] !== expected_other[out_slot * 2048 + 4*read_beat + k2]) begin
                    pixel_errors = pixel_errors + 1;
                    if (frame_line < 4)
                        line_errors[frame_line] = line_errors[frame_line] + 1;
                    fail("pixel");
                    if (failures < 20)
                        $display("  line %0d (%0d of its frame) column %0d got %0d expected %0d", lines_checked,
                                 frame_line, 4*read_beat + k2, corrected_data[10*k2 +: 10],
                                 expected[out_slot * 2048 + 4*read_beat + k2]);
                end
                checked_pixels = checked_pixels + 1;
            end
            if (read_beat == 511) begin
                read_beat = 0;
                frame_line = frame_line + 1;
                lines_checked = lines_checked + 1;
            end else begin
                read_beat = read_beat + 1;
            end
        end
    end

    // each line bitmap must be complete when that line reaches the lookup
    integer busy_cycles = 0;
    integer busy_longest = 0;
    wire    map_busy = !dut.map.state[0] || dut.map.slot_write_0 || dut.map.slot_write_1;

    always @(posedge clock) begin
        if (map_busy) begin
            busy_cycles = busy_cycles + 1;
            if (busy_cycles > busy_longest)
                busy_longest = busy_cycles;
        end else begin
            busy_cycles = 0;
        end
        if (dut.p0_valid && dut.p0_flags[2] && dut.p0_defect && dut.p0_line != 0 && map_busy)
            fail("bitmap not ready at line start");
    end

    task load_tables;
        integer c, e;
        begin
            write_register(12'h014, 0);
            for (c = 0; c < 2048; c = c + 1)
                write_register(12'h018, column_offset[c] & 32'h3FF);
            write_register(12'h00C, 0);
            for (e = 0; e < list_entries; e = e + 1)
                write_register(12'h010, (list_line[e] << 16) | list_column[e]);
        end
    endtask

    task expect_read;
        input [11:0] address;
        input [31:0] value;
        begin
            access(1'b0, address, 0, 1'b0, scratch);
            if (scratch !== value) begin
                fail("register read");
                $display("  address %h read %h expected %h", address, scratch, value);
            end
        end
    endtask

    integer c0;
    integer wait_ready;
    integer rounds;
    reg [10:0] odd_full;

    task bench_cases;
        begin
            build_list;

            repeat (5) @(negedge clock);
            reset = 1'b0;

            // first access right after reset
            expect_read(12'h000, 0);
            access(1'b1, 12'h01C, 1, 1'b1, scratch);
            access(1'b0, 12'h010, 0, 1'b1, scratch);
            access(1'b0, 12'h018, 0, 1'b1, scratch);
            access(1'b0, 12'h040, 0, 1'b1, scratch);
            access(1'b1, 12'h008, 8193, 1'b1, scratch);
            write_register(12'h00C, 8192);
            access(1'b1, 12'h010, 0, 1'b1, scratch);

            load_tables;
            expect_read(12'h00C, list_entries);
            expect_read(12'h014, 0);

            // plain pass, then every step alone, then all
            model_control = 0;
            send_frame(2, 0);
            model_black = 64;
            write_register(12'h004, model_black);
            model_control = 2;
            write_register(12'h000, model_control);
            send_frame(2, 1);
            model_control = 4;
            write_register(12'h000, model_control);
            send_frame(2, 1);

            model_count = list_entries;
            write_register(12'h008, model_count);
            model_control = 7;
            write_register(12'h000, model_control);
            repeat (700) @(negedge clock);
            send_frame(10, 1);
            send_frame(8, 0);
            // back to back frames with the shortest gap
            send_frame(1, 0);
            send_frame(3, 0);
            send_frame(2, 1);

            // the stream error flag follows its own frame only
            send_frame_flagged(3, 0, 1);
            send_frame(2, 0);
            send_frame_flagged(1, 1, 1);
            send_frame(1, 0);

            // list entries beyond the count are ignored
            write_register(12'h000, 0);
            repeat (20) @(negedge clock);
            model_count = 16 + 2048 + 100;
            write_register(12'h008, model_count);
            model_control = 7;
            write_register(12'h000, model_control);
            repeat (700) @(negedge clock);
            send_frame(4, 0);

            // defect correction switched on between frames applies to a frame
            // that starts in the cycle after the acknowledge
            model_control = 6;
            write_register(12'h000, model_control);
            send_frame(2, 0);
            repeat (200) @(negedge clock);
            model_control = 7;
            write_register(12'h000, model_control);
            send_frame(2, 1);
            model_control = 6;
            write_register(12'h000, model_control);
            send_frame(1, 0);
            model_control = 7;
            write_register(12'h000, model_control);
            send_frame(3, 0);

            // table writes with correction on, between frames, end with OK and
            // a frame in the cycle after the acknowledge uses the new line 0
            // entry and count
            write_register(12'h00C, 3);
            list_column[3] = 7;
            write_register(12'h010, 7);
            model_count = 16 + 2048 + 1024 + 7;
            write_register(12'h008, model_count);
            send_frame(4, 1);

            // and during a frame: that frame keeps its count, and line 0 has
            // passed, so the next frame is the first to see the change
            fork
                send_frame(6, 0);
                begin
                    repeat (2 * (512 + LINE_GAP) + 100) @(negedge clock);
                    write_register(12'h00C, 3);
                    list_column[3] = 5;
                    write_register(12'h010, 5);
                    model_count = 16 + 2048 + 100;
                    write_register(12'h008, model_count);
                end
            join
            send_frame(10, 1);
            write_register(12'h00C, list_entries);

            repeat (100) @(negedge clock);
            if (lines_checked != lines_sent)
                fail("lines lost");
            expect_read(12'h01C, model_uncorrected);

            // a reset in mid-frame, output resumes at the next frame start
            fork
                send_frame(3, 0);
                begin
                    repeat (800) @(negedge clock);
                    reset = 1'b1;
                    repeat (4) @(negedge clock);
                    reset = 1'b0;
                end
            join
            lines_sent = lines_checked + 0;
            read_beat = 0;
            write_slot = lines_checked;

            // settings and both tables are kept, the count starts again
            expect_read(12'h000, model_control);
            expect_read(12'h004, model_black);
            expect_read(12'h008, model_count);
            expect_read(12'h00C, list_entries);
            expect_read(12'h014, 0);
            expect_read(12'h01C, 0);
            model_uncorrected = 0;
            repeat (700) @(negedge clock);
            input_count = output_count;
            send_frame(4, 1);
            repeat (100) @(negedge clock);
            if (lines_checked != lines_sent)
                fail("lines lost after reset");
            expect_read(12'h01C, model_uncorrected);

            // a smaller list after the reset
            write_register(12'h000, 0);
            repeat (20) @(negedge clock);
            model_count = list_entries;
            write_register(12'h008, model_count);
            write_register(12'h000, model_control);
            repeat (700) @(negedge clock);
            send_frame_flagged(4, 1, 1);
            repeat (100) @(negedge clock);
            if (lines_checked != lines_sent)
                fail("lines lost after the second list");
            expect_read(12'h01C, model_uncorrected);
            if (frames_flagged != 3)
                fail("frames with the error flag");

            // a reset in the cycle after a table write is acknowledged, and a
            // frame in the first cycle after the reset ends, whose line 0 must
            // come from the table as written
            write_register(12'h00C, 3);
            list_column[3] = 6;
            write_register(12'h010, 6);
            reset = 1'b1;
            repeat (3) @(negedge clock);
            model_uncorrected = 0;
            fork
                send_frame(3, 1);
                begin
                    @(negedge clock);
                    reset = 1'b0;
                end
            join
            repeat (100) @(negedge clock);
            if (lines_checked != lines_sent)
                fail("lines lost after a reset behind a table write");
            expect_read(12'h01C, model_uncorrected);

            // Words left by a scan must not match again when the serial of their
            // area comes round, here line 3 of a long frame for line 1 of the
            // short frames after it.
            model_count = 16 + 2048 + 1024 + 1536;
            write_register(12'h008, model_count);
            send_frame(4, 0);
            odd_full = dut.map.odd_serial;
            model_count = 16;
            write_register(12'h008, model_count);
            send_frame(2, 0);
            rounds = 1;
            while (dut.map.odd_serial != odd_full && rounds < 2100) begin
                send_frame(2, 0);
                rounds = rounds + 1;
            end
            if (rounds < 2047 || rounds >= 2100)
                fail("odd serial did not come round");

            // the table emptied by its count right before a frame
            model_count = 0;
            write_register(12'h008, model_count);
            send_frame(2, 0);
            repeat (100) @(negedge clock);
            if (lines_checked != lines_sent)
                fail("lines lost after the odd serial came round");
            expect_read(12'h01C, model_uncorrected);

            $display("pixel_correction_tb: %0d lines, %0d pixels checked, latency %0d cycles, longest expansion %0d cycles, %0d frames flagged, %0d failures",
                     lines_checked, checked_pixels, latency, busy_longest, frames_flagged, failures);
            if (failures == 0)
                $display("PASS");
            else
                $display("FAIL");
            $finish;
        end
    endtask

    // Line 0 cases, one a run (+line0=a to g). A table write acknowledged
    // before a frame starts must apply to the whole of that frame, line 0
    // included, for any number of line 0 entries.
    reg [8*8-1:0]  line0_case = 0;
    reg [8*64-1:0] label;
    integer frames_checked = 0;
    integer frames_wrong = 0;
    integer step_delay [0:10];
    integer step_count [0:10];
    integer i0, m0, e0, c1, index0, beat0, errors_before0;

    task set_count;
        input integer count;
        begin
            model_count = count;
            write_register(12'h008, count);
        end
    endtask

    task set_entry;
        input integer index;
        input integer line;
        input integer column;
        begin
            write_register(12'h00C, index);
            list_line[index] = line;
            list_column[index] = column;
            write_register(12'h010, (line << 16) | column);
        end
    endtask

    task load_entries;
        input integer first;
        input integer last;
        integer e;
        begin
            write_register(12'h00C, first);
            for (e = first; e < last; e = e + 1)
                write_register(12'h010, (list_line[e] << 16) | list_column[e]);
        end
    endtask

    task wait_output;
        integer rounds;
        begin
            rounds = 0;
            while (lines_checked != lines_sent && rounds < 200) begin
                @(negedge clock);
                rounds = rounds + 1;
            end
            if (lines_checked != lines_sent)
                fail("lines lost");
        end
    endtask

    task start_frame_count;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1)
                line_errors[k] = 0;
        end
    endtask

    task report_frame;
        input integer errors_before;
        input integer delay;
        begin
            frames_checked = frames_checked + 1;
            if (pixel_errors != errors_before) begin
                frames_wrong = frames_wrong + 1;
                failures = failures + 1;
                if (delay >= 0)
                    $display("FAIL %0t: %0s, frame %0d cycles after the acknowledge: %0d pixels wrong (line 0 %0d, line 1 %0d, line 2 %0d)",
                             $time, label, delay, pixel_errors - errors_before, line_errors[0], line_errors[1],
                             line_errors[2]);
                else
                    $display("FAIL %0t: %0s: %0d pixels wrong (line 0 %0d, line 1 %0d, line 2 %0d)", $time, label,
                             pixel_errors - errors_before, line_errors[0], line_errors[1], line_errors[2]);
            end else if (delay >= 0) begin
                $display("%0t %0s, frame %0d cycles after the acknowledge: exact", $time, label, delay);
            end else begin
                $display("%0t %0s: exact", $time, label);
            end
        end
    endtask

    // a frame a number of pixel cycles after the last acknowledge
    task frame_after;
        input integer delay;
        input integer lines;
        integer errors_before;
        begin
            errors_before = pixel_errors;
            start_frame_count;
            repeat (delay) @(negedge clock);
            send_frame(lines, 0);
            wait_output;
            report_frame(errors_before, delay);
        end
    endtask

    // two entries written while line 0 of a frame runs
    task frame_with_writes;
        input integer beat;
        input integer index_ahead;
        input integer column_ahead;
        input integer index_passed;
        input integer column_passed;
        integer errors_before;
        begin
            changing_entries = 2;
            changing_index[0] = index_ahead;
            old_line[0] = list_line[index_ahead];
            old_column[0] = list_column[index_ahead];
            new_line[0] = 0;
            new_column[0] = column_ahead;
            changing_index[1] = index_passed;
            old_line[1] = list_line[index_passed];
            old_column[1] = list_column[index_passed];
            new_line[1] = 0;
            new_column[1] = column_passed;
            errors_before = pixel_errors;
            start_frame_count;
            fork
                send_frame(2, 0);
                begin
                    repeat (beat) @(negedge clock);
                    set_entry(index_ahead, 0, column_ahead);
                    set_entry(index_passed, 0, column_passed);
                end
            join
            wait_output;
            changing_entries = 0;
            report_frame(errors_before, -1);
        end
    endtask

    // UNCORRECTED_COUNT over the last frame alone
    integer counted_before = 0;
    integer modelled_before = 0;

    task check_uncorrected;
        begin
            access(1'b0, 12'h01C, 0, 1'b0, scratch);
            if (scratch - counted_before != model_uncorrected - modelled_before) begin
                fail("uncorrected pixels");
                $display("  %0s: UNCORRECTED_COUNT rose by %0d, expected %0d", label, scratch - counted_before,
                         model_uncorrected - modelled_before);
            end
            counted_before = scratch;
            modelled_before = model_uncorrected;
        end
    endtask

    task line0_cases;
        begin
            repeat (5) @(negedge clock);
            reset = 1'b0;
            model_black = 64;
            write_register(12'h004, model_black);
            write_register(12'h014, 0);
            for (c1 = 0; c1 < 2048; c1 = c1 + 1)
                write_register(12'h018, column_offset[c1] & 32'h3FF);
            model_control = 7;
            write_register(12'h000, model_control);
            line_gap = 0;

            if (line0_case == "a") begin
                // 1,536 entries on line 0, three of every four columns, and
                // one entry moved to the free column and back
                for (e0 = 0; e0 < 1536; e0 = e0 + 1)
                    add_entry(e0, 0, 4 * (e0 / 3) + e0 % 3);
                load_entries(0, 1536);
                set_count(1536);
                label = "1,536 entries on line 0";
                frame_after(2000, 2);
                step_delay[0] = 0;   step_delay[1] = 1;   step_delay[2] = 2;   step_delay[3] = 5;
                step_delay[4] = 10;  step_delay[5] = 20;  step_delay[6] = 50;  step_delay[7] = 100;
                step_delay[8] = 200; step_delay[9] = 400; step_delay[10] = 800;
                for (i0 = 0; i0 < 11; i0 = i0 + 1) begin
                    m0 = 511 - 51 * i0;
                    set_entry(3 * m0 + 2, 0, 4 * m0 + 3);
                    $sformat(label, "entry %0d to column %0d", 3 * m0 + 2, 4 * m0 + 3);
                    frame_after(step_delay[i0], 2);
                    set_entry(3 * m0 + 2, 0, 4 * m0 + 2);
                    $sformat(label, "entry %0d back to column %0d", 3 * m0 + 2, 4 * m0 + 2);
                    frame_after(step_delay[i0], 2);
                end

            end else if (line0_case == "b") begin
                // every pixel of line 0 a defect, so none has a neighbour
                // and only UNCORRECTED_COUNT shows an empty bitmap
                for (e0 = 0; e0 < 2048; e0 = e0 + 1)
                    add_entry(e0, 0, e0);
                load_entries(0, 2048);
                set_count(2048);
                label = "2,048 entries on line 0, count written";
                frame_after(0, 2);
                check_uncorrected;
                label = "same table";
                frame_after(2000, 2);
                check_uncorrected;
                step_count[0] = 2047; step_count[1] = 1024; step_count[2] = 2048;
                for (i0 = 0; i0 < 3; i0 = i0 + 1) begin
                    set_count(step_count[i0]);
                    $sformat(label, "count %0d", step_count[i0]);
                    frame_after(0, 2);
                    check_uncorrected;
                end
                set_entry(2047, 1, 0);
                label = "entry 2047 to line 1 column 0";
                frame_after(0, 2);
                check_uncorrected;
                set_entry(2047, 0, 2047);
                label = "entry 2047 back to line 0 column 2047";
                frame_after(0, 2);
                check_uncorrected;
                set_count(0);
                label = "count 0";
                frame_after(0, 2);
                check_uncorrected;
                set_count(2048);
                load_entries(0, 2048);
                label = "2,048 entries written again with the count in place";
                frame_after(0, 2);
                check_uncorrected;

            end else if (line0_case == "c") begin
                // entries beyond the count on lines 0, 1 and 2
                for (e0 = 0; e0 < 800; e0 = e0 + 1)
                    add_entry(e0, 0, 5 * (e0 / 2) + 2 * (e0 % 2));
                for (e0 = 0; e0 < 600; e0 = e0 + 1)
                    add_entry(800 + e0, 1, 3 * e0 + 1);
                for (e0 = 0; e0 < 200; e0 = e0 + 1)
                    add_entry(1400 + e0, 2, 7 * e0 + 3);
                set_count(300);
                load_entries(0, 1600);
                label = "1,600 entries loaded with count 300";
                frame_after(0, 3);
                label = "same table";
                frame_after(2000, 3);
                step_count[0] = 800;  step_count[1] = 1100; step_count[2] = 500;  step_count[3] = 1600;
                step_count[4] = 0;    step_count[5] = 799;  step_count[6] = 801;  step_count[7] = 1400;
                step_count[8] = 100;  step_count[9] = 1600; step_count[10] = 2;
                step_delay[0] = 0;  step_delay[1] = 1;  step_delay[2] = 2;  step_delay[3] = 3;
                step_delay[4] = 5;  step_delay[5] = 8;  step_delay[6] = 13; step_delay[7] = 21;
                step_delay[8] = 34; step_delay[9] = 50; step_delay[10] = 0;
                for (i0 = 0; i0 < 11; i0 = i0 + 1) begin
                    set_count(step_count[i0]);
                    $sformat(label, "count %0d", step_count[i0]);
                    frame_after(step_delay[i0], 3);
                end
                // a count written in line 0 waits for the next frame
                set_count(800);
                label = "count 800";
                frame_after(0, 3);
                errors_before0 = pixel_errors;
                start_frame_count;
                fork
                    send_frame(3, 0);
                    begin
                        repeat (100) @(negedge clock);
                        model_count = 300;
                        write_register(12'h008, 300);
                    end
                join
                wait_output;
                label = "count 300 written in line 0 of a frame with 800";
                report_frame(errors_before0, -1);
                label = "count 300";
                frame_after(0, 3);

            end else if (line0_case == "d") begin
                // writes in line 0 of a frame, one entry ahead of the beat
                // and one already passed
                for (e0 = 0; e0 < 512; e0 = e0 + 1)
                    add_entry(e0, 0, 4 * e0 + 1);
                for (e0 = 0; e0 < 512; e0 = e0 + 1)
                    add_entry(512 + e0, 1, 4 * e0 + 3);
                load_entries(0, 1024);
                set_count(1024);
                label = "1,024 entries on lines 0 and 1";
                frame_after(2000, 2);
                step_delay[0] = 20; step_delay[1] = 150; step_delay[2] = 300; step_delay[3] = 440;
                for (i0 = 0; i0 < 8; i0 = i0 + 1) begin
                    beat0 = step_delay[i0 % 4];
                    index0 = beat0 + 60;
                    m0 = beat0 / 2;
                    $sformat(label, "entries %0d and %0d written from beat %0d of line 0", index0, m0, beat0);
                    frame_with_writes(beat0, index0, list_column[index0] ^ 3, m0, list_column[m0] ^ 3);
                    label = "next frame";
                    frame_after(0, 2);
                end

            end else if (line0_case == "e") begin
                // Duplicates break the strict order that the rule asks for,
                // so the frame is checked only against the set of columns.
                e0 = 0;
                for (c1 = 3; c1 < 800; c1 = c1 + 8) begin
                    add_entry(e0, 0, c1);
                    e0 = e0 + 1;
                end
                for (c1 = 1000; c1 < 1064; c1 = c1 + 1) begin
                    add_entry(e0, 0, c1);
                    e0 = e0 + 1;
                    if (c1 % 5 == 0 || c1 % 7 == 3) begin
                        add_entry(e0, 0, c1);
                        e0 = e0 + 1;
                    end
                end
                index0 = e0;
                for (c1 = 4; c1 < 1000; c1 = c1 + 10) begin
                    add_entry(e0, 1, c1);
                    e0 = e0 + 1;
                end
                load_entries(0, e0);
                set_count(e0);
                $sformat(label, "%0d entries with duplicates in columns 1000 to 1063", e0);
                frame_after(0, 2);
                label = "same table";
                frame_after(2000, 2);
                // DEFECT_DATA twice in a row makes a duplicate of the next entry
                for (i0 = 0; i0 < 6; i0 = i0 + 1) begin
                    m0 = 100 + 3 * i0 + (i0 % 2) * 10;
                    c1 = list_column[m0 + 1];
                    write_register(12'h00C, m0);
                    list_column[m0 + 1] = list_column[m0];
                    write_register(12'h010, list_column[m0]);
                    write_register(12'h010, list_column[m0]);
                    $sformat(label, "entry %0d written twice in a row at column %0d", m0, list_column[m0]);
                    frame_after(0, 2);
                    label = "same table";
                    frame_after(2000, 2);
                    set_entry(m0 + 1, 0, c1);
                    $sformat(label, "entry %0d back to column %0d", m0 + 1, c1);
                    frame_after(0, 2);
                end
                // one entry written twice at its own address
                for (i0 = 0; i0 < 4; i0 = i0 + 1) begin
                    m0 = 105 + 7 * i0;
                    set_entry(m0, 0, list_column[m0]);
                    set_entry(m0, 0, list_column[m0]);
                    $sformat(label, "entry %0d written twice at its own address", m0);
                    frame_after(0, 2);
                    label = "same table";
                    frame_after(2000, 2);
                end

            end else if (line0_case == "f") begin
                // entries that change line, the table kept sorted
                for (e0 = 0; e0 < 300; e0 = e0 + 1)
                    add_entry(e0, 0, 2 * e0 + 1);
                for (e0 = 0; e0 < 200; e0 = e0 + 1)
                    add_entry(300 + e0, 1, 10 * e0 + 5);
                for (e0 = 0; e0 < 50; e0 = e0 + 1)
                    add_entry(500 + e0, 2, 9 * e0 + 4);
                load_entries(0, 550);
                set_count(550);
                label = "550 entries on lines 0, 1 and 2";
                frame_after(2000, 3);
                step_delay[0] = 0; step_delay[1] = 1; step_delay[2] = 5; step_delay[3] = 20; step_delay[4] = 100;
                for (i0 = 0; i0 < 5; i0 = i0 + 1) begin
                    set_entry(299, 1, 0);
                    label = "entry 299 from line 0 column 599 to line 1 column 0";
                    frame_after(step_delay[i0], 3);
                    set_entry(299, 0, 599);
                    label = "entry 299 back to line 0 column 599";
                    frame_after(step_delay[i0], 3);
                    set_entry(300, 0, 2047);
                    label = "entry 300 from line 1 column 5 to line 0 column 2047";
                    frame_after(step_delay[i0], 3);
                    set_entry(300, 1, 5);
                    label = "entry 300 back to line 1 column 5";
                    frame_after(step_delay[i0], 3);
                end

            end else if (line0_case == "g") begin
                // repeats at the limits that the rule allows, eight in all
                // and five entries in each group of four that holds one
                e0 = 0;
                for (c1 = 3; c1 < 800; c1 = c1 + 8) begin
                    add_entry(e0, 0, c1);
                    e0 = e0 + 1;
                end
                for (c1 = 1000; c1 < 1064; c1 = c1 + 1) begin
                    add_entry(e0, 0, c1);
                    e0 = e0 + 1;
                    if (c1 % 8 == 0) begin
                        step_count[(c1 - 1000) / 8] = e0;
                        add_entry(e0, 0, c1);
                        e0 = e0 + 1;
                    end
                end
                for (c1 = 4; c1 < 1000; c1 = c1 + 10) begin
                    add_entry(e0, 1, c1);
                    e0 = e0 + 1;
                end
                load_entries(0, e0);
                set_count(e0);
                $sformat(label, "%0d entries, 8 repeated in columns 1000 to 1056", e0);
                frame_after(0, 2);
                label = "same table";
                frame_after(2000, 2);
                // a repeat moved to the next column and back, still eight in all
                for (i0 = 0; i0 < 8; i0 = i0 + 1) begin
                    index0 = step_count[i0];
                    c1 = list_column[index0];
                    set_entry(index0, 0, c1 + 1);
                    $sformat(label, "repeat %0d moved to column %0d", index0, c1 + 1);
                    frame_after(i0 % 2 ? 0 : 3, 2);
                    set_entry(index0, 0, c1);
                    $sformat(label, "repeat %0d back to column %0d", index0, c1);
                    frame_after(0, 2);
                end
                // the count cut just before and just after a repeat
                for (i0 = 0; i0 < 4; i0 = i0 + 1) begin
                    set_count(step_count[2 * i0 + 1] + i0 % 2);
                    $sformat(label, "count %0d", model_count);
                    frame_after(0, 2);
                end
                set_count(e0);
                label = "whole table";
                frame_after(0, 2);

            end else begin
                fail("unknown line 0 case");
            end

            $display("pixel_correction_tb: line 0 case %0s, %0d frames, %0d with wrong pixels, %0d pixels checked, %0d failures",
                     line0_case, frames_checked, frames_wrong, checked_pixels, failures);
            if (failures == 0)
                $display("PASS");
            else
                $display("FAIL");
            $finish;
        end
    endtask

    initial begin
        for (c0 = 0; c0 < 2048; c0 = c0 + 1) begin
            column_offset[c0] = ($random(seed) % 512);
            if (c0 % 97 == 0) column_offset[c0] = -512;
            if (c0 % 89 == 0) column_offset[c0] = 511;
        end
        if ($value$plusargs("line0=%s", line0_case))
            line0_cases;
        else
            bench_cases;
    end

endmodule
