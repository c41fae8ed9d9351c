module region_engine #(
    parameter INDEX = 0
) (
    input  wire         clock_sram,
    input  wire         reset_sram,

    input  wire         enable,
    input  wire [11:0]  geometry_x,
    input  wire [11:0]  geometry_y,
    input  wire [11:0]  geometry_width,
    input  wire [11:0]  geometry_height,

    input  wire         newest_valid,
    input  wire [31:0]  newest_frame,
    output reg          claim_request = 1'b0,
    input  wire         claim_grant,
    input  wire [1:0]   grant_buffer,
    input  wire [31:0]  grant_frame,
    input  wire [11:0]  grant_height,
    output reg          release_buffer = 1'b0,

    output wire [1:0]   read_request,
    output wire [41:0]  read_address,
    output wire [19:0]  read_tag,
    input  wire [1:0]   read_accept,

    input  wire [1:0]   return_valid,
    input  wire [5:0]   return_region,
    input  wire [19:0]  return_tag,
    input  wire [5:0]   return_word,
    input  wire [63:0]  return_data,

    input  wire         clock_packet,
    input  wire         reset_packet,

    output reg          stream_header_valid = 1'b0,
    output reg  [31:0]  stream_frame = 32'd0,
    output reg  [11:0]  stream_line = 12'd0,
    output reg          stream_packet_index = 1'b0,
    output reg  [10:0]  stream_payload_bytes = 11'd0,
    output reg          stream_frame_last = 1'b0,
    output reg          stream_valid = 1'b0,
    input  wire         stream_ready,
    output reg  [63:0]  stream_data = 64'd0,
    output reg          stream_last = 1'b0,
    output reg  [2:0]   stream_last_bytes = 3'd0
);

    // line store crossing
    wire packet_in_reset;
    wire drain_flushed_sync;
    wire fetch_running_sync;
    reg  drain_flushed = 1'b1;
    reg  fetch_running = 1'b0;
    reg  bank_filled = 1'b0;
    reg  bank_announced = 1'b0;
    reg  bank_emptied = 1'b0;
    wire bank_filled_packet;
    wire bank_emptied_crossed;

    sync_bit #(.RESET_VALUE(1'b1)) sync_packet_reset (.clock(clock_sram), .in(reset_packet), .out(packet_in_reset));
    sync_bit sync_drain_flushed (.clock(clock_sram), .in(drain_flushed), .out(drain_flushed_sync));
    sync_bit sync_fetch_running (.clock(clock_packet), .in(fetch_running), .out(fetch_running_sync));

    pulse_crossing fill_crossing (
        .clock_in(clock_sram), .reset_in(reset_sram), .pulse_in(bank_announced),
        .clock_out(clock_packet), .reset_out(reset_packet), .pulse_out(bank_filled_packet)
    );

    pulse_crossing empty_crossing (
        .clock_in(clock_packet), .reset_in(reset_packet), .pulse_in(bank_emptied),
        .clock_out(clock_sram), .reset_out(reset_sram), .pulse_out(bank_emptied_crossed)
    );

    // the crossing output is gated by reset_sram, so it is registered here
    reg bank_emptied_sram = 1'b0;

    always @(posedge clock_sram)
        bank_emptied_sram <= bank_emptied_crossed;

    // The fetch side starts only after the drain side has reported flushed
    // for 16 cycles, so a bank-empty pulse still in flight cannot return a
    // bank twice.
    reg [3:0] settle_count = 4'd0;

    always @(posedge clock_sram)
        if (reset_sram || packet_in_reset) begin
            fetch_running <= 1'b0;
            settle_count <= 4'd0;
        end else if (!fetch_running) begin
            if (!drain_flushed_sync)
                settle_count <= 4'd0;
            else if (settle_count == 4'd15)
                fetch_running <= 1'b1;
            else
                settle_count <= settle_count + 4'd1;
        end

    // fetch side
    // The state is one-hot so that every decision reads one state bit. The
    // fetch stops on fetch_running alone, which falls the cycle after an SRAM
    // reset, so reset_sram reaches only the few registers that a packet reset
    // keeps.
    localparam IDLE = 0;
    localparam START = 1;
    localparam SIZE = 2;
    localparam ALIGN = 3;
    localparam WAIT_BANK = 4;
    localparam FETCH = 5;
    localparam HEADER = 6;

    reg [6:0]  state = 7'd1;
    reg        read_any = 1'b0;
    reg [31:0] frame = 32'd0;
    reg [11:0] frame_height = 12'd0;
    reg [11:0] region_x = 12'd0;
    reg [11:0] region_y = 12'd0;
    reg [11:0] region_width = 12'd0;
    reg [11:0] region_height = 12'd0;
    reg [1:0]  buffer = 2'd0;

    // region frame setup, one adder deep per cycle
    reg [20:0] row_offset = 21'd0;
    reg [8:0]  first_offset = 9'd0;
    reg [11:0] end_column = 12'd0;
    reg [11:0] height_left = 12'd0;
    reg        region_below = 1'b0;
    reg [8:0]  width_field = 9'd0;
    reg [7:0]  group_count = 8'd0;
    reg [11:0] final_line = 12'd0;
    reg        line_is_last = 1'b0;
    reg        header_write = 1'b0;

    reg [11:0] lines = 12'd0;
    reg [11:0] line = 12'd0;
    reg [20:0] line_base = 21'd0;
    reg [6:0]  first_group = 7'd0;
    reg [6:0]  last_group = 7'd0;
    reg [9:0]  words_left = 10'd0;
    reg        words_done = 1'b0;
    reg        several_groups = 1'b0;
    reg [1:0]  free_banks = 2'd3;
    reg [1:0]  fill_bank = 2'd0;

    reg [6:0]  groups_left [0:1];
    reg [20:0] group_address [0:1];
    reg [9:0]  group_tag [0:1];
    reg [4:0]  outstanding [0:1];
    reg [1:0]  more_groups = 2'b00;
    reg [1:0]  room = 2'b00;

    // known at configuration, so the bank never registers an unknown address
    initial begin
        groups_left[0] = 7'd0;
        groups_left[1] = 7'd0;
        group_address[0] = 21'd0;
        group_address[1] = 21'd0;
        group_tag[0] = 10'd0;
        group_tag[1] = 10'd0;
        outstanding[0] = 5'd0;
        outstanding[1] = 5'd0;
    end

    // claim decision
    // The newest buffer can be older than the last frame read, after the
    // writer has taken a newer one, so only a later number is claimed. The
    // compare runs on a local copy over two cycles and waits three cycles
    // after a grant for the new frame number to reach it. The buffer manager
    // holds grants for seven cycles after the newest buffer changes.
    reg        newest_valid_copy = 1'b0;
    reg [31:0] newest_frame_copy = 32'd0;
    reg [31:0] frame_distance = 32'd0;
    reg        newer_frame = 1'b0;
    reg [2:0]  claim_wait = 3'd0;

    always @(posedge clock_sram) begin
        newest_valid_copy <= newest_valid;
        newest_frame_copy <= newest_frame;
        frame_distance <= newest_frame_copy - frame;
        newer_frame <= frame_distance != 32'd0 && !frame_distance[31];
        claim_wait <= claim_grant ? 3'b111 : {1'b0, claim_wait[2:1]};
    end

    // the enable is copied too, because it comes from the register window
    reg enable_copy = 1'b0;

    always @(posedge clock_sram)
        enable_copy <= enable;

    wire pending_frame = enable_copy & newest_valid_copy & (claim_wait == 3'd0) & (~read_any | newer_frame);

    always @(posedge clock_sram)
        if (reset_sram)
            read_any <= 1'b0;
        else if (fetch_running && state[IDLE] && claim_grant)
            read_any <= 1'b1;

    wire [20:0] buffer_base = buffer == 2'd0 ? 21'd0 : buffer == 2'd1 ? 21'd655360 : 21'd1310720;
    wire [11:0] last_column = end_column - 12'd1;
    wire [4:0]  unused_column_bits = {last_column[11], last_column[3:0]};
    wire [20:0] line_step = state[ALIGN] ? {12'd0, first_offset} : 21'd320;

    // group burst issue, even groups to bank A and odd groups to bank B
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : issue
            assign read_request[side] = state[FETCH] && more_groups[side] && room[side];
            assign read_address[side*21 +: 21] = group_address[side];
            assign read_tag[side*10 +: 10] = group_tag[side];
        end
    endgenerate

    // returns wait in one small queue per bank
    // The return buses reach all eight engines, so each engine registers its
    // own words first, and a word seen outside FETCH is dropped. A word of a
    // burst accepted before a packet reset can arrive up to about 25 cycles
    // later, while the fetch needs more than 30 to come back to FETCH, so
    // such a word always meets an idle queue.
    reg  [1:0]  return_mine = 2'b00;
    reg  [41:0] return_entry [0:1];
    wire [1:0]  queue_empty;
    wire [1:0]  queue_empty_next;
    wire [41:0] queue_head [0:1];
    wire [1:0]  queue_pop;

    generate
        for (side = 0; side < 2; side = side + 1) begin : returns
            always @(posedge clock_sram) begin
                return_mine[side] <= return_valid[side] && return_region[side*3 +: 3] == INDEX[2:0] && state[FETCH];
                return_entry[side] <= {return_tag[side*10 +: 10] + {7'd0, return_word[side*3 +: 3]}, return_data[side*32 +: 32]};
            end

            return_fifo #(.WIDTH(42)) queue (
                .clock(clock_sram),
                .reset(~state[FETCH]),
                .push(return_mine[side]),
                .push_data(return_entry[side]),
                .pop(queue_pop[side]),
                .head(queue_head[side]),
                .empty(queue_empty[side]),
                .empty_next(queue_empty_next[side])
            );
        end
    endgenerate

    // The queues sit beside their banks, far apart. The queue to read is
    // chosen a cycle ahead from the flags each queue will have, so a pop
    // never waits on the other queue's flag, and the two alternate while
    // both hold words.
    reg  choose_b = 1'b0;
    reg  last_from_a = 1'b0;
    wire pop_a = ~queue_empty[0] & ~choose_b;
    wire last_from_a_next = pop_a | (last_from_a & ~choose_b);

    always @(posedge clock_sram) begin
        last_from_a <= last_from_a_next;
        choose_b <= state[FETCH] & ~queue_empty_next[1] & (queue_empty_next[0] | last_from_a_next);
    end

`ifndef SYNTHESIS
    always @(posedge clock_sram)
        if (state[FETCH] && choose_b && queue_empty[1]) begin
            $display("FAIL region engine %0d chose an empty return queue", INDEX);
            $finish;
        end
`endif

    assign queue_pop[0] = pop_a;
    assign queue_pop[1] = choose_b;
    wire [41:0] store_entry = choose_b ? queue_head[1] : queue_head[0];
    wire        store_word = |queue_pop;

    // credit
    // Words in flight or queued are kept to 16, the depth of a return queue.
    // A request falls only after its accept or when the fetch leaves FETCH,
    // and the fetch returns to FETCH long after a late accept could arrive,
    // so an accept in FETCH is used alone. A pop frees its credit a cycle
    // late, which keeps the queue logic off the count and only overstates
    // the words in flight.
    // The accept is registered here to keep the route from the bank off the
    // counters. The request then moves in the second cycle after the accept,
    // and the bank masks this engine out of its choice until it has seen the
    // moved request.
    wire [4:0] outstanding_next [0:1];
    wire [1:0] room_next;
    reg  [1:0] accepted = 2'b00;
    reg  [1:0] popped = 2'b00;

    always @(posedge clock_sram) begin
        accepted <= read_accept;
        popped <= queue_pop;
    end

    generate
        for (side = 0; side < 2; side = side + 1) begin : credit
            wire [4:0] count = outstanding[side];
            assign outstanding_next[side] = accepted[side] ? (popped[side] ? count + 5'd4 : count + 5'd5)
                                                           : (popped[side] ? count - 5'd1 : count);
            assign room_next[side] = accepted[side] ? (popped[side] ? count <= 5'd7 : count <= 5'd6)
                                                    : (popped[side] ? count <= 5'd12 : count <= 5'd11);

            always @(posedge clock_sram)
                if (!state[FETCH]) begin
                    outstanding[side] <= 5'd0;
                    room[side] <= 1'b1;
                end else begin
                    outstanding[side] <= outstanding_next[side];
                    room[side] <= room_next[side];
                end
        end
    endgenerate

    // line store writes, one cycle after the queue pop
    reg         stored = 1'b0;
    reg [41:0]  stored_entry = 42'd0;
    reg [1:0]   stored_bank = 2'd0;

    always @(posedge clock_sram) begin
        stored <= store_word & fetch_running;
        stored_entry <= store_entry;
        stored_bank <= fill_bank;
    end

    wire [8:0]  store_address = header_write ? 9'd511 : stored_entry[41:33];
    wire [31:0] header_even = frame;
    wire [31:0] header_odd = {8'd0, line_is_last, region_x[3:2], width_field, line};
    wire [31:0] store_even = header_write ? header_even : stored_entry[31:0];
    wire [31:0] store_odd = header_write ? header_odd : stored_entry[31:0];
    wire        store_even_enable = header_write | (stored & ~stored_entry[32]);
    wire        store_odd_enable = header_write | (stored & stored_entry[32]);
    wire [1:0]  store_bank = header_write ? fill_bank : stored_bank;

    // The write port is registered once more so that it can sit next to the
    // block RAM. The fill toggle is delayed by the same cycle, so the header
    // is written one cycle before the toggle moves, as it was before.
    reg [8:0]  ram_address = 9'd0;
    reg [31:0] ram_even = 32'd0;
    reg [31:0] ram_odd = 32'd0;
    reg [2:0]  ram_even_enable = 3'd0;
    reg [2:0]  ram_odd_enable = 3'd0;
    integer    b;

    always @(posedge clock_sram) begin
        ram_address <= store_address;
        ram_even <= store_even;
        ram_odd <= store_odd;
        for (b = 0; b < 3; b = b + 1) begin
            ram_even_enable[b] <= store_even_enable && store_bank == b[1:0];
            ram_odd_enable[b] <= store_odd_enable && store_bank == b[1:0];
        end
    end

    integer k;

    always @(posedge clock_sram) begin
        line_is_last <= line == final_line;
        bank_announced <= bank_filled;
    end

    always @(posedge clock_sram) begin
        release_buffer <= 1'b0;
        bank_filled <= 1'b0;
        header_write <= 1'b0;
        claim_request <= 1'b0;

        if (!fetch_running) begin
            if (!state[IDLE] || claim_grant)
                release_buffer <= 1'b1;
            state <= 7'd1 << IDLE;
            free_banks <= 2'd3;
            fill_bank <= 2'd0;
        end else begin
            if (bank_emptied_sram && !header_write)
                free_banks <= free_banks + 2'd1;

            if (state[IDLE]) begin
                if (claim_grant) begin
                    frame <= grant_frame;
                    frame_height <= grant_height;
                    region_x <= geometry_x;
                    region_y <= geometry_y;
                    region_width <= geometry_width;
                    region_height <= geometry_height;
                    buffer <= grant_buffer;
                    state <= 7'd1 << START;
                end else begin
                    claim_request <= pending_frame;
                end
            end

            if (state[START]) begin
                row_offset <= {1'b0, region_y, 8'd0} + {3'd0, region_y, 6'd0};
                first_group <= region_x[10:4];
                first_offset <= {1'b0, region_x[10:5], 2'd0} + {3'd0, region_x[10:5]};
                end_column <= region_x + region_width;
                height_left <= frame_height - region_y;
                region_below <= region_y >= frame_height;
                width_field <= region_width[10:2] - 9'd1;
                state <= 7'd1 << SIZE;
            end

            // a region that starts below a shorter frame gives its claim back unread
            if (state[SIZE]) begin
                line <= 12'd0;
                lines <= height_left < region_height ? height_left : region_height;
                last_group <= last_column[10:4];
                line_base <= buffer_base + row_offset;
                if (region_below) begin
                    release_buffer <= 1'b1;
                    state <= 7'd1 << IDLE;
                end else begin
                    state <= 7'd1 << ALIGN;
                end
            end

            if (state[ALIGN]) begin
                group_count <= {1'b0, last_group} - {1'b0, first_group} + 8'd1;
                several_groups <= last_group != first_group;
                final_line <= lines - 12'd1;
                state <= 7'd1 << WAIT_BANK;
            end

            if (state[ALIGN] || state[HEADER])
                line_base <= line_base + line_step;

            if (state[WAIT_BANK]) begin
                words_left <= {group_count, 2'd0} + {2'd0, group_count};
                words_done <= 1'b0;
                for (k = 0; k < 2; k = k + 1) begin
                    if (first_group[0] == k[0]) begin
                        groups_left[k] <= group_count[7:1] + {6'd0, group_count[0]};
                        more_groups[k] <= 1'b1;
                        group_tag[k] <= 10'd0;
                        group_address[k] <= line_base;
                    end else begin
                        groups_left[k] <= group_count[7:1];
                        more_groups[k] <= several_groups;
                        group_tag[k] <= 10'd5;
                        group_address[k] <= line_base + (k == 1 ? 21'd0 : 21'd5);
                    end
                end
                if (free_banks != 2'd0 || bank_emptied_sram)
                    state <= 7'd1 << FETCH;
            end

            if (state[FETCH]) begin
                for (k = 0; k < 2; k = k + 1)
                    if (accepted[k]) begin
                        groups_left[k] <= groups_left[k] - 7'd1;
                        more_groups[k] <= groups_left[k] != 7'd1;
                        group_address[k] <= group_address[k] + 21'd5;
                        group_tag[k] <= group_tag[k] + 10'd10;
                    end
                if (store_word) begin
                    words_left <= words_left - 10'd1;
                    words_done <= words_left == 10'd1;
                end
                if (words_done) begin
                    header_write <= 1'b1;
                    state <= 7'd1 << HEADER;
                end
            end

            if (state[HEADER]) begin
                bank_filled <= 1'b1;
                fill_bank <= fill_bank == 2'd2 ? 2'd0 : fill_bank + 2'd1;
                free_banks <= free_banks - (bank_emptied_sram ? 2'd0 : 2'd1);
                line <= line + 12'd1;
                if (line_is_last) begin
                    release_buffer <= 1'b1;
                    state <= 7'd1 << IDLE;
                end else begin
                    state <= 7'd1 << WAIT_BANK;
                end
            end
        end
    end

    // line store banks, each split into even and odd words
    wire [31:0] even_read [0:2];
    wire [31:0] odd_read [0:2];
    reg  [1:0]  read_bank = 2'd0;
    reg  [8:0]  read_entry = 9'd0;
    wire        read_enable;

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : banks
            line_store_ram even_words (
                .write_clock(clock_sram),
                .write_enable(ram_even_enable[bank]),
                .write_address(ram_address),
                .write_data(ram_even),
                .read_clock(clock_packet),
                .read_enable(read_enable),
                .read_address(read_entry),
                .read_data(even_read[bank])
            );
            line_store_ram odd_words (
                .write_clock(clock_sram),
                .write_enable(ram_odd_enable[bank]),
                .write_address(ram_address),
                .write_data(ram_odd),
                .read_clock(clock_packet),
                .read_enable(read_enable),
                .read_address(read_entry),
                .read_data(odd_read[bank])
            );
        end
    endgenerate

    wire [63:0] entry_read = {odd_read[read_bank], even_read[read_bank]};
    reg  [63:0] entry = 64'd0;

    // drain side
    localparam FLUSHED = 3'd0;
    localparam READY = 3'd1;
    localparam LOAD_WAIT = 3'd2;
    localparam LOAD_HEADER = 3'd3;
    localparam SETUP = 3'd4;
    localparam STREAM = 3'd5;

    reg [2:0]  drain_state = FLUSHED;
    reg        seen_stop = 1'b0;
    reg [1:0]  full_banks = 2'd0;

    reg        line_last = 1'b0;
    reg [1:0]  line_phase = 2'd0;
    reg [11:0] line_bytes = 12'd0;

    reg [8:0]  reads_left = 9'd0;
    reg        read_first = 1'b0;
    reg        fetched = 1'b0;
    reg        fetched_first = 1'b0;
    reg        held = 1'b0;
    reg        held_first = 1'b0;
    reg [63:0] previous = 64'd0;
    reg [2:0]  shift = 3'd0;
    reg [7:0]  beats_left = 8'd0;

    wire advance = ~stream_valid | stream_ready;
    wire beat_taken = stream_valid & stream_ready;
    wire packet_done = beat_taken & stream_last;
    wire second_packet = ~stream_packet_index & (line_bytes > 12'd1280);

    assign read_enable = (drain_state == READY) || (drain_state == STREAM && advance);

    // the block RAM output is registered once more before any logic
    always @(posedge clock_packet)
        if (drain_state == LOAD_WAIT || (drain_state == STREAM && advance))
            entry <= entry_read;

    wire [11:0] packet_start = {7'd0, line_phase, 2'd0} + {9'd0, line_phase} + (stream_packet_index ? 12'd1280 : 12'd0);
    wire [11:0] packet_bytes = stream_packet_index ? line_bytes - 12'd1280 : second_packet ? 12'd1280 : line_bytes;
    wire [11:0] line_bytes_from_header = {entry[52:44], 2'd0} + {2'd0, entry[52:44]} + 12'd5;

    wire [127:0] window = {entry, previous};
    wire [63:0]  shifted;
    wire [63:0]  unused_shifted_high;

    assign {unused_shifted_high, shifted} = window >> {shift, 3'd0};
    wire         unused_packet_bit = packet_bytes[11];
    wire [2:0]   final_bytes = stream_payload_bytes[2:0];
    reg  [63:0]  byte_mask;

    always @* begin
        byte_mask = {64{1'b1}};
        if (beats_left == 8'd1 && final_bytes != 3'd0)
            byte_mask = ~({64{1'b1}} << {final_bytes, 3'd0});
    end

    always @(posedge clock_packet) begin
        bank_emptied <= 1'b0;

        if (reset_packet) begin
            drain_state <= FLUSHED;
            drain_flushed <= 1'b1;
            seen_stop <= 1'b0;
            full_banks <= 2'd0;
            read_bank <= 2'd0;
            stream_header_valid <= 1'b0;
            stream_valid <= 1'b0;
        end else begin
            if (bank_filled_packet)
                full_banks <= full_banks + 2'd1;
            if (!fetch_running_sync)
                seen_stop <= 1'b1;

            case (drain_state)
                FLUSHED: begin
                    full_banks <= 2'd0;
                    read_entry <= 9'd511;
                    read_bank <= 2'd0;
                    drain_flushed <= 1'b1;
                    if (seen_stop && fetch_running_sync) begin
                        drain_state <= READY;
                        drain_flushed <= 1'b0;
                        seen_stop <= 1'b0;
                    end
                end

                READY: begin
                    read_entry <= 9'd511;
                    if (!fetch_running_sync)
                        drain_state <= FLUSHED;
                    else if (full_banks != 2'd0)
                        drain_state <= LOAD_WAIT;
                end

                LOAD_WAIT:
                    drain_state <= LOAD_HEADER;

                LOAD_HEADER: begin
                    stream_frame <= entry[31:0];
                    stream_line <= entry[43:32];
                    line_bytes <= line_bytes_from_header;
                    line_phase <= entry[54:53];
                    line_last <= entry[55];
                    stream_packet_index <= 1'b0;
                    drain_state <= fetch_running_sync ? SETUP : FLUSHED;
                end

                SETUP: begin
                    stream_payload_bytes <= packet_bytes[10:0];
                    stream_frame_last <= line_last & ~second_packet;
                    read_entry <= packet_start[11:3];
                    shift <= packet_start[2:0];
                    reads_left <= {1'b0, packet_bytes[10:3]} + (packet_bytes[2:0] != 3'd0 ? 9'd2 : 9'd1);
                    beats_left <= packet_bytes[10:3] + (packet_bytes[2:0] != 3'd0 ? 8'd1 : 8'd0);
                    read_first <= 1'b1;
                    fetched <= 1'b0;
                    held <= 1'b0;
                    drain_state <= fetch_running_sync ? STREAM : FLUSHED;
                end

                default: begin
                    if (advance) begin
                        fetched <= reads_left != 9'd0;
                        fetched_first <= read_first;
                        if (reads_left != 9'd0) begin
                            read_entry <= read_entry + 9'd1;
                            reads_left <= reads_left - 9'd1;
                            read_first <= 1'b0;
                        end

                        held <= fetched;
                        held_first <= fetched_first;

                        stream_valid <= 1'b0;
                        if (held) begin
                            previous <= entry;
                            if (!held_first && beats_left != 8'd0) begin
                                stream_valid <= 1'b1;
                                stream_header_valid <= 1'b1;
                                stream_data <= shifted & byte_mask;
                                stream_last <= beats_left == 8'd1;
                                stream_last_bytes <= final_bytes;
                                beats_left <= beats_left - 8'd1;
                            end
                        end
                    end

                    if (packet_done) begin
                        stream_header_valid <= 1'b0;
                        stream_valid <= 1'b0;
                        read_entry <= 9'd511;
                        if (second_packet && fetch_running_sync) begin
                            stream_packet_index <= 1'b1;
                            drain_state <= SETUP;
                        end else begin
                            bank_emptied <= 1'b1;
                            read_bank <= read_bank == 2'd2 ? 2'd0 : read_bank + 2'd1;
                            full_banks <= full_banks - (bank_filled_packet ? 2'd0 : 2'd1);
                            drain_state <= fetch_running_sync ? READY : FLUSHED;
                        end
                    end
                end
            endcase
        end
    end

endmodule
