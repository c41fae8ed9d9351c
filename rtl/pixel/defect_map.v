module defect_map (
    input  wire        clock_pixel,
    input  wire        reset_pixel,

    input  wire        list_write,
    input  wire [12:0] list_index,
    input  wire [21:0] list_entry,
    output reg         list_write_done = 1'b0,
    input  wire [13:0] list_count,

    input  wire        frame_start,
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
    reg        scrub_last = 1'b0;
    reg        scan_empty = 1'b0;
    reg [10:0] target_line = 11'd0;
    reg [12:0] start_index = 13'd0;
    reg [13:0] next_index = 14'd0;
    reg [13:0] line_one_index = 14'd8192;
    reg        slot_write_0 = 1'b0;
    reg        slot_write_1 = 1'b0;

`ifndef SYNTHESIS
    always @(posedge clock_pixel)
        if (state == 5'd0 || (state & (state - 1'b1)) != 5'd0) begin
            $display("FAIL defect map state %b is not one-hot", state);
            $finish;
        end
`endif

    // defect list, with configuration zeros as the head copy below assumes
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
    integer     initial_quad;

    initial
        for (initial_quad = 0; initial_quad < 2048; initial_quad = initial_quad + 1)
            list_memory[initial_quad] = 88'd0;

    // A store takes the list memory for three cycles, in which the scan
    // stands still. The quad that the scan had read is read again in the
    // second cycle, and nothing is read while the store writes, so no read
    // ever meets a write to the same quad.
    wire        fetch_enable = store_step[0] | store_step[1] | advance;
    wire [10:0] fetch_address = store_step[0] ? list_index[12:2] : store_step[1] ? read_quad : fetch_quad;
    wire [10:0] port_a_address = store_step[2] ? list_index[12:2] : fetch_address;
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

    // port A serves the scan and the store, port B the line 0 merge
    wire        merge_read;
    wire [10:0] merge_address;
    reg  [87:0] merge_read_data = 88'd0;

    always @(posedge clock_pixel) begin
        if (store_step[2])
            list_memory[port_a_address] <= store_data;
        if (fetch_enable)
            quad_read <= list_memory[port_a_address];
        if (advance)
            quad_held <= quad_read;
        if (store_step[1])
            store_held <= quad_read;
    end

    always @(posedge clock_pixel)
        if (merge_read)
            merge_read_data <= list_memory[merge_address];

    // the freeze is registered, because it gates the whole scan
    always @(posedge clock_pixel)
        if (reset_pixel) begin
            store_step <= 3'd0;
            freeze <= 1'b0;
        end else begin
            store_step <= {store_step[1:0], list_write};
            freeze <= list_write | store_step[0] | store_step[1];
        end

    // the count of the frame in progress
    reg  [13:0] frame_count = 14'd0;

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
                a_in_count[i] <= {1'b0, read_quad, i[1:0]} < frame_count;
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
    reg [10:0] even_serial = 11'd0;
    reg [10:0] odd_serial = 11'd0;
    reg [10:0] target_serial = 11'd0;
    reg [7:0]  even_sweep = 8'd0;
    reg [7:0]  odd_sweep = 8'd0;

    // registered writes towards the bitmap memories
    wire       target_odd = target_line[0];
    wire [7:0] sweep = target_odd ? odd_sweep : even_sweep;
    reg        slot_odd = 1'b0;
    reg [9:0]  slot_address_0 = 10'd0;
    reg [9:0]  slot_address_1 = 10'd0;
    reg [15:0] slot_data_0 = 16'd0;
    reg [15:0] slot_data_1 = 16'd0;

    // The write fields load every cycle, only the enables follow the
    // sequencer. The upper half of each memory is unused, because a
    // smaller memory takes the same block RAM.
    always @(posedge clock_pixel) begin
        slot_odd <= target_odd;
        slot_data_0[15:4] <= {1'b1, target_serial};
        slot_data_1[15:4] <= {1'b1, target_serial};
        if (state[SCRUB]) begin
            slot_address_0 <= {1'b0, sweep, 1'b0};
            slot_address_1 <= {1'b0, sweep, 1'b1};
            slot_data_0 <= 16'd0;
            slot_data_1 <= 16'd0;
        end else if (state[SECOND]) begin
            slot_address_0 <= {1'b0, second_group[8:0]};
            slot_address_1 <= {1'b0, second_group[17:9]};
            slot_data_0[3:0] <= second_bits[3:0];
            slot_data_1[3:0] <= second_bits[7:4];
        end else if (state[FLUSH]) begin
            slot_address_0 <= {1'b0, accumulator_group};
            slot_data_0[3:0] <= accumulator_bits;
        end else begin
            slot_address_0 <= {1'b0, write_group[8:0]};
            slot_address_1 <= {1'b0, write_group[17:9]};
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

    // bitmap memories, even lines in one, odd lines in the other
    wire        lookup_odd = lookup_line[0];
    wire        lookup_first = lookup_line == 11'd0;
    wire [9:0]  lookup_address = {1'b0, lookup_group};
    wire [10:0] lookup_serial = lookup_odd ? odd_serial : even_serial;
    wire [15:0] even_read_a;
    wire [15:0] even_read_b;
    wire [15:0] odd_read_a;
    wire [15:0] odd_read_b;
    wire        lookup_even_port = lookup_enable & ~lookup_odd & ~lookup_first;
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

    wire unused_read_ports = &{1'b0, even_read_b, odd_read_b};

    // A serial is taken in the last cycle of a sweep, also when the scan is
    // cut there, so every serial follows at least two swept words.
    always @(posedge clock_pixel)
        if (state[SCRUB] && scrub_last && !freeze) begin
            if (target_odd) begin
                odd_serial <= odd_serial + 1'b1;
                target_serial <= odd_serial + 1'b1;
            end else begin
                even_serial <= even_serial + 1'b1;
                target_serial <= even_serial + 1'b1;
            end
        end

    // Line 0 has no bitmap. Every frame start begins a pass that reads the
    // list from entry 0 on port B, and each beat of line 0 takes the entries
    // of its group from the first two quads still waiting.
    localparam SLOT = 57;
    localparam QUEUE_DEPTH = 8;

    // quad in the queue: valid flags, groups, column bits [1:0], last group
    function [SLOT-1:0] merge_slot;
        input [43:0] columns;
        input [3:0]  valid;
        integer e;
        begin
            merge_slot = {SLOT{1'b0}};
            merge_slot[3:0] = valid;
            for (e = 0; e < 4; e = e + 1) begin
                merge_slot[4+9*e +: 9] = columns[11*e+2 +: 9];
                merge_slot[40+2*e +: 2] = columns[11*e +: 2];
            end
            merge_slot[48 +: 9] = last_group(columns, valid);
        end
    endfunction

    function [8:0] last_group;
        input [43:0] columns;
        input [3:0]  valid;
        integer e;
        begin
            last_group = 9'd0;
            for (e = 0; e < 4; e = e + 1)
                if (valid[e])
                    last_group = columns[11*e+2 +: 9];
        end
    endfunction

    reg         pass_starting = 1'b0;
    reg         pass_loading = 1'b0;

    // Entries 0 to 15 are kept here as well and every store updates them,
    // so a frame start finds them current in the cycle after an
    // acknowledge. A store in the two cycles after a frame start is held
    // back a cycle, because the head is read across both.
    reg  [15:0]  head_zero = 16'hFFFF;
    reg  [175:0] head_column = 176'd0;
    reg          head_waiting = 1'b0;
    reg  [3:0]   head_index = 4'd0;
    reg          head_entry_zero = 1'b0;
    reg  [10:0]  head_entry_column = 11'd0;
    reg          entry_zero = 1'b0;
    reg  [15:0]  head_select = 16'd0;
    wire         head_store = store_step[2] && head_select != 16'd0;
    wire         head_busy = pass_starting | pass_loading;
    integer      h;

    // the index and entry are steady through a store, so they are decoded a cycle early
    always @(posedge clock_pixel) begin
        entry_zero <= list_entry[21:11] == 11'd0;
        for (h = 0; h < 16; h = h + 1)
            head_select[h] <= list_index[12:4] == 9'd0 && list_index[3:0] == h[3:0];
    end

    always @(posedge clock_pixel) begin
        if (head_store) begin
            head_index <= list_index[3:0];
            head_entry_zero <= entry_zero;
            head_entry_column <= list_entry[10:0];
        end
        head_waiting <= head_busy & (head_store | head_waiting);
        for (h = 0; h < 16; h = h + 1)
            if (!head_busy && store_step[2] && head_select[h]) begin
                head_zero[h] <= entry_zero;
                head_column[11*h +: 11] <= list_entry[10:0];
            end else if (!head_busy && head_waiting && head_index == h[3:0]) begin
                head_zero[h] <= head_entry_zero;
                head_column[11*h +: 11] <= head_entry_column;
            end
    end

    // head entries against the frame count, compared as it is taken
    reg  [15:0] head_in_count = 16'd0;
    reg  [15:0] head_valid = 16'd0;
    reg  [35:0] head_last = 36'd0;
    reg  [15:0] head_taken;
    reg  [15:0] head_group_zero = 16'd0;
    reg  [1:0]  head_used;

    always @(*)
        for (h = 0; h < 16; h = h + 1)
            head_taken[h] = &(head_zero & head_in_count | (16'hFFFE << h));

    always @(posedge clock_pixel) begin
        if (frame_start)
            for (h = 0; h < 16; h = h + 1)
                head_in_count[h] <= list_count > h[13:0];
        for (h = 0; h < 16; h = h + 1)
            head_group_zero[h] <= head_column[11*h+2 +: 9] == 9'd0;
        head_valid <= head_taken;
        for (h = 0; h < 4; h = h + 1)
            head_last[9*h +: 9] <= last_group(head_column[44*h +: 44], head_taken[4*h +: 4]);
    end

    // the first beat is group 0, so a head quad is used up there when its last group is 0
    always @(*)
        for (h = 0; h < 2; h = h + 1)
            head_used[h] = head_valid[4*h+3] ? head_group_zero[4*h+3] : head_valid[4*h+2] ? head_group_zero[4*h+2]
                           : head_valid[4*h+1] ? head_group_zero[4*h+1] : !head_valid[4*h] || head_group_zero[4*h];

    // pass reads
    reg         pass_issuing = 1'b0;
    reg         merge_alive = 1'b0;
    reg  [10:0] pass_quad = 11'd0;
    reg         merge_sent = 1'b0;
    reg  [10:0] merge_sent_quad = 11'd0;
    reg         merge_held_valid = 1'b0;
    reg  [87:0] merge_held = 88'd0;
    reg  [3:0]  merge_held_in_count = 4'd0;
    reg         ready_push = 1'b0;
    reg  [SLOT-1:0] ready_slot = {SLOT{1'b0}};
    reg  [QUEUE_DEPTH*SLOT-1:0] queue = {QUEUE_DEPTH*SLOT{1'b0}};
    reg  [QUEUE_DEPTH-1:0] queue_oldest = {{QUEUE_DEPTH-1{1'b0}}, 1'b1};
    reg  [QUEUE_DEPTH-1:0] queue_vacant = {{QUEUE_DEPTH-1{1'b0}}, 1'b1};
    reg  [QUEUE_DEPTH-1:0] queue_fill = {QUEUE_DEPTH{1'b0}};
    reg  [QUEUE_DEPTH-1:0] queue_ahead = {QUEUE_DEPTH{1'b0}};
    reg  [4*QUEUE_DEPTH-1:0] queue_hits = {4*QUEUE_DEPTH{1'b0}};
    reg  [1:0]  queue_used = 2'b00;
    reg         queue_room = 1'b1;
    integer     e;

    // Port B never reads while port A writes, because a read that meets a
    // write to the same word on the other port is undefined.
    wire        merge_room = pass_starting | pass_loading | queue_room;
    assign      merge_read = pass_issuing & ~store_step[2] & (~merge_alive | merge_room);
    assign      merge_address = pass_quad;

    // quad from port B
    reg  [3:0]  held_zero;
    reg  [3:0]  held_prefix;
    reg  [43:0] held_columns;

    always @(*) begin
        for (e = 0; e < 4; e = e + 1) begin
            held_zero[e] = merge_held[22*e+11 +: 11] == 11'd0;
            held_columns[11*e +: 11] = merge_held[22*e +: 11];
        end
        for (e = 0; e < 4; e = e + 1)
            held_prefix[e] = &(held_zero & merge_held_in_count | (4'hE << e));
    end

    // beats of line 0, two cycles after their lookup
    reg         merge_beat_seen = 1'b0;
    reg         merge_beat = 1'b0;
    reg         merge_output = 1'b0;
    reg  [8:0]  merge_group_seen = 9'd0;
    reg  [8:0]  merge_group = 9'd0;
    reg  [7:0]  merge_hits = 8'd0;
    reg  [15:0] merge_columns = 16'd0;

    // The queue is a ring of eight entries that never move. A beat reads
    // the two oldest through one-hot pointers, and each entry carries its
    // own flags against the beat groups, made a cycle ahead, so that no
    // compare reaches a pointer or a select in the cycle it is made.
    integer s;
    integer r;
    wire [QUEUE_DEPTH-1:0] oldest_second = {queue_oldest[QUEUE_DEPTH-2:0], queue_oldest[QUEUE_DEPTH-1]};
    reg  [7:0]  window_hits;
    reg  [15:0] window_columns;

    always @(*) begin
        window_hits = 8'd0;
        window_columns = 16'd0;
        for (s = 0; s < QUEUE_DEPTH; s = s + 1) begin
            window_hits = window_hits | {{4{oldest_second[s]}} & queue_hits[4*s +: 4], {4{queue_oldest[s]}} & queue_hits[4*s +: 4]};
            window_columns = window_columns | {{8{oldest_second[s]}} & queue[s*SLOT+40 +: 8], {8{queue_oldest[s]}} & queue[s*SLOT+40 +: 8]};
        end
        window_hits = window_hits & {{4{queue_fill[1]}}, {4{queue_fill[0]}}};
    end

    always @(posedge clock_pixel) begin
        merge_beat_seen <= lookup_enable & lookup_first;
        merge_group_seen <= lookup_group;
        merge_beat <= merge_beat_seen;
        merge_group <= merge_group_seen;
        merge_output <= merge_beat;
        merge_hits <= {8{merge_beat}} & window_hits;
        merge_columns <= window_columns;
    end

    // entry flags for the contents of the next cycle
    reg  [QUEUE_DEPTH-1:0] entry_write;
    reg  [4*SLOT-1:0] entry_loaded;
    reg  [QUEUE_DEPTH-1:0] entry_ahead;
    reg  [4*QUEUE_DEPTH-1:0] entry_hits;
    wire        ready_ahead = ready_slot[48 +: 9] <= merge_group_seen;
    wire        ready_ahead_next = ready_slot[48 +: 9] <= lookup_group;

    always @(*)
        for (s = 0; s < QUEUE_DEPTH; s = s + 1) begin
            entry_write[s] = pass_loading ? s < 4 : ready_push & queue_vacant[s];
            if (s < 4)
                entry_loaded[s*SLOT +: SLOT] = pass_loading ? merge_slot(head_column[44*s +: 44], head_valid[4*s +: 4]) : ready_slot;
            if (!entry_write[s])
                entry_ahead[s] = queue[s*SLOT+48 +: 9] <= lookup_group;
            else if (s < 4 && pass_loading)
                entry_ahead[s] = head_last[9*(s%4) +: 9] <= lookup_group;
            else
                entry_ahead[s] = ready_ahead_next;
            for (e = 0; e < 4; e = e + 1)
                if (!entry_write[s])
                    entry_hits[4*s+e] = queue[s*SLOT+e] && queue[s*SLOT+4+9*e +: 9] == merge_group_seen;
                else if (s < 4)
                    entry_hits[4*s+e] = entry_loaded[s*SLOT+e] && entry_loaded[s*SLOT+4+9*e +: 9] == merge_group_seen;
                else
                    entry_hits[4*s+e] = ready_slot[e] && ready_slot[4+9*e +: 9] == merge_group_seen;
        end

    // Whether the next beat uses up one or two quads is chosen from the
    // flags of the four oldest, after this cycle's beat has taken its own.
    reg  [3:0]  oldest_ahead;
    reg  [3:0]  oldest_done;
    reg  [3:0]  arriving;
    reg  [1:0]  waiting;
    reg  [1:0]  landing;
    reg  [QUEUE_DEPTH-1:0] fill_next;

    always @(*) begin
        oldest_ahead = 4'd0;
        for (r = 0; r < 4; r = r + 1)
            for (s = 0; s < QUEUE_DEPTH; s = s + 1)
                oldest_ahead[r] = oldest_ahead[r] | (queue_oldest[s] & queue_ahead[(s+r)%QUEUE_DEPTH]);
        oldest_done = queue_fill[3:0] & oldest_ahead;
        arriving = {queue_fill[2:0], 1'b1} & ~queue_fill[3:0] & {4{ready_push}};
        for (r = 0; r < 2; r = r + 1) begin
            waiting[r] = queue_used[1] ? oldest_done[r+2] : queue_used[0] ? oldest_done[r+1] : oldest_done[r];
            landing[r] = queue_used[1] ? arriving[r+2] : queue_used[0] ? arriving[r+1] : arriving[r];
        end
        fill_next = queue_used[1] ? {2'b00, queue_fill[QUEUE_DEPTH-1:2]}
                    : queue_used[0] ? {1'b0, queue_fill[QUEUE_DEPTH-1:1]} : queue_fill;
        if (ready_push)
            fill_next = {fill_next[QUEUE_DEPTH-2:0], 1'b1};
    end

    wire [QUEUE_DEPTH-1:0] fill_after = reset_pixel ? {QUEUE_DEPTH{1'b0}} : pass_loading ? 8'b0000_1111 : fill_next;

    always @(posedge clock_pixel) begin
        queue_fill <= fill_after;
        for (s = 0; s < QUEUE_DEPTH; s = s + 1)
            if (entry_write[s])
                queue[s*SLOT +: SLOT] <= s < 4 ? entry_loaded[(s%4)*SLOT +: SLOT] : ready_slot;
        queue_ahead <= entry_ahead;
        queue_hits <= entry_hits;

        if (pass_loading) begin
            queue_oldest <= 8'b0000_0001;
            queue_vacant <= 8'b0001_0000;
            queue_used <= {2{merge_beat_seen}} & {&head_used, head_used[0]};
        end else begin
            if (queue_used[1])
                queue_oldest <= {queue_oldest[QUEUE_DEPTH-3:0], queue_oldest[QUEUE_DEPTH-1 -: 2]};
            else if (queue_used[0])
                queue_oldest <= oldest_second;
            if (ready_push)
                queue_vacant <= {queue_vacant[QUEUE_DEPTH-2:0], queue_vacant[QUEUE_DEPTH-1]};
            // the compare on an arriving quad is left to the last gate
            queue_used <= {2{merge_beat_seen}} & {waiting[0] & (waiting[1] | landing[1] & ready_ahead),
                                                  waiting[0] | landing[0] & ready_ahead};
        end
        if (reset_pixel) begin
            queue_used <= 2'b00;
        end
    end

    // bits of the beat, in the cycle the bitmap words are checked
    reg [3:0] merge_bits;

    always @(*) begin
        merge_bits = 4'd0;
        for (e = 0; e < 8; e = e + 1)
            if (merge_hits[e])
                merge_bits[merge_columns[2*e +: 2]] = 1'b1;
    end

    // a word counts only when the last scan of its area wrote it
    assign lookup_bits = merge_output ? merge_bits
                         : (lookup_word[15:4] == {1'b1, lookup_serial_chosen}) ? lookup_word[3:0] : 4'd0;

    // Room for one more read is registered from the occupancy and the
    // reads in flight of the next cycle, to keep the queue fill off the
    // read address path.
    wire        sent_next = merge_read & ~frame_start & ~reset_pixel;
    wire        held_next = merge_sent & ~frame_start & ~reset_pixel;
    wire        push_next = merge_held_valid & merge_alive & held_prefix[0] & ~frame_start & ~reset_pixel;
    wire [1:0]  in_flight = {1'b0, sent_next} + {1'b0, held_next} + {1'b0, push_next};

    always @(posedge clock_pixel)
        queue_room <= in_flight == 2'd0 ? !fill_after[6] : in_flight == 2'd1 ? !fill_after[5]
                      : in_flight == 2'd2 ? !fill_after[4] : !fill_after[3];

    always @(posedge clock_pixel) begin
        pass_starting <= frame_start & ~reset_pixel;
        pass_loading <= pass_starting & ~reset_pixel;
        merge_sent <= sent_next;
        merge_sent_quad <= merge_address;
        merge_held_valid <= held_next;
        merge_held <= merge_read_data;
        for (e = 0; e < 4; e = e + 1)
            merge_held_in_count[e] <= {1'b0, merge_sent_quad, e[1:0]} < frame_count;
        ready_push <= push_next;
        ready_slot <= merge_slot(held_columns, held_prefix);

        if (merge_read) begin
            pass_quad <= pass_quad + 1'b1;
            if (pass_quad == 11'h7FF)
                pass_issuing <= 1'b0;
        end

        if (pass_loading)
            merge_alive <= head_valid[15];
        else if (merge_held_valid && !held_prefix[3])
            merge_alive <= 1'b0;

        // line 0 ends at beat 511
        if (merge_beat && merge_group == 9'h1FF && !pass_loading)
            merge_alive <= 1'b0;

        if (!merge_alive && !pass_starting && !pass_loading)
            pass_issuing <= 1'b0;

        if (frame_start) begin
            pass_issuing <= 1'b1;
            merge_alive <= 1'b1;
            pass_quad <= 11'd4;
        end

        if (reset_pixel) begin
            pass_issuing <= 1'b0;
            merge_alive <= 1'b0;
        end
    end

    // Line 1 starts from the first entry not on line 0 in the whole list.
    // Each entry has a flag, set when its line is not 0, in words of 16 at
    // index[12:4]. Each flag word has a bit, set when the word is not zero,
    // in words of 16 from address 512. Each block of 256 entries has a
    // register bit in the same way. A store updates all three levels and
    // then finds the first flag again before it is acknowledged.
    (* no_rw_check *)
    reg  [15:0] flag_memory [0:1023];
    reg  [15:0] flag_read = 16'd0;
    reg  [15:0] flag_held = 16'd0;
    reg  [15:0] entry_flags = 16'd0;
    reg  [15:0] group_flags = 16'd0;
    reg  [31:0] block_flags = 32'd0;
    reg  [6:0]  find_step = 7'd0;
    reg  [4:0]  found_block = 5'd0;
    reg  [3:0]  found_group = 4'd0;
    integer     initial_word;

    initial
        for (initial_word = 0; initial_word < 1024; initial_word = initial_word + 1)
            flag_memory[initial_word] = 16'd0;

    // first set flag, found by nibbles to keep the logic shallow
    function [3:0] first_flag;
        input [15:0] flags;
        reg   [2:0]  nibble_any;
        reg   [7:0]  nibble_first;
        reg   [1:0]  nibble;
        integer f;
        begin
            for (f = 0; f < 4; f = f + 1)
                nibble_first[2*f +: 2] = flags[4*f] ? 2'd0 : flags[4*f+1] ? 2'd1 : flags[4*f+2] ? 2'd2 : 2'd3;
            for (f = 0; f < 3; f = f + 1)
                nibble_any[f] = flags[4*f +: 4] != 4'd0;
            nibble = nibble_any[0] ? 2'd0 : nibble_any[1] ? 2'd1 : nibble_any[2] ? 2'd2 : 2'd3;
            first_flag = {nibble, nibble_first[2*nibble +: 2]};
        end
    endfunction

    // The flag word at the store index is read in every cycle that no
    // other read needs, because the index settles at least two cycles before
    // a store. A read that meets the write of its own word is never used.
    wire        flag_write = store_step[2] | find_step[0];
    wire [9:0]  flag_write_address = store_step[2] ? {1'b0, list_index[12:4]} : {5'b10000, list_index[12:8]};
    wire [15:0] flag_write_data = store_step[2] ? entry_flags : group_flags;
    wire [9:0]  flag_read_address = find_step[1] ? {5'b10000, found_block}
                                    : find_step[4] ? {1'b0, found_block, found_group}
                                    : list_write ? {5'b10000, list_index[12:8]} : {1'b0, list_index[12:4]};

    always @(posedge clock_pixel) begin
        if (flag_write)
            flag_memory[flag_write_address] <= flag_write_data;
        flag_read <= flag_memory[flag_read_address];
    end

    // The steps after the list write are never reset, because the flags
    // must follow the list through a pixel domain reset.
    always @(posedge clock_pixel) begin
        flag_held <= flag_read;
        find_step <= {find_step[5:0], store_step[2]};

        // new words, written with the list entry
        if (store_step[0]) begin
            entry_flags <= flag_held;
            entry_flags[list_index[3:0]] <= !entry_zero;
        end
        if (store_step[1]) begin
            group_flags <= flag_held;
            group_flags[list_index[7:4]] <= entry_flags != 16'd0;
        end
        if (store_step[2])
            block_flags[list_index[12:8]] <= group_flags != 16'd0;

        // first flag, level by level
        if (find_step[0])
            found_block <= block_flags[15:0] != 16'd0 ? {1'b0, first_flag(block_flags[15:0])}
                           : {1'b1, first_flag(block_flags[31:16])};
        if (find_step[3])
            found_group <= first_flag(flag_held);

        // with no flag set the last word read is zero as well
        if (find_step[6])
            line_one_index <= flag_held != 16'd0 ? {1'b0, found_block, found_group, first_flag(flag_held)} : 14'd8192;
        list_write_done <= find_step[6];
    end

`ifndef SYNTHESIS
    // first of the given number of entries that is not on line 0, from the list itself
    function [13:0] first_other;
        input [13:0] entries;
        integer entry;
        begin
            entry = 0;
            while (entry < entries && list_memory[entry / 4][22*(entry % 4)+11 +: 11] == 11'd0)
                entry = entry + 1;
            first_other = entry[13:0];
        end
    endfunction

    always @(posedge clock_pixel)
        if (list_write_done && line_one_index != first_other(14'd8192)) begin
            $display("FAIL defect map line 1 starts from entry %0d, the first entry not on line 0 is %0d",
                     line_one_index, first_other(14'd8192));
            $finish;
        end
`endif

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
            flush_pipeline;
        end else if (expand_start) begin
            // a new line always wins over a scan still running, and its area
            // is swept and gets a new serial even when it has no entries
            target_line <= expand_line;
            start_index <= expand_second ? line_one_index[12:0] : next_index[12:0];
            fetch_quad <= expand_second ? line_one_index[12:2] : next_index[12:2];
            // a line past the end of the list still sweeps its area
            start_scan(expand_second ? line_one_index[13] : next_index[13]);
            if (expand_second ? line_one_index[13] : next_index[13])
                next_index <= 14'd8192;
        end else if (!freeze) begin
            (* parallel_case *)
            case (1'b1)
                state[SCRUB]: begin
                    queue_writes(1'b1, 1'b1);
                    scrub_last <= 1'b1;
                    if (target_odd)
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
                            next_index <= b_end_index;
                        end
                    end
                end

                state[SECOND]: begin
                    queue_writes(1'b1, second_fourth);
                    state[SECOND] <= 1'b0;
                    state[FLUSH] <= second_stop;
                    state[RUN] <= !second_stop;
                    if (second_stop)
                        next_index <= second_end_index;
                end

                state[FLUSH]: begin
                    queue_writes(accumulator_valid, 1'b0);
                    state[FLUSH] <= 1'b0;
                    state[IDLE] <= 1'b1;
                    flush_pipeline;
                end

                default: ;
            endcase
        end
    end

endmodule
