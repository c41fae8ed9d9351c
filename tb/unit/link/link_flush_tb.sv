`timescale 1ns/1ps
module link_flush_tb;

    reg clock_packet = 1'b0;
    reg clock_edge = 1'b0;
    reg clock_word = 1'b0;
    reg reset_packet = 1'b1;
    reg reset_link = 1'b1;
    reg enable = 1'b0;

    always #5.555 clock_packet = ~clock_packet;
    always #1.6667 clock_edge = ~clock_edge;
    always @(posedge clock_edge) clock_word <= ~clock_word;

    reg         write_enable = 1'b0;
    reg  [71:0] write_entry = 72'd0;
    reg         link_use = 1'b1;
    wire        use_acknowledged;
    wire        write_hold;
    wire        read_ready;
    wire        read_enable;
    wire [71:0] read_entry;
    wire        active;

    /* verilator lint_off PINCONNECTEMPTY */
    link_buffer buffer (
        .write_clock(clock_packet), .write_reset(reset_packet),
        .write_enable(write_enable), .write_entry(write_entry),
        .free_words(), .write_hold(write_hold),
        .write_pointer(), .committed_pointer(), .free_pointer(),
        .free_freeze(1'b0), .link_use(link_use), .use_acknowledged(use_acknowledged),
        .replay_enable(1'b0), .replay_address(10'd0), .replay_entry(),
        .read_clock(clock_word), .read_reset(reset_link), .sending(active),
        .read_ready(read_ready), .read_enable(read_enable), .read_entry(read_entry)
    );

    link_transmitter transmitter (
        .clock_word(clock_word), .clock_edge(clock_edge), .reset(reset_link), .enable(enable),
        .read_ready(read_ready), .read_enable(read_enable), .read_entry(read_entry),
        .active(active), .frame_sent(), .link_tx()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            if (errors < 20)
                $display("ERROR %s at %t", message, $time);
            errors++;
        end
    endtask

    // Every word carries a serial number in its payload, and the serials of
    // each packet follow on from each other, so a word read from beyond the
    // committed pointer shows up as a zero payload or a break in the serials.
    longint serial = 1;
    longint last_read = 0;
    bit     in_packet = 0;
    longint flushed_from = 0;
    longint flushed_to = 0;
    int     words_read = 0;
    bit [2:0] read_stages = 3'd0;

    always @(posedge clock_word) begin
        read_stages <= {read_stages[1:0], read_enable && read_ready && !reset_link};
        if (read_stages[2]) begin
            words_read++;
            check(read_entry[63:0] != 64'd0, "word read from beyond the committed packets");
            check(read_entry[63:0] > last_read || read_entry[63:0] == 64'd0,
                  $sformatf("word %0d read after word %0d", read_entry[63:0], last_read));
            check(read_entry[63:0] < flushed_from || read_entry[63:0] > flushed_to,
                  $sformatf("flushed word %0d read", read_entry[63:0]));
            if (in_packet)
                check(!read_entry[71] && read_entry[63:0] == last_read + 1,
                      $sformatf("word %0d breaks the packet after word %0d", read_entry[63:0], last_read));
            else
                check(read_entry[71], $sformatf("packet starts with word %0d, which has no start mark", read_entry[63:0]));
            in_packet = !read_entry[70];
            if (read_entry[63:0] != 64'd0)
                last_read = read_entry[63:0];
        end
    end

    // The transmitter decides to start a frame on ready and asks for its
    // first word a block later without looking at ready again, so a ready
    // that was high for no word gives a frame with no payload and a bad FCS.
    int  frame_starts = 0;
    bit  active_last = 1'b0;

    always @(posedge clock_word) begin
        active_last <= active;
        if (active && !active_last)
            frame_starts++;
        if (!reset_link && read_enable && !read_ready)
            check(0, "frame begun with no word waiting");
    end

    // cycles in which the link side held its flush, counted from the trial's rejoin
    int flushed_cycles = 0;

    always @(posedge clock_word)
        if (buffer.flushed)
            flushed_cycles++;

    task automatic write_packet(input int words);
        for (int n = 0; n < words; n++) begin
            @(posedge clock_packet);
            write_enable <= 1'b1;
            write_entry <= {n == 0, n == words - 1, 6'd0, 64'(serial)};
            serial++;
        end
        @(posedge clock_packet) write_enable <= 1'b0;
    endtask

    task automatic wait_word_cycles(input int cycles);
        repeat (cycles) @(posedge clock_word);
    endtask

    // One trial: a packet is committed to a link in use that is not sending,
    // the link is taken out of use, and it is given back so that the link
    // side sees it in use again in the first cycle after its flush moves the
    // read pointer. A packet written after that must be read whole, and
    // nothing else. The transmitter looks at ready once a block, so the
    // offset moves the flush across two blocks, one cycle a trial.
    int trials_timed = 0;

    task automatic trial(input int offset);
        int limit;
        int read_before;
        int starts_before;

        @(posedge clock_packet) reset_packet <= 1'b1;
        @(posedge clock_word) reset_link <= 1'b1;
        enable = 1'b0;
        link_use = 1'b1;
        in_packet = 0;
        wait_word_cycles(8);
        @(posedge clock_packet) reset_packet <= 1'b0;
        @(posedge clock_word) reset_link <= 1'b0;
        limit = 0;
        while ((write_hold || !use_acknowledged) && limit < 2000) begin
            @(posedge clock_packet);
            limit++;
        end
        check(!write_hold && use_acknowledged, "buffer open after its reset");
        starts_before = frame_starts;

        flushed_from = serial;
        write_packet(3);
        flushed_to = serial - 1;
        limit = 0;
        while (!read_ready && limit < 100) begin
            @(posedge clock_word);
            limit++;
        end
        check(read_ready, "committed packet waiting");

        wait_word_cycles(offset);
        link_use = 1'b0;
        wait_word_cycles(6);
        enable = 1'b1;
        limit = 0;
        while (buffer.quiet_count != 5'd23 && limit < 200) begin
            @(posedge clock_word);
            #0.1;
            limit++;
        end
        flushed_cycles = 0;
        link_use = 1'b1;
        wait_word_cycles(8);
        if (flushed_cycles == 1)
            trials_timed++;

        wait_word_cycles(100);
        read_before = words_read;
        write_packet(3);
        limit = 0;
        while (words_read < read_before + 3 && limit < 400) begin
            @(posedge clock_word);
            limit++;
        end
        wait_word_cycles(200);
        check(words_read == read_before + 3, $sformatf("offset %0d: %0d words read for a packet of 3",
                                                      offset, words_read - read_before));
        check(frame_starts == starts_before + 1, $sformatf("offset %0d: %0d frames begun for one packet",
                                                          offset, frame_starts - starts_before));
    endtask

    initial begin
        wait_word_cycles(20);
        for (int offset = 0; offset < 40; offset++)
            trial(offset);
        check(trials_timed == 40, $sformatf("flush held for exactly one cycle in %0d of 40 trials", trials_timed));
        $display("link_flush: 40 trials, %0d words read, %0d errors", words_read, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #2ms;
        $display("ERROR timeout");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
