`timescale 1ns / 1ps
module pixel_correction_tb;

    localparam LINE_GAP = 38;
    localparam LIST_SIZE = 8192;
    // line 0 of the test list is scanned again within this many cycles of a table write
    localparam REBUILD_CYCLES = 32;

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
    integer checked_pixels = 0;
    integer seed = 7;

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

    task model_line;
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
                @(negedge clock);
                pixel_valid = 1'b0;
                pixel_frame_start = 1'b0;
                pixel_line_start = 1'b0;
                pixel_line_end = 1'b0;
                pixel_frame_end = 1'b0;
                pixel_frame_error = 1'b0;
                repeat (LINE_GAP - 1) @(negedge clock);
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

    always @(posedge clock) begin
        if (corrected_valid) begin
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
                if (corrected_data[10*k2 +: 10] !== expected[out_slot * 2048 + 4*read_beat + k2]) begin
                    fail("pixel");
                    $display("  line %0d column %0d got %0d expected %0d", lines_checked,
                             4*read_beat + k2, corrected_data[10*k2 +: 10],
                             expected[out_slot * 2048 + 4*read_beat + k2]);
                end
                checked_pixels = checked_pixels + 1;
            end
            if (read_beat == 511) begin
                read_beat = 0;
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
        if (map_busy && !dut.map.building) begin
            busy_cycles = busy_cycles + 1;
            if (busy_cycles > busy_longest)
                busy_longest = busy_cycles;
        end else begin
            busy_cycles = 0;
        end
        if (dut.p0_valid && dut.p0_flags[2] && dut.p0_defect && dut.p0_line != 0 && map_busy)
            fail("bitmap not ready at line start");
    end

    // longest line 0 scan after a table change
    integer rebuild_cycles = 0;
    integer rebuild_longest = 0;

    always @(posedge clock) begin
        if (dut.map.building) begin
            rebuild_cycles = rebuild_cycles + 1;
            if (rebuild_cycles > rebuild_longest)
                rebuild_longest = rebuild_cycles;
        end else begin
            rebuild_cycles = 0;
        end
    end

    // line 0 scans finished inside a frame, in an odd line
    integer rebuilds_in_frame = 0;
    reg [10:0] last_first_serial = 11'd0;

    always @(posedge clock) begin
        if (dut.map.first_serial != last_first_serial && dut.defect_in_use)
            rebuilds_in_frame = rebuilds_in_frame + 1;
        last_first_serial <= dut.map.first_serial;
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
    reg [10:0] first_full;
    reg [10:0] odd_full;

    initial begin
        for (c0 = 0; c0 < 2048; c0 = c0 + 1) begin
            column_offset[c0] = ($random(seed) % 512);
            if (c0 % 97 == 0) column_offset[c0] = -512;
            if (c0 % 89 == 0) column_offset[c0] = 511;
        end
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
        // the next frame uses the new line 0 entry and count
        write_register(12'h00C, 3);
        list_column[3] = 7;
        write_register(12'h010, 7);
        model_count = 16 + 2048 + 1024 + 7;
        write_register(12'h008, model_count);
        repeat (REBUILD_CYCLES) @(negedge clock);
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

        // a reset during the line 0 scan after a table write, which is
        // scanned again once the reset ends
        write_register(12'h00C, 3);
        list_column[3] = 6;
        fork
            write_register(12'h010, 6);
            begin
                rounds = 0;
                while (!dut.map.building && rounds < 100) begin
                    @(negedge clock);
                    rounds = rounds + 1;
                end
                if (!dut.map.building)
                    fail("no line 0 scan after a table write");
                @(negedge clock);
                reset = 1'b1;
                repeat (4) @(negedge clock);
                reset = 1'b0;
            end
        join
        model_uncorrected = 0;
        repeat (REBUILD_CYCLES) @(negedge clock);
        send_frame(3, 1);
        repeat (100) @(negedge clock);
        if (lines_checked != lines_sent)
            fail("lines lost after a reset in a line 0 scan");
        expect_read(12'h01C, model_uncorrected);

        // Words left by a scan must not match again when the serial of their
        // area comes round: line 3 of a long frame for line 1 of the short
        // frames after it, and line 0 before the table was emptied.
        model_count = 16 + 2048 + 1024 + 1536;
        write_register(12'h008, model_count);
        repeat (REBUILD_CYCLES) @(negedge clock);
        send_frame(4, 0);
        odd_full = dut.map.odd_serial;
        model_count = 16;
        write_register(12'h008, model_count);
        repeat (REBUILD_CYCLES) @(negedge clock);
        first_full = dut.map.first_serial;
        send_frame(2, 0);
        rounds = 1;
        while (dut.map.odd_serial != odd_full && rounds < 2100) begin
            send_frame(2, 0);
            rounds = rounds + 1;
        end
        if (rounds < 2047 || rounds >= 2100)
            fail("odd serial did not come round");
        model_count = 0;
        write_register(12'h008, model_count);
        repeat (REBUILD_CYCLES) @(negedge clock);
        rounds = 1;
        while (dut.map.first_serial != first_full && rounds < 2100) begin
            write_register(12'h008, model_count);
            repeat (REBUILD_CYCLES) @(negedge clock);
            rounds = rounds + 1;
        end
        if (rounds < 2047 || rounds >= 2100)
            fail("line 0 serial did not come round");
        send_frame(2, 0);
        repeat (100) @(negedge clock);
        if (lines_checked != lines_sent)
            fail("lines lost while the serials came round");
        expect_read(12'h01C, model_uncorrected);

        $display("pixel_correction_tb: %0d lines, %0d pixels checked, latency %0d cycles, longest expansion %0d cycles, longest line 0 scan %0d cycles, %0d inside a frame, %0d frames flagged, %0d failures",
                 lines_checked, checked_pixels, latency, busy_longest, rebuild_longest, rebuilds_in_frame,
                 frames_flagged, failures);
        if (rebuild_longest >= REBUILD_CYCLES)
            fail("line 0 scan too long");
        if (rebuilds_in_frame == 0)
            fail("no line 0 scan inside a frame");
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
