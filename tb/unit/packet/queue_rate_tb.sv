`timescale 1ns/1ps
module queue_rate_tb;

    reg clock_packet = 1'b0;
    reg clock_link_edge = 1'b0;
    reg clock_link_word = 1'b0;
    reg clock_uplink = 1'b0;
    reg clock_sram = 1'b0;
    reg reset_packet = 1'b1;
    reg reset_link = 1'b1;
    reg reset_uplink = 1'b1;
    reg reset_sram = 1'b1;
    reg power_up = 1'b1;

    always #5.555 clock_packet = ~clock_packet;
    always #1.6667 clock_link_edge = ~clock_link_edge;
    always @(posedge clock_link_edge) clock_link_word <= ~clock_link_word;
    always #4 clock_uplink = ~clock_uplink;
    always #3.333 clock_sram = ~clock_sram;

    wire         ack_write;
    wire [63:0]  ack_entry;
    wire         ack_full;
    wire         event_write;
    wire [111:0] event_entry;
    wire         event_full;
    wire [7:0]   links_in_use;
    reg          link_status_received = 1'b0;

    /* verilator lint_off PINCONNECTEMPTY */
    packet_path dut (
        .clock_packet(clock_packet), .reset_packet(reset_packet),
        .clock_link_word(clock_link_word), .clock_link_edge(clock_link_edge), .reset_link(reset_link),
        .clock_uplink(clock_uplink), .reset_uplink(reset_uplink),
        .stream_header_valid(8'd0), .stream_frame(256'd0), .stream_line(96'd0), .stream_packet_index(8'd0),
        .stream_payload_bytes(88'd0), .stream_frame_last(8'd0), .stream_factor(16'd0), .stream_trailer(8'd0),
        .stream_valid(8'd0), .stream_ready(),
        .stream_data(512'd0), .stream_last(8'd0), .stream_last_bytes(24'd0),
        .record_read_enable(), .record_read_address(), .record_read_data(32'd0),
        .ack_write(ack_write), .ack_entry(ack_entry), .ack_full(ack_full),
        .event_write(event_write), .event_entry(event_entry), .event_full(event_full),
        .link_lock(8'hFF), .link_status_received(link_status_received),
        .link_zero_uplink_down(1'b0), .sfp_los_0(1'b0), .sfp_tx_fault(8'd0),
        .link_down(), .link_down_index(), .link_down_cause(),
        .link_up(), .link_up_index(), .links_in_use(links_in_use),
        .power_up(power_up), .time_synchronized(1'b1),
        .packet_register_request(1'b0), .packet_register_write(1'b0), .packet_register_address(12'd0),
        .packet_register_write_data(32'd0), .packet_register_done(), .packet_register_read_data(),
        .packet_register_error(),
        .link_register_request(1'b0), .link_register_write(1'b0), .link_register_address(12'd0),
        .link_register_write_data(32'd0), .link_register_done(), .link_register_read_data(),
        .link_register_error(),
        .link_tx_p()
    );

    // event sources
    reg  [63:0] time_now = 64'd0;
    reg         issued_event = 1'b0;
    reg  [31:0] issued_argument = 32'd0;
    reg         received_event = 1'b0;
    reg  [31:0] received_argument = 32'd0;
    reg         lock_gained = 1'b0;
    reg         time_set = 1'b0;
    reg  [63:0] set_timestamp = 64'd0;
    reg         frame_dropped = 1'b0;
    reg  [31:0] frame_dropped_number = 32'd0;
    wire [3:0]  events_discarded;

    event_collector collector (
        .clock(clock_uplink), .reset(reset_uplink), .time_now(time_now), .time_synchronized(1'b1),
        .lock_gained(lock_gained), .lock_lost(1'b0), .time_set(time_set), .set_timestamp(set_timestamp),
        .received_event(received_event), .ignored_event(1'b0), .received_argument(received_argument),
        .received_timestamp(64'd0), .issued_event(issued_event), .issued_argument(issued_argument),
        .issued_timestamp(64'd0),
        .clock_sram(clock_sram), .reset_sram(reset_sram), .frame_dropped(frame_dropped),
        .frame_dropped_number(frame_dropped_number), .region_skipped(1'b0), .region_skipped_index(3'd0),
        .clock_sensor_word(clock_sram), .reset_sensor(reset_sram), .sensor_error(1'b0), .sensor_error_flags(8'd0),
        .clock_packet(clock_packet), .reset_packet(reset_packet),
        .link_down(1'b0), .link_down_index(3'd0), .link_down_cause(8'd0), .link_up(1'b0), .link_up_index(3'd0),
        .event_write(event_write), .event_entry(event_entry), .event_full(event_full),
        .events_discarded(events_discarded)
    );

    // register requests to window 7, which the master answers itself
    reg         request_valid = 1'b0;
    reg  [7:0]  request_tag = 8'd0;
    reg  [15:0] request_address = 16'd0;
    wire        request_dropped;

    // the requests go to window 7, answered at once
    wire        flash_request;
    reg         flash_done = 1'b0;

    always @(posedge clock_uplink)
        flash_done <= flash_request;

    register_master master (
        .clock(clock_uplink), .reset(reset_uplink),
        .request_valid(request_valid), .request_write(1'b0), .request_tag(request_tag),
        .request_address(request_address), .request_data(32'd0), .request_dropped(request_dropped),
        .access_write(), .access_address(), .access_write_data(),
        .management_write(), .management_address(), .management_write_data(),
        .system_request(), .system_done(1'b0), .system_read_data(32'd0), .system_error(1'b0),
        .management_request(), .management_done(1'b0), .management_read_data(32'd0), .management_error(1'b0),
        .flash_request(flash_request), .flash_done(flash_done), .flash_read_data(32'd0), .flash_error(1'b0),
        .crossing_request(), .crossing_done(5'd0), .crossing_read_data(160'd0), .crossing_status(40'd0),
        .unit_in_reset(5'd0),
        .ack_write(ack_write), .ack_entry(ack_entry), .ack_full(ack_full)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // the grabber reports every link locked every 5 us
    initial
        forever begin
            #5000;
            @(posedge clock_uplink) link_status_received <= !reset_uplink;
            @(posedge clock_uplink) link_status_received <= 1'b0;
        end

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            if (errors < 20)
                $display("ERROR %s at %t", message, $time);
            errors++;
        end
    endtask

    // Each event carries a number that names its source and its place in
    // that source's order: the argument, the set time, the frame number or,
    // for a lock event, the time it was raised.
    function automatic longint event_name(input [111:0] entry);
        case (entry[111:104])
            8'h01: return {32'h1, entry[95:64]};
            8'h02: return {32'h2, entry[95:64]};
            8'h03: return {32'h3, entry[95:64]};
            8'h07: return {32'h4, entry[31:0]};
            8'h09: return {32'h5, entry[31:0]};
            default: return -1;
        endcase
    endfunction

    longint raised[$];
    longint crossed_events[$];
    longint crossed_acks[$];
    longint requested[$];
    int     discarded = 0;
    int     delivered_events = 0;
    int     delivered_acks = 0;
    longint last_event[6];
    bit     traffic = 0;
    int     cycle = 0;
    int     first_full = -1;
    int     writes = 0;
    int     writes_repeated = 0;
    int     ack_waits = 0;
    int     requests_dropped = 0;
    int     last_pulse[6];
    bit     outstanding[longint];
    int     idle_before_full = 0;
    bit     store_full_first = 1;

    function automatic void note_raised(input longint name);
        raised.push_back(name);
        outstanding[name] = 1;
    endfunction

    // Sources, each at most every other cycle with its argument held until
    // the next. The trigger events alternate, so the collector always holds
    // an entry and writes on every cycle that the crossing has room.
    always @(posedge clock_uplink) begin
        time_now <= time_now + 64'd1;
        issued_event <= 1'b0;
        received_event <= 1'b0;
        lock_gained <= 1'b0;
        time_set <= 1'b0;
        if (traffic) begin
            cycle++;
            if (cycle % 2 == 0) begin
                issued_event <= 1'b1;
                issued_argument <= cycle;
                note_raised({32'h1, 32'(cycle)});
            end
            if (cycle % 2 == 1) begin
                received_event <= 1'b1;
                received_argument <= cycle;
                note_raised({32'h2, 32'(cycle)});
            end
            if (cycle - last_pulse[4] >= 2 && $urandom_range(1) == 0) begin
                lock_gained <= 1'b1;
                note_raised({32'h4, time_now[31:0] + 32'd1});
                last_pulse[4] = cycle;
            end
            if (cycle - last_pulse[5] >= 2 && $urandom_range(1) == 0) begin
                time_set <= 1'b1;
                set_timestamp <= cycle;
                note_raised({32'h5, 32'(cycle)});
                last_pulse[5] = cycle;
            end
        end
    end

    // frames dropped in the SRAM domain, far enough apart for their overflow
    // pulses to cross one by one
    int frame_number = 0;
    int frame_gap = 0;

    always @(posedge clock_sram) begin
        frame_dropped <= 1'b0;
        frame_gap++;
        if (traffic && frame_gap >= 8 && $urandom_range(7) == 0) begin
            frame_gap = 0;
            frame_number++;
            frame_dropped <= 1'b1;
            frame_dropped_number <= frame_number;
            note_raised({32'h3, 32'(frame_number)});
        end
    end

    // requests at the master's own rate, one every third cycle
    int request_number = 0;
    int request_phase = 0;

    always @(posedge clock_uplink) begin
        if (request_dropped) begin
            requests_dropped++;
            void'(requested.pop_back());
        end
        request_valid <= 1'b0;
        request_phase = (request_phase + 1) % 3;
        if (traffic && request_phase == 0) begin
            request_valid <= 1'b1;
            request_tag <= request_number[7:0];
            request_address <= {1'b0, 3'd7, 10'(request_number), 2'b00};
            requested.push_back(request_number);
            request_number++;
        end
    end

    // writes into the crossings
    always @(posedge clock_uplink) begin
        if (traffic && writes > 0 && first_full < 0 && !event_write)
            idle_before_full++;
        if (!reset_uplink && event_write) begin
            if (event_full && first_full < 0) begin
                first_full = writes;
                store_full_first = dut.event_store_full;
            end
            if (event_full)
                writes_repeated++;
            else begin
                crossed_events.push_back(event_name(event_entry));
                writes++;
            end
        end
        if (!reset_uplink && ack_write) begin
            check(!ack_full, "acknowledge written while the acknowledge FIFO is full");
            crossed_acks.push_back({ack_entry[63:56], ack_entry[43:34]});
        end
        if (master.state == 3'd5 && ack_full)
            ack_waits++;
        discarded += events_discarded;
    end

    // entries taken by the framer must be those written, in the same order
    always @(posedge clock_packet) begin
        if (dut.event_read && !dut.event_empty) begin
            longint name;
            name = event_name(dut.event_head);
            check(crossed_events.size() != 0 && crossed_events[0] == name,
                  $sformatf("event %h taken by the framer, %h expected", name,
                            crossed_events.size() != 0 ? crossed_events[0] : -1));
            if (crossed_events.size() != 0)
                void'(crossed_events.pop_front());
            check(outstanding.exists(name), $sformatf("event %h not raised, or taken twice", name));
            if (outstanding.exists(name)) begin
                outstanding.delete(name);
                check(name > last_event[name >> 32], $sformatf("event %h after %h from its source", name,
                                                               last_event[name >> 32]));
                last_event[name >> 32] = name;
            end
            delivered_events++;
        end
        if (dut.ack_read && !dut.ack_empty) begin
            longint name;
            name = {dut.ack_head[63:56], dut.ack_head[43:34]};
            check(crossed_acks.size() != 0 && crossed_acks[0] == name,
                  $sformatf("acknowledge %h taken by the framer, %h expected", name,
                            crossed_acks.size() != 0 ? crossed_acks[0] : -1));
            if (crossed_acks.size() != 0)
                void'(crossed_acks.pop_front());
            check(requested.size() != 0 && name == {requested[0][7:0], requested[0][9:0]},
                  $sformatf("acknowledge %h, request %0d expected", name, requested.size() != 0 ? requested[0] : -1));
            if (requested.size() != 0)
                void'(requested.pop_front());
            delivered_acks++;
        end
    end

    initial begin
        foreach (last_event[k])
            last_event[k] = 0;
        foreach (last_pulse[k])
            last_pulse[k] = -2;
        repeat (64) @(posedge clock_uplink);
        power_up <= 1'b0;
        @(posedge clock_uplink) reset_uplink <= 1'b0;
        @(posedge clock_sram) reset_sram <= 1'b0;
        @(posedge clock_packet) reset_packet <= 1'b0;
        @(posedge clock_link_word) reset_link <= 1'b0;
        for (int i = 0; i < 1000 && links_in_use != 8'hFF; i++)
            #100;
        check(links_in_use == 8'hFF, "every link in use");

        // Events at one write every uplink cycle and acknowledges at the
        // master's own rate, for long enough to fill both FIFOs behind the
        // crossings several times over.
        @(posedge clock_uplink) traffic <= 1'b1;
        repeat (6000) @(posedge clock_uplink);
        traffic <= 1'b0;
        for (int i = 0; i < 4000 && (crossed_events.size() != 0 || crossed_acks.size() != 0 ||
                                     !dut.event_empty || !dut.ack_empty); i++)
            #100;
        repeat (20) @(posedge clock_uplink);

        check(crossed_events.size() == 0 && crossed_acks.size() == 0, "every entry written was taken by the framer");
        check(raised.size() == delivered_events + discarded,
              $sformatf("%0d events raised, %0d delivered and %0d counted as discarded, %0d lost",
                        raised.size(), delivered_events, discarded, raised.size() - delivered_events - discarded));
        check(requested.size() == 0, $sformatf("%0d accepted requests without an acknowledge", requested.size()));
        check(first_full > 0 && !store_full_first,
              $sformatf("event crossing full after %0d writes, with room in the FIFO behind it", first_full));
        check(idle_before_full == 0, $sformatf("%0d cycles without an event write before the crossing was full",
                                               idle_before_full));
        check(ack_waits > 0, "acknowledges waited for room");
        check(discarded > 0, "events discarded while the FIFO was full");

        $display("queue_rate: %0d uplink cycles of traffic, %0d event writes (%0d before the crossing was first full), %0d cycles with a write refused by the full crossing",
                 cycle, writes, first_full, writes_repeated);
        $display("queue_rate: %0d events raised, %0d delivered, %0d discarded; %0d requests, %0d dropped, %0d acknowledged, %0d cycles of acknowledge wait",
                 raised.size(), delivered_events, discarded, request_number, requests_dropped, delivered_acks,
                 ack_waits);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #3ms;
        $display("ERROR timeout");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
