`timescale 1ns/1ps
module exposure_records_tb;

    reg clock_uplink = 1'b0;
    reg clock_sram = 1'b0;
    reg clock_packet = 1'b0;

    // Each clock walks at random within 300 ppm of its rate, so that the
    // phases of the three domains slide across each other.
    real uplink_ppm = 0.0;
    real sram_ppm = 0.0;
    real packet_ppm = 0.0;

    function automatic real walk(input real ppm);
        real next;
        next = ppm + $itor($urandom_range(100)) - 50.0;
        if (next > 300.0)
            next = 300.0;
        if (next < -300.0)
            next = -300.0;
        return next;
    endfunction

    initial begin
        #1.3;
        forever begin
            clock_uplink = ~clock_uplink;
            #(4.0 * (1.0 + 1.0e-6 * uplink_ppm));
        end
    end

    initial begin
        #2.9;
        forever begin
            clock_sram = ~clock_sram;
            #(10.0 / 3.0 * (1.0 + 1.0e-6 * sram_ppm));
        end
    end

    initial begin
        #0.4;
        forever begin
            clock_packet = ~clock_packet;
            #(50.0 / 9.0 * (1.0 + 1.0e-6 * packet_ppm));
        end
    end

    initial
        forever begin
            #1000;
            uplink_ppm = walk(uplink_ppm);
            sram_ppm = walk(sram_ppm);
            packet_ppm = walk(packet_ppm);
        end

    // uplink side
    reg         reset_uplink = 1'b1;
    reg         issued_event = 1'b0;
    reg  [31:0] issued_argument = 32'd0;
    reg  [63:0] issued_timestamp = 64'd0;
    reg         issued_unaligned = 1'b0;
    reg         time_synchronized = 1'b0;
    reg  [23:0] exposure_width = 24'd125;
    reg  [23:0] readout_window = 24'd3125;
    wire [31:0] stale_count;

    // SRAM side
    reg         reset_sram = 1'b1;
    reg         frame_start_report = 1'b0;
    reg  [31:0] frame_start_number = 32'd0;

    // packet side
    reg         record_read_enable = 1'b0;
    reg  [6:0]  record_read_address = 7'd0;
    wire [31:0] record_read_data;

    exposure_records dut (
        .clock(clock_uplink), .reset(reset_uplink),
        .issued_event(issued_event), .issued_argument(issued_argument), .issued_timestamp(issued_timestamp),
        .issued_unaligned(issued_unaligned), .time_synchronized(time_synchronized),
        .exposure_width(exposure_width), .readout_window(readout_window), .stale_count(stale_count),
        .clock_sram(clock_sram), .reset_sram(reset_sram),
        .frame_start_report(frame_start_report), .frame_start_number(frame_start_number),
        .clock_packet(clock_packet), .record_read_enable(record_read_enable),
        .record_read_address(record_read_address), .record_read_data(record_read_data)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            if (errors < 40)
                $display("ERROR %s at %t", message, $time);
            errors++;
        end
    endtask

    // Ages are counted in uplink cycles, the rising edges of clock_uplink. A
    // request is stamped at the edge that samples issued_event. A frame start
    // report is stamped at the edge at which the frame start crossing hands
    // it to the uplink side (register_request of the crossing), which is
    // where the report arrives in the uplink domain. The age is the
    // difference of the two edges.
    longint uplink_cycle = 0;

    // cycles within which a stale entry or a fifth request must be counted
    localparam int EXPIRY_LAG = 16;
    // the report crossing takes under 0.2 us
    localparam real CROSSING_LIMIT = 200.0;

    typedef struct packed {
        longint    stamp;
        int        width;
        bit [31:0] number;
        bit [63:0] request_time;
        bit        time_synchronized;
        bit        aligned;
    } entry_t;

    entry_t pending[$];

    // stale discards in all, and the cycles of the recent ones
    int     discards = 0;
    longint recent_discards[$];

    task automatic discard(input longint cycle);
        discards++;
        recent_discards.push_back(cycle);
    endtask

    // Frame start reports in flight. A report is refused while either side
    // is in reset, and from the end of an uplink reset until the uplink side
    // has counted 8 cycles and the SRAM side has seen that through two
    // flip-flops, which is at least 8 uplink cycles and under 100 ns. It may
    // also be refused while the answer to the last report that could have
    // been taken is out, at most 40 SRAM cycles.
    localparam real READY_EARLIEST = 64.0;
    localparam real READY_LATEST = 100.0;
    localparam int  ANSWER_CYCLES = 40;

    typedef struct {
        bit [31:0] number;
        real       pulse_time;
        bit        refused;
        bit        optional;
        bit        uplink_cut;
        real       sram_cut_time;
    } report_t;

    report_t reports[$];
    longint  arrival_of[bit [31:0]];
    longint  request_of[bit [31:0]];

    // outcome of each report under the rules, and the rule that gave it
    localparam int WRITTEN = 1;
    localparam int LOST = 2;
    int      fate_of[bit [31:0]];
    string   rule_of[bit [31:0]];
    bit      must_carry_of[bit [31:0]];

    function automatic void lose(input bit [31:0] number, input string rule);
        fate_of[number] = LOST;
        rule_of[number] = rule;
    endfunction

    // expected ring, one record of eight words and masks per entry
    bit [31:0] expect_word[16][8];
    bit [31:0] expect_mask[16][8];
    bit        expect_known[16];
    bit        partial[16];
    bit [31:0] old_word[16][8];
    bit [31:0] old_mask[16][8];
    longint    written_at[16];
    int        records_formed = 0;

    function automatic void form_record(input bit [31:0] frame, input bit found, input entry_t entry);
        int e;
        e = frame[3:0];
        old_word[e] = expect_word[e];
        old_mask[e] = expect_mask[e];
        expect_word[e][0] = frame;
        expect_word[e][1] = entry.number;
        expect_word[e][2] = entry.request_time[63:32];
        expect_word[e][3] = entry.request_time[31:0];
        expect_word[e][4] = entry.width;
        expect_word[e][5] = {29'd0, 1'b0, entry.aligned, entry.time_synchronized};
        expect_word[e][6] = 32'd0;
        expect_word[e][7] = frame;
        for (int w = 0; w < 8; w++)
            expect_mask[e][w] = 32'hFFFF_FFFF;
        expect_mask[e][4] = 32'h00FF_FFFF;
        expect_mask[e][5] = 32'h0000_0007;
        if (!found) begin
            expect_word[e][5] = 32'd4;
            expect_mask[e][5] = 32'h0000_0004;
            for (int w = 1; w < 5; w++)
                expect_mask[e][w] = 32'd0;
        end
        expect_known[e] = 1;
        partial[e] = 0;
        written_at[e] = uplink_cycle;
        records_formed++;
    endfunction

    function automatic int pairing_entry(input longint cycle);
        for (int i = 0; i < pending.size(); i++)
            if (cycle - pending[i].stamp >= pending[i].width)
                return i;
        return -1;
    endfunction

    // The SRAM reset reaches the uplink side through two flip-flops. A report
    // in flight at that reset and handed over at the first or second uplink
    // edge from the reset's rise was taken before the reset could be seen and
    // is written, and one handed over at the fourth edge or later is dropped.
    // At the third edge the outcome depends on whether the first flip-flop
    // caught the reset at the first edge, which the clock phases decide, so
    // either outcome is accepted there and the ring shows which one it was.
    // That window is one uplink cycle wide.
    localparam int RESOLVE_CYCLES = 32;

    real       uplink_edges[$];
    bit        undecided_open = 0;
    bit [31:0] undecided_number;
    longint    undecided_cycle;
    bit        undecided_found;
    entry_t    undecided_entry;
    int        cut_written = 0;
    int        cut_dropped = 0;
    int        either_written = 0;
    int        either_dropped = 0;

    function automatic void take_record(input bit [31:0] number, input bit found, input entry_t entry);
        if (found)
            foreach (pending[i])
                if (pending[i].number == entry.number) begin
                    pending.delete(i);
                    break;
                end
        form_record(number, found, entry);
        fate_of[number] = WRITTEN;
    endfunction

    // the model, stepped at every rising edge of the uplink clock
    bit     reset_seen = 0;
    bit     stale_wrong = 0;
    int     uplink_resets = 0;

    always @(posedge clock_uplink) begin
        longint  cycle;
        int      lower;
        entry_t  entry;
        bit      found;
        bit [31:0] number;
        int      index;
        int      pair;
        int      edges;
        report_t report;

        cycle = uplink_cycle;
        uplink_cycle <= uplink_cycle + 1;

        // EXPOSURE_STALE against the discards that may and must be counted by now
        while (recent_discards.size() != 0 && recent_discards[0] + EXPIRY_LAG < cycle)
            void'(recent_discards.pop_front());
        // a wrong count is reported once until it is right again
        lower = reset_seen ? 0 : discards - recent_discards.size();
        if (stale_count >= lower && stale_count <= (reset_seen ? 0 : discards)) begin
            stale_wrong = 0;
        end else if (!stale_wrong) begin
            check(0, $sformatf("EXPOSURE_STALE %0d, the model gives %0d to %0d", stale_count, lower, reset_seen ? 0 : discards));
            stale_wrong = 1;
        end

        if (reset_uplink) begin
            if (!reset_seen) begin
                uplink_resets++;
                for (int e = 0; e < 16; e++)
                    if (expect_known[e] && cycle - written_at[e] < 300)
                        partial[e] = 1;
            end
            reset_seen = 1;
            pending.delete();
            discards = 0;
            recent_discards.delete();
            foreach (reports[i])
                if (!reports[i].uplink_cut) begin
                    reports[i].uplink_cut = 1;
                    if (!reports[i].refused)
                        lose(reports[i].number, "in flight at an uplink reset");
                end
            if (undecided_open)
                lose(undecided_number, "handed over before an uplink reset");
            undecided_open = 0;
        end else begin
            reset_seen = 0;

            // expiry, an entry older than W + R
            for (int i = pending.size() - 1; i >= 0; i--)
                if (cycle >= pending[i].stamp + pending[i].width + readout_window + 1) begin
                    pending.delete(i);
                    discard(cycle);
                end

            // a report in the window of the SRAM reset, as the ring shows it
            if (undecided_open) begin
                if (dut.ring.write_enable && dut.ring.write_address == {undecided_number[3:0], 3'd0} &&
                    dut.ring.write_data == undecided_number) begin
                    take_record(undecided_number, undecided_found, undecided_entry);
                    rule_of[undecided_number] = {rule_of[undecided_number], ", written"};
                    either_written++;
                    undecided_open = 0;
                end else if (cycle >= undecided_cycle + RESOLVE_CYCLES) begin
                    lose(undecided_number, {rule_of[undecided_number], ", dropped"});
                    either_dropped++;
                    undecided_open = 0;
                end
            end

            // A frame start report arriving. One that the rules refuse or
            // that an uplink reset met in the crossing must be lost.
            index = -1;
            if (dut.frame_start_crossing.register_request) begin
                number = dut.frame_start_crossing.register_write_data;
                foreach (reports[i])
                    if (reports[i].number == number && index < 0)
                        index = i;
                check(index >= 0, $sformatf("frame %0d arrived with no report", number));
            end
            if (index >= 0) begin
                report = reports[index];
                reports.delete(index);
                arrival_of[number] = cycle;
                if (report.refused || report.uplink_cut) begin
                    rule_of[number] = {rule_of[number], $sformatf(", handed over %0.1f ns after its report",
                                                                  $realtime - report.pulse_time)};
                end else begin
                    check($realtime - report.pulse_time < CROSSING_LIMIT,
                          $sformatf("frame %0d crossed in %0.1f ns", number, $realtime - report.pulse_time));
                    pair = pairing_entry(cycle);
                    found = pair >= 0;
                    entry = '0;
                    if (found)
                        entry = pending[pair];
                    edges = 0;
                    if (report.sram_cut_time >= 0.0)
                        foreach (uplink_edges[i])
                            if (uplink_edges[i] >= report.sram_cut_time)
                                edges++;
                    rule_of[number] = (report.sram_cut_time < 0.0) ? "carried" :
                        $sformatf("handed over at uplink edge %0d from the rise of the SRAM reset", edges + 1);
                    if (report.sram_cut_time < 0.0 || edges <= 1) begin
                        take_record(number, found, entry);
                        if (report.sram_cut_time >= 0.0)
                            cut_written++;
                    end else if (edges >= 3) begin
                        lose(number, rule_of[number]);
                        cut_dropped++;
                    end else begin
                        undecided_open = 1;
                        undecided_number = number;
                        undecided_cycle = cycle;
                        undecided_found = found;
                        undecided_entry = entry;
                    end
                end
            end

            // a request
            if (issued_event) begin
                if (pending.size() == 4) begin
                    void'(pending.pop_front());
                    discard(cycle);
                end
                entry.stamp = cycle;
                entry.width = exposure_width;
                entry.number = issued_argument;
                entry.request_time = issued_timestamp;
                entry.time_synchronized = time_synchronized;
                entry.aligned = !issued_unaligned;
                pending.push_back(entry);
                request_of[issued_argument] = cycle;
            end
        end

        uplink_edges.push_back($realtime);
        if (uplink_edges.size() > 8)
            void'(uplink_edges.pop_front());

        // A report that the rules require and that is not taken in time is
        // an error, one that they allow to be refused is lost. A lost one is
        // forgotten later, so that its arrival shows as one with no report.
        for (int i = reports.size() - 1; i >= 0; i--)
            if (!reports[i].refused && !reports[i].uplink_cut && $realtime - reports[i].pulse_time > CROSSING_LIMIT) begin
                if (reports[i].sram_cut_time >= 0.0)
                    lose(reports[i].number, "in flight at an SRAM reset, never handed over");
                else if (reports[i].optional)
                    lose(reports[i].number, {rule_of[reports[i].number], ", refused"});
                else begin
                    check(0, $sformatf("frame %0d reported at %0.1f ns not carried", reports[i].number, reports[i].pulse_time));
                    lose(reports[i].number, "not carried");
                end
                reports.delete(i);
            end else if ((reports[i].refused || reports[i].uplink_cut) && $realtime - reports[i].pulse_time > 2 * CROSSING_LIMIT) begin
                reports.delete(i);
            end
    end

    // reset edges and SRAM cycles, for the rules on reports
    real    uplink_reset_time = -1.0e9;
    real    uplink_release_time = -1.0e9;
    real    sampled_at[bit [31:0]];
    longint sram_cycle = 0;
    longint live_report_cycle = -1000;

    always @(posedge reset_uplink)
        uplink_reset_time = $realtime;

    always @(negedge reset_uplink)
        uplink_release_time = $realtime;

    always @(posedge reset_sram)
        foreach (reports[i])
            if (reports[i].sram_cut_time < 0.0)
                reports[i].sram_cut_time = $realtime;

    always @(posedge clock_sram) begin
        sram_cycle++;
        if (frame_start_report) begin
            report_t report;
            real     since_release;
            since_release = $realtime - uplink_release_time;
            report.number = frame_start_number;
            report.pulse_time = $realtime;
            sampled_at[report.number] = $realtime;
            report.refused = reset_sram || reset_uplink || since_release < READY_EARLIEST;
            report.optional = since_release < READY_LATEST || sram_cycle - live_report_cycle < ANSWER_CYCLES;
            report.uplink_cut = 0;
            report.sram_cut_time = -1.0;
            must_carry_of[report.number] = !report.refused && !report.optional;
            if (reset_sram)
                lose(report.number, "refused, the SRAM side in reset");
            else if (reset_uplink)
                lose(report.number, "refused, the uplink side in reset");
            else if (report.refused)
                lose(report.number, $sformatf("refused %0.1f ns after the uplink reset ended", since_release));
            else if (since_release < READY_LATEST)
                rule_of[report.number] = $sformatf("%0.1f ns after the uplink reset ended", since_release);
            else if (report.optional)
                rule_of[report.number] = $sformatf("%0d SRAM cycles after the last report", sram_cycle - live_report_cycle);

            // A report in the first 3 SRAM cycles of an uplink reset may have
            // been taken before the SRAM side saw that reset through its two
            // flip-flops, so its answer may still be out.
            if (!reset_sram && (reset_uplink ? $realtime - uplink_reset_time < 20.0 : since_release >= READY_EARLIEST))
                live_report_cycle = sram_cycle;
            reports.push_back(report);
        end
    end

    // Ring writes are bursts of eight words, one a cycle in ascending
    // order. The times of the last burst to each entry are kept for the
    // torn read sweep.
    real    write_time[16][8];
    int     burst_word = 8;
    int     burst_entry = 0;
    longint burst_cycle = 0;

    always @(posedge clock_uplink) begin
        if (reset_uplink) begin
            burst_word = 8;
        end else if (dut.ring.write_enable) begin
            if (burst_word == 8)
                check(dut.ring.write_address[2:0] == 3'd0,
                      $sformatf("ring burst starts at word %0d", dut.ring.write_address[2:0]));
            else
                check(dut.ring.write_address == {burst_entry[3:0], burst_word[2:0]} && uplink_cycle == burst_cycle + 1,
                      $sformatf("ring write to entry %0d word %0d breaks the burst of entry %0d at word %0d",
                                dut.ring.write_address[6:3], dut.ring.write_address[2:0], burst_entry, burst_word));
            burst_entry = dut.ring.write_address[6:3];
            burst_word = dut.ring.write_address[2:0] + 1;
            burst_cycle = uplink_cycle;
            write_time[burst_entry][dut.ring.write_address[2:0]] = $realtime;
        end else if (burst_word != 8) begin
            check(0, $sformatf("ring burst of entry %0d stops at word %0d", burst_entry, burst_word));
            burst_word = 8;
        end
    end

    // time base synchronized, changing now and then
    initial
        forever begin
            repeat ($urandom_range(50, 500)) @(negedge clock_uplink);
            time_synchronized = $urandom_range(1);
        end

    // stimulus
    bit [31:0] trigger_count = 32'h0000_1000;
    bit [31:0] next_frame = 32'd100;

    // at a falling edge of the uplink clock, for the next rising edge
    task automatic request_now();
        issued_event = 1'b1;
        issued_argument = trigger_count;
        issued_timestamp = {$urandom, $urandom};
        issued_unaligned = $urandom_range(1);
        trigger_count++;
        @(negedge clock_uplink);
        issued_event = 1'b0;
    endtask

    task automatic request_at(input longint cycle);
        @(negedge clock_uplink);
        while (uplink_cycle < cycle)
            @(negedge clock_uplink);
        request_now();
    endtask

    // at a falling edge of the SRAM clock, for the next rising edge
    task automatic report_now(input bit [31:0] number);
        frame_start_report = 1'b1;
        frame_start_number = number;
        @(negedge clock_sram);
        frame_start_report = 1'b0;
    endtask

    // for the first rising edge of the SRAM clock from now
    task automatic report_next_edge(input bit [31:0] number);
        frame_start_report = 1'b1;
        frame_start_number = number;
        @(posedge clock_sram);
        @(negedge clock_sram);
        frame_start_report = 1'b0;
    endtask

    // for the first rising edge of the SRAM clock at or after a time
    task automatic report_from(input real earliest, input bit [31:0] number);
        @(negedge clock_sram);
        while ($realtime + 3.32 < earliest)
            @(negedge clock_sram);
        report_now(number);
    endtask

    // for the last rising edge of the SRAM clock before a time
    task automatic report_before(input real latest, input bit [31:0] number);
        @(negedge clock_sram);
        while ($realtime + 10.02 < latest)
            @(negedge clock_sram);
        report_now(number);
    endtask

    task automatic report_frame(output bit [31:0] number);
        number = next_frame;
        next_frame++;
        @(negedge clock_sram);
        report_now(number);
    endtask

    task automatic report_at(input longint cycle, input bit [31:0] number);
        @(negedge clock_uplink);
        while (uplink_cycle < cycle)
            @(negedge clock_uplink);
        @(negedge clock_sram);
        report_now(number);
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(negedge clock_uplink);
    endtask

    task automatic wait_arrival(input bit [31:0] number);
        int limit = 0;
        while (!arrival_of.exists(number) && limit < 100) begin
            @(posedge clock_uplink);
            limit++;
        end
    endtask

    // settings change only with no entry pending, so that the model's
    // window is the unit's for every entry
    task automatic set_window(input int width, input int window);
        @(negedge clock_uplink);
        check(pending.size() == 0, "window changed with entries pending");
        exposure_width = width;
        readout_window = window;
    endtask

    // no entry left, each one expired or paired
    task automatic drain_entries();
        int limit = 0;
        while (pending.size() != 0 && limit < 200000) begin
            @(negedge clock_uplink);
            limit++;
        end
        wait_cycles(EXPIRY_LAG + 4);
    endtask

    // packet side reads, one word a cycle, valid in the cycle after each read
    bit [31:0] read_words[8];
    real       read_time[8];

    // entered and left at a falling edge of the packet clock
    task automatic read_burst(input int entry, input int count);
        for (int w = 0; w < count; w++) begin
            record_read_enable = 1'b1;
            record_read_address = {entry[3:0], w[2:0]};
            @(posedge clock_packet);
            read_time[w] = $realtime;
            @(negedge clock_packet);
            read_words[w] = record_read_data;
        end
        record_read_enable = 1'b0;
        record_read_address = 7'd0;
    endtask

    task automatic read_entry(input int entry);
        @(negedge clock_packet);
        read_burst(entry, 8);
    endtask

    function automatic bit agrees(input bit [31:0] value, input bit [31:0] word, input bit [31:0] mask);
        return ((value ^ word) & mask) == 32'd0;
    endfunction

    int cut_bursts = 0;

    // an entry found wrong is taken as read, so that later cases do not
    // report the same fault again
    task automatic adopt_entry(input int entry);
        for (int w = 0; w < 8; w++) begin
            expect_word[entry][w] = read_words[w];
            expect_mask[entry][w] = 32'hFFFF_FFFF;
        end
        expect_known[entry] = 1;
        partial[entry] = 0;
    endtask

    // An entry whose burst an uplink reset may have cut holds a prefix of
    // the new record over the old one, and is taken as read from then on.
    task automatic compare_entry(input int entry, input string context_name);
        bit ok;
        bit prefix_ok;
        if (!expect_known[entry])
            return;
        if (partial[entry]) begin
            ok = 0;
            for (int prefix = 0; prefix <= 8; prefix++) begin
                prefix_ok = 1;
                for (int w = 0; w < 8; w++)
                    if (w < prefix ? !agrees(read_words[w], expect_word[entry][w], expect_mask[entry][w])
                                   : !agrees(read_words[w], old_word[entry][w], old_mask[entry][w]))
                        prefix_ok = 0;
                ok |= prefix_ok;
            end
            check(ok, $sformatf("%s: entry %0d after a cut burst is no prefix of frame %0d over frame %0d",
                                context_name, entry, expect_word[entry][0], old_word[entry][0]));
            if (ok && read_words[0] == expect_word[entry][0] && read_words[7] == old_word[entry][7])
                cut_bursts++;
            for (int w = 0; w < 8; w++) begin
                expect_word[entry][w] = read_words[w];
                expect_mask[entry][w] = 32'hFFFF_FFFF;
            end
            partial[entry] = 0;
            return;
        end
        ok = 1;
        for (int w = 0; w < 8; w++)
            if (!agrees(read_words[w], expect_word[entry][w], expect_mask[entry][w])) begin
                check(0, $sformatf("%s: entry %0d word %0d reads %08x, frame %0d gives %08x", context_name, entry, w,
                                   read_words[w], expect_word[entry][0], expect_word[entry][w] & expect_mask[entry][w]));
                ok = 0;
            end
        if (!ok)
            adopt_entry(entry);
    endtask

    task automatic check_entry(input int entry, input string context_name);
        read_entry(entry);
        compare_entry(entry, context_name);
    endtask

    task automatic check_ring(input string context_name);
        for (int e = 0; e < 16; e++)
            check_entry(e, context_name);
    endtask

    // a frame's record, read back after its burst, with its exposure number or none
    localparam bit [31:0] NO_EXPOSURE = 32'hFFFF_FFFF;

    task automatic expect_exposure(input bit [31:0] frame, input bit [31:0] exposure, input string context_name);
        int e;
        e = frame[3:0];
        read_entry(e);
        if (read_words[0] != frame || read_words[7] != frame) begin
            check(0, $sformatf("%s: entry %0d holds frame %0d and %0d, not %0d", context_name, e, read_words[0],
                               read_words[7], frame));
            adopt_entry(e);
            return;
        end
        if (exposure == NO_EXPOSURE)
            check(read_words[5][2], $sformatf("%s: frame %0d has exposure %0x, none expected", context_name, frame, read_words[1]));
        else
            check(!read_words[5][2] && read_words[1] == exposure,
                  $sformatf("%s: frame %0d has exposure %0x%s, %0x expected", context_name, frame, read_words[1],
                            read_words[5][2] ? " flagged none" : "", exposure));
        compare_entry(e, context_name);
    endtask

    // a frame start report that was lost leaves its entry as it was
    task automatic expect_absent(input bit [31:0] frame, input string context_name);
        read_entry(frame[3:0]);
        if (read_words[0] == frame && read_words[7] == frame) begin
            check(0, $sformatf("%s: frame %0d recorded, its report should be lost (%s)", context_name, frame,
                               rule_of.exists(frame) ? rule_of[frame] : "no rule"));
            adopt_entry(frame[3:0]);
            for (int i = 0; i < pending.size(); i++)
                if (!read_words[5][2] && pending[i].number == read_words[1]) begin
                    pending.delete(i);
                    break;
                end
        end else begin
            compare_entry(frame[3:0], context_name);
        end
    endtask

    // a report written or lost as the model's rules give it
    task automatic expect_fate(input bit [31:0] frame, input string context_name);
        int limit = 0;
        while (!fate_of.exists(frame) && limit < 400) begin
            @(negedge clock_uplink);
            limit++;
        end
        if (!fate_of.exists(frame)) begin
            check(0, $sformatf("%s: frame %0d has no outcome", context_name, frame));
            return;
        end
        if (fate_of[frame] == LOST) begin
            expect_absent(frame, context_name);
            return;
        end
        read_entry(frame[3:0]);
        if (read_words[0] != frame || read_words[7] != frame) begin
            check(0, $sformatf("%s: entry %0d holds frame %0d and %0d, frame %0d must be written (%s)", context_name,
                               frame[3:0], read_words[0], read_words[7], frame, rule_of[frame]));
            adopt_entry(frame[3:0]);
            return;
        end
        compare_entry(frame[3:0], context_name);
    endtask

    // Pairing limits. The report is aimed so that it arrives a given number
    // of cycles after the request, and the aim is corrected by the miss of
    // the last try, because the crossing time moves with the clock phases.
    int aim_latency = 5;

    task automatic age_trial(input int target, output longint age);
        longint request_cycle;
        longint report_cycle;
        bit [31:0] frame;
        bit [31:0] exposure;
        int width;
        int window;
        width = exposure_width;
        window = readout_window;
        @(negedge clock_uplink);
        request_cycle = uplink_cycle + 10 + ((aim_latency > target) ? aim_latency - target : 0);
        report_cycle = request_cycle + target - aim_latency;
        frame = next_frame;
        next_frame++;
        exposure = trigger_count;
        fork
            request_at(request_cycle);
            report_at(report_cycle, frame);
        join
        wait_arrival(frame);
        age = -1;
        if (arrival_of.exists(frame) && request_of.exists(exposure)) begin
            age = arrival_of[frame] - request_of[exposure];
            aim_latency += int'(age) - target;
        end
        check(age >= 0, $sformatf("age trial with W %0d, R %0d: frame %0d did not arrive", width, window, frame));
        wait_cycles(256);
        if (age >= 0)
            expect_exposure(frame, (age >= width && age <= width + window) ? exposure : NO_EXPOSURE,
                            $sformatf("age %0d with W %0d, R %0d", age, width, window));
        drain_entries();
    endtask

    task automatic limits(input int width, input int window);
        int targets[4];
        longint age;
        bit hit;
        drain_entries();
        set_window(width, window);
        targets = '{width - 1, width, width + window, width + window + 1};
        foreach (targets[t]) begin
            hit = 0;
            for (int attempt = 0; attempt < 12 && !hit; attempt++) begin
                age_trial(targets[t], age);
                hit = age == targets[t];
            end
            check(hit, $sformatf("W %0d, R %0d: age %0d never reached", width, window, targets[t]));
        end
    endtask

    // torn reads: the record of each frame is read while its burst may be
    // running, at a read start swept against the report
    int torn_trials = 0;
    int torn_mixed = 0;
    int torn_overtaken = 0;
    int torn_new = 0;
    int torn_old = 0;
    real torn_closest = 1000.0;
    bit [31:0] torn_words[8];
    real       torn_times[8];

    task automatic torn_trial(input int offset);
        bit [31:0] frame;
        bit [31:0] before_word[8];
        bit [31:0] before_mask[8];
        bit [31:0] after_word[8];
        bit [31:0] after_mask[8];
        bit        newer;
        bit        older;
        int        e;
        real       start;
        int        new_words;

        request_at(uplink_cycle + 1);
        wait_cycles(250);
        frame = next_frame;
        next_frame++;
        e = frame[3:0];
        before_word = expect_word[e];
        before_mask = expect_mask[e];
        @(negedge clock_packet);
        start = $realtime;
        fork
            begin
                while ($realtime < start + 80.0)
                    @(negedge clock_sram);
                report_now(frame);
            end
            begin
                repeat (offset) @(negedge clock_packet);
                read_burst(e, 8);
            end
        join
        wait_arrival(frame);
        wait_cycles(64);
        after_word = expect_word[e];
        after_mask = expect_mask[e];
        check(after_word[0] == frame, $sformatf("torn read: frame %0d formed no record", frame));
        torn_words = read_words;
        torn_times = read_time;
        check_entry(e, "record after a torn read");
        read_words = torn_words;
        read_time = torn_times;

        for (int w = 0; w < 8; w++)
            check(agrees(read_words[w], before_word[w], before_mask[w]) || agrees(read_words[w], after_word[w], after_mask[w]),
                  $sformatf("torn read of frame %0d: word %0d reads %08x, neither frame %0d nor %0d", frame, w, read_words[w],
                            before_word[0], frame));
        newer = read_words[0] == frame && read_words[7] == frame;
        older = read_words[0] == before_word[0] && read_words[7] == before_word[0];
        for (int w = 1; w < 7; w++) begin
            if (newer)
                check(agrees(read_words[w], after_word[w], after_mask[w]),
                      $sformatf("torn read: words 0 and 7 give frame %0d, word %0d reads %08x of frame %0d", frame, w,
                                read_words[w], before_word[0]));
            if (older)
                check(agrees(read_words[w], before_word[w], before_mask[w]),
                      $sformatf("torn read: words 0 and 7 give frame %0d, word %0d reads %08x of frame %0d", before_word[0], w,
                                read_words[w], frame));
        end

        // coverage from the edge times of the burst and the read
        torn_trials++;
        new_words = 0;
        for (int w = 0; w < 8; w++) begin
            if (write_time[e][w] < read_time[w])
                new_words++;
            if (write_time[e][w] - read_time[w] < torn_closest && read_time[w] - write_time[e][w] < torn_closest)
                torn_closest = (write_time[e][w] > read_time[w]) ? write_time[e][w] - read_time[w] : read_time[w] - write_time[e][w];
        end
        if (new_words != 0 && new_words != 8)
            torn_mixed++;
        if (write_time[e][0] > read_time[0] && write_time[e][7] < read_time[7])
            torn_overtaken++;
        if (newer)
            torn_new++;
        if (older)
            torn_old++;
        wait_cycles(700);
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
        int stale_before;
        bit [31:0] frame;
        bit [31:0] frames[8];
        bit [31:0] exposures[8];
        int lost_count;
        int errors_at_check;
        int kept_entries = 0;
        real release_time;

        for (int e = 0; e < 16; e++)
            expect_known[e] = 0;
        wait_cycles(40);
        @(negedge clock_sram) reset_sram = 1'b0;
        @(negedge clock_uplink) reset_uplink = 1'b0;
        wait_cycles(100);

        // pairing at the limits of the window
        errors_before = errors;
        limits(125, 3125);
        limits(1, 1);
        limits(2, 5);
        limits(37, 64);
        limits(500, 1);
        close_case("pairing at ages W - 1, W, W + R and W + R + 1", errors_before);

        // the oldest of three pairing entries first, with their own widths
        errors_before = errors;
        set_window(60, 4000);
        for (int i = 0; i < 3; i++) begin
            exposures[i] = trigger_count;
            exposure_width = (i == 1) ? 90 : 60;
            request_at(uplink_cycle + 150);
        end
        wait_cycles(400);
        for (int i = 0; i < 4; i++) begin
            report_frame(frames[i]);
            wait_cycles(1000);
        end
        for (int i = 0; i < 3; i++)
            expect_exposure(frames[i], exposures[i], "oldest first");
        expect_exposure(frames[3], NO_EXPOSURE, "oldest first");
        drain_entries();
        close_case("oldest pairing entry taken first", errors_before);

        // two requests inside one window, and the younger one expiring
        errors_before = errors;
        stale_before = stale_count;
        set_window(100, 400);
        exposures[0] = trigger_count;
        request_at(uplink_cycle + 1);
        exposures[1] = trigger_count;
        request_at(uplink_cycle + 30);
        wait_cycles(240);
        report_frame(frames[0]);
        wait_cycles(1000);
        report_frame(frames[1]);
        wait_cycles(200);
        expect_exposure(frames[0], exposures[0], "two in one window");
        expect_exposure(frames[1], NO_EXPOSURE, "two in one window");
        drain_entries();
        check(stale_count == stale_before + 1, $sformatf("two in one window: %0d discarded, 1 expected", stale_count - stale_before));
        set_window(100, 3125);
        exposures[0] = trigger_count;
        request_at(uplink_cycle + 1);
        exposures[1] = trigger_count;
        request_at(uplink_cycle + 30);
        wait_cycles(240);
        report_frame(frames[0]);
        wait_cycles(1000);
        report_frame(frames[1]);
        wait_cycles(200);
        expect_exposure(frames[0], exposures[0], "two in one window");
        expect_exposure(frames[1], exposures[1], "two in one window");
        drain_entries();
        close_case("two requests in one window", errors_before);

        // a fifth request discards the oldest entry
        errors_before = errors;
        stale_before = stale_count;
        set_window(10, 20000);
        for (int i = 0; i < 5; i++) begin
            exposures[i] = trigger_count;
            request_at(uplink_cycle + 40);
        end
        wait_cycles(40);
        check(stale_count == stale_before + 1, $sformatf("fifth request: %0d discarded, 1 expected", stale_count - stale_before));
        for (int i = 0; i < 5; i++) begin
            report_frame(frames[i]);
            wait_cycles(1000);
        end
        for (int i = 0; i < 4; i++)
            expect_exposure(frames[i], exposures[i + 1], "fifth request");
        expect_exposure(frames[4], NO_EXPOSURE, "fifth request");
        check(stale_count == stale_before + 1, $sformatf("fifth request: %0d discarded, 1 expected", stale_count - stale_before));
        close_case("a fifth request discards the oldest", errors_before);

        // expiry with no frame start, every request discarded once
        errors_before = errors;
        drain_entries();
        stale_before = stale_count;
        set_window(30, 100);
        for (int i = 0; i < 12; i++)
            request_at(uplink_cycle + $urandom_range(20, 200));
        drain_entries();
        check(stale_count == stale_before + 12, $sformatf("expiry: %0d of 12 requests discarded", stale_count - stale_before));
        close_case("continuous expiry with no frame start", errors_before);

        // a frame start with no entry
        errors_before = errors;
        set_window(125, 3125);
        report_frame(frame);
        wait_cycles(300);
        expect_exposure(frame, NO_EXPOSURE, "no entry");
        close_case("frame start with no entry", errors_before);

        // frame numbers through the 32-bit wrap and round the ring twice
        errors_before = errors;
        next_frame = 32'hFFFF_FFEC;
        for (int i = 0; i < 40; i++) begin
            exposures[0] = trigger_count;
            request_at(uplink_cycle + 1);
            wait_cycles($urandom_range(130, 3000));
            report_frame(frame);
            wait_cycles(300);
            expect_exposure(frame, exposures[0], "wrap");
            wait_cycles(500);
        end
        check_ring("wrap");
        next_frame = 32'h0001_0000;
        close_case("frame numbers modulo 16 and across the 32-bit wrap", errors_before);

        // reads against the burst that rewrites their entry
        errors_before = errors;
        for (int i = 0; i < 600; i++)
            torn_trial(4 + i % 14);
        $display("- torn reads: %0d trials, %0d read a mix of two records, %0d overtaken by the burst, %0d whole new, %0d whole old",
                 torn_trials, torn_mixed, torn_overtaken, torn_new, torn_old);
        $display("- torn reads: closest read to the write of its word %0.2f ns", torn_closest);
        check(torn_mixed >= 50, $sformatf("torn reads: only %0d trials read a mix of two records", torn_mixed));
        check(torn_overtaken >= 20, $sformatf("torn reads: only %0d trials overtaken by the burst", torn_overtaken));
        check_ring("after the torn reads");
        close_case("torn reads never pass the check of words 0 and 7", errors_before);

        // uplink reset: entries cleared, the count at zero, reports in flight lost
        errors_before = errors;
        drain_entries();
        set_window(125, 3125);
        for (int i = 0; i < 3; i++)
            request_at(uplink_cycle + 60);
        request_at(uplink_cycle + 2000);
        wait_cycles(20);
        $display("- EXPOSURE_STALE %0d before the uplink reset", stale_count);
        check(stale_count != 0, "EXPOSURE_STALE already 0 before the uplink reset");
        @(negedge clock_uplink);
        reset_uplink = 1'b1;
        wait_cycles(4);
        request_now();
        frames[2] = next_frame;
        next_frame++;
        @(negedge clock_sram);
        report_now(frames[2]);
        wait_cycles($urandom_range(12, 60));
        exposures[0] = trigger_count;
        release_time = $realtime;
        fork
            begin
                reset_uplink = 1'b0;
                request_now();
            end
            begin
                frames[0] = next_frame;
                next_frame++;
                report_next_edge(frames[0]);
            end
        join

        // the last report that the rules refuse, before 8 uplink cycles, and
        // the first that they require, against the stated 100 ns
        frames[3] = next_frame;
        next_frame++;
        report_before(release_time + READY_EARLIEST, frames[3]);
        frames[4] = next_frame;
        next_frame++;
        report_from(release_time + READY_LATEST, frames[4]);
        check(fate_of[frames[3]] == LOST, $sformatf("frame %0d reported %0.1f ns after the uplink reset, where it may be taken",
                                                    frames[3], sampled_at[frames[3]] - release_time));
        check(must_carry_of[frames[4]], $sformatf("frame %0d reported %0.1f ns after the uplink reset, where it may be refused",
                                                  frames[4], sampled_at[frames[4]] - release_time));
        $display("- reports after the uplink reset ended: at %0.1f and %0.1f ns refused, at %0.1f ns carried",
                 sampled_at[frames[0]] - release_time, sampled_at[frames[3]] - release_time,
                 sampled_at[frames[4]] - release_time);
        wait_cycles(200);
        expect_absent(frames[2], "report during an uplink reset");
        expect_absent(frames[0], "report in the first SRAM cycle after an uplink reset");
        expect_absent(frames[3], "report 8 uplink cycles after an uplink reset");
        expect_exposure(frames[4], NO_EXPOSURE, "report 100 ns after an uplink reset");
        wait_cycles(600);
        report_frame(frames[1]);
        wait_cycles(200);
        expect_exposure(frames[1], exposures[0], "request in the first cycle after an uplink reset");

        // a report in the crossing when the reset comes
        lost_count = 0;
        for (int k = 0; k < 3; k++) begin
            exposures[0] = trigger_count;
            request_at(uplink_cycle + 1);
            wait_cycles(300);
            report_frame(frames[2]);
            repeat (k) @(negedge clock_sram);
            @(negedge clock_uplink);
            if (!arrival_of.exists(frames[2])) begin
                reset_uplink = 1'b1;
                wait_cycles($urandom_range(16, 40));
                reset_uplink = 1'b0;
                wait_cycles(300);
                expect_absent(frames[2], "report lost in an uplink reset");
                lost_count++;
            end
            wait_cycles(600);
        end
        check(lost_count != 0, "no report was in the crossing at an uplink reset");

        // uplink reset during the record burst, swept across it
        for (int d = 0; d < 16; d++) begin
            request_at(uplink_cycle + 1);
            wait_cycles(300);
            report_frame(frames[3]);
            wait_arrival(frames[3]);
            wait_cycles(d);
            @(negedge clock_uplink);
            reset_uplink = 1'b1;
            wait_cycles($urandom_range(16, 40));
            reset_uplink = 1'b0;
            wait_cycles(300);
            check_entry(frames[3][3:0], "uplink reset during the burst");
            wait_cycles(600);
        end
        check_ring("after the uplink resets");
        $display("- uplink reset during the burst: %0d of 16 bursts cut part written", cut_bursts);
        check(cut_bursts != 0, "no uplink reset cut a record burst");
        close_case("uplink reset", errors_before);

        // SRAM reset k cycles after a report, with a report in it and one in
        // the first cycle after it. It lasts 16, 24 or 32 cycles, 16 being the
        // shortest domain reset, or 40 - k cycles, which puts the last report
        // 40 SRAM cycles after the first, where it must be carried.
        errors_before = errors;
        drain_entries();
        for (int trial = 0; trial < 24; trial++) begin
            int k;
            int reset_cycles;
            k = 1 + trial / 4;
            reset_cycles = (trial % 4 == 3) ? 40 - k : 16 + 8 * (trial % 4);
            exposures[0] = trigger_count;
            request_at(uplink_cycle + 1);
            wait_cycles(300);
            report_frame(frames[0]);
            repeat (k - 1) @(negedge clock_sram);
            reset_sram = 1'b1;
            @(negedge clock_sram);
            frames[1] = next_frame;
            next_frame++;
            report_now(frames[1]);
            repeat (reset_cycles - 2) @(negedge clock_sram);
            frames[2] = next_frame;
            next_frame++;
            reset_sram = 1'b0;
            report_now(frames[2]);
            if (trial % 4 == 3)
                check(must_carry_of[frames[2]], $sformatf("frame %0d reported %0d SRAM cycles after frame %0d, where it may be refused",
                                                          frames[2], k + reset_cycles, frames[0]));
            wait_cycles(300);
            errors_at_check = errors;
            expect_fate(frames[0], $sformatf("report %0d SRAM cycles before an SRAM reset", k));
            expect_absent(frames[1], "report during an SRAM reset");

            // A report written or lost against the rules leaves the pairing
            // of the next frame wrong, so only its presence is checked then.
            if (errors != errors_at_check) begin
                read_entry(frames[2][3:0]);
                if (fate_of.exists(frames[2]) && fate_of[frames[2]] == WRITTEN)
                    check(read_words[0] == frames[2] && read_words[7] == frames[2],
                          $sformatf("report in the first cycle after an SRAM reset: frame %0d must be written (%s)",
                                    frames[2], rule_of[frames[2]]));
                else
                    check(read_words[0] != frames[2] || read_words[7] != frames[2],
                          $sformatf("report in the first cycle after an SRAM reset: frame %0d recorded, its report should be lost",
                                    frames[2]));
                adopt_entry(frames[2][3:0]);
            end else begin
                expect_fate(frames[2], $sformatf("report in the first cycle after an SRAM reset, %0d SRAM cycles after the last",
                                                 k + reset_cycles));
            end

            // the entry that a lost report left pending survives the reset
            if (fate_of[frames[0]] == LOST && fate_of[frames[2]] == WRITTEN) begin
                expect_exposure(frames[2], exposures[0], "entry kept through an SRAM reset");
                kept_entries++;
            end
            drain_entries();
            wait_cycles(600);
        end
        $display("- SRAM reset after a report: %0d written, %0d dropped, in the window of one uplink cycle %0d written and %0d dropped",
                 cut_written, cut_dropped, either_written, either_dropped);
        $display("- SRAM reset: %0d entries kept pending through it and paired after it", kept_entries);
        check(cut_written != 0, "no report in flight at an SRAM reset was due to be written");
        check(cut_dropped != 0, "no report in flight at an SRAM reset was due to be dropped");
        check(kept_entries != 0, "no entry was left pending through an SRAM reset");
        close_case("SRAM reset", errors_before);

        // packet side: a read abandoned at any word leaves the ring as it was,
        // and a read in the next cycle returns the whole record
        errors_before = errors;
        for (int e = 0; e < 16; e++) begin
            @(negedge clock_packet);
            read_burst(e, e % 8);
            read_burst(e, 8);
            compare_entry(e, "read after an abandoned read");
        end
        check_ring("packet side");
        close_case("abandoned packet side reads", errors_before);

        $display("exposure_records: %0d records formed, %0d uplink resets, EXPOSURE_STALE %0d at the end, %0d errors",
                 records_formed, uplink_resets, stale_count, errors);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #200ms;
        $display("ERROR timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
