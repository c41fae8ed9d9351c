`timescale 1ns/1ps
module decimator_tb;

    reg clock = 1'b0;
    always #5.555 clock = ~clock;

    reg         reset = 1'b1;
    reg         start = 1'b0;
    reg  [1:0]  factor = 2'd0;
    reg  [2:0]  last_bytes = 3'd0;
    reg  [7:0]  payload_words = 8'd0;
    reg         word_valid = 1'b0;
    reg  [63:0] word_data = 64'd0;
    reg         word_last = 1'b0;
    reg         out_ready = 1'b0;
    wire        out_valid;
    wire [63:0] out_data;
    wire        idle;

    // the framer moves the stages unless a word waits for its payload beat
    wire advance = !out_valid || out_ready;

    decimator dut (
        .clock(clock), .reset(reset), .start(start), .factor(factor), .last_bytes(last_bytes),
        .words(payload_words),
        .advance(advance), .word_valid(word_valid), .word_data(word_data), .word_last(word_last),
        .out_valid(out_valid), .out_data(out_data), .idle(idle)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            if (errors < 20)
                $display("ERROR %s at %t", message, $time);
            errors++;
        end
    endtask

    typedef byte unsigned bytes_t[$];

    // Mono10p packing, pixel p in bits [10p+9:10p] of the stream and byte k in bits [8k+7:8k]
    function automatic bytes_t mono10p(input int pixels[$]);
        bytes_t packed_bytes;
        longint unsigned bits = 0;
        int count = 0;
        foreach (pixels[p]) begin
            bits |= longint'(pixels[p] & 10'h3FF) << count;
            count += 10;
            while (count >= 8) begin
                packed_bytes.push_back(bits[7:0]);
                bits >>= 8;
                count -= 8;
            end
        end
        return packed_bytes;
    endfunction

    // current packet
    int       log2_factor;
    int       pixel_count;
    bytes_t   expected;
    reg [63:0] raw_words[$];
    int       raw_taken;
    int       out_taken;
    int       out_expected;
    bit       packet_open = 0;
    int       input_stall = 0;
    int       output_stall = 0;
    int       garbage_tail = 0;
    int       last_gap = 0;
    int       last_gap_left = 0;

    // A word beyond the raw packet end is filled with random bytes, which no
    // kept pixel of the packet may take.
    task automatic make_packet(input int shift, input int pixels);
        int values[$];
        int kept[$];
        bytes_t raw;
        reg [63:0] word;
        log2_factor = shift;
        pixel_count = pixels;
        for (int p = 0; p < pixels; p++)
            values.push_back($urandom_range(1023));
        for (int p = 0; p < pixels; p += (1 << shift))
            kept.push_back(values[p]);
        raw = mono10p(values);
        expected = mono10p(kept);
        raw_words.delete();
        for (int w = 0; w < (raw.size() + 7) / 8; w++) begin
            for (int k = 0; k < 8; k++)
                word[8*k +: 8] = (8*w + k < raw.size()) ? raw[8*w + k] : (garbage_tail ? 8'($urandom) : 8'd0);
            raw_words.push_back(word);
        end
        out_expected = (expected.size() + 7) / 8;
        last_gap_left = last_gap;
        raw_taken = 0;
        out_taken = 0;
    endtask

    // advance_index counts the edges at which the stages move
    longint advance_index = 0;
    longint taken_at[$];
    longint last_raw_at = 0;
    int     latency_max = 0;
    int     pass_latency = -1;
    bit     appeared = 0;
    int     appeared_count = 0;
    bit     check_idle = 0;
    string  closed_packet;
    int     packets_done = 0;
    int     words_checked = 0;
    bit     reset_seen = 0;
    int     resets_done = 0;

    always @(posedge clock) begin
        bit moving;
        int latency;
        moving = advance && !reset && !start;

        if (check_idle)
            check(idle, {closed_packet, ": idle low in the cycle after the last word was taken"});
        check_idle = 0;

        if (reset && reset_seen)
            check(!out_valid, "word offered during reset");
        reset_seen = reset;

        // A new word is in out_data when the stages moved at the edge before.
        if (out_valid && appeared) begin
            appeared_count++;
            if (log2_factor == 0 && appeared_count <= taken_at.size()) begin
                latency = int'(advance_index - 1 - taken_at[appeared_count - 1]);
                if (pass_latency < 0)
                    pass_latency = latency;
                check(latency == pass_latency, $sformatf("factor 1 word %0d took %0d cycles against %0d for the first",
                                                         appeared_count - 1, latency, pass_latency));
            end
        end

        if (moving && out_valid) begin
            if (!packet_open) begin
                check(0, "word offered with no packet open");
            end else begin
                check(out_taken < out_expected, $sformatf("factor %0d, %0d pixels: word %0d beyond the %0d of the packet",
                                                          1 << log2_factor, pixel_count, out_taken, out_expected));
                check(out_taken + 1 <= raw_taken, $sformatf("factor %0d, %0d pixels: word %0d out after %0d raw words in",
                                                            1 << log2_factor, pixel_count, out_taken, raw_taken));
                for (int k = 0; k < 8; k++)
                    if (8*out_taken + k < expected.size())
                        check(out_data[8*k +: 8] == expected[8*out_taken + k],
                              $sformatf("factor %0d, %0d pixels: byte %0d is %02x, model %02x", 1 << log2_factor, pixel_count,
                                        8*out_taken + k, out_data[8*k +: 8], expected[8*out_taken + k]));
                out_taken++;
                words_checked++;
                if (out_taken == out_expected) begin
                    check(raw_taken == raw_words.size(),
                          $sformatf("factor %0d, %0d pixels: last word taken with raw word %0d of %0d not yet in",
                                    1 << log2_factor, pixel_count, raw_taken, raw_words.size()));
                    if (raw_taken == raw_words.size()) begin
                        latency = int'(advance_index - last_raw_at);
                        if (latency > latency_max)
                            latency_max = latency;
                        check(latency <= 8, $sformatf("factor %0d, %0d pixels: last word %0d cycles after the last raw word",
                                                      1 << log2_factor, pixel_count, latency));
                    end
                end
            end
        end

        if (moving && word_valid) begin
            taken_at.push_back(advance_index);
            raw_taken++;
            if (raw_taken == raw_words.size())
                last_raw_at = advance_index;
        end

        // The packet ends when both its last raw word and its last word are
        // taken. The framer looks for idle a cycle after its last beat.
        if (packet_open && out_taken == out_expected && raw_taken == raw_words.size()) begin
            packet_open = 0;
            closed_packet = $sformatf("factor %0d, %0d pixels", 1 << log2_factor, pixel_count);
            packets_done++;
            check_idle = moving && out_valid;
        end

        appeared = moving;
        if (moving)
            advance_index++;
        if (reset || start) begin
            appeared = 0;
            appeared_count = 0;
            taken_at.delete();
        end
    end

    // Drives at the falling edge. A raw word stays on the port until taken.
    task automatic cycle_inputs();
        word_valid = 1'b0;
        word_last = 1'b0;
        if (packet_open && raw_taken == raw_words.size() - 1 && last_gap_left > 0) begin
            last_gap_left--;
        end else if (packet_open && raw_taken < raw_words.size() && $urandom_range(99) >= input_stall) begin
            word_valid = 1'b1;
            word_data = raw_words[raw_taken];
            word_last = raw_taken == raw_words.size() - 1;
        end else begin
            word_data = {$urandom, $urandom};
        end
        out_ready = $urandom_range(99) >= output_stall;
    endtask

    // One packet from its start, entered and left at a falling edge whose
    // inputs are not yet set. reset_after >= 0 asserts reset after that many
    // cycles of the packet and abandons it, and the caller's next start then
    // falls in the first cycle after the reset.
    task automatic run_packet(input int shift, input int pixels, input int gap, input int reset_after);
        int cycles;
        repeat (gap) begin
            cycle_inputs();
            @(negedge clock);
        end
        make_packet(shift, pixels);
        factor = shift[1:0];
        last_bytes = expected.size() % 8;
        payload_words = (expected.size() + 7) / 8;
        start = 1'b1;
        word_valid = 1'b0;
        word_last = 1'b0;
        out_ready = $urandom_range(99) >= output_stall;
        packet_open = 1;
        @(negedge clock);
        start = 1'b0;
        cycles = 0;
        while (packet_open && cycles < 4000) begin
            if (reset_after >= 0 && cycles == reset_after) begin
                packet_open = 0;
                resets_done++;
                reset = 1'b1;
                word_valid = 1'b0;
                repeat ($urandom_range(16, 40)) @(negedge clock);
                reset = 1'b0;
                return;
            end
            cycle_inputs();
            @(negedge clock);
            cycles++;
        end
        check(!packet_open, $sformatf("factor %0d, %0d pixels: %0d of %0d words after 4000 cycles",
                                      1 << shift, pixels, out_taken, out_expected));
        packet_open = 0;
    endtask

    // the output must stay quiet between packets
    task automatic quiet(input int cycles);
        repeat (cycles) begin
            cycle_inputs();
            @(negedge clock);
            check(!out_valid, "word offered between packets");
        end
    endtask

    int passed = 0;
    int failed = 0;

    task automatic close_case(input string name, input int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("- %s: passed", name);
        end else begin
            failed++;
            $display("- %s: %0d errors", name, errors - errors_before);
        end
    endtask

    initial begin
        int errors_before;
        int shift;
        int pixels;
        int stalls[4];
        stalls = '{0, 10, 30, 60};
        repeat (20) @(negedge clock);
        reset = 1'b0;
        quiet(4);

        // every length of every factor, with random stalls on both sides
        for (shift = 0; shift < 4; shift++) begin
            errors_before = errors;
            for (pixels = 4 << shift; pixels <= 1024; pixels += 4 << shift)
                for (int round = 0; round < 2; round++) begin
                    input_stall = stalls[$urandom_range(3)];
                    output_stall = stalls[$urandom_range(3)];
                    garbage_tail = $urandom_range(1);
                    run_packet(shift, pixels, $urandom_range(1, 6), -1);
                end
            quiet(20);
            close_case($sformatf("factor %0d, %0d to 1024 pixels", 1 << shift, 4 << shift), errors_before);
        end
        if (pass_latency >= 0)
            $display("- factor 1 latency %0d cycles", pass_latency);

        // a gap of one to three cycles before the last raw word only
        errors_before = errors;
        input_stall = 0;
        output_stall = 0;
        for (shift = 0; shift < 4; shift++)
            for (pixels = 4 << shift; pixels <= 1024; pixels += 4 << shift) begin
                last_gap = $urandom_range(1, 3);
                garbage_tail = 1;
                run_packet(shift, pixels, 1, -1);
            end
        last_gap = 0;
        quiet(20);
        close_case("a gap before the last raw word", errors_before);

        // back to back: each start in the cycle after the last word was taken
        errors_before = errors;
        input_stall = 0;
        output_stall = 0;
        for (int n = 0; n < 400; n++) begin
            shift = $urandom_range(3);
            garbage_tail = 1;
            run_packet(shift, (4 << shift) * $urandom_range(1, 256 >> shift), 0, -1);
        end
        quiet(20);
        close_case("back to back, every factor", errors_before);

        // reset in mid-packet, and the next packet starts in the first cycle after it
        errors_before = errors;
        for (int n = 0; n < 200; n++) begin
            shift = $urandom_range(3);
            pixels = (4 << shift) * $urandom_range(1, 256 >> shift);
            input_stall = stalls[$urandom_range(3)];
            output_stall = stalls[$urandom_range(3)];
            garbage_tail = 1;
            run_packet(shift, pixels, $urandom_range(0, 3), $urandom_range(0, pixels / 4 + 6));
            shift = $urandom_range(3);
            run_packet(shift, (4 << shift) * $urandom_range(1, 256 >> shift), 0, -1);
        end
        quiet(20);
        close_case("reset in mid-packet, then a packet", errors_before);

        $display("decimator: %0d packets, %0d words checked, %0d resets in mid-packet, last word at most %0d cycles after the last raw word, %0d errors",
                 packets_done, words_checked, resets_done, latency_max, errors);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #100ms;
        $display("ERROR timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
