`timescale 1ns/1ps
module packet_framer_tb;

    reg clock = 1'b0;
    reg reset = 1'b1;
    reg power_up = 1'b1;
    reg time_synchronized = 1'b0;
    always #5.555 clock = ~clock;

    // sources
    reg          ack_empty = 1'b1;
    reg  [63:0]  ack_entry = 64'd0;
    wire         ack_read;
    reg          event_empty = 1'b1;
    reg  [111:0] event_entry = 112'd0;
    wire         event_read;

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

    wire        frame_valid;
    reg         frame_ready = 1'b0;
    wire [63:0] frame_data;
    wire        frame_start;
    wire        frame_end;
    wire [2:0]  frame_end_bytes;
    wire [7:0]  frame_length_words;

    reg         register_request = 1'b0;
    reg         register_write = 1'b0;
    reg  [11:0] register_address = 12'd0;
    reg  [31:0] register_write_data = 32'd0;
    wire        register_done;
    wire [31:0] register_read_data;
    wire        register_error;

    packet_framer dut (
        .clock(clock), .reset(reset), .reset_choice(reset), .power_up(power_up), .flush(1'b0), .time_synchronized(time_synchronized),
        .ack_empty(ack_empty), .ack_entry(ack_entry), .ack_read(ack_read),
        .event_empty(event_empty), .event_entry(event_entry), .event_read(event_read),
        .stream_header_valid(stream_header_valid), .stream_frame(stream_frame), .stream_line(stream_line),
        .stream_packet_index(stream_packet_index), .stream_payload_bytes(stream_payload_bytes),
        .stream_frame_last(stream_frame_last), .stream_factor(16'd0), .stream_trailer(8'd0),
        .stream_valid(stream_valid), .stream_ready(stream_ready),
        .stream_data(stream_data), .stream_last(stream_last), .stream_last_bytes(stream_last_bytes),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_start(frame_start), .frame_end(frame_end), .frame_end_bytes(frame_end_bytes),
        .frame_length_words(frame_length_words),
        .links_up(8'hA5), .link_free({8{11'd1024}}),
        .record_read_enable(), .record_read_address(), .record_read_data(32'd0),
        .register_request(register_request), .register_write(register_write),
        .register_address(register_address), .register_write_data(register_write_data),
        .register_done(register_done), .register_read_data(register_read_data),
        .register_error(register_error)
    );

    int errors = 0;
    int received = 0;
    int dump;

    function automatic [31:0] crc32(input byte unsigned bytes[$]);
        reg [31:0] crc;
        crc = 32'hFFFF_FFFF;
        foreach (bytes[i]) begin
            crc = crc ^ {24'd0, bytes[i]};
            for (int k = 0; k < 8; k++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    // expected packets, header bytes 15, 17 and 18 to 21 are left out
    typedef byte unsigned bytes_t[$];
    bytes_t expected[int][$];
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

    function automatic void finish_expected(int key, bytes_t packet);
        while (packet.size() < 60)
            packet.push_back(0);
        expected[key].push_back(packet);
    endfunction

    // region stream models
    task automatic queue_stream(int stream, int length, int frame, int line, int index, int last);
        bytes_t payload;
        bytes_t packet;
        for (int i = 0; i < length; i++)
            payload.push_back($urandom);
        stream_queue[stream].push_back(payload);
        stream_meta[stream].push_back(frame);
        stream_meta[stream].push_back(line);
        stream_meta[stream].push_back(index);
        stream_meta[stream].push_back(last);
        packet = make_header(1, stream, frame, line, index, length, last);
        foreach (payload[i])
            packet.push_back(payload[i]);
        finish_expected(16 + stream, packet);
    endtask

    int stream_gap_percent = 20;

    // region models drive and sample at the falling edge, where the
    // framer's ready is settled
    for (genvar s = 0; s < 8; s++) begin : region
        initial begin
            bytes_t payload;
            int beats;
            bit taken;
            forever begin
                @(negedge clock);
                stream_valid[s] = 1'b0;
                stream_header_valid[s] = 1'b0;
                if (stream_queue[s].size() == 0 || reset)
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
                    while (!taken && !reset) begin
                        stream_valid[s] = ($urandom_range(99) >= stream_gap_percent);
                        taken = stream_valid[s] && stream_ready[s];
                        if (!taken)
                            @(negedge clock);
                    end
                    if (reset)
                        break;
                    if (b != beats - 1)
                        @(negedge clock);
                end
            end
        end
    end

    // acknowledge and event sources
    reg [63:0]  ack_queue[$];
    reg [111:0] event_queue[$];

    task automatic queue_ack(input [63:0] entry);
        bytes_t packet;
        ack_queue.push_back(entry);
        packet = make_header(2, 0, 0, 0, 0, 8, 0);
        for (int i = 7; i >= 0; i--)
            packet.push_back(entry[8*i +: 8]);
        finish_expected(2, packet);
    endtask

    task automatic queue_event(input [111:0] entry);
        bytes_t packet;
        event_queue.push_back(entry);
        packet = make_header(3, 0, 0, 0, 0, 16, 0);
        packet.push_back(entry[111:104]);
        packet.push_back(entry[103:96]);
        packet.push_back(0);
        packet.push_back(0);
        for (int i = 11; i >= 0; i--)
            packet.push_back(entry[8*i +: 8]);
        finish_expected(3, packet);
    endtask

    always @(posedge clock) begin
        if (ack_read) void'(ack_queue.pop_front());
        if (event_read) void'(event_queue.pop_front());
    end

    always @(*) begin
        ack_empty = ack_queue.size() == 0;
        ack_entry = ack_empty ? 64'd0 : ack_queue[0];
        event_empty = event_queue.size() == 0;
        event_entry = event_empty ? 112'd0 : event_queue[0];
    end

    // frame sink
    int ready_percent = 70;
    bytes_t current;
    int beats_seen;
    int length_words;
    int last_sequence = -1;
    int last_epoch = -1;
    int order[$];
    int flags_seen[$];

    always @(posedge clock) begin
        frame_ready <= ($urandom_range(99) < ready_percent);
        if (frame_valid && frame_ready) begin
            if (frame_start) begin
                if (current.size() != 0) begin
                    $display("ERROR frame start inside a frame");
                    errors++;
                end
                current = {};
                beats_seen = 0;
                length_words = frame_length_words;
            end
            beats_seen++;
            for (int j = 0; j < 8; j++)
                if (!frame_end || frame_end_bytes == 0 || j < frame_end_bytes)
                    current.push_back(frame_data[8*j +: 8]);
            if (frame_end) begin
                check_frame(current, beats_seen, length_words);
                current = {};
            end
        end
    end

    task automatic check_frame(bytes_t frame, int beats, int words);
        bytes_t body;
        bytes_t want;
        int key;
        int sequence_number;
        reg [31:0] fcs;
        received++;
        for (int i = 0; i < frame.size(); i++)
            $fwrite(dump, "%02x", frame[i]);
        $fwrite(dump, "\n");
        if (frame.size() < 64) begin
            $display("ERROR frame of %0d bytes", frame.size());
            errors++;
            return;
        end
        if (beats != words || words != (frame.size() + 7) / 8) begin
            $display("ERROR frame length %0d words, %0d beats, %0d bytes", words, beats, frame.size());
            errors++;
        end
        body = frame[0:frame.size()-5];
        fcs = {frame[frame.size()-1], frame[frame.size()-2], frame[frame.size()-3], frame[frame.size()-4]};
        if (crc32(body) !== fcs) begin
            $display("ERROR fcs %08x expected %08x", fcs, crc32(body));
            errors++;
        end
        key = (frame[14] >> 4) == 1 ? 16 + frame[16] : (frame[14] >> 4);
        if (expected[key].size() == 0) begin
            $display("ERROR unexpected packet type %02x stream %0d", frame[14], frame[16]);
            errors++;
            return;
        end
        want = expected[key].pop_front();
        if (want.size() != body.size()) begin
            $display("ERROR packet key %0d has %0d bytes, expected %0d", key, body.size(), want.size());
            errors++;
            return;
        end
        foreach (want[i])
            if (!(i == 17 || (i >= 18 && i <= 21)) && want[i] !== (i == 15 ? body[i] & 8'hFC : body[i])) begin
                $display("ERROR packet key %0d byte %0d is %02x, expected %02x", key, i, body[i], want[i]);
                errors++;
                break;
            end
        sequence_number = {frame[18], frame[19], frame[20], frame[21]};
        if (frame[17] != last_epoch) begin
            if (sequence_number != 0 || (frame[15] & 2) == 0) begin
                $display("ERROR new epoch %0d starts at sequence %0d flags %02x", frame[17], sequence_number, frame[15]);
                errors++;
            end
        end else if (sequence_number != last_sequence + 1 || (frame[15] & 3) != 0) begin
            $display("ERROR sequence %0d after %0d flags %02x", sequence_number, last_sequence, frame[15]);
            errors++;
        end
        last_sequence = sequence_number;
        last_epoch = frame[17];
        order.push_back(key);
        flags_seen.push_back(frame[15]);
    endtask

    task automatic register_access(input write, input [11:0] address, input [31:0] data, output [31:0] value, output error);
        register_request <= 1'b1;
        register_write <= write;
        register_address <= address;
        register_write_data <= data;
        @(posedge clock);
        register_request <= 1'b0;
        while (!register_done)
            @(posedge clock);
        value = register_read_data;
        error = register_error;
    endtask

    task automatic wait_drained(int limit);
        int waited;
        waited = 0;
        while (waited < limit) begin
            int pending;
            pending = ack_queue.size() + event_queue.size();
            foreach (expected[key])
                pending += expected[key].size();
            if (pending == 0)
                break;
            @(posedge clock);
            waited++;
        end
        repeat (20) @(posedge clock);
    endtask

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR %s", message);
            errors++;
        end
    endtask

    reg [31:0] value;
    reg        error;
    int        count_before;
    bit [7:0]  streams_drawn;
    int        lengths_drawn[int];

    initial begin
        dump = $fopen("framer_frames.txt", "w");
        repeat (5) @(posedge clock);
        power_up <= 1'b0;
        repeat (3) @(posedge clock);
        reset <= 1'b0;

        // priority: acknowledge, event, then streams from region 0 on
        ready_percent = 0;
        repeat (3) @(posedge clock);
        for (int s = 7; s >= 0; s--)
            queue_stream(s, 40 + s, 100 + s, s, 0, 0);
        queue_event({8'h02, 8'h01, 32'h0000_0007, 64'h0011_2233_4455_6677});
        queue_ack({8'h11, 8'h00, 16'h4004, 32'h0000_FFFF});
        repeat (3) @(posedge clock);
        ready_percent = 100;
        wait_drained(2000);
        check(order.size() == 10, "priority run count");
        if (order.size() == 10) begin
            check(order[0] == 2 && order[1] == 3, "acknowledge before event before streams");
            for (int s = 0; s < 8; s++)
                check(order[2 + s] == 16 + s, "streams in round robin order");
            check(flags_seen[0] == 8'h03, "restart and epoch start on the first packet");
        end

        // random traffic, every length from 5 to 40 and random long ones
        ready_percent = 70;
        time_synchronized = 1'b1;
        for (int n = 0; n < 600; n++) begin
            int s;
            int length;
            s = $urandom_range(7);
            length = (n < 36) ? 5 + n : $urandom_range(5, 1280);
            streams_drawn[s] = 1'b1;
            lengths_drawn[length] = 1;
            queue_stream(s, length, $urandom, $urandom_range(2047), $urandom_range(1), $urandom_range(1));
            if (n % 7 == 0)
                queue_ack({$urandom, $urandom});
            if (n % 11 == 0)
                queue_event({16'($urandom), $urandom, $urandom, $urandom});
        end
        wait_drained(400000);
        $display("random traffic: 600 packets on %0d streams with %0d lengths", $countones(streams_drawn), lengths_drawn.num());
        time_synchronized = 1'b0;
        repeat (3) @(posedge clock);

        // stream enable off holds streams, acknowledges still go
        register_access(1'b1, 12'h000, 32'd0, value, error);
        count_before = received;
        queue_stream(3, 100, 1, 2, 0, 0);
        queue_ack(64'h2200_4000_0000_0000);
        repeat (400) @(posedge clock);
        check(received == count_before + 1, "only the acknowledge goes while streams are off");
        register_access(1'b1, 12'h000, 32'd1, value, error);
        wait_drained(4000);
        check(received == count_before + 2, "stream goes after enable");

        // registers
        register_access(1'b0, 12'h004, 0, value, error);
        check(value == 32'h0000FFFF && !error, "DESTINATION_MAC_HIGH reset value");
        register_access(1'b0, 12'h014, 0, value, error);
        check(value == 32'h000088B5 && !error, "ETHERTYPE reset value");
        register_access(1'b0, 12'h024, 0, value, error);
        check(value == 32'h000000A5 && !error, "LINKS_UP");
        register_access(1'b0, 12'h040, 0, value, error);
        check(value == 32'd1024 && !error, "LINK_FREE 0");
        register_access(1'b1, 12'h018, 0, value, error);
        check(error, "write to SEQUENCE is refused");
        register_access(1'b0, 12'h100, 0, value, error);
        check(error, "unknown offset");
        register_access(1'b0, 12'h020, 0, value, error);
        check(value == received, "PACKETS_SENT");

        // packet-domain reset in mid-traffic
        for (int n = 0; n < 40; n++)
            queue_stream(n % 8, $urandom_range(200, 1280), n, n, 0, 0);
        repeat (300) @(posedge clock);
        register_access(1'b0, 12'h01C, 0, value, error);
        check(value == 0, "epoch 0 before the reset");
        // settings written just before the reset, so no packet sent before it carries them
        register_access(1'b1, 12'h014, 32'h0000_1234, value, error);
        register_access(1'b1, 12'h008, 32'h0102_0304, value, error);
        register_access(1'b1, 12'h00C, 32'h0000_0A0B, value, error);
        register_access(1'b1, 12'h000, 32'd0, value, error);
        reset <= 1'b1;
        repeat (8) @(posedge clock);
        reset <= 1'b0;
        current = {};
        // the packets cut by the reset are not expected again
        foreach (expected[key])
            expected[key] = {};
        for (int s = 0; s < 8; s++) begin
            stream_queue[s] = {};
            stream_meta[s] = {};
        end
        register_access(1'b0, 12'h01C, 0, value, error);
        check(value == 1 && !error, "EPOCH read in the first cycle after the reset");
        register_access(1'b0, 12'h014, 0, value, error);
        check(value == 32'h0000_1234 && !error, "ETHERTYPE kept through the reset");
        register_access(1'b0, 12'h008, 0, value, error);
        check(value == 32'h0102_0304 && !error, "DESTINATION_MAC_LOW kept through the reset");
        register_access(1'b0, 12'h00C, 0, value, error);
        check(value == 32'h0000_0A0B && !error, "SOURCE_MAC_HIGH kept through the reset");
        register_access(1'b0, 12'h000, 0, value, error);
        check(value == 32'd0 && !error, "PACKET_CONTROL kept through the reset");
        register_access(1'b0, 12'h020, 0, value, error);
        check(value == 32'd0 && !error, "PACKETS_SENT cleared by the reset");
        register_access(1'b1, 12'h014, 32'h0000_88B5, value, error);
        register_access(1'b1, 12'h008, 32'hFFFF_FFFF, value, error);
        register_access(1'b1, 12'h00C, 32'h0000_0200, value, error);
        register_access(1'b1, 12'h000, 32'd1, value, error);
        wait (stream_header_valid == 8'd0);
        repeat (20) @(posedge clock);
        order = {};
        flags_seen = {};
        queue_ack(64'h3300_4018_0000_0000);
        for (int n = 0; n < 20; n++)
            queue_stream(n % 8, $urandom_range(5, 300), n, n, 1, 1);
        wait_drained(20000);
        check(flags_seen.size() == 21 && flags_seen[0] == 8'h02, "epoch start without restart after the reset");

        // power-up clears the epoch and raises restart again
        power_up <= 1'b1;
        repeat (3) @(posedge clock);
        power_up <= 1'b0;
        flags_seen = {};
        queue_ack(64'h4400_4018_0000_0000);
        queue_ack(64'h4500_4018_0000_0000);
        wait_drained(2000);
        check(flags_seen.size() == 2 && flags_seen[0] == 8'h03 && flags_seen[1] == 8'h00, "restart after power-up");
        register_access(1'b0, 12'h01C, 0, value, error);
        check(value == 0, "epoch 0 after power-up");

        foreach (expected[key])
            if (expected[key].size() != 0) begin
                $display("ERROR %0d packets of key %0d missing", expected[key].size(), key);
                errors++;
            end
        $fclose(dump);
        $display("packet_framer: %0d frames received, %0d errors", received, errors);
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
