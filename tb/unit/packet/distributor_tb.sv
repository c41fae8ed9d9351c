`timescale 1ns/1ps
module distributor_tb;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5.555 clock = ~clock;

    reg         frame_valid = 1'b0;
    wire        frame_ready;
    reg  [63:0] frame_data = 64'd0;
    reg         frame_start = 1'b0;
    reg         frame_end = 1'b0;
    reg  [2:0]  frame_end_bytes = 3'd0;
    reg  [7:0]  frame_length_words = 8'd0;
    reg  [7:0]  links_enabled = 8'hFF;
    wire [7:0]  links_up;
    reg         status_received = 1'b0;
    wire [7:0]  link_use;
    reg  [87:0] link_free = {8{11'd1024}};
    wire [7:0]  buffer_write;
    wire [71:0] buffer_entry;
    wire        buffer_flush;

    // links are taken down by their enable and come back at the next
    // packet, with an empty buffer model behind each one
    /* verilator lint_off PINCONNECTEMPTY */
    distributor dut (
        .clock(clock), .reset(reset), .power_up(1'b0),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_start(frame_start), .frame_end(frame_end), .frame_end_bytes(frame_end_bytes),
        .frame_length_words(frame_length_words), .frame_opens(1'b1), .frame_epoch_start(1'b0),
        .framer_flush(buffer_flush),
        .status_received(status_received), .link_lock(8'hFF), .uplink_down(1'b0), .los_0(1'b0),
        .tx_fault(8'd0), .link_enable(links_enabled), .link_domain_reset(1'b0),
        .link_free(link_free), .write_pointers(88'd0), .committed_pointers(88'd0), .free_pointers(88'd0),
        .use_acknowledged(link_use), .link_use(link_use), .free_freeze(), .replay_enable(),
        .replay_address(), .replay_entries(576'd0),
        .buffer_write(buffer_write), .buffer_entry(buffer_entry), .links_up(links_up),
        .link_down(), .link_down_index(), .link_down_cause(), .link_up(), .link_up_index()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always begin
        repeat (20) @(posedge clock);
        status_received <= 1'b1;
        @(posedge clock);
        status_received <= 1'b0;
    end

    int errors = 0;
    int frames = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR %s at %t", message, $time);
            errors++;
        end
    endtask

    function automatic int free_of(int link);
        return link_free[11*link +: 11];
    endfunction

    // the link that must be chosen, or -1 when none has room
    function automatic int best_link(int words);
        int best = -1;
        for (int link = 0; link < 8; link++)
            if (links_up[link] && free_of(link) >= words && (best < 0 || free_of(link) > free_of(best)))
                best = link;
        return best;
    endfunction

    // buffer model: a link loses the words written to it, the test raises them
    int written_words[8];
    int current_link = -1;
    int current_words = 0;

    always @(posedge clock)
        if (buffer_write != 0) begin
            int link;
            link = $clog2(buffer_write);
            check($onehot(buffer_write), "one link written at a time");
            check(current_link < 0 || link == current_link, "a frame stays on one link");
            if (buffer_entry[71]) begin
                current_link = link;
                placed_link = link;
                current_words = 0;
            end
            current_words++;
            link_free[11*link +: 11] <= link_free[11*link +: 11] - 1;
            if (buffer_entry[70]) begin
                current_link = -1;
                frames++;
            end
        end

    int placed_link = -1;
    int sizes_drawn[int];
    bit [7:0] links_placed;
    int candidate_passes[2];
    int links_up_sum = 0;

    task automatic send_frame(int words, int expect_link);
        frame_valid = 1'b1;
        for (int w = 0; w < words; w++) begin
            frame_start = (w == 0);
            frame_end = (w == words - 1);
            frame_end_bytes = 3'($urandom);
            frame_length_words = (w == 0) ? words : 8'($urandom);
            frame_data = {$urandom, $urandom};
            while (!frame_ready)
                @(negedge clock);
            @(negedge clock);
        end
        frame_valid = 1'b0;
        repeat (3) @(negedge clock);
        check(placed_link == expect_link, $sformatf("frame of %0d words placed on link %0d, expected %0d", words, placed_link, expect_link));
    endtask

    task automatic every_link_back();
        links_enabled = 8'hFF;
        repeat (2500) @(negedge clock);
        link_free = {8{11'd1024}};
        send_frame(20, best_link(20));
        for (int i = 0; i < 100 && links_up != 8'hFF; i++)
            @(negedge clock);
        check(links_up == 8'hFF, $sformatf("every link back after its holdoff (up %b)", links_up));
    endtask

    initial begin
        repeat (4) @(posedge clock);
        reset <= 1'b0;
        @(negedge clock);

        // every link empty, ties go to link 0, then to the next
        for (int link = 0; link < 8; link++)
            send_frame(20, link);
        send_frame(20, 0);

        // most free space wins
        link_free = {11'd300, 11'd900, 11'd500, 11'd901, 11'd100, 11'd900, 11'd50, 11'd10};
        send_frame(100, 4);
        link_free = {11'd300, 11'd900, 11'd500, 11'd899, 11'd100, 11'd900, 11'd50, 11'd10};
        send_frame(100, 2);
        send_frame(100, 6);

        // links that are down or lack room are skipped
        link_free = {11'd1000, 11'd30, 11'd30, 11'd30, 11'd30, 11'd30, 11'd30, 11'd165};
        links_enabled = 8'h7F;
        repeat (10) @(negedge clock);
        send_frame(165, 0);
        link_free = {11'd1000, 11'd30, 11'd30, 11'd30, 11'd30, 11'd40, 11'd30, 11'd20};
        send_frame(35, 2);

        // no room anywhere stalls until a buffer drains
        link_free = {8{11'd10}};
        links_enabled = 8'hFF;
        fork
            send_frame(64, 5);
            begin
                repeat (50) @(negedge clock);
                check(buffer_write == 0 && frames == 14, "stall while no link has room");
                link_free[11*5 +: 11] = 11'd64;
            end
        join

        // random choices, checked against the model, in groups of 20 passes
        // with one link mask each, because a link that is enabled again waits
        // out its 22 us holdoff and then joins with the next packet
        for (int group = 0; group < 25; group++) begin
            bit [7:0] mask;
            every_link_back();

            do
                mask = 8'($urandom);
            while ($countones(mask) < 2);
            links_enabled = mask;
            for (int i = 0; i < 200 && links_up != mask; i++)
                @(negedge clock);
            check(links_up == mask, $sformatf("links up %b follow the enable %b", links_up, mask));

            for (int pass = 0; pass < 20; pass++) begin
                int words;
                int candidates;
                words = $urandom_range(8, 165);
                sizes_drawn[words] = 1;
                for (int link = 0; link < 8; link++)
                    if ($urandom_range(1) == 0)
                        link_free[11*link +: 11] = $urandom_range(1024);
                repeat (10) @(negedge clock);
                if (best_link(words) < 0)
                    for (int link = 7; link >= 0; link--)
                        if (links_up[link])
                            link_free[11*link +: 11] = 11'd1024;
                candidates = 0;
                for (int link = 0; link < 8; link++)
                    candidates += links_up[link] && free_of(link) >= words;
                candidate_passes[candidates > 1 ? 1 : 0]++;
                links_up_sum += $countones(links_up);
                send_frame(words, best_link(words));
                links_placed[placed_link] = 1'b1;
            end
        end
        $display("random choices: 500 frames of %0d sizes on %0d links, %.1f links up on average, two or more candidate links in %0d of 500 passes",
                 sizes_drawn.num(), $countones(links_placed), real'(links_up_sum) / 500.0, candidate_passes[1]);
        check(candidate_passes[1] >= 250, "two or more candidate links in at least half of the random passes");
        every_link_back();

        // reset in mid-frame, a frame offered in the first cycle after it
        link_free = {8{11'd1024}};
        fork
            send_frame(100, 0);
            begin
                repeat (30) @(posedge clock);
                reset <= 1'b1;
                repeat (5) @(posedge clock);
                reset <= 1'b0;
            end
        join_any
        disable fork;
        check(buffer_write == 0, "no write during reset");
        current_link = -1;
        frame_valid = 1'b0;
        link_free = {8{11'd1024}};
        @(negedge clock);
        send_frame(30, 0);

        check(buffer_flush == 1'b0, "no flush while a link is up");
        $display("distributor: %0d frames, %0d errors", frames, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #10ms;
        $display("ERROR timeout");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
