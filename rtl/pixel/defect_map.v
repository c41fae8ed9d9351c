module defect_map (
    input  wire        clock_pixel,
    input  wire        reset_pixel,

    input  wire        list_write,
    input  wire [12:0] list_index,
    input  wire [21:0] list_entry,
    output reg         list_write_done = 1'b0,
    input  wire [13:0] list_count,
    input  wire        count_write,

    input  wire        frame_start,
    input  wire        map_in_use,
    input  wire        odd_line,
    input  wire        expand_start,
    input  wire [10:0] expand_line,
    input  wire        expand_second,

    input  wire        lookup_enable,
    input  wire [10:0] lookup_line,
    input  wire [8:0]  lookup_group,
    output wire [3:0]  lookup_bits
);

    // one-hot sequencer states
    localparam IDLE = 0;
    localparam SCRUB = 1;
    localparam RUN = 2;
    localparam SECOND = 3;
    localparam FLUSH = 4;

    reg [4:0]  state = 5'd1 << IDLE;
    reg        building = 1'b0;
    reg        rebuild_pending = 1'b0;
    reg        scrub_last = 1'b0;
    reg        scan_empty = 1'b0;
    reg [10:0] target_line = 11'd0;
    reg [12:0] start_index = 13'd0;
    reg [13:0] next_index = 14'd0;
    reg [13:0] line_one_index = 14'd0;
    reg [13:0] built_index = 14'd0;
    reg        slot_write_0 = 1'b0;
    reg        slot_write_1 = 1'b0;

`ifndef SYNTHESIS
    always @(posedge clock_pixel)
        if (state == 5'd0 || (state & (state - 1'b1)) != 5'd0) begin
            $display("FAIL defect map state %b is not one-hot", state);
            $finish;
        end
`endif

    // defect list
    (* no_rw_check *)
    reg  [87:0] list_memory [0:2047];
    reg  [87:0] quad_read = 88'd0;
    reg  [87:0] quad_held = 88'd0;
    reg  [87:0] store_held = 88'd0;
    reg  [10:0] fetch_quad = 11'd0;
    reg  [10:0] read_quad = 11'd0;
    reg         fetching = 1'b0;
    reg  [2:0]  store_step = 3'd0;
    reg         freeze = 1'b0;
    wire        advance;

    // A store takes the list memory for three cycles, in which the scan
    // stands still. The quad that the scan had read is read again in the
    // second cycle, and nothing is read while the store writes, so no read
    // ever meets a write to the same quad.
    wire        fetch_enable = store_step[0] | store_step[1] | advance;
    wire [10:0] fetch_address = store_step[0] ? list_index[12:2] : store_step[1] ? read_quad : fetch_quad;
    reg  [87:0] store_data;

    always @(*) begin
        store_data = store_held;
        case (list_index[1:0])
            2'd0: store_data[21:0] = list_entry;
            2'd1: store_data[43:22] = list_entry;
            2'd2: store_data[65:44] = list_entry;
            default: store_data[87:66] = list_entry;
        endcase
    end

    always @(posedge clock_pixel) begin
        if (fetch_enable)
            quad_read <= list_memory[fetch_address];
        if (store_step[2])
            list_memory[list_index[12:2]] <= store_data;
        if (advance)
            quad_held <= quad_read;
        if (store_step[1])
            store_held <= quad_read;
    end

    // the freeze is registered, because it gates the whole scan
    always @(posedge clock_pixel)
        if (reset_pixel) begin
            store_step <= 3'd0;
            freeze <= 1'b0;
        end else begin
            store_step <= {store_step[1:0], list_write};
            freeze <= list_write | store_step[0] | store_step[1];
        end

    // the count of the frame in progress, and the register count for line 0
    reg  [13:0] frame_count = 14'd0;
    wire [13:0] scan_count = building ? list_count : frame_count;

    always @(posedge clock_pixel)
        if (frame_start)
            frame_count <= list_count;

    // pipeline valid flags, all stages move together
    reg        read_valid = 1'b0;
    reg        a_valid = 1'b0;
    reg [10:0] a_quad = 11'd0;
    reg [3:0]  a_after_start = 4'd0;
    reg [3:0]  a_in_count = 4'd0;
    reg        a_last_quad = 1'b0;
    reg        k_valid = 1'b0;
    reg        b_valid = 1'b0;

    // entry classification, with the index and line checks made a stage
    // ahead of it
    reg        l_valid = 1'b0;
    reg [10:0] l_quad = 11'd0;
    reg [3:0]  l_after_start = 4'd0;
    reg [3:0]  l_in_count = 4'd0;
    reg        l_last_quad = 1'b0;
    reg [3:0]  l_line_equal = 4'd0;
    reg [3:0]  l_line_after = 4'd0;
    reg [35:0] l_group = 36'd0;
    reg [15:0] l_onehot = 16'd0;
    reg [3:1]  l_same = 3'd0;
    integer i;

    always @(posedge clock_pixel)
        if (advance) begin
            for (i = 0; i < 4; i = i + 1) begin
                a_after_start[i] <= {read_quad, i[1:0]} >= start_index;
                a_in_count[i] <= {1'b0, read_quad, i[1:0]} < scan_count;
            end
            a_last_quad <= read_quad == 11'h7FF;

            l_quad <= a_quad;
            l_after_start <= a_after_start;
            l_in_count <= a_in_count;
            l_last_quad <= a_last_quad;
            for (i = 0; i < 4; i = i + 1) begin
                l_line_equal[i] <= quad_held[22*i+11 +: 11] == target_line;
                l_line_after[i] <= quad_held[22*i+11 +: 11] > target_line;
                l_group[9*i +: 9] <= quad_held[22*i+2 +: 9];
                l_onehot[4*i +: 4] <= 4'd1 << quad_held[22*i +: 2];
            end
            for (i = 1; i < 4; i = i + 1)
                l_same[i] <= quad_held[22*i+2 +: 9] == quad_held[22*(i-1)+2 +: 9];
        end

    reg [3:0]  take;
    reg        stop;
    reg [13:0] end_index;
    reg        seen_beyond;
    reg        beyond;
    integer m;

    always @(*) begin
        seen_beyond = 1'b0;
        end_index = 14'd8192;
        for (m = 0; m < 4; m = m + 1) begin
            beyond = !l_in_count[m] || (l_after_start[m] && l_line_after[m]);
            take[m] = !seen_beyond && !beyond && l_after_start[m] && l_line_equal[m];
            if (beyond && !seen_beyond)
                end_index = {1'b0, l_quad, m[1:0]};
            seen_beyond = seen_beyond | beyond;
        end
        stop = seen_beyond | l_last_quad;
    end

    reg [3:0]  k_take = 4'd0;
    reg [3:1]  k_same = 3'd0;
    reg        k_stop = 1'b0;
    reg [13:0] k_end_index = 14'd0;
    reg [35:0] k_group = 36'd0;
    reg [15:0] k_onehot = 16'd0;
    reg [8:0]  k_first_group = 9'd0;
    reg        k_any = 1'b0;

    always @(posedge clock_pixel)
        if (advance) begin
            k_take <= take;
            k_any <= |take;
            k_first_group <= take[0] ? l_group[8:0] : take[1] ? l_group[17:9]
                             : take[2] ? l_group[26:18] : l_group[35:27];
            k_stop <= stop;
            k_end_index <= end_index;
            k_group <= l_group;
            k_onehot <= l_onehot;
            k_same <= l_same;
        end

    // words of the quad alone, packed in order
    reg [3:0]  word_start;
    reg [14:0] starts_before;
    reg [2:0]  word_count;
    reg [35:0] word_group;
    reg [15:0] word_bits;
    integer n;
    integer w;

    always @(*) begin
        word_start[0] = k_take[0];
        for (n = 1; n < 4; n = n + 1)
            word_start[n] = k_take[n] & ~(k_take[n-1] & k_same[n]);
        starts_before[2:0] = 3'd0;
        for (n = 0; n < 4; n = n + 1)
            starts_before[3*(n+1) +: 3] = starts_before[3*n +: 3] + {2'd0, word_start[n]};
        word_count = starts_before[14:12];
        word_group = 36'd0;
        word_bits = 16'd0;
        for (w = 0; w < 4; w = w + 1)
            for (n = 0; n < 4; n = n + 1) begin
                if (word_start[n] && starts_before[3*n +: 3] == w[2:0])
                    word_group[9*w +: 9] = word_group[9*w +: 9] | k_group[9*n +: 9];
                if (k_take[n] && starts_before[3*(n+1) +: 3] == w[2:0] + 3'd1)
                    word_bits[4*w +: 4] = word_bits[4*w +: 4] | k_onehot[4*n +: 4];
            end
    end

    reg [2:0]  b_count = 3'd0;
    reg [8:0]  b_last_group = 9'd0;
    reg [3:0]  b_last_bits = 4'd0;
    wire [1:0] packed_last = word_count[1:0] - 2'd1;
    reg        b_three = 1'b0;
    reg        b_four = 1'b0;
    reg [35:0] b_group = 36'd0;
    reg [15:0] b_bits = 16'd0;
    reg        b_stop = 1'b0;
    reg [13:0] b_end_index = 14'd0;

    always @(posedge clock_pixel)
        if (advance) begin
            b_count <= word_count;
            b_three <= word_count >= 3'd3;
            b_four <= word_count == 3'd4;
            b_group <= word_group;
            b_last_group <= word_group[9*packed_last +: 9];
            b_last_bits <= word_bits[4*packed_last +: 4];
            b_bits <= word_bits;
            b_stop <= k_stop;
            b_end_index <= k_end_index;
        end

    // The accumulator holds the last word seen, which the next quad may
    // still extend. Every word before it is complete and is written, at most
    // two a cycle, so a quad with three or four writes takes two cycles.
    reg        accumulator_valid = 1'b0;
    reg [8:0]  accumulator_group = 9'd0;
    reg [3:0]  accumulator_bits = 4'd0;

    wire       processing = state[RUN] & b_valid & ~freeze;
    reg        continues = 1'b0;
    wire [3:0] extended_bits = accumulator_bits | b_bits[3:0];

    reg [2:0]  write_count;
    reg [35:0] write_group;
    reg [15:0] write_bits;
    reg [8:0]  next_group;
    reg [3:0]  next_bits;

    always @(*) begin
        next_group = accumulator_group;
        next_bits = accumulator_bits;
        if (b_count != 3'd0) begin
            next_group = b_last_group;
            next_bits = b_last_bits;
        end
        if (continues && b_count == 3'd1)
            next_bits = extended_bits;

        if (b_count == 3'd0) begin
            write_count = 3'd0;
            write_group = b_group;
            write_bits = b_bits;
        end else if (continues) begin
            write_count = b_count - 1'b1;
            write_group = {9'd0, b_group[35:9]};
            write_bits = {4'd0, b_bits[15:4]};
            write_group[8:0] = accumulator_group;
            write_bits[3:0] = extended_bits;
            if (b_count == 3'd1) begin
                write_group = b_group;
                write_bits = b_bits;
            end else begin
                write_group[17:9] = b_group[17:9];
                write_bits[7:4] = b_bits[7:4];
                write_group[26:18] = b_group[26:18];
                write_bits[11:8] = b_bits[11:8];
            end
        end else if (accumulator_valid) begin
            write_count = b_count;
            write_group = {b_group[26:0], accumulator_group};
            write_bits = {b_bits[11:0], accumulator_bits};
        end else begin
            write_count = b_count - 1'b1;
            write_group = b_group;
            write_bits = b_bits;
        end
    end

    wire needs_second = processing & (b_four | (accumulator_valid & ~continues & b_three));
    assign advance = ~needs_second & ~freeze;

    reg [17:0] second_group = 18'd0;
    reg [7:0]  second_bits = 8'd0;
    reg        second_fourth = 1'b0;
    reg        second_stop = 1'b0;
    reg [13:0] second_end_index = 14'd0;

    // whether the accumulator extends the quad in the merge stage is worked
    // out a cycle ahead from the values both will hold
    wire       updating = processing & (b_count != 3'd0);
    wire [8:0] coming_group = advance ? k_first_group : b_group[8:0];
    wire       coming_words = advance ? k_any : (b_count != 3'd0);

    always @(posedge clock_pixel)
        continues <= (updating | accumulator_valid) & coming_words
                     & ((updating ? next_group : accumulator_group) == coming_group);

    always @(posedge clock_pixel)
        if (processing) begin
            second_group <= write_group[35:18];
            second_bits <= write_bits[15:8];
            second_fourth <= write_count == 3'd4;
            second_stop <= b_stop;
            second_end_index <= b_end_index;
        end

    // Every bitmap word carries the serial of the scan that wrote it, and a
    // lookup takes a word only when it matches the last scan of that area,
    // so a new table needs no clear. Each scan first zeroes up to four words
    // of its own area and only then takes its serial, so every word is swept
    // within 256 serials, long before an 11-bit serial comes round again.
    reg [10:0] first_serial = 11'd0;
    reg [10:0] build_serial = 11'd0;
    reg [10:0] even_serial = 11'd0;
    reg [10:0] odd_serial = 11'd0;
    reg [10:0] target_serial = 11'd0;
    reg [7:0]  first_sweep = 8'd0;
    reg [7:0]  even_sweep = 8'd0;
    reg [7:0]  odd_sweep = 8'd0;

    // registered writes towards the bitmap memories
    wire       target_odd = target_line[0];
    reg        target_first = 1'b1;
    wire [7:0] sweep = target_first ? first_sweep : target_odd ? odd_sweep : even_sweep;
    reg        slot_odd = 1'b0;
    reg [9:0]  slot_address_0 = 10'd0;
    reg [9:0]  slot_address_1 = 10'd0;
    reg [15:0] slot_data_0 = 16'd0;
    reg [15:0] slot_data_1 = 16'd0;

    // the write fields load every cycle, only the enables follow the sequencer
    always @(posedge clock_pixel) begin
        slot_odd <= target_odd;
        slot_data_0[15:4] <= {1'b1, target_serial};
        slot_data_1[15:4] <= {1'b1, target_serial};
        if (state[SCRUB]) begin
            slot_address_0 <= {target_first, sweep, 1'b0};
            slot_address_1 <= {target_first, sweep, 1'b1};
            slot_data_0 <= 16'd0;
            slot_data_1 <= 16'd0;
        end else if (state[SECOND]) begin
            slot_address_0 <= {target_first, second_group[8:0]};
            slot_address_1 <= {target_first, second_group[17:9]};
            slot_data_0[3:0] <= second_bits[3:0];
            slot_data_1[3:0] <= second_bits[7:4];
        end else if (state[FLUSH]) begin
            slot_address_0 <= {target_first, accumulator_group};
            slot_data_0[3:0] <= accumulator_bits;
        end else begin
            slot_address_0 <= {target_first, write_group[8:0]};
            slot_address_1 <= {target_first, write_group[17:9]};
            slot_data_0[3:0] <= write_bits[3:0];
            slot_data_1[3:0] <= write_bits[7:4];
        end
    end

    task queue_writes;
        input write_0;
        input write_1;
        begin
            slot_write_0 <= write_0;
            slot_write_1 <= write_1;
        end
    endtask

    // bitmap memories, even lines and line 0 in one, odd lines in the other
    wire        lookup_odd = lookup_line[0];
    wire        lookup_first = lookup_line == 11'd0;
    wire [9:0]  lookup_address = {lookup_first, lookup_group};
    wire [10:0] lookup_serial = lookup_first ? first_serial : lookup_odd ? odd_serial : even_serial;
    wire [15:0] even_read_a;
    wire [15:0] even_read_b;
    wire [15:0] odd_read_a;
    wire [15:0] odd_read_b;
    wire        lookup_even_port = lookup_enable & ~lookup_odd;
    wire        lookup_odd_port = lookup_enable & lookup_odd;

    defect_bitmap_ram even_lines (
        .clock(clock_pixel),
        .address_a(lookup_even_port ? lookup_address : slot_address_0),
        .write_a(~lookup_even_port & slot_write_0 & ~slot_odd),
        .write_data_a(slot_data_0),
        .read_data_a(even_read_a),
        .address_b(slot_address_1),
        .write_b(slot_write_1 & ~slot_odd),
        .write_data_b(slot_data_1),
        .read_data_b(even_read_b)
    );

    defect_bitmap_ram odd_lines (
        .clock(clock_pixel),
        .address_a(lookup_odd_port ? lookup_address : slot_address_0),
        .write_a(~lookup_odd_port & slot_write_0 & slot_odd),
        .write_data_a(slot_data_0),
        .read_data_a(odd_read_a),
        .address_b(slot_address_1),
        .write_b(slot_write_1 & slot_odd),
        .write_data_b(slot_data_1),
        .read_data_b(odd_read_b)
    );

    // Each memory word is registered straight from its memory, because the
    // memory output is slow, and then chosen and registered again before
    // the tag check, so the bits follow the lookup by three cycles.
    reg        lookup_odd_seen = 1'b0;
    reg        lookup_odd_held = 1'b0;
    reg [10:0] lookup_serial_seen = 11'd0;
    reg [10:0] lookup_serial_held = 11'd0;
    reg [10:0] lookup_serial_chosen = 11'd0;
    reg [15:0] even_word = 16'd0;
    reg [15:0] odd_word = 16'd0;
    reg [15:0] lookup_word = 16'd0;

    always @(posedge clock_pixel) begin
        lookup_odd_seen <= lookup_odd;
        lookup_odd_held <= lookup_odd_seen;
        lookup_serial_seen <= lookup_serial;
        lookup_serial_held <= lookup_serial_seen;
        lookup_serial_chosen <= lookup_serial_held;
        even_word <= even_read_a;
        odd_word <= odd_read_a;
        lookup_word <= lookup_odd_held ? odd_word : even_word;
    end

    // a word counts only when the last scan of its area wrote it
    assign lookup_bits = (lookup_word[15:4] == {1'b1, lookup_serial_chosen}) ? lookup_word[3:0] : 4'd0;

    wire unused_read_ports = &{1'b0, even_read_b, odd_read_b};

    // A serial is taken in the last cycle of a sweep, also when the scan is
    // cut there, so every serial follows at least two swept words.
    always @(posedge clock_pixel)
        if (state[SCRUB] && scrub_last && !freeze) begin
            if (target_first) begin
                build_serial <= build_serial + 1'b1;
                target_serial <= build_serial + 1'b1;
            end else if (target_odd) begin
                odd_serial <= odd_serial + 1'b1;
                target_serial <= odd_serial + 1'b1;
            end else begin
                even_serial <= even_serial + 1'b1;
                target_serial <= even_serial + 1'b1;
            end
        end

    // sequencing
    task flush_pipeline;
        begin
            fetching <= 1'b0;
            read_valid <= 1'b0;
            a_valid <= 1'b0;
            l_valid <= 1'b0;
            k_valid <= 1'b0;
            b_valid <= 1'b0;
            accumulator_valid <= 1'b0;
        end
    endtask

    task start_scan;
        input empty;
        begin
            flush_pipeline;
            fetching <= !empty;
            scan_empty <= empty;
            scrub_last <= 1'b0;
            state <= 5'd1 << SCRUB;
        end
    endtask

    always @(posedge clock_pixel) begin
        list_write_done <= 1'b0;
        slot_write_0 <= 1'b0;
        slot_write_1 <= 1'b0;

        if (advance) begin
            read_valid <= fetching;
            read_quad <= fetch_quad;
            a_valid <= read_valid;
            a_quad <= read_quad;
            l_valid <= a_valid;
            k_valid <= l_valid;
            b_valid <= k_valid;
            if (fetching) begin
                fetch_quad <= fetch_quad + 1'b1;
                if (fetch_quad == 11'h7FF)
                    fetching <= 1'b0;
            end
        end

        if (reset_pixel) begin
            state <= 5'd1 << IDLE;
            building <= 1'b0;
            rebuild_pending <= rebuild_pending | building;
            flush_pipeline;
        end else if (expand_start) begin
            // a new line always wins over a scan still running, and its area
            // is swept and gets a new serial even when it has no entries
            rebuild_pending <= rebuild_pending | building;
            building <= 1'b0;
            target_line <= expand_line;
            target_first <= expand_line == 11'd0;
            start_index <= expand_second ? line_one_index[12:0] : next_index[12:0];
            fetch_quad <= expand_second ? line_one_index[12:2] : next_index[12:2];
            // a line past the end of the list still sweeps its area
            start_scan(expand_second ? line_one_index[13] : next_index[13]);
            if (expand_second ? line_one_index[13] : next_index[13])
                next_index <= 14'd8192;
        end else if (building && (frame_start || (map_in_use && !odd_line))) begin
            // a frame start keeps the line 0 bitmap it finds, which is scanned
            // again later in that frame or after it
            state <= 5'd1 << IDLE;
            building <= 1'b0;
            rebuild_pending <= 1'b1;
            flush_pipeline;
        end else if (rebuild_pending && !building && !freeze && !frame_start
                     && (!map_in_use || (odd_line && state[IDLE] && !slot_write_0 && !slot_write_1))) begin
            // Line 0 is scanned again after a table change, between frames or
            // during an odd line of a frame once the next line is expanded,
            // because the even memory is then free. Between frames this also
            // ends the scan that the last line starts for a line that never
            // comes.
            building <= 1'b1;
            rebuild_pending <= 1'b0;
            target_line <= 11'd0;
            target_first <= 1'b1;
            start_index <= 13'd0;
            fetch_quad <= 11'd0;
            start_scan(1'b0);
        end else if (!freeze) begin
            (* parallel_case *)
            case (1'b1)
                state[SCRUB]: begin
                    queue_writes(1'b1, 1'b1);
                    scrub_last <= 1'b1;
                    if (target_first)
                        first_sweep <= first_sweep + 1'b1;
                    else if (target_odd)
                        odd_sweep <= odd_sweep + 1'b1;
                    else
                        even_sweep <= even_sweep + 1'b1;
                    if (scrub_last) begin
                        state[SCRUB] <= 1'b0;
                        state[RUN] <= !scan_empty;
                        state[IDLE] <= scan_empty;
                    end

                end

                state[RUN]: begin
                    if (processing) begin
                        queue_writes(write_count >= 3'd1, write_count >= 3'd2);
                        if (b_count != 3'd0) begin
                            accumulator_valid <= 1'b1;
                            accumulator_group <= next_group;
                            accumulator_bits <= next_bits;
                        end
                        if (needs_second) begin
                            state[RUN] <= 1'b0;
                            state[SECOND] <= 1'b1;
                        end else if (b_stop) begin
                            state[RUN] <= 1'b0;
                            state[FLUSH] <= 1'b1;
                            if (building)
                                built_index <= b_end_index;
                            else
                                next_index <= b_end_index;
                        end
                    end
                end

                state[SECOND]: begin
                    queue_writes(1'b1, second_fourth);
                    state[SECOND] <= 1'b0;
                    state[FLUSH] <= second_stop;
                    state[RUN] <= !second_stop;
                    if (second_stop && building)
                        built_index <= second_end_index;
                    else if (second_stop)
                        next_index <= second_end_index;
                end

                state[FLUSH]: begin
                    queue_writes(accumulator_valid, 1'b0);
                    state[FLUSH] <= 1'b0;
                    state[IDLE] <= 1'b1;
                    flush_pipeline;
                    if (building) begin
                        building <= 1'b0;
                        first_serial <= target_serial;
                        line_one_index <= built_index;
                    end
                end

                default: ;
            endcase
        end

        // table changes, last so that they are never lost to a scan starting
        if (store_step[2]) begin
            list_write_done <= 1'b1;
            rebuild_pending <= 1'b1;
        end
        if (count_write)
            rebuild_pending <= 1'b1;
    end

endmodule
