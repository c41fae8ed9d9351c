`timescale 1ns/1ps
module link_tb;

    `include "link_decoder.svh"

    reg clock_packet = 1'b0;
    reg clock_edge = 1'b0;
    reg clock_word = 1'b0;
    reg reset_packet = 1'b1;
    reg reset_link = 1'b1;
    reg enable = 1'b1;

    always #5.555 clock_packet = ~clock_packet;
    always #1.6667 clock_edge = ~clock_edge;
    always @(posedge clock_edge) clock_word <= ~clock_word;

    reg         write_enable = 1'b0;
    reg  [71:0] write_entry = 72'd0;
    wire [10:0] free_words;
    wire        write_hold;
    wire [10:0] committed_pointer;
    wire [10:0] free_pointer;
    wire [10:0] write_pointer;
    reg         free_freeze = 1'b0;
    reg         link_use = 1'b1;
    wire        use_acknowledged;
    reg         replay_enable = 1'b0;
    reg  [9:0]  replay_address = 10'd0;
    wire [71:0] replay_entry;
    wire        read_ready;
    wire        read_enable;
    wire [71:0] read_entry;
    wire        active;
    wire        frame_sent;
    wire        link_tx;

    link_buffer buffer (
        .write_clock(clock_packet), .write_reset(reset_packet),
        .write_enable(write_enable), .write_entry(write_entry),
        .free_words(free_words), .write_hold(write_hold),
        .write_pointer(write_pointer), .committed_pointer(committed_pointer), .free_pointer(free_pointer),
        .free_freeze(free_freeze), .link_use(link_use), .use_acknowledged(use_acknowledged),
        .replay_enable(replay_enable), .replay_address(replay_address), .replay_entry(replay_entry),
        .read_clock(clock_word), .read_reset(reset_link), .sending(active),
        .read_ready(read_ready), .read_enable(read_enable), .read_entry(read_entry)
    );

    link_transmitter transmitter (
        .clock_word(clock_word), .clock_edge(clock_edge), .reset(reset_link), .enable(enable),
        .read_ready(read_ready), .read_enable(read_enable), .read_entry(read_entry),
        .active(active), .frame_sent(frame_sent), .link_tx(link_tx)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR %s at %t", message, $time);
            errors++;
        end
    endtask

    // grabber
    link_decoder decoder = new();

    always @(posedge clock_edge or negedge clock_edge) begin
        #0.8;
        decoder.push_bit(link_tx);
    end

    // frames written, in order
    typedef byte unsigned bytes_t[$];
    bytes_t expected[$];
    bit     may_drop[$];
    int     matched = 0;
    int     dropped = 0;
    int     sent_frames = 0;

    always @(posedge clock_word)
        if (frame_sent)
            sent_frames++;

    // frame starts at the pins
    int  frame_starts = 0;
    bit  active_last = 1'b0;

    always @(posedge clock_word) begin
        active_last <= active;
        if (active && !active_last)
            frame_starts++;
    end

    // the transmitter asks for a word only when one is waiting
    always @(posedge clock_word)
        if (!reset_link && read_enable && !read_ready)
            check(0, "read asked for with no word waiting");

    // only a reset of the transmitter itself may cut a frame
    bit cut_allowed = 0;

    always @(posedge clock_word)
        if (!reset_link && transmitter.encoder.step == 3'd4 &&
                transmitter.encoder.state == 2'd1 && !transmitter.encoder.fetched)
            check(0, "frame cut in mid-packet");

    // every block taken by the gearbox is complete
    always @(posedge clock_word)
        if (!reset_link && transmitter.encoder.block_take && transmitter.encoder.step != 3'd0)
            check(0, "gearbox took a block before it was ready");

    always @(posedge clock_edge)
        while (decoder.frames.size() != 0) begin
            bytes_t frame;
            frame = decoder.frames.pop_front();
            if (!fcs_good(frame)) begin
                check(cut_allowed, "bad fcs outside a link reset");
                continue;
            end
            while (expected.size() != 0 && expected[0] != frame && may_drop[0]) begin
                void'(expected.pop_front());
                void'(may_drop.pop_front());
                dropped++;
            end
            if (expected.size() == 0 || expected[0] != frame) begin
                check(0, "frame received out of order or corrupted");
                $display("  received %0d bytes, expected %0d frames, head %0d bytes, matched %0d", frame.size(), expected.size(), expected.size() ? expected[0].size() : 0, matched);
                foreach (expected[k]) if (expected[k] == frame) $display("  found at %0d", k);
            end else begin
                void'(expected.pop_front());
                void'(may_drop.pop_front());
                matched++;
            end
        end

    function automatic bytes_t random_frame(int length);
        bytes_t frame;
        bit [31:0] fcs;
        for (int i = 0; i < length - 4; i++)
            frame.push_back($urandom);
        fcs = crc32_bytes(frame);
        for (int i = 0; i < 4; i++)
            frame.push_back(fcs[8*i +: 8]);
        return frame;
    endfunction

    // writer in the packet domain, sampled at the falling edge
    int write_gap_percent = 10;
    bit writer_run = 0;
    bit start_after_hold = 0;
    int first_words = 0;
    int first_committed = -1;
    int written = 0;

    reg [71:0] written_entries [0:1023];

    task automatic write_frame(bytes_t frame);
        int words;
        words = (frame.size() + 7) / 8;
        expected.push_back(frame);
        may_drop.push_back(0);
        for (int w = 0; w < words; w++) begin
            while (w != 0 && $urandom_range(99) < write_gap_percent) begin
                write_enable = 1'b0;
                @(negedge clock_packet);
            end
            write_enable = 1'b1;
            // the bytes after the end carry garbage, which the buffer clears
            write_entry[63:0] = 0;
            for (int j = 0; j < 8; j++)
                if (8*w + j < frame.size())
                    write_entry[8*j +: 8] = frame[8*w + j];
            write_entry[71] = (w == 0);
            write_entry[70] = (w == words - 1);
            write_entry[69:67] = frame.size() % 8;
            write_entry[66:64] = 3'd0;
            if (!write_hold)
                written_entries[write_pointer[9:0]] = write_entry;
            for (int j = 0; j < 8; j++)
                if (8*w + j >= frame.size())
                    write_entry[8*j +: 8] = $urandom_range(1, 255);
            @(negedge clock_packet);
        end
        write_enable = 1'b0;
        written++;
    endtask

    initial begin
        forever begin
            @(negedge clock_packet);
            if (writer_run && !reset_packet) begin
                bytes_t frame;
                if (start_after_hold) begin
                    while (!write_hold)
                        @(negedge clock_packet);
                    while (write_hold)
                        @(negedge clock_packet);
                    start_after_hold = 0;
                    frame = random_frame($urandom_range(64, 400));
                    first_words = (frame.size() + 7) / 8;
                    write_frame(frame);
                    repeat (2) @(negedge clock_packet);
                    first_committed = committed_pointer;
                    continue;
                end
                frame = random_frame($urandom_range(64, 400));
                if (free_words >= (frame.size() + 7) / 8 && !write_hold)
                    write_frame(frame);
            end
        end
    end

    task automatic mark_all_droppable();
        foreach (may_drop[i])
            may_drop[i] = 1;
    endtask

    task automatic wait_drained(int limit_us);
        for (int i = 0; i < limit_us * 10 && expected.size() != 0; i++)
            #100;
        #2000;
    endtask

    // retention
    realtime last_read_time;
    int      reads = 0;

    always @(posedge clock_word)
        if (read_enable && read_ready) begin
            reads++;
            last_read_time = $realtime;
        end

    // The frame at the pins ends whole, the committed and unsent frames and
    // the one being written are dropped, and a frame written in the first
    // cycle after the hold arrives.
    task automatic packet_reset_in_flight(int reset_cycles);
        int first_read;
        int starts_at_reset;
        int sent_at_reset;
        int matched_before;
        int dropped_before;
        bit sent_in_hold;
        realtime reset_time;

        writer_run = 0;
        wait_drained(100);
        check(expected.size() == 0, "link drained before the packet reset");
        matched_before = matched;
        dropped_before = dropped;

        @(negedge clock_packet);
        write_frame(random_frame(400));
        write_frame(random_frame(200));
        write_frame(random_frame(100));
        wait (active);
        first_read = reads;
        wait (reads >= first_read + 10);

        fork
            write_frame(random_frame(400));
            begin
                repeat (5) @(posedge clock_packet);
                reset_packet <= 1'b1;
                reset_time = $realtime;
                starts_at_reset = frame_starts;
                sent_at_reset = sent_frames;
                for (int i = 1; i < expected.size(); i++)
                    may_drop[i] = 1;
                repeat (reset_cycles) @(posedge clock_packet);
                reset_packet <= 1'b0;
            end
        join

        @(negedge clock_packet);
        while (write_hold)
            @(negedge clock_packet);
        // another link may still be sending a packet of 165 words
        check($realtime - reset_time >= 168 * 16.5 * 6.667, "write side held for the longest packet at the pins");
        sent_in_hold = sent_frames == sent_at_reset + 1;
        check(sent_in_hold, "frame at the pins ends before the write side is released");
        check(frame_starts == starts_at_reset, "no frame starts while the write side is held");
        write_frame(random_frame(72));
        wait_drained(100);

        check(expected.size() == 0, "frame after the packet reset arrives");
        check(matched == matched_before + 2, "frame at the pins and the frame after the reset match");
        check(dropped == dropped_before + 3, "committed, unsent and open frames dropped");
        $display("packet reset of %0d cycles: %0d matched, %0d dropped", reset_cycles,
                 matched - matched_before, dropped - dropped_before);
    endtask

    initial begin
        realtime freed_time;
        int starts_before;
        int frozen_free;
        int replay_errors;

        #200;
        @(posedge clock_packet) reset_packet <= 1'b0;
        @(posedge clock_word) reset_link <= 1'b0;
        while (!decoder.locked || write_hold)
            #100;
        #100;

        // retention of one frame on an empty buffer
        check(free_words == 11'd1024, "empty buffer reports 1024 free words");
        @(negedge clock_packet);
        write_frame(random_frame(200));
        wait (reads == 25);
        #100;
        check(free_words == 11'd999, "a frame of 25 words is held after it is read");
        wait (free_words == 11'd1024);
        freed_time = $realtime;
        $display("retention measured %0.3f us", (freed_time - last_read_time) / 1000.0);
        check(freed_time - last_read_time >= 40000.0 && freed_time - last_read_time <= 42700.0,
              "retention between 40 and 42.7 us");

        // steady traffic, every end byte
        writer_run = 1;
        wait_drained(20);
        #30000;
        $display("steady traffic: %0d frames matched, %0d written", matched, written);
        check(matched >= 10, "steady traffic");
        check(decoder.errors == 0, "no bad control blocks");

        // disabled link sends idle only
        starts_before = decoder.starts;
        enable = 1'b0;
        #3000;
        starts_before = decoder.starts;
        #20000;
        check(decoder.starts == starts_before, "no frame starts while the link is disabled");
        check(!active, "link inactive while disabled");
        enable = 1'b1;
        #20000;
        check(decoder.starts > starts_before, "frames resume after enable");

        // down in mid-traffic: the packet being sent ends whole, then idle
        // blocks, and the link side moves read and free to the commit
        #5111;
        link_use = 1'b0;
        free_freeze = 1'b1;
        frozen_free = free_pointer;
        writer_run = 0;
        #3000;
        check(free_pointer == frozen_free, "free pointer held while frozen");
        wait (!use_acknowledged);
        starts_before = decoder.starts;
        check(free_pointer == frozen_free, "free pointer still held after the link side flushed");
        #1000;
        check(!active, "no frame sent after the down");

        // replay read on port A, data two cycles after the address
        replay_errors = 0;
        for (int address = frozen_free; address != committed_pointer; address = (address + 1) % 2048) begin
            @(negedge clock_packet);
            replay_enable = 1'b1;
            replay_address = address[9:0];
            @(negedge clock_packet);
            replay_enable = 1'b0;
            @(negedge clock_packet);
            if (replay_entry !== written_entries[address % 1024])
                replay_errors++;
        end
        check(replay_errors == 0, "replay port reads the retained entries unchanged");
        free_freeze = 1'b0;
        #2000;
        check(free_pointer == write_pointer, "free reaches the write pointer after the freeze ends");
        check(decoder.starts == starts_before, "no frame starts while the link is down");
        for (int i = 0; i < expected.size(); i++)
            may_drop[i] = 1;
        link_use = 1'b1;
        wait (use_acknowledged);
        writer_run = 1;
        #30000;
        check(decoder.starts > starts_before, "frames resume after the up");

        // packet-domain reset while a frame is at the pins, short and long
        packet_reset_in_flight(20);
        packet_reset_in_flight(800);
        writer_run = 1;
        #20000;

        // packet-domain reset alone in mid-traffic
        #3777;
        mark_all_droppable();
        @(posedge clock_packet) reset_packet <= 1'b1;
        repeat (20) @(posedge clock_packet);
        mark_all_droppable();
        reset_packet <= 1'b0;
        #30000;

        // link reset alone in mid-traffic, a frame starts in the first free cycle
        mark_all_droppable();
        cut_allowed = 1;
        start_after_hold = 1;
        @(posedge clock_word) reset_link <= 1'b1;
        repeat (40) @(posedge clock_word);
        mark_all_droppable();
        reset_link <= 1'b0;

        // frames sent before the grabber relocks are lost
        for (int i = 0; i < 200; i++) begin
            mark_all_droppable();
            #100;
        end
        check(first_words != 0 && first_committed == first_words, "frame written in the first cycle after the hold is committed");
        #40000;
        cut_allowed = 0;

        writer_run = 0;
        wait_drained(100);
        check(expected.size() == 0, "every frame after the resets arrives");
        check(decoder.idle_violations == 0, "an idle block follows every terminate");
        check(sent_frames >= matched, "LINK_FRAMES count");
        $display("link: %0d frames written, %0d matched, %0d dropped at resets, %0d errors",
                 written, matched, dropped, errors);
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
