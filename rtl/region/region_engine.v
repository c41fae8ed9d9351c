module region_engine (
    input  wire         clock_sram,
    input  wire         reset_sram,

    input  wire         enable,
    input  wire [11:0]  geometry_x,
    input  wire [11:0]  geometry_y,
    input  wire [11:0]  geometry_width,
    input  wire [11:0]  geometry_height,
    input  wire [1:0]   geometry_factor,
    input  wire         trailer_enable,

    input  wire         newest_valid,
    input  wire [31:0]  newest_frame,
    output reg          claim_request = 1'b0,
    input  wire         claim_grant,
    input  wire [1:0]   grant_buffer,
    input  wire [31:0]  grant_frame,
    input  wire [11:0]  grant_height,
    output reg          release_buffer = 1'b0,

    output reg          half_running = 1'b0,
    output reg          command_valid = 1'b0,
    output reg  [1:0]   command_bank = 2'd0,
    output reg  [41:0]  command_address = 42'd0,
    output reg  [13:0]  command_groups = 14'd0,
    output reg  [1:0]   command_skip = 2'd0,
    output reg  [63:0]  command_header = 64'd0,
    input  wire [1:0]   line_done,
    input  wire [1:0]   quiet,

    input  wire         clock_packet,
    input  wire         reset_packet,

    output wire         store_read_enable,
    output reg  [1:0]   store_read_bank = 2'd0,
    output reg  [8:0]   store_read_entry = 9'd0,
    output wire         store_word_load,
    output wire [4:0]   slot_load,
    input  wire [159:0] slots_a,
    input  wire [159:0] slots_b,

    output reg          stream_header_valid = 1'b0,
    output reg  [31:0]  stream_frame = 32'd0,
    output reg  [11:0]  stream_line = 12'd0,
    output reg          stream_packet_index = 1'b0,
    output reg  [10:0]  stream_payload_bytes = 11'd0,
    output reg          stream_frame_last = 1'b0,
    output reg  [1:0]   stream_factor = 2'd0,
    output reg          stream_trailer = 1'b0,
    output reg          stream_valid = 1'b0,
    input  wire         stream_ready,
    output reg  [63:0]  stream_data = 64'd0,
    output reg          stream_last = 1'b0,
    output reg  [2:0]   stream_last_bytes = 3'd0
);

    wire reset_drain;
    reset_leaf leaf_reset_packet (.clock(clock_packet), .reset_in(reset_packet), .reset_out(reset_drain));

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

    sync_bit #(.RESET_VALUE(1'b1)) sync_packet_reset (.clock(clock_sram), .in(reset_drain), .out(packet_in_reset));
    sync_bit sync_drain_flushed (.clock(clock_sram), .in(drain_flushed), .out(drain_flushed_sync));
    sync_bit sync_fetch_running (.clock(clock_packet), .in(fetch_running), .out(fetch_running_sync));

    pulse_crossing fill_crossing (
        .clock_in(clock_sram), .reset_in(reset_sram), .pulse_in(bank_announced),
        .clock_out(clock_packet), .reset_out(reset_drain), .pulse_out(bank_filled_packet)
    );

    pulse_crossing empty_crossing (
        .clock_in(clock_packet), .reset_in(reset_drain), .pulse_in(bank_emptied),
        .clock_out(clock_sram), .reset_out(reset_sram), .pulse_out(bank_emptied_crossed)
    );

    // the crossing output is gated by reset_sram, so it is registered here
    reg bank_emptied_sram = 1'b0;

    always @(posedge clock_sram)
        bank_emptied_sram <= bank_emptied_crossed;

    // halves, registered on arrival
    reg [1:0] done_seen = 2'b00;
    reg [1:0] quiet_seen = 2'b00;
    reg [1:0] done_flags = 2'b00;

    always @(posedge clock_sram) begin
        done_seen <= line_done;
        quiet_seen <= quiet;
        half_running <= fetch_running;
    end

    // The fetch side starts only after the drain side has reported flushed
    // and both halves have had no word in flight for 16 cycles, so neither a
    // bank-empty pulse nor a late word of an abandoned line can reach the
    // next line.
    reg [3:0] settle_count = 4'd0;

    always @(posedge clock_sram)
        if (reset_sram || packet_in_reset) begin
            fetch_running <= 1'b0;
            settle_count <= 4'd0;
        end else if (!fetch_running) begin
            if (!drain_flushed_sync || quiet_seen != 2'b11)
                settle_count <= 4'd0;
            else if (settle_count == 4'd15)
                fetch_running <= 1'b1;
            else
                settle_count <= settle_count + 4'd1;
        end

    // line sequencing
    // The state is one-hot so that every decision reads one state bit. The
    // sequence stops on fetch_running alone, which falls the cycle after an
    // SRAM reset.
    localparam IDLE = 0;
    localparam START = 1;
    localparam SIZE = 2;
    localparam ALIGN = 3;
    localparam WAIT_BANK = 4;
    localparam FETCH = 5;
    localparam FILLED = 6;

    reg [6:0]  state = 7'd1;
    reg        read_any = 1'b0;
    reg [31:0] frame = 32'd0;
    reg [11:0] frame_height = 12'd0;
    reg [11:0] region_x = 12'd0;
    reg [11:0] region_y = 12'd0;
    reg [11:0] region_width = 12'd0;
    reg [11:0] region_height = 12'd0;
    reg [1:0]  region_factor = 2'd0;
    reg        region_trailer = 1'b0;
    reg [1:0]  buffer = 2'd0;

    // region frame setup, one adder deep per cycle
    reg [20:0] row_offset = 21'd0;
    reg [8:0]  first_offset = 9'd0;
    reg [11:0] end_column = 12'd0;
    reg [11:0] height_left = 12'd0;
    reg        region_below = 1'b0;
    reg [8:0]  width_field = 9'd0;
    reg [7:0]  group_count = 8'd0;
    reg [6:0]  first_group = 7'd0;
    reg [6:0]  last_group = 7'd0;
    reg [11:0] lines = 12'd0;
    reg [11:0] lines_after = 12'd0;
    reg        line_is_last = 1'b0;
    reg        trailer_follows = 1'b0;

    reg [11:0] line = 12'd0;
    reg [20:0] line_base = 21'd0;
    reg [1:0]  free_banks = 2'd3;
    reg [1:0]  fill_bank = 2'd0;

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

    // A region frame of fewer than 7 lines ends without a trailer, which
    // bounds the trailer load of short frames.
    wire        enough_lines = lines[11:3] != 9'd0 || lines[2:0] == 3'd7;

    wire [20:0] buffer_base = buffer == 2'd0 ? 21'd0 : buffer == 2'd1 ? 21'd655360 : 21'd1310720;
    wire [11:0] last_column = end_column - 12'd1;
    wire [4:0]  unused_column_bits = {last_column[11], last_column[3:0]};
    wire [20:0] line_step = state[ALIGN] ? {12'd0, first_offset} : 21'd320;

    // The half whose bank holds the first group takes the extra group of an
    // odd count. A pair starts on an even group, so the half of SRAM A skips
    // the first pair of a line that starts on an odd group.
    wire [6:0]  groups_more = group_count[7:1] + {6'd0, group_count[0]};

    always @(posedge clock_sram)
        bank_announced <= bank_filled;

    // line command
    // The command fields are loaded on every cycle of WAIT_BANK, when all of
    // their sources are steady, so their enable is one state flip-flop. The
    // halves take them only with command_valid.
    always @(posedge clock_sram)
        if (state[WAIT_BANK]) begin
            command_bank <= fill_bank;
            command_address <= {line_base, line_base + (first_group[0] ? 21'd5 : 21'd0)};
            command_groups <= first_group[0] ? {groups_more, group_count[7:1]} : {group_count[7:1], groups_more};
            command_skip <= {1'b0, first_group[0]};
        end

    // trailer beat, the same for every line of a region frame
    // Every line carries it into its bank, so a trailer never reads settings
    // that a later claim has replaced. The halves take the header words with
    // command_valid and the beat in the next cycle, which keeps the choice
    // between them here rather than beside the banks.
    reg [63:0] trailer_beat = 64'd0;

    always @(posedge clock_sram)
        if (state[ALIGN])
            trailer_beat <= {region_x[11:2], 2'd0, region_y, region_width[11:2], 2'd0, region_height,
                             region_factor, 2'd0, lines};

    always @(posedge clock_sram)
        if (state[WAIT_BANK])
            command_header <= {4'd0, region_factor, line_is_last & trailer_follows, line_is_last,
                               region_x[4:2], width_field, line, frame};
        else if (command_valid)
            command_header <= trailer_beat;

    always @(posedge clock_sram) begin
        release_buffer <= 1'b0;
        bank_filled <= 1'b0;
        claim_request <= 1'b0;
        command_valid <= 1'b0;
        done_flags <= done_flags | done_seen;

        if (!fetch_running) begin
            if (!state[IDLE] || claim_grant)
                release_buffer <= 1'b1;
            state <= 7'd1 << IDLE;
            free_banks <= 2'd3;
            fill_bank <= 2'd0;
        end else begin
            if (bank_emptied_sram && !state[FILLED])
                free_banks <= free_banks + 2'd1;

            if (state[IDLE]) begin
                if (claim_grant) begin
                    frame <= grant_frame;
                    frame_height <= grant_height;
                    region_x <= geometry_x;
                    region_y <= geometry_y;
                    region_width <= geometry_width;
                    region_height <= geometry_height;
                    region_factor <= geometry_factor;
                    region_trailer <= trailer_enable;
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
                lines_after <= lines - 12'd1;
                line_is_last <= lines == 12'd1;
                trailer_follows <= region_trailer && enough_lines;
                state <= 7'd1 << WAIT_BANK;
            end

            if (state[ALIGN] || state[FILLED])
                line_base <= line_base + line_step;

            if (state[WAIT_BANK] && (free_banks != 2'd0 || bank_emptied_sram)) begin
                command_valid <= 1'b1;
                done_flags <= 2'b00;
                state <= 7'd1 << FETCH;
            end

            if (state[FETCH] && done_flags == 2'b11)
                state <= 7'd1 << FILLED;

            if (state[FILLED]) begin
                bank_filled <= 1'b1;
                fill_bank <= fill_bank == 2'd2 ? 2'd0 : fill_bank + 2'd1;
                free_banks <= free_banks - (bank_emptied_sram ? 2'd0 : 2'd1);
                line <= line + 12'd1;
                lines_after <= lines_after - 12'd1;
                line_is_last <= lines_after == 12'd1;
                if (line_is_last) begin
                    release_buffer <= 1'b1;
                    state <= 7'd1 << IDLE;
                end else begin
                    state <= 7'd1 << WAIT_BANK;
                end
            end
        end
    end

    // drain side
    // Word k of a group pair is read from both halves in the same cycle into
    // slot k of the ten-word register. Every stage from the read address to
    // the stream register moves on advance, so a stall freezes the whole
    // pipeline and the slot timing below holds in steps of advance.
    localparam FLUSHED = 4'd0;
    localparam READY = 4'd1;
    localparam LOAD_WAIT = 4'd2;
    localparam LOAD_WORD = 4'd3;
    localparam LOAD_SLOT = 4'd4;
    localparam LOAD_ALIGN = 4'd5;
    localparam LOAD_HEADER = 4'd6;
    localparam SETUP = 4'd7;
    localparam STREAM = 4'd8;

    reg [3:0]  drain_state = FLUSHED;
    reg        seen_stop = 1'b0;
    reg [1:0]  full_banks = 2'd0;

    reg        line_last = 1'b0;
    reg        line_trailer = 1'b0;
    reg [2:0]  line_phase = 3'd0;
    reg [11:0] line_bytes = 12'd0;

    // width over 1,024 pixels, bit 8 of the width field
    reg        line_split = 1'b0;

    reg [4:0]  slot_phase = 5'b00100;
    reg [4:0]  pair_phase = 5'b10000;
    reg [63:0] aligned = 64'd0;
    reg [63:0] previous = 64'd0;
    reg [2:0]  shift = 3'd0;
    reg [3:0]  lead = 4'd0;
    reg [7:0]  beats_left = 8'd0;

    // The counts are also kept as flags, so the enable of the 64-bit stream
    // register decodes no counter.
    reg        lead_done = 1'b0;
    reg        final_beat = 1'b0;
    reg        beats_remain = 1'b0;

    wire advance = ~stream_valid | stream_ready;
    wire beat_taken = stream_valid & stream_ready;
    wire packet_done = beat_taken & stream_last;
    wire second_packet = ~stream_packet_index & ~stream_trailer & line_split;
    wire streaming = drain_state == STREAM;

    assign store_read_enable = (drain_state == READY) || (streaming && advance);
    assign store_word_load = (drain_state == LOAD_WAIT) || (drain_state == LOAD_WORD) || (streaming && advance);
    assign slot_load = drain_state == LOAD_SLOT ? 5'b11111 : slot_phase & {5{streaming & advance}};

    // The 64-bit words of a pair are {A1, A0}, {A3, A2}, {B0, A4}, {B2, B1}
    // and {B4, B3}. Slot k is loaded four steps after its read. Word 1 takes
    // slot 3 in the step after it is loaded, and word 2 takes slot 0 in the
    // step in which the next pair overwrites it, so the reads of one pair
    // must follow the previous pair's without a gap.
    wire [31:0] slot_a [0:4];
    wire [31:0] slot_b [0:4];

    genvar word;
    generate
        for (word = 0; word < 5; word = word + 1) begin : split
            assign slot_a[word] = slots_a[word*32 +: 32];
            assign slot_b[word] = slots_b[word*32 +: 32];
        end
    endgenerate

    wire [31:0] aligned_low = (slot_a[0] & {32{pair_phase[0]}}) | (slot_a[2] & {32{pair_phase[1]}})
                            | (slot_a[4] & {32{pair_phase[2]}}) | (slot_b[1] & {32{pair_phase[3]}})
                            | (slot_b[3] & {32{pair_phase[4]}});
    wire [31:0] aligned_high = (slot_a[1] & {32{pair_phase[0]}}) | (slot_a[3] & {32{pair_phase[1]}})
                             | (slot_b[0] & {32{pair_phase[2]}}) | (slot_b[2] & {32{pair_phase[3]}})
                             | (slot_b[4] & {32{pair_phase[4]}});

    always @(posedge clock_packet)
        if (drain_state == LOAD_ALIGN || (streaming && advance)) begin
            aligned <= {aligned_high, aligned_low};
            previous <= aligned;
        end

    // A line starts 5 x[4:2] bytes into its first pair, because a pair
    // starts on an even group and x[3:2] counts 4-pixel steps of 5 bytes.
    wire [5:0]  pair_start = {1'b0, line_phase, 2'd0} + {3'd0, line_phase};
    wire [11:0] packet_bytes = stream_packet_index ? line_bytes - 12'd1280 : second_packet ? 12'd1280 : line_bytes;
    wire [11:0] line_bytes_from_header = {aligned[52:44], 2'd0} + {2'd0, aligned[52:44]} + 12'd5;

    wire [127:0] window = {aligned, previous};
    wire [63:0]  shifted;
    wire [63:0]  unused_shifted_high;

    assign {unused_shifted_high, shifted} = window >> {shift, 3'd0};
    wire         unused_packet_bit = packet_bytes[11];
    wire [2:0]   final_bytes = stream_payload_bytes[2:0];
    reg  [63:0]  byte_mask;

    always @* begin
        byte_mask = {64{1'b1}};
        if (final_beat && final_bytes != 3'd0)
            byte_mask = ~({64{1'b1}} << {final_bytes, 3'd0});
    end

    always @(posedge clock_packet) begin
        bank_emptied <= 1'b0;

        if (reset_drain) begin
            drain_state <= FLUSHED;
            drain_flushed <= 1'b1;
            seen_stop <= 1'b0;
            full_banks <= 2'd0;
            store_read_bank <= 2'd0;
            stream_header_valid <= 1'b0;
            stream_valid <= 1'b0;
            stream_trailer <= 1'b0;
        end else begin
            if (bank_filled_packet)
                full_banks <= full_banks + 2'd1;
            if (!fetch_running_sync)
                seen_stop <= 1'b1;

            case (drain_state)
                FLUSHED: begin
                    full_banks <= 2'd0;
                    store_read_entry <= 9'd511;
                    store_read_bank <= 2'd0;
                    drain_flushed <= 1'b1;
                    if (seen_stop && fetch_running_sync) begin
                        drain_state <= READY;
                        drain_flushed <= 1'b0;
                        seen_stop <= 1'b0;
                    end
                end

                // a trailer reads its beat from entry 510 of the bank it follows
                READY: begin
                    store_read_entry <= {8'hFF, ~stream_trailer};
                    pair_phase <= 5'b00100;
                    if (!fetch_running_sync && !stream_trailer)
                        drain_state <= FLUSHED;
                    else if (full_banks != 2'd0)
                        drain_state <= LOAD_WAIT;
                end

                LOAD_WAIT:
                    drain_state <= LOAD_WORD;

                LOAD_WORD:
                    drain_state <= LOAD_SLOT;

                LOAD_SLOT:
                    drain_state <= LOAD_ALIGN;

                LOAD_ALIGN:
                    drain_state <= LOAD_HEADER;

                LOAD_HEADER: begin
                    stream_packet_index <= 1'b0;
                    if (stream_trailer) begin
                        stream_line <= 12'd0;
                        drain_state <= SETUP;
                    end else begin
                        stream_frame <= aligned[31:0];
                        stream_line <= aligned[43:32];
                        line_bytes <= line_bytes_from_header;
                        line_split <= aligned[52];
                        line_phase <= aligned[55:53];
                        line_last <= aligned[56];
                        line_trailer <= aligned[57];
                        stream_factor <= aligned[59:58];
                        drain_state <= fetch_running_sync ? SETUP : FLUSHED;
                    end
                end

                // The reads start at pair 0 or 32 with word 0. Aligned word n
                // of the packet is in the register from step n + 7, and a beat
                // needs the aligned words on both sides of its bytes.
                // The trailer beat is already in the aligned register, so one
                // step moves it to the previous word and the next sends it
                // unshifted.
                SETUP: begin
                    stream_payload_bytes <= stream_trailer ? 11'd40 : packet_bytes[10:0];
                    stream_frame_last <= stream_trailer | (line_last & ~line_trailer & ~second_packet);
                    store_read_entry <= stream_packet_index ? 9'd160 : 9'd0;
                    slot_phase <= 5'b00100;
                    pair_phase <= 5'b10000;
                    shift <= stream_trailer ? 3'd0 : pair_start[2:0];
                    lead <= stream_trailer ? 4'd1 : 4'd8 + {1'b0, pair_start[5:3]};
                    lead_done <= 1'b0;
                    beats_remain <= 1'b1;
                    beats_left <= stream_trailer ? 8'd1 : packet_bytes[10:3] + (packet_bytes[2:0] != 3'd0 ? 8'd1 : 8'd0);
                    final_beat <= stream_trailer || (packet_bytes[11:4] == 8'd0 && (!packet_bytes[3] || packet_bytes[2:0] == 3'd0));
                    drain_state <= fetch_running_sync || stream_trailer ? STREAM : FLUSHED;
                end

                default: begin
                    if (advance) begin
                        store_read_entry <= store_read_entry + 9'd1;
                        slot_phase <= {slot_phase[3:0], slot_phase[4]};
                        pair_phase <= {pair_phase[3:0], pair_phase[4]};

                        stream_valid <= 1'b0;
                        if (!lead_done) begin
                            lead <= lead - 4'd1;
                            lead_done <= lead == 4'd1;
                        end else if (beats_remain) begin
                            stream_valid <= 1'b1;
                            stream_header_valid <= 1'b1;
                            stream_data <= shifted & byte_mask;
                            stream_last <= final_beat;
                            stream_last_bytes <= final_bytes;
                            beats_left <= beats_left - 8'd1;
                            final_beat <= beats_left == 8'd2;
                            beats_remain <= !final_beat;
                        end
                    end

                    // Once the last line packet has left, the trailer is sent
                    // even if the fetch has stopped meanwhile.
                    if (packet_done) begin
                        stream_header_valid <= 1'b0;
                        stream_valid <= 1'b0;
                        store_read_entry <= 9'd511;
                        if (second_packet && fetch_running_sync) begin
                            stream_packet_index <= 1'b1;
                            drain_state <= SETUP;
                        end else if (line_trailer && !second_packet && !stream_trailer) begin
                            stream_trailer <= 1'b1;
                            store_read_entry <= 9'd510;
                            drain_state <= READY;
                        end else begin
                            stream_trailer <= 1'b0;
                            bank_emptied <= 1'b1;
                            store_read_bank <= store_read_bank == 2'd2 ? 2'd0 : store_read_bank + 2'd1;
                            full_banks <= full_banks - (bank_filled_packet ? 2'd0 : 2'd1);
                            drain_state <= fetch_running_sync ? READY : FLUSHED;
                        end
                    end
                end
            endcase
        end
    end

endmodule
