`timescale 1ns/1ps
module link_loss_tb;

    `include "link_decoder.svh"

    reg clock_packet = 1'b0;
    reg clock_link_edge = 1'b0;
    reg clock_link_word = 1'b0;
    reg clock_uplink = 1'b0;
    reg reset_packet = 1'b1;
    reg reset_link = 1'b1;
    reg reset_uplink = 1'b1;
    reg power_up = 1'b1;
    reg time_synchronized = 1'b1;

    always #5.555 clock_packet = ~clock_packet;
    always #1.6667 clock_link_edge = ~clock_link_edge;
    always @(posedge clock_link_edge) clock_link_word <= ~clock_link_word;
    always #4 clock_uplink = ~clock_uplink;

    reg  [7:0]      stream_header_valid = 8'd0;
    reg  [8*32-1:0] stream_frame = 0;
    reg  [8*12-1:0] stream_line = 0;
    reg  [7:0]      stream_packet_index = 0;
    reg  [8*11-1:0] stream_payload_bytes = 0;
    reg  [7:0]      stream_frame_last = 0;
    reg  [7:0]      stream_valid = 0;
    wire [7:0]      stream_ready;
    reg  [8*64-1:0] stream_data = 0;
    reg  [7:0]      stream_last = 0;
    reg  [8*3-1:0]  stream_last_bytes = 0;

    reg          ack_write = 1'b0;
    reg  [63:0]  ack_entry = 64'd0;
    wire         ack_full;
    reg          event_write = 1'b0;
    reg  [111:0] event_entry = 112'd0;
    wire         event_full;
    reg  [7:0]   link_lock = 8'hFF;
    reg  [7:0]   lock_mask = 8'hFF;
    reg          uplink_down = 1'b0;
    reg  [7:0]   tx_fault = 8'd0;
    bit  [7:0]   cut = 8'd0;
    reg          link_status_received = 1'b0;
    wire         link_down;
    wire [2:0]   link_down_index;
    wire [7:0]   link_down_cause;
    wire         link_up;
    wire [2:0]   link_up_index;
    wire [7:0]   links_in_use;

    reg         packet_register_request = 1'b0;
    reg         packet_register_write = 1'b0;
    reg  [11:0] packet_register_address = 12'd0;
    reg  [31:0] packet_register_write_data = 32'd0;
    wire        packet_register_done;
    wire [31:0] packet_register_read_data;
    wire        packet_register_error;
    reg         link_register_request = 1'b0;
    reg         link_register_write = 1'b0;
    reg  [11:0] link_register_address = 12'd0;
    reg  [31:0] link_register_write_data = 32'd0;
    wire        link_register_done;
    wire [31:0] link_register_read_data;
    wire        link_register_error;
    wire [7:0]  link_tx_p;

    packet_path dut (
        .clock_packet(clock_packet), .reset_packet(reset_packet),
        .clock_link_word(clock_link_word), .clock_link_edge(clock_link_edge), .reset_link(reset_link),
        .clock_uplink(clock_uplink), .reset_uplink(reset_uplink),
        .stream_header_valid(stream_header_valid), .stream_frame(stream_frame), .stream_line(stream_line),
        .stream_packet_index(stream_packet_index), .stream_payload_bytes(stream_payload_bytes),
        .stream_frame_last(stream_frame_last), .stream_factor(16'd0), .stream_trailer(8'd0),
        .stream_valid(stream_valid), .stream_ready(stream_ready),
        .stream_data(stream_data), .stream_last(stream_last), .stream_last_bytes(stream_last_bytes),
        .record_read_enable(), .record_read_address(), .record_read_data(32'd0),
        .ack_write(ack_write), .ack_entry(ack_entry), .ack_full(ack_full),
        .event_write(event_write), .event_entry(event_entry), .event_full(event_full),
        .link_lock(link_lock), .link_status_received(link_status_received),
        .link_zero_uplink_down(uplink_down), .sfp_los_0(1'b0), .sfp_tx_fault(tx_fault),
        .link_down(link_down), .link_down_index(link_down_index), .link_down_cause(link_down_cause),
        .link_up(link_up), .link_up_index(link_up_index), .links_in_use(links_in_use),
        .power_up(power_up), .time_synchronized(time_synchronized),
        .packet_register_request(packet_register_request), .packet_register_write(packet_register_write),
        .packet_register_address(packet_register_address), .packet_register_write_data(packet_register_write_data),
        .packet_register_done(packet_register_done), .packet_register_read_data(packet_register_read_data),
        .packet_register_error(packet_register_error),
        .link_register_request(link_register_request), .link_register_write(link_register_write),
        .link_register_address(link_register_address), .link_register_write_data(link_register_write_data),
        .link_register_done(link_register_done), .link_register_read_data(link_register_read_data),
        .link_register_error(link_register_error),
        .link_tx_p(link_tx_p)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR %s at %t", message, $time);
            errors++;
        end
    endtask

    // expected packets by type and stream, without flags, epoch and sequence
    typedef byte unsigned bytes_t[$];
    bytes_t expected[int][$];
    bit     droppable[int][$];
    bytes_t stream_queue[8][$];
    int     stream_meta[8][$];

    function automatic bytes_t make_header(int kind, int stream, int frame, int line, int index, int length, int last);
        bytes_t header;
        header = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h88, 8'hB5};
        header.push_back((kind << 4) | 1);
        header.push_back((last ? 8'h04 : 8'h00) | (time_synchronized ? 8'h08 : 8'h00));
        header.push_back(stream);
        header.push_back(0);
        repeat (4) header.push_back(0);
        header.push_back(frame >> 24); header.push_back(frame >> 16); header.push_back(frame >> 8); header.push_back(frame);
        header.push_back(line >> 8); header.push_back(line);
        header.push_back(index);
        header.push_back(0);
        header.push_back(length >> 8); header.push_back(length);
        return header;
    endfunction

    function automatic void add_expected(int key, bytes_t packet);
        while (packet.size() < 60)
            packet.push_back(0);
        expected[key].push_back(packet);
        droppable[key].push_back(0);
    endfunction

    function automatic void mark_droppable();
        foreach (droppable[key])
            foreach (droppable[key][i])
                droppable[key][i] = 1;
    endfunction

    task automatic queue_stream(int stream, int length);
        bytes_t payload;
        bytes_t packet;
        int frame = $urandom;
        int line = $urandom_range(2047);
        for (int i = 0; i < length; i++)
            payload.push_back($urandom);
        stream_queue[stream].push_back(payload);
        stream_meta[stream].push_back(frame);
        stream_meta[stream].push_back(line);
        stream_meta[stream].push_back(0);
        stream_meta[stream].push_back(0);
        packet = make_header(1, stream, frame, line, 0, length, 0);
        foreach (payload[i])
            packet.push_back(payload[i]);
        add_expected(16 + stream, packet);
    endtask

    // region models, driven at the falling edge
    for (genvar s = 0; s < 8; s++) begin : region
        initial begin
            bytes_t payload;
            int beats;
            bit taken;
            forever begin
                @(negedge clock_packet);
                stream_valid[s] = 1'b0;
                stream_header_valid[s] = 1'b0;
                if (stream_queue[s].size() == 0 || reset_packet)
                    continue;
                payload = stream_queue[s].pop_front();
                stream_frame[32*s +: 32] = stream_meta[s].pop_front();
                stream_line[12*s +: 12] = stream_meta[s].pop_front();
                stream_packet_index[s] = stream_meta[s].pop_front();
                stream_frame_last[s] = stream_meta[s].pop_front();
                stream_payload_bytes[11*s +: 11] = payload.size();
                stream_header_valid[s] = 1'b1;
                beats = (payload.size() + 7) / 8;
                for (int b = 0; b < beats; b++) begin
                    for (int j = 0; j < 8; j++)
                        stream_data[64*s + 8*j +: 8] = (8*b + j < payload.size()) ? payload[8*b + j] : 8'($urandom);
                    stream_last[s] = (b == beats - 1);
                    stream_last_bytes[3*s +: 3] = payload.size() % 8;
                    taken = 0;
                    while (!taken && !reset_packet) begin
                        stream_valid[s] = $urandom_range(9) != 0;
                        taken = stream_valid[s] && stream_ready[s];
                        if (!taken)
                            @(negedge clock_packet);
                    end
                    if (reset_packet)
                        break;
                    if (b != beats - 1)
                        @(negedge clock_packet);
                end
            end
        end
    end

    // acknowledge and event writes in the uplink domain, one writer each
    reg [63:0]  ack_pending[$];
    reg [111:0] event_pending[$];

    task automatic write_ack(input [63:0] entry);
        bytes_t packet;
        ack_pending.push_back(entry);
        packet = make_header(2, 0, 0, 0, 0, 8, 0);
        for (int i = 7; i >= 0; i--)
            packet.push_back(entry[8*i +: 8]);
        add_expected(2, packet);
    endtask

    task automatic write_event(input [111:0] entry);
        bytes_t packet;
        event_pending.push_back(entry);
        packet = make_header(3, 0, 0, 0, 0, 16, 0);
        packet.push_back(entry[111:104]);
        packet.push_back(entry[103:96]);
        packet.push_back(0);
        packet.push_back(0);
        for (int i = 11; i >= 0; i--)
            packet.push_back(entry[8*i +: 8]);
        add_expected(3, packet);
    endtask

    always @(negedge clock_uplink) begin
        ack_write = 1'b0;
        event_write = 1'b0;
        if (ack_pending.size() != 0 && !ack_full) begin
            ack_write = 1'b1;
            ack_entry = ack_pending.pop_front();
        end
        if (event_pending.size() != 0 && !event_full) begin
            event_write = 1'b1;
            event_entry = event_pending.pop_front();
        end
    end

    // grabber status messages, the lock mask is applied one cycle after the strobe
    bit status_on = 0;
    int status_count = 0;

    initial
        forever begin
            #5000;
            if (!status_on || uplink_down)
                continue;
            status_count++;
            @(posedge clock_uplink);
            link_status_received <= !reset_uplink;
            @(posedge clock_uplink);
            link_status_received <= 1'b0;
            for (int link = 0; link < 8; link++) begin
                link_lock[link] <= lock_mask[link] && decoders[link].locked && !lock_lost[link];
                lock_lost[link] = 0;
            end
        end

    // a loss of block lock is reported at least once
    bit [7:0] lock_lost = 0;

    always @(posedge clock_link_edge)
        for (int link = 0; link < 8; link++)
            if (!decoders[link].locked)
                lock_lost[link] = 1;

    // grabber, one decoder per link
    link_decoder decoders[8];
    int per_link[8];
    int received = 0;
    int dropped = 0;
    int sequences[int][$];
    int epoch_flags[int];
    int restart_count = 0;
    int dump;
    bit seen[bit [39:0]];
    int duplicates = 0;
    int frame_received[int];
    int watch_link = -1;
    int first_frame_on_watch = -1;
    int dropped_frame_number = -1;
    bit [55:0] first_of_epoch[int];
    int dropped_events = 0;

    initial
        for (int link = 0; link < 8; link++)
            decoders[link] = new();

    always @(posedge clock_link_edge or negedge clock_link_edge) begin
        #0.8;
        for (int link = 0; link < 8; link++)
            decoders[link].push_bit(cut[link] ? 1'b0 : link_tx_p[link]);
    end

    always @(posedge clock_link_edge)
        for (int link = 0; link < 8; link++)
            while (decoders[link].frames.size() != 0)
                accept_frame(link, decoders[link].frames.pop_front());

    function automatic void accept_frame(int link, bytes_t frame);
        bytes_t body;
        int key;
        bit found;
        if (!fcs_good(frame))
            return;
        for (int i = 0; i < frame.size(); i++)
            $fwrite(dump, "%02x", frame[i]);
        $fwrite(dump, "\n");
        body = frame[0:frame.size()-5];
        if (seen.exists({body[17], body[18], body[19], body[20], body[21]})) begin
            duplicates++;
            return;
        end
        seen[{body[17], body[18], body[19], body[20], body[21]}] = 1;
        if ((body[14] >> 4) == 3 && body[32] == 8'h03) begin
            dropped_events++;
            dropped_frame_number = {body[36], body[37], body[38], body[39]};
            if ({body[18], body[19], body[20], body[21]} == 0)
                first_of_epoch[body[17]] = {body[14], body[15], body[32], body[18], body[19], body[20], body[21]};
            sequences[body[17]].push_back({body[18], body[19], body[20], body[21]});
            if (body[15] & 2)
                epoch_flags[body[17]] = {body[18], body[19], body[20], body[21]};
            return;
        end
        key = (body[14] >> 4) == 1 ? 16 + body[16] : (body[14] >> 4);
        if (key == 16) begin
            int frame_number = {body[22], body[23], body[24], body[25]};
            frame_received[frame_number]++;
            if (watch_link >= 0 && link == watch_link && first_frame_on_watch < 0)
                first_frame_on_watch = frame_number;
        end
        if (first_of_epoch.exists(body[17]) == 0 || {body[18], body[19], body[20], body[21]} == 0)
            first_of_epoch[body[17]] = {body[14], body[15], body[32], body[18], body[19], body[20], body[21]};
        found = 0;
        if (expected.exists(key))
            foreach (expected[key][n]) begin
                bit same = expected[key][n].size() == body.size();
                if (same)
                    foreach (body[i])
                        if (!(i == 17 || (i >= 18 && i <= 21)) &&
                                expected[key][n][i] != (i == 15 ? body[i] & 8'hFC : body[i])) begin
                            same = 0;
                            break;
                        end
                if (same) begin
                    expected[key].delete(n);
                    droppable[key].delete(n);
                    found = 1;
                    break;
                end
            end
        if (!found) begin
            $display("ERROR link %0d packet type %02x stream %0d of %0d bytes not expected", link, body[14], body[16], body.size());
            errors++;
        end
        sequences[body[17]].push_back({body[18], body[19], body[20], body[21]});
        if (body[15] & 1)
            restart_count++;
        if (body[15] & 2)
            epoch_flags[body[17]] = {body[18], body[19], body[20], body[21]};
        per_link[link]++;
        received++;
    endfunction

    function automatic int outstanding(bit count_droppable);
        int pending = 0;
        foreach (expected[key])
            foreach (droppable[key][i])
                if (count_droppable || !droppable[key][i])
                    pending++;
        return pending;
    endfunction

    task automatic wait_delivered(int limit_us);
        for (int i = 0; i < limit_us * 10 && outstanding(0) != 0; i++)
            #100;
    endtask

    task automatic drop_droppable();
        foreach (expected[key])
            for (int i = droppable[key].size() - 1; i >= 0; i--)
                if (droppable[key][i]) begin
                    expected[key].delete(i);
                    droppable[key].delete(i);
                    dropped++;
                end
    endtask

    task automatic wait_locked();
        bit all;
        do begin
            #100;
            all = 1;
            for (int link = 0; link < 8; link++)
                all &= decoders[link].locked;
        end while (!all);
    endtask

    task automatic packet_access(input write, input [11:0] address, input [31:0] data, output [31:0] value, output error);
        if (clock_packet)
            @(negedge clock_packet);
        packet_register_request = 1'b1;
        packet_register_write = write;
        packet_register_address = address;
        packet_register_write_data = data;
        @(negedge clock_packet);
        packet_register_request = 1'b0;
        while (!packet_register_done)
            @(negedge clock_packet);
        value = packet_register_read_data;
        error = packet_register_error;
    endtask

    task automatic link_access(input write, input [11:0] address, input [31:0] data, output [31:0] value, output error);
        if (clock_link_word)
            @(negedge clock_link_word);
        link_register_request = 1'b1;
        link_register_write = write;
        link_register_address = address;
        link_register_write_data = data;
        @(negedge clock_link_word);
        link_register_request = 1'b0;
        while (!link_register_done)
            @(negedge clock_link_word);
        value = link_register_read_data;
        error = link_register_error;
    endtask

    task automatic traffic(int packets, int max_length, bit with_control = 1);
        for (int n = 0; n < packets; n++) begin
            queue_stream($urandom_range(7), $urandom_range(5, max_length));
            if (with_control && n % 10 == 0)
                write_ack({$urandom, $urandom});
            if (with_control && n % 13 == 0)
                write_event({16'($urandom), $urandom, $urandom, $urandom});
        end
    endtask

    reg [31:0] value;
    reg        error;

    // frames of one region, ten lines of two packets
    localparam LINES = 10;
    int next_frame = 100;

    task automatic queue_frames(int count);
        for (int f = 0; f < count; f++) begin
            for (int line = 0; line < LINES; line++)
                for (int index = 0; index < 2; index++) begin
                    bytes_t payload;
                    bytes_t packet;
                    for (int i = 0; i < 600; i++)
                        payload.push_back($urandom);
                    stream_queue[0].push_back(payload);
                    stream_meta[0].push_back(next_frame);
                    stream_meta[0].push_back(line);
                    stream_meta[0].push_back(index);
                    stream_meta[0].push_back(line == LINES - 1 && index == 1);
                    packet = make_header(1, 0, next_frame, line, index, 600, line == LINES - 1 && index == 1);
                    foreach (payload[i])
                        packet.push_back(payload[i]);
                    add_expected(16, packet);
                end
            frame_received[next_frame] = 0;
            next_frame++;
        end
    endtask

    function automatic bit frame_complete(int frame);
        return frame_received.exists(frame) && frame_received[frame] == 2 * LINES;
    endfunction

    task automatic wait_frames(int last, int limit_us);
        for (int i = 0; i < limit_us * 10 && !frame_complete(last); i++)
            #100;
    endtask

    // the framer is on frame f, line l
    task automatic wait_line(int frame, int line);
        while (!(dut.framer.setup_fields && dut.framer.kind == 2'd1 &&
                 dut.framer.stream_frame[31:0] == frame && dut.framer.stream_line[11:0] == line))
            @(posedge clock_packet);
    endtask

    // link down and up events from the distributor
    int down_cause[8];
    int up_events[8];

    always @(posedge clock_packet) begin
        if (link_down)
            down_cause[link_down_index] = link_down_cause;
        if (link_up)
            up_events[link_up_index]++;
    end

    // monitors: a ready link joins only at a frame boundary or with no link
    // in use, and no buffer word is written before it is freed
    int joins_at_once = 0;
    int joins_at_boundary = 0;

    always @(posedge clock_packet)
        for (int link = 0; link < 8; link++)
            if (dut.distributor.state[3*link +: 3] == 3'd5 && !dut.distributor.take_down[link] &&
                    (dut.distributor.join_at_once || dut.distributor.place_opens_candidate)) begin
                if (dut.distributor.join_at_once)
                    joins_at_once++;
                else
                    joins_at_boundary++;
            end

    always @(posedge clock_packet)
        for (int link = 0; link < 8; link++)
            if (dut.distributor.state[3*link +: 3] == 3'd5 && dut.distributor.link_use[link])
                check(0, $sformatf("link %0d in use while waiting for a frame boundary", link));

    // a join that is not at once must come with the first packet of a frame
    bit join_pending = 0;
    bit join_watch = 0;
    bit framer_packet = 0;
    bit [7:0] ready_at_place = 0;
    int join_words = 0;

    always @(posedge clock_packet) begin
        if (dut.distributor.place)
            framer_packet = !dut.distributor.source_replay;
        for (int link = 0; link < 8; link++)
            if (ready_at_place[link] && dut.distributor.state[3*link +: 3] == 3'd6)
                join_watch = 1;
        ready_at_place = 0;
        if (dut.distributor.place && !dut.distributor.source_replay) begin
            join_watch = 0;
            join_words = 0;
            for (int link = 0; link < 8; link++)
                ready_at_place[link] = dut.distributor.state[3*link +: 3] == 3'd5 && !dut.distributor.join_at_once;
        end
        if (dut.distributor.buffer_write != 0 && framer_packet) begin
            if (join_watch && join_words == 3) begin
                check(dut.distributor.buffer_entry[31:16] == 16'd0 && dut.distributor.buffer_entry[39:32] == 8'd0,
                      $sformatf("a ready link joins only with the first packet of a frame (word %h)", dut.distributor.buffer_entry));
                join_watch = 0;
            end
            join_words++;
        end
    end

    for (genvar g = 0; g < 8; g++) begin : overwrite_monitor
        always @(posedge clock_packet)
            if (dut.lane[g].buffer.write_accept)
                check(11'(dut.lane[g].buffer.write_pointer - dut.lane[g].buffer.free_pointer) < 11'd1024,
                      $sformatf("link %0d word overwritten before it was freed", g));
    end

    int time_down;
    int epoch_now;
    int status_before;
    int dropped_before;
    int first;
    int fault_link;
    bit [10:0] committed_before;
    bit [10:0] committed_after;

    initial begin
        dump = $fopen("link_loss_frames.txt", "w");
        repeat (64) @(posedge clock_uplink);
        power_up <= 1'b0;
        @(posedge clock_uplink) reset_uplink <= 1'b0;
        @(posedge clock_packet) reset_packet <= 1'b0;
        @(posedge clock_link_word) reset_link <= 1'b0;
        wait_locked();
        lock_lost = 0;
        status_on = 1;

        // link 3 cut in mid-frame, found by the grabber report, mended later
        first = next_frame;
        queue_frames(4);
        wait_line(first + 1, 4);
        cut[3] = 1;
        time_down = $time;
        while (links_in_use[3])
            #100;
        $display("link 3 down %0d ns after the cut", ($time - time_down));
        check($time - time_down < 25000, "link 3 down within 25 us of the cut");
        #30000;
        cut[3] = 0;
        watch_link = 3;
        first_frame_on_watch = -1;
        wait_frames(first + 3, 1000);
        for (int f = first; f < first + 4; f++)
            check(frame_complete(f), $sformatf("frame %0d complete after link 3 was cut", f));
        check(down_cause[3] == 1, "link 3 down with cause 1");
        check(duplicates > 0, "replayed copies removed as duplicates");
        queue_frames(2);
        wait_frames(first + 5, 1000);
        check(links_in_use[3], "link 3 back in use");
        check(first_frame_on_watch > first + 1, "link 3 rejoins with a later frame");
        check(joins_at_boundary >= 1, "link 3 joined at a frame boundary");
        check(up_events[3] >= 1, "link up event for link 3");
        watch_link = -1;

        $display("link 3 case done at %0t", $time);

        // duplex cord of link 0: the uplink loses symbol lock with it
        first = next_frame;
        queue_frames(4);
        wait_line(first + 1, 5);
        cut[0] = 1;
        #1300;
        uplink_down = 1'b1;
        time_down = $time;
        while (links_in_use[0])
            #100;
        check($time - time_down < 2000, "link 0 down within 2 us of the symbol lock loss");
        #100000;
        cut[0] = 0;
        #10000;
        uplink_down = 1'b0;
        status_before = status_count;
        queue_frames(2);
        while (!links_in_use[0]) begin
            #100;
            if (status_count < status_before + 2)
                check(!links_in_use[0], "link 0 back only after fresh status since symbol lock");
        end
        check(status_count >= status_before + 2, "link 0 rejoined on the second message after symbol lock");
        wait_frames(next_frame - 1, 1000);
        for (int f = first; f < first + 4; f++)
            check(frame_complete(f), $sformatf("frame %0d complete after the cord of link 0 was cut", f));
        check(down_cause[0] == 2, "link 0 down with cause 2");

        // receive fiber of link 0 alone, the link keeps sending to the grabber
        first = next_frame;
        down_cause[0] = 0;
        queue_frames(4);
        wait_line(first + 1, 3);
        uplink_down = 1'b1;
        time_down = $time;
        while (links_in_use[0])
            #100;
        check($time - time_down < 2000, "link 0 down within 2 us of the receive fault");
        #50000;
        uplink_down = 1'b0;
        wait_frames(first + 3, 1000);
        for (int f = first; f < first + 4; f++)
            check(frame_complete(f), $sformatf("frame %0d complete after the receive fault", f));
        queue_frames(2);
        wait_frames(first + 5, 1000);
        check(links_in_use[0], "link 0 back after the receive fault");
        check(down_cause[0] == 2, "receive fault reported as cause 2");

        // second loss during a replay, into a link that is taking replayed packets
        first = next_frame;
        queue_frames(4);
        wait_line(first + 1, 5);
        cut[2] = 1;
        while (!(dut.distributor.engine_active && dut.distributor.writing && dut.distributor.writing_replay))
            @(posedge clock_packet);
        tx_fault[dut.distributor.target] = 1'b1;
        $display("second loss: link %0d during the replay of link %0d", dut.distributor.target, dut.distributor.engine_link);
        #60000;
        cut[2] = 0;
        tx_fault = 8'd0;
        wait_frames(first + 3, 1000);
        for (int f = first; f < first + 4; f++)
            check(frame_complete(f), $sformatf("frame %0d complete after a second loss during a replay", f));
        check(down_cause[2] == 1, "link 2 down with cause 1");
        queue_frames(2);
        wait_frames(first + 5, 1000);
        check(links_in_use == 8'hFF, "every link back after the second loss");

        // a link lost while a packet is written into it and its transmitter is
        // idle, so its link side flushes before the replay starts
        first = next_frame;
        queue_frames(4);
        wait_line(first + 1, 2);
        fault_link = -1;
        while (fault_link < 0) begin
            @(posedge clock_packet);
            for (int link = 0; link < 8; link++)
                if (dut.distributor.writing && dut.distributor.target == link && !dut.distributor.writing_replay &&
                        !dut.link_active[link] && dut.free_pointers[11*link +: 11] != dut.committed_pointers[11*link +: 11])
                    fault_link = link;
        end
        tx_fault[fault_link] = 1'b1;
        $display("link %0d lost while written with its transmitter idle", fault_link);
        #60000;
        tx_fault = 8'd0;
        wait_frames(first + 3, 1000);
        for (int f = first; f < first + 4; f++)
            check(frame_complete(f), $sformatf("frame %0d complete after a loss with the link side flushed early", f));
        check(down_cause[fault_link] == 4, "TX_FAULT reported as cause 4");
        queue_frames(2);
        wait_frames(first + 5, 1000);

        // Two links cut at once and reported in one message. Link 6 waits in
        // draining while link 1 is replayed, and its link side flushes
        // meanwhile, so only a frozen free pointer keeps its lost packets.
        first = next_frame;
        queue_frames(3);
        wait_line(first, 3);
        status_on = 0;
        cut[1] = 1;
        cut[6] = 1;
        committed_before = dut.committed_pointers[11*6 +: 11];
        #8000;
        for (int i = 0; i < 150 && dut.link_active[6]; i++)
            #100;
        committed_after = dut.committed_pointers[11*6 +: 11];
        status_on = 1;
        time_down = $time;
        while ((links_in_use[1] || links_in_use[6]) && $time - time_down < 20000)
            #100;
        $display("links 1 and 6 cut at once: link 6 took %0d words on the cut fiber, transmitter %s at the report, free %0d commit %0d",
                 11'(committed_after - committed_before), dut.link_active[6] ? "busy" : "idle",
                 dut.free_pointers[11*6 +: 11], dut.committed_pointers[11*6 +: 11]);
        check(committed_after != committed_before, "link 6 took packets after its fiber was cut");
        check(!links_in_use[1] && !links_in_use[6], "links 1 and 6 down after the report");
        #40000;
        cut = 8'd0;
        wait_frames(first + 2, 1000);
        for (int f = first; f < first + 3; f++)
            check(frame_complete(f), $sformatf("frame %0d complete after two links were cut at once", f));
        queue_frames(2);
        wait_frames(first + 4, 1000);
        check(links_in_use == 8'hFF, "every link back after two were cut at once");

        // no link up: link-domain reset in mid-frame
        first = next_frame;
        queue_frames(4);
        packet_access(1'b0, 12'h01C, 0, value, error);
        epoch_now = value;
        dropped_before = dropped_events;
        joins_at_once = 0;
        wait_line(first + 1, 4);
        @(posedge clock_link_word) reset_link <= 1'b1;
        repeat (40) @(posedge clock_link_word);
        reset_link <= 1'b0;
        wait_frames(first + 3, 2000);
        packet_access(1'b0, 12'h01C, 0, value, error);
        $display("link-domain reset: epoch %0d to %0d, dropped events %0d, dropped frame %0d, first %0d, causes %0d %0d %0d %0d %0d %0d %0d %0d",
                 epoch_now, value, dropped_events - dropped_before, dropped_frame_number, first,
                 down_cause[0], down_cause[1], down_cause[2], down_cause[3], down_cause[4], down_cause[5], down_cause[6], down_cause[7]);
        check(dropped_events == dropped_before + 1, "one frame-dropped event after the link-domain reset");
        check(dropped_frame_number == first + 1, "the frame in flight is reported dropped");
        check(!frame_complete(first + 1), "the frame in flight is not completed");
        check(frame_complete(first + 2) && frame_complete(first + 3), "later frames complete after the link-domain reset");
        packet_access(1'b0, 12'h01C, 0, value, error);
        check(value == epoch_now + 1, "one new epoch for the link-domain reset");
        check(first_of_epoch.exists(epoch_now + 1) && first_of_epoch[epoch_now + 1][55:52] == 4'd3 &&
              first_of_epoch[epoch_now + 1][41:40] == 2'b10 && first_of_epoch[epoch_now + 1][39:32] == 8'h03 &&
              first_of_epoch[epoch_now + 1][31:0] == 0,
              "the new epoch opens at sequence 0, with the epoch-start flag, on the frame-dropped event");
        check(joins_at_once >= 1, "the first link back joins at once");
        for (int link = 0; link < 8; link++)
            check(down_cause[link] == 6, $sformatf("link %0d down with cause 6", link));

        // packet-domain reset in mid-frame
        first = next_frame;
        queue_frames(3);
        packet_access(1'b0, 12'h01C, 0, value, error);
        epoch_now = value;
        dropped_before = dropped_events;
        wait_line(first, 6);
        @(posedge clock_packet) reset_packet <= 1'b1;
        repeat (30) @(posedge clock_packet);
        for (int s = 0; s < 8; s++) begin
            stream_queue[s] = {};
            stream_meta[s] = {};
        end
        reset_packet <= 1'b0;
        @(negedge clock_packet);
        packet_access(1'b0, 12'h01C, 0, value, error);
        check(value == epoch_now + 1, "one new epoch for the packet-domain reset");
        first = next_frame;
        queue_frames(2);
        wait_frames(first + 1, 1000);
        check(frame_complete(first) && frame_complete(first + 1), "frames complete after the packet-domain reset");
        check(dropped_events == dropped_before, "no frame-dropped event for a packet-domain reset");
        check(first_of_epoch.exists(epoch_now + 1) && first_of_epoch[epoch_now + 1][31:0] == 0 &&
              first_of_epoch[epoch_now + 1][41:40] == 2'b10, "epoch after the packet-domain reset opens at sequence 0");

        $fclose(dump);
        $display("link_loss: %0d frames received, %0d duplicates removed, %0d joins at a boundary, %0d errors",
                 received, duplicates, joins_at_boundary, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #3ms;
        $display("ERROR timeout, state %h engine %b writing %b replay %b target %0d discarding %b in use %b fifo %0d issue %0d end %0d",
                 dut.distributor.state, dut.distributor.engine_active, dut.distributor.writing,
                 dut.distributor.writing_replay, dut.distributor.target, dut.distributor.discarding, links_in_use,
                 dut.distributor.fifo_count, dut.distributor.issue_pointer, dut.distributor.end_pointer);
        foreach (frame_received[f])
            $display("frame %0d: %0d packets", f, frame_received[f]);
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
