`timescale 1ns/1ps
module packet_path_tb;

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
        .link_zero_uplink_down(1'b0), .sfp_los_0(1'b0), .sfp_tx_fault(8'd0),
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

    // Every packet of these regions has the last-packet flag clear, so a region
    // frame is open from the first packet that the framer takes after a
    // packet-domain reset or a flush. The set open at each flush is kept.
    bit frame_taken[8];
    int last_frame_taken[8];
    bit open_at_flush[8];
    int frame_at_flush[8];
    int flushes = 0;

    always @(negedge clock_packet)
        if (reset_packet)
            frame_taken = '{default: 0};
        else if (dut.framer.apply_flush) begin
            open_at_flush = frame_taken;
            frame_at_flush = last_frame_taken;
            frame_taken = '{default: 0};
            flushes++;
        end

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
                    if (b == 0) begin
                        frame_taken[s] = 1;
                        last_frame_taken[s] = stream_frame[32*s +: 32];
                    end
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

    // While filling, entries are written every second uplink cycle, below
    // the packet clock, and every one must find room, so a full flag counts
    // as a loss.
    bit filling = 0;
    bit fill_skip = 0;
    int full_seen = 0;

    always @(negedge clock_uplink) begin
        ack_write = 1'b0;
        event_write = 1'b0;
        fill_skip = filling && !fill_skip;
        if (filling && ((ack_pending.size() != 0 && ack_full) || (event_pending.size() != 0 && event_full)))
            full_seen++;
        if (!fill_skip && ack_pending.size() != 0 && !ack_full) begin
            ack_write = 1'b1;
            ack_entry = ack_pending.pop_front();
        end
        if (!fill_skip && event_pending.size() != 0 && !event_full) begin
            event_write = 1'b1;
            event_entry = event_pending.pop_front();
        end
    end

    // grabber status messages, the lock mask is applied one cycle after the strobe
    bit status_on = 0;

    initial
        forever begin
            #5000;
            if (!status_on)
                continue;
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
    int good_frames[8];
    int received = 0;
    int dropped = 0;
    int sequences[int][$];
    int epoch_flags[int];
    int restart_count = 0;
    int dump;
    bytes_t seen[bit [39:0]];
    int duplicates = 0;
    int dropped_events = 0;
    bytes_t dropped_event_packets[$];

    initial
        for (int link = 0; link < 8; link++)
            decoders[link] = new();

    always @(posedge clock_link_edge or negedge clock_link_edge) begin
        #0.8;
        for (int link = 0; link < 8; link++)
            decoders[link].push_bit(link_tx_p[link]);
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
        good_frames[link]++;
        for (int i = 0; i < frame.size(); i++)
            $fwrite(dump, "%02x", frame[i]);
        $fwrite(dump, "\n");
        body = frame[0:frame.size()-5];

        // A copy with the epoch and sequence number of an earlier packet is a
        // duplicate only when every byte is the same, so a number given to two
        // packets is caught here, before the duplicate is discarded.
        if (seen.exists({body[17], body[18], body[19], body[20], body[21]})) begin
            if (seen[{body[17], body[18], body[19], body[20], body[21]}] != body) begin
                $display("ERROR sequence %0d repeated in epoch %0d by a different packet on link %0d at %t",
                         {body[18], body[19], body[20], body[21]}, body[17], link, $time);
                errors++;
            end
            duplicates++;
            return;
        end
        seen[{body[17], body[18], body[19], body[20], body[21]}] = body;
        key = (body[14] >> 4) == 1 ? 16 + body[16] : (body[14] >> 4);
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
        // Random events can carry code 0x03 as well, so only an event that
        // matches none of them counts as a frame-dropped event.
        if (!found && key == 3 && body[32] == 8'h03) begin
            dropped_events++;
            dropped_event_packets.push_back(body);
            sequences[body[17]].push_back({body[18], body[19], body[20], body[21]});
            if (body[15] & 2)
                epoch_flags[body[17]] = {body[18], body[19], body[20], body[21]};
            return;
        end
        if (!found) begin
            $display("ERROR link %0d packet type %02x stream %0d of %0d bytes not expected at %t", link, body[14], body[16], body.size(), $time);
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

    task automatic wait_streams_sent();
        bit queued;
        do begin
            #100;
            queued = stream_header_valid != 8'd0;
            for (int s = 0; s < 8; s++)
                queued |= stream_queue[s].size() != 0;
        end while (queued);
        // eight link buffers of 8 KB drain in about 115 us
        #200000;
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
    int        count_before[8];
    int        epoch_before;
    int        link_epoch;
    int        flushes_before;
    int        open_regions[$];
    bytes_t    flush_events[$];

    initial begin
        dump = $fopen("path_frames.txt", "w");
        repeat (64) @(posedge clock_uplink);
        power_up <= 1'b0;
        @(posedge clock_uplink) reset_uplink <= 1'b0;
        @(posedge clock_packet) reset_packet <= 1'b0;
        @(posedge clock_link_word) reset_link <= 1'b0;
        wait_locked();
        lock_lost = 0;
        status_on = 1;

        // steady traffic over every link
        traffic(300, 1280);
        wait_delivered(600);
        check(outstanding(1) == 0, "every packet of the first run delivered");
        for (int link = 0; link < 8; link++)
            check(per_link[link] > 10, $sformatf("link %0d carries its share (%0d)", link, per_link[link]));
        check(restart_count == 1, "one restart flag after power-up");

        // links locked by the grabber and enabled
        lock_mask = 8'hF0;
        link_access(1'b1, 12'h000, 32'h0000_00BF, value, error);
        check(!error, "LINK_CONTROL write");
        #12000;
        packet_access(1'b0, 12'h024, 0, value, error);
        check(value == 32'hB0, "LINKS_UP follows lock and enable");
        #45000;
        for (int link = 0; link < 8; link++)
            count_before[link] = per_link[link];
        traffic(100, 600);
        wait_delivered(400);
        check(outstanding(1) == 0, "every packet delivered on four links");
        for (int link = 0; link < 8; link++)
            if (link == 4 || link == 5 || link == 7)
                check(per_link[link] > count_before[link], $sformatf("link %0d used", link));
            else
                check(per_link[link] == count_before[link], $sformatf("link %0d not used", link));
        lock_mask = 8'hFF;
        link_access(1'b1, 12'h000, 32'h0000_00FF, value, error);
        link_access(1'b0, 12'h020, 0, value, error);
        check(!error && value == good_frames[0], "LINK_FRAMES 0 counts every frame sent on link 0, duplicates included");

        // packet-domain reset alone in mid-traffic
        packet_access(1'b0, 12'h01C, 0, value, error);
        epoch_before = value;
        traffic(200, 1280);
        #20000;
        mark_droppable();
        @(posedge clock_packet) reset_packet <= 1'b1;
        repeat (30) @(posedge clock_packet);
        mark_droppable();
        for (int s = 0; s < 8; s++) begin
            stream_queue[s] = {};
            stream_meta[s] = {};
        end
        reset_packet <= 1'b0;
        @(negedge clock_packet);
        packet_access(1'b0, 12'h01C, 0, value, error);
        check(!error && value == epoch_before + 1, "EPOCH read in the first cycle after the reset");
        traffic(100, 1280);
        wait_delivered(600);
        check(outstanding(0) == 0, "packets after the packet-domain reset delivered");
        drop_droppable();

        // link reset alone in mid-traffic
        traffic(200, 1280);
        #20000;
        mark_droppable();
        flushes_before = flushes;
        @(posedge clock_link_word) reset_link <= 1'b1;
        repeat (40) @(posedge clock_link_word);
        reset_link <= 1'b0;
        @(negedge clock_link_word);
        link_access(1'b0, 12'h000, 0, value, error);
        check(!error && value == 32'hFF, "LINK_CONTROL read in the first cycle after the reset");
        #30000;
        wait_locked();
        packet_access(1'b0, 12'h01C, 0, value, error);
        link_epoch = value;
        check(!error && link_epoch == epoch_before + 2, "EPOCH after the link reset");
        check(flushes == flushes_before + 1, $sformatf("one flush for the link reset (%0d)", flushes - flushes_before));
        mark_droppable();
        traffic(100, 1280);
        wait_delivered(600);
        check(outstanding(0) == 0, "packets after the link reset delivered");
        drop_droppable();

        // uplink reset alone, an acknowledge written in the first cycle after it
        traffic(100, 1280, 0);
        #5000;
        mark_droppable();
        @(posedge clock_uplink) reset_uplink <= 1'b1;
        repeat (2) @(posedge clock_uplink);
        #1;
        check(ack_full && event_full, "fifos refuse writes during the uplink reset");
        repeat (30) @(posedge clock_uplink);
        reset_uplink <= 1'b0;
        #1;
        check(ack_full, "acknowledge FIFO refuses in the first cycle after the reset while its reader flushes");
        write_ack(64'h5500_4000_1234_5678);
        wait_delivered(600);
        check(outstanding(0) == 0, "packets after the uplink reset delivered");
        wait_streams_sent();
        drop_droppable();

        // every epoch starts at sequence zero
        foreach (sequences[epoch])
            check(epoch_flags.exists(epoch) && epoch_flags[epoch] == 0, $sformatf("epoch %0d opens at sequence 0", epoch));
        check(sequences.size() == 3, "one new epoch each for the packet-domain and the link-domain reset");

        // The link reset drops every open region frame, each with an event of
        // its own, first in the new epoch and in ascending region order.
        for (int region = 0; region < 8; region++)
            if (open_at_flush[region])
                open_regions.push_back(region);
        foreach (dropped_event_packets[n])
            if (dropped_event_packets[n][17] == 8'(link_epoch))
                flush_events.push_back(dropped_event_packets[n]);
        flush_events.sort() with ({item[18], item[19], item[20], item[21]});
        $display("- link reset in epoch %0d: %0d region frames open, %0d frame-dropped events", link_epoch,
                 open_regions.size(), flush_events.size());
        check(open_regions.size() >= 2, $sformatf("several region frames open at the link reset (%0d)",
                                                  open_regions.size()));
        check(dropped_events == flush_events.size(), $sformatf("frame-dropped events only for the link reset (%0d of %0d)",
                                                              flush_events.size(), dropped_events));
        check(flush_events.size() == open_regions.size(),
              $sformatf("one frame-dropped event per open region frame (%0d for %0d)",
                        flush_events.size(), open_regions.size()));
        foreach (flush_events[n])
            if (n < open_regions.size())
                check({flush_events[n][18], flush_events[n][19], flush_events[n][20], flush_events[n][21]} == n &&
                      flush_events[n][34] == 8'd1 && flush_events[n][35] == 8'(open_regions[n]) &&
                      {flush_events[n][36], flush_events[n][37], flush_events[n][38], flush_events[n][39]} ==
                          frame_at_flush[open_regions[n]] &&
                      flush_events[n][33] == 8'd0 &&
                      {flush_events[n][40], flush_events[n][41], flush_events[n][42], flush_events[n][43],
                       flush_events[n][44], flush_events[n][45], flush_events[n][46], flush_events[n][47]} == 64'd0,
                      $sformatf("event %0d of the flush: sequence %0d, detail %02x %02x, frame %08x, flags %02x, want region %0d frame %08x",
                                n, {flush_events[n][18], flush_events[n][19], flush_events[n][20], flush_events[n][21]},
                                flush_events[n][34], flush_events[n][35],
                                {flush_events[n][36], flush_events[n][37], flush_events[n][38], flush_events[n][39]},
                                flush_events[n][33], open_regions[n], frame_at_flush[open_regions[n]]));

        // acknowledge and event FIFO depths, filled while no link is up and a
        // stream packet holds the framer
        link_access(1'b1, 12'h000, 32'h0000_0000, value, error);
        check(!error, "LINK_CONTROL write disables every link");
        #30000;
        check(links_in_use == 8'd0, "no link in use with every link disabled");
        queue_stream(0, 1280);
        #5000;
        count_before[0] = received;
        filling = 1;
        for (int n = 0; n < 256; n++)
            write_ack({8'(n), 8'h00, 16'h4000, $urandom});
        for (int n = 0; n < 64; n++)
            write_event({8'h0A, 8'(n), $urandom, $urandom, $urandom});
        for (int i = 0; i < 1000 && (ack_pending.size() != 0 || event_pending.size() != 0); i++)
            #100;
        filling = 0;
        check(full_seen == 0, $sformatf("256 acknowledges and 64 events held while the framer is stopped (%0d full)",
                                        full_seen));
        check(received == count_before[0], "nothing sent while no link is up");
        link_access(1'b1, 12'h000, 32'h0000_00FF, value, error);
        wait_delivered(800);
        check(outstanding(1) == 0, "every held acknowledge and event delivered after the links rejoin");

        $fclose(dump);
        $display("packet_path: %0d frames received, %0d dropped at resets, %0d duplicates removed, %0d errors",
                 received, dropped, duplicates, errors);
        $write("per link:");
        for (int link = 0; link < 8; link++)
            $write(" %0d", per_link[link]);
        $display("");
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #20ms;
        $display("ERROR timeout");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
