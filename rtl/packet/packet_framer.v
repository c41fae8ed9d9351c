module packet_framer (
    input  wire            clock,
    input  wire            reset,
    // the same reset from a leaf of its own, for the choice and the open flags
    input  wire            reset_choice,
    input  wire            power_up,
    input  wire            flush,
    input  wire            time_synchronized,

    input  wire            ack_empty,
    input  wire [63:0]     ack_entry,
    output wire            ack_read,
    input  wire            event_empty,
    input  wire [111:0]    event_entry,
    output wire            event_read,

    input  wire [7:0]      stream_header_valid,
    input  wire [8*32-1:0] stream_frame,
    input  wire [8*12-1:0] stream_line,
    input  wire [7:0]      stream_packet_index,
    input  wire [8*11-1:0] stream_payload_bytes,
    input  wire [7:0]      stream_frame_last,
    input  wire [15:0]     stream_factor,
    input  wire [7:0]      stream_trailer,
    input  wire [7:0]      stream_valid,
    output wire [7:0]      stream_ready,
    input  wire [8*64-1:0] stream_data,
    input  wire [7:0]      stream_last,
    input  wire [8*3-1:0]  stream_last_bytes,

    output reg             frame_valid = 1'b0,
    input  wire            frame_ready,
    output reg  [63:0]     frame_data = 64'd0,
    output reg             frame_start = 1'b0,
    output reg             frame_end = 1'b0,
    output reg  [2:0]      frame_end_bytes = 3'd0,
    output reg  [7:0]      frame_length_words = 8'd0,
    output reg             frame_opens = 1'b0,
    output reg             frame_epoch_start = 1'b0,

    input  wire [7:0]      links_up,
    input  wire [8*11-1:0] link_free,

    output reg             record_read_enable = 1'b0,
    output reg  [6:0]      record_read_address = 7'd0,
    input  wire [31:0]     record_read_data,

    input  wire            register_request,
    input  wire            register_write,
    input  wire [11:0]     register_address,
    input  wire [31:0]     register_write_data,
    output reg             register_done = 1'b0,
    output reg  [31:0]     register_read_data = 32'd0,
    output reg             register_error = 1'b0
);

    localparam KIND_STREAM = 2'd1;
    localparam KIND_ACK = 2'd2;
    localparam KIND_EVENT = 2'd3;
    localparam TYPE_TRAILER = 4'd4;

    localparam FIFO_DEPTH = 16;

    function [63:0] byte_lanes(input [63:0] big_endian);
        integer j;
        for (j = 0; j < 8; j = j + 1)
            byte_lanes[8*j +: 8] = big_endian[63-8*j -: 8];
    endfunction

    function [63:0] byte_mask(input [2:0] count);
        byte_mask = (count == 3'd0) ? {64{1'b1}} : ~({64{1'b1}} << {count, 3'b000});
    endfunction

    // registers
    reg        stream_enable = 1'b1;
    reg [47:0] destination_mac = 48'hFFFF_FFFF_FFFF;
    reg [47:0] source_mac = 48'h0200_0000_0001;
    reg [15:0] ethertype = 16'h88B5;
    reg [31:0] packets_sent = 32'd0;

    // epoch and restart survive a packet-domain reset
    reg [7:0]  epoch = 8'd0;
    reg        restart_pending = 1'b1;
    reg        reset_seen = 1'b1;
    reg        flush_pending = 1'b0;
    reg        epoch_opened = 1'b0;
    reg [31:0] sequence_number = 32'd0;

    wire frame_taken = frame_valid & frame_ready;
    wire apply_flush;

    always @(posedge clock) begin
        reset_seen <= reset;
        if (power_up) begin
            epoch <= 8'd0;
            restart_pending <= 1'b1;
        end else begin
            if ((reset && !reset_seen) || apply_flush)
                epoch <= epoch + 1'b1;
            if (!reset && frame_taken && frame_end)
                restart_pending <= 1'b0;
        end
    end

    // packet state
    reg        active = 1'b0;
    reg [1:0]  kind = 2'd0;
    reg [2:0]  source = 3'd0;
    reg [7:0]  source_select = 8'd1;
    reg [7:0]  beat_index = 8'd0;
    reg [7:0]  final_before = 8'd0;
    reg [7:0]  payload_left = 8'd0;
    reg [2:0]  payload_tail = 3'd0;
    reg [2:0]  packet_tail = 3'd0;
    reg [7:0]  length_words = 8'd0;
    reg [2:0]  fcs_shift = 3'd0;
    reg        stream_done = 1'b0;
    reg [255:0] header = 256'd0;
    reg [63:0] payload_first = 64'd0;
    reg [63:0] payload_second = 64'd0;

    // The space flag is registered and counts no beat as read, so it can
    // stay low a cycle too long but never admits a beat without room. Three
    // beats (issued, issue stage, staged) are in flight behind it.
    reg [4:0] fifo_count = 5'd0;
    reg       space = 1'b1;

    // A region frame is open from its first packet to its last. A flush drops
    // every open one: its frame-dropped event goes out first in the new epoch,
    // and the rest of it is taken from its engine and dropped before it is
    // numbered, up to the region's next frame start. The compares and the
    // round robin pick are registered, so a stream is offered two cycles after
    // its header appears.
    reg        frame_seen = 1'b0;
    reg [31:0] last_frame = 32'd0;
    reg [7:0]  frame_open = 8'd0;
    reg [7:0]  dropping = 8'd0;
    reg [7:0]  drop_owed = 8'd0;
    reg        local_event_pending = 1'b0;
    reg [2:0]  dropped_region = 3'd0;
    reg [31:0] dropped_frame = 32'd0;
    reg [255:0] region_frame = 256'd0;
    reg [31:0] open_frame [0:7];
    reg [7:0]  header_seen = 8'd0;
    reg [7:0]  stream_drop = 8'd0;
    reg        sinking = 1'b0;
    reg [2:0]  sink_source = 3'd0;
    integer    region;

    always @(posedge clock)
        for (region = 0; region < 8; region = region + 1) begin
            header_seen[region] <= stream_header_valid[region] && !reset &&
                                   !(stream_ready[region] && stream_valid[region] && stream_last[region]);
            stream_drop[region] <= dropping[region] && stream_frame[32*region +: 32] == region_frame[32*region +: 32];
        end

    // A header stays valid until its last beat is taken, so header_seen
    // alone marks a waiting stream and the choice starts at registers.
`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && (header_seen & ~stream_header_valid) != 8'd0) begin
            $display("FAIL framer stream header %b dropped before its last beat", header_seen & ~stream_header_valid);
            $finish;
        end
`endif

    // Source choice, round robin. The streams above the last one chosen are
    // kept as a mask, so the choice is the lowest request above it, or else
    // the lowest request.
    reg  [7:0] above_last = 8'd0;
    wire [7:0] stream_request = header_seen & {8{stream_enable}};
    wire [7:0] request_above = stream_request & above_last;
    wire [7:0] request_first = (request_above != 8'd0) ? request_above : stream_request;
    reg  [7:0] round_one_hot;
    reg  [7:0] round_below;
    integer i;

    always @(*) begin
        round_below[0] = 1'b0;
        for (i = 1; i < 8; i = i + 1)
            round_below[i] = |(request_first & ~(8'hFF << i));
        round_one_hot = request_first & ~round_below;
    end

    // The pick is registered, a cycle behind the requests, and is used only
    // while its stream still requests. The mask changes only with a choice,
    // and no choice follows another in the next cycle, so a pick never uses
    // a stale mask.
    reg  [7:0] pick_one_hot = 8'd0;
    reg  [7:0] below_pick = 8'd0;
    reg  [2:0] stream_pick = 3'd0;
    wire       stream_found = (pick_one_hot & stream_request) != 8'd0;

    always @(posedge clock) begin
        pick_one_hot <= round_one_hot;
        below_pick <= round_below;
        stream_pick <= {|round_one_hot[7:4],
                        round_one_hot[7] | round_one_hot[6] | round_one_hot[3] | round_one_hot[2],
                        round_one_hot[7] | round_one_hot[5] | round_one_hot[3] | round_one_hot[1]};
    end

    // The length fields of the pick are registered as well, so in the cycle
    // after a choice they belong to source and the decimated length starts
    // at flip-flops. A trailer keeps its length of 40.
    reg [10:0] pick_bytes = 11'd0;
    reg [1:0]  pick_shift = 2'd0;
    reg        pick_trailer = 1'b0;

    always @(posedge clock) begin
        pick_bytes <= stream_payload_bytes[11*stream_pick +: 11];
        pick_shift <= stream_trailer[stream_pick] ? 2'd0 : stream_factor[2*stream_pick +: 2];
        pick_trailer <= stream_trailer[stream_pick];
    end

    // The choice, the header fields and the lengths take one cycle each to
    // keep the round robin, the field multiplexers and the length arithmetic
    // in separate register stages.
    reg         setup_fields = 1'b0;
    reg         setup_lengths = 1'b0;
    reg  [10:0] payload_bytes = 11'd0;

    wire idle = !active && !setup_fields && !setup_lengths && !sinking;
    wire choose = idle && !reset_choice && !power_up && !flush_pending && space &&
                  (local_event_pending || !ack_empty || !event_empty || stream_found);
    wire pick_control = local_event_pending || !ack_empty || !event_empty;
    wire pick_sink = !pick_control && |(pick_one_hot & stream_drop);
    reg  packet_local = 1'b0;

`ifndef SYNTHESIS
    // the mask must pick as a search from the last stream chosen would
    reg [2:0] last_stream = 3'd7;
    reg [7:0] request_before = 8'd0;
    reg [2:0] search_pick;
    reg       search_found;
    integer   step;

    always @(*) begin
        search_pick = 3'd0;
        search_found = 1'b0;
        for (step = 1; step <= 8; step = step + 1)
            if (!search_found && request_before[last_stream + step[2:0]]) begin
                search_found = 1'b1;
                search_pick = last_stream + step[2:0];
            end
    end

    always @(posedge clock) begin
        request_before <= stream_request;
        if (choose && stream_found && search_pick != stream_pick) begin
            $display("FAIL framer picks stream %0d, round robin gives %0d", stream_pick, search_pick);
            $finish;
        end
        if (reset)
            last_stream <= 3'd7;
        else if (choose && !pick_control)
            last_stream <= stream_pick;
    end
`endif

    assign apply_flush = flush_pending && idle && !reset_choice && !power_up;

    always @(posedge clock) begin
        if (reset || power_up) begin
            sequence_number <= 32'd0;
            epoch_opened <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            if (flush)
                flush_pending <= 1'b1;
            if (apply_flush) begin
                sequence_number <= 32'd0;
                epoch_opened <= 1'b0;
                flush_pending <= 1'b0;
            end else if (setup_fields) begin
                sequence_number <= sequence_number + 1'b1;
                epoch_opened <= 1'b1;
            end
        end
    end

    always @(posedge clock)
        if (choose) begin
            kind <= local_event_pending ? KIND_EVENT : !ack_empty ? KIND_ACK : !event_empty ? KIND_EVENT : KIND_STREAM;
            packet_local <= local_event_pending;
            source <= stream_pick;
            source_select <= pick_one_hot != 8'd0 ? pick_one_hot : 8'd1;
        end

    // open region frames and the drops after a flush
    reg  [7:0] owed_first;
    integer    owed;

    always @(*)
        for (owed = 0; owed < 8; owed = owed + 1)
            owed_first[owed] = drop_owed[owed] && (drop_owed & ~(8'hFF << owed)) == 8'd0;

    wire [7:0] owed_rest = drop_owed & ~owed_first;
    wire [2:0] owed_region = {|owed_first[7:4],
                              owed_first[7] | owed_first[6] | owed_first[3] | owed_first[2],
                              owed_first[7] | owed_first[5] | owed_first[3] | owed_first[1]};

    always @(posedge clock) begin
        if (reset_choice || power_up) begin
            frame_open <= 8'd0;
            dropping <= 8'd0;
            drop_owed <= 8'd0;
            local_event_pending <= 1'b0;
        end else if (apply_flush) begin
            frame_open <= 8'd0;
            dropping <= dropping | frame_open;
            drop_owed <= drop_owed | frame_open;
            local_event_pending <= local_event_pending || frame_open != 8'd0;
        end else if (setup_fields && kind == KIND_STREAM) begin
            frame_open[source] <= !stream_frame_last[source];
            dropping[source] <= 1'b0;
        end else if (choose && local_event_pending) begin
            drop_owed <= owed_rest;
            local_event_pending <= owed_rest != 8'd0;
        end
    end

    // Each region's frame number is kept twice: in flip-flops for its own
    // compare, and in distributed RAM for the events, so that no wide
    // multiplexer picks one.
    integer region_index;

    always @(posedge clock)
        for (region_index = 0; region_index < 8; region_index = region_index + 1)
            if (setup_fields && kind == KIND_STREAM && source_select[region_index])
                region_frame[32*region_index +: 32] <= stream_frame[32*region_index +: 32];

    always @(posedge clock) begin
        if (setup_fields && kind == KIND_STREAM)
            open_frame[source] <= stream_frame[32*source +: 32];
        if (choose && local_event_pending) begin
            dropped_region <= owed_region;
            dropped_frame <= open_frame[owed_region];
        end
    end

    always @(posedge clock) begin
        if (power_up)
            frame_seen <= 1'b0;
        else if (setup_fields && kind == KIND_STREAM) begin
            frame_seen <= 1'b1;
            last_frame <= stream_frame[32*source +: 32];
        end
    end

    reg packet_opens = 1'b0;
    reg packet_epoch_start = 1'b0;

    always @(posedge clock)
        if (setup_fields) begin
            packet_opens <= kind == KIND_STREAM && (!frame_seen || stream_frame[32*source +: 32] != last_frame);
            packet_epoch_start <= !epoch_opened;
        end

    // header fields
    wire        stream_kind = kind == KIND_STREAM;
    wire [10:0] selected_bytes = (kind == KIND_ACK) ? 11'd8 : (kind == KIND_EVENT) ? 11'd16 :
                                 pick_bytes >> pick_shift;
    wire [3:0]  packet_type = (stream_kind && pick_trailer) ? TYPE_TRAILER : {2'd0, kind};
    reg         trailer = 1'b0;
    reg  [1:0]  packet_factor = 2'd0;
    wire [7:0]  packet_flags = {4'd0,
                                time_synchronized,
                                stream_kind && stream_frame_last[source],
                                !epoch_opened,
                                !epoch_opened & restart_pending};

    always @(posedge clock)
        if (setup_fields) begin
            header <= {destination_mac, source_mac, ethertype, packet_type, 4'd1, packet_flags,
                       stream_kind ? {5'd0, source} : 8'd0,
                       epoch, sequence_number,
                       stream_kind ? stream_frame[32*source +: 32] : 32'd0,
                       stream_kind ? {4'd0, stream_line[12*source +: 12]} : 16'd0,
                       stream_kind ? {7'd0, stream_packet_index[source]} : 8'd0,
                       8'd0, 5'd0, selected_bytes};
            payload_first <= (kind == KIND_ACK) ? byte_lanes(ack_entry) :
                             packet_local ? byte_lanes({8'h03, 8'd0, 8'd1, 5'd0, dropped_region, dropped_frame}) :
                             byte_lanes({event_entry[111:96], 16'd0, event_entry[95:64]});
            payload_second <= packet_local ? 64'd0 : byte_lanes(event_entry[63:0]);
            payload_bytes <= selected_bytes;
            trailer <= stream_kind && pick_trailer;
            packet_factor <= pick_shift;
        end

    // lengths
    wire [10:0] padded_bytes = (payload_bytes < 11'd28) ? 11'd28 : payload_bytes;
    wire [10:0] padded_end = padded_bytes + 11'd4;
    wire [7:0]  padded_beats = padded_bytes[10:3] + {7'd0, padded_bytes[2:0] != 3'd0};
    wire [7:0]  frame_words = padded_end[10:3] + {7'd0, padded_end[2:0] != 3'd0};

    always @(posedge clock)
        if (setup_lengths) begin
            payload_tail <= payload_bytes[2:0];
            packet_tail <= padded_bytes[2:0];
            final_before <= padded_beats + 8'd2;
            length_words <= frame_words + 8'd4;
            fcs_shift <= 3'd0 - padded_bytes[2:0];
        end

    // beat generation, with the beat position flags kept in registers
    wire [7:0]  payload_words = payload_bytes[10:3] + {7'd0, payload_bytes[2:0] != 3'd0};
    reg         in_payload = 1'b0;
    reg         payload_beat = 1'b0;
    reg         payload_final = 1'b0;
    reg         first_payload = 1'b0;
    reg         beat_final = 1'b0;
    // payload_stream is a payload beat of a stream packet, which waits for
    // its word from the decimator or the trailer builder
    reg         payload_stream = 1'b0;
    // stream_open is active, a stream packet and not done
    reg         stream_open = 1'b0;
    reg  [7:0]  open_select = 8'd0;
    reg  [7:0]  sink_select = 8'd0;
    // the stream in the payload is selected by a one-hot copy of source
    reg  [63:0] selected_data;
    reg         selected_valid;
    reg         selected_last;
    integer     lane;

    always @(*) begin
        selected_data = 64'd0;
        selected_valid = 1'b0;
        selected_last = 1'b0;
        for (lane = 0; lane < 8; lane = lane + 1)
            if (source_select[lane]) begin
                selected_data = selected_data | stream_data[64*lane +: 64];
                selected_valid = selected_valid | stream_valid[lane];
                selected_last = selected_last | stream_last[lane];
            end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (source_select != (8'd1 << source)) begin
            $display("FAIL framer source select %b for source %0d", source_select, source);
            $finish;
        end
`endif

    // The stream is open from the first header beat, so the decimator is
    // full when the payload starts. Its stages all move together, and they
    // stop while a word waits for a payload beat.
    wire        decimated_valid;
    wire [63:0] decimated_data;
    wire        decimator_idle;
    wire        decimator_advance = !decimated_valid || (space && payload_stream);
    wire        stream_taken = stream_open && selected_valid && decimator_advance;
    wire        trailer_ready;
    wire        payload_ready = trailer ? trailer_ready : decimated_valid;
    wire        beat_issue = active && space && (!payload_stream || payload_ready);

    decimator decimator (
        .clock(clock),
        .reset(reset),
        .start(setup_lengths),
        .factor(packet_factor),
        .last_bytes(payload_bytes[2:0]),
        .words(payload_words),
        .advance(decimator_advance),
        .word_valid(stream_open && selected_valid && !trailer),
        .word_data(selected_data),
        .word_last(selected_last),
        .out_valid(decimated_valid),
        .out_data(decimated_data),
        .idle(decimator_idle)
    );

    // The region engines gate wide enables with stream_ready, so it is
    // formed from registers only.
    assign stream_ready = ~{8{reset}} & ((open_select & {8{decimator_advance}}) | sink_select);

    // issued beat, masked and selected a cycle later
    reg        issue_valid = 1'b0;
    reg        issue_start = 1'b0;
    reg        issue_final = 1'b0;
    reg        issue_header = 1'b0;
    reg [1:0]  issue_word = 2'd0;
    reg        issue_payload = 1'b0;
    reg        issue_stream = 1'b0;
    reg        issue_first = 1'b0;
    reg        issue_payload_final = 1'b0;
    reg [63:0] issue_data = 64'd0;
    wire [63:0] trailer_word;

    always @(posedge clock) begin
        issue_valid <= !reset && beat_issue;
        issue_start <= !in_payload && beat_index[1:0] == 2'd0;
        issue_final <= beat_final;
        issue_header <= !in_payload;
        issue_word <= beat_index[1:0];
        issue_payload <= payload_beat;
        issue_stream <= kind == KIND_STREAM;
        issue_first <= first_payload;
        issue_payload_final <= payload_final;
        issue_data <= trailer_word | decimated_data;
    end

    // The last word is cut to the payload, which also clears the pixels
    // that the decimator took from beyond the end of the raw packet.
    wire [63:0] stream_beat = issue_data & (issue_payload_final ? byte_mask(payload_tail) : {64{1'b1}});

    reg [63:0] beat_data;

    always @(*) begin
        if (issue_header)
            case (issue_word)
                2'd0: beat_data = byte_lanes(header[255:192]);
                2'd1: beat_data = byte_lanes(header[191:128]);
                2'd2: beat_data = byte_lanes(header[127:64]);
                default: beat_data = byte_lanes(header[63:0]);
            endcase
        else if (!issue_payload)
            beat_data = 64'd0;
        else if (issue_stream)
            beat_data = stream_beat;
        else if (issue_first)
            beat_data = payload_first;
        else
            beat_data = payload_second;
    end

    assign ack_read = beat_issue && beat_final && kind == KIND_ACK;
    assign event_read = beat_issue && beat_final && kind == KIND_EVENT && !packet_local;

    wire sink_ending = sinking && stream_valid[sink_source] && stream_last[sink_source];

    always @(posedge clock) begin
        if (reset) begin
            setup_fields <= 1'b0;
            setup_lengths <= 1'b0;
            above_last <= 8'd0;
            sinking <= 1'b0;
            sink_select <= 8'd0;
        end else if (choose) begin
            if (pick_sink) begin
                sinking <= 1'b1;
                sink_source <= stream_pick;
                sink_select <= pick_one_hot;
            end else begin
                setup_fields <= 1'b1;
            end
            if (!pick_control)
                above_last <= below_pick;
        end else if (sinking) begin
            if (sink_ending) begin
                sinking <= 1'b0;
                sink_select <= 8'd0;
            end
        end else if (setup_fields) begin
            setup_fields <= 1'b0;
            setup_lengths <= 1'b1;
        end else if (setup_lengths) begin
            setup_lengths <= 1'b0;
        end
    end

    // Choose and setup_lengths never meet, so the beat counters sit outside
    // the chain above to keep the round robin off their enables.
    wire stream_finishing = stream_taken && selected_last;
    wire packet_finishing = beat_issue && beat_final;
    wire stream_open_next = !reset && kind == KIND_STREAM &&
                            (setup_lengths || (active && !packet_finishing && !stream_done && !stream_finishing));

    always @(posedge clock) begin
        if (reset) begin
            active <= 1'b0;
            beat_index <= 8'd0;
            stream_done <= 1'b0;
            payload_stream <= 1'b0;
        end else if (setup_lengths) begin
            active <= 1'b1;
            beat_index <= 8'd0;
            stream_done <= 1'b0;
            in_payload <= 1'b0;
            payload_beat <= 1'b0;
            payload_stream <= 1'b0;
            payload_final <= 1'b0;
            first_payload <= 1'b0;
            beat_final <= 1'b0;
            payload_left <= payload_words;
        end else if (active) begin
            if (stream_finishing)
                stream_done <= 1'b1;
            if (beat_issue) begin
                beat_index <= beat_index + 1'b1;
                beat_final <= beat_index == final_before;
                if (beat_final)
                    active <= 1'b0;
                if (!in_payload) begin
                    if (beat_index[1:0] == 2'd3) begin
                        in_payload <= 1'b1;
                        payload_beat <= 1'b1;
                        payload_stream <= kind == KIND_STREAM;
                        payload_final <= payload_left == 8'd1;
                        first_payload <= 1'b1;
                    end
                end else if (payload_beat) begin
                    payload_left <= payload_left - 1'b1;
                    payload_beat <= !payload_final;
                    payload_stream <= !payload_final && kind == KIND_STREAM;
                    payload_final <= payload_left == 8'd2;
                    first_payload <= 1'b0;
                end
            end
        end
        stream_open <= stream_open_next;
        open_select <= stream_open_next ? source_select : 8'd0;
    end

`ifndef SYNTHESIS
    // the flags must match the compares they replace
    reg  [7:0] check_payload_words = 8'd0;
    reg  [7:0] check_final_beat = 8'd0;
    wire [7:0] check_index = beat_index - 8'd4;

    always @(posedge clock) begin
        if (setup_lengths) begin
            check_payload_words <= payload_words;
            check_final_beat <= padded_beats + 8'd3;
        end
        if (active && (in_payload != (beat_index[7:2] != 6'd0) ||
                       payload_beat != (in_payload && check_index < check_payload_words) ||
                       (payload_beat && payload_final != (check_index == check_payload_words - 1'b1)) ||
                       (payload_beat && first_payload != (check_index == 8'd0)) ||
                       beat_final != (beat_index == check_final_beat))) begin
            $display("FAIL framer beat flags out of step at beat %0d", beat_index);
            $finish;
        end
    end

    always @(posedge clock)
        if (stream_open != (active && kind == KIND_STREAM && !stream_done) ||
                payload_stream != (active && kind == KIND_STREAM && payload_beat) ||
                stream_ready != (~{8{reset}} & (({8{active && kind == KIND_STREAM && !stream_done &&
                                                    (!decimated_valid || (space && payload_beat))}} & (8'd1 << source)) |
                                                 ({8{sinking}} & (8'd1 << sink_source))))) begin
            $display("FAIL framer stream_open %b, payload_stream %b or stream_ready %b out of step",
                     stream_open, payload_stream, stream_ready);
            $finish;
        end

    reg [2:0] pick_raw_tail = 3'd0;
    reg       stream_finished = 1'b0;

    always @(posedge clock) begin
        if (setup_fields)
            pick_raw_tail <= pick_bytes[2:0];
        stream_finished <= !reset && packet_finishing && kind == KIND_STREAM;
    end

    // Every raw word and every decimated word of a stream packet is used by
    // its last beat, so the decimator gave exactly the payload words that
    // the header states, and a decimated packet is a whole number of kept
    // 4-pixel groups.
    always @(posedge clock)
        if (!reset) begin
            if ((packet_finishing && kind == KIND_STREAM && !stream_done) || (stream_finished && !decimator_idle)) begin
                $display("FAIL framer stream packet ends with raw or decimated words left");
                $finish;
            end
            if (stream_taken && selected_last && stream_last_bytes[3*source +: 3] != pick_raw_tail) begin
                $display("FAIL framer stream %0d ends on %0d bytes, its length gives %0d", source,
                         stream_last_bytes[3*source +: 3], pick_raw_tail);
                $finish;
            end
            if (decimated_valid && !(active && kind == KIND_STREAM && !trailer)) begin
                $display("FAIL framer decimated word outside a stream packet");
                $finish;
            end
            if (setup_fields && kind == KIND_STREAM &&
                    (pick_bytes != stream_payload_bytes[11*source +: 11] || pick_trailer != stream_trailer[source] ||
                     pick_shift != (stream_trailer[source] ? 2'd0 : stream_factor[2*source +: 2]))) begin
                $display("FAIL framer pick fields of stream %0d out of step", source);
                $finish;
            end
            if (setup_fields && kind == KIND_STREAM && pick_shift != 2'd0 && pick_bytes % (11'd5 << pick_shift) != 11'd0) begin
                $display("FAIL framer stream %0d offers %0d bytes at a factor of %0d", source, pick_bytes, 1 << pick_shift);
                $finish;
            end
            if (setup_fields && kind == KIND_STREAM && pick_trailer &&
                    (pick_bytes != 11'd40 || !stream_frame_last[source] || stream_line[12*source +: 12] != 12'd0 ||
                     stream_packet_index[source])) begin
                $display("FAIL framer trailer request of stream %0d with %0d bytes, line %0d, index %0d, last %0d",
                         source, pick_bytes, stream_line[12*source +: 12], stream_packet_index[source],
                         stream_frame_last[source]);
                $finish;
            end
        end
`endif

    // Trailer record, read from the ring in one run of eight words while
    // the header goes out. The entry is the trailer's only if its first and
    // last words both hold the frame number, because a writer that overlaps
    // the run always changes one of them.
    reg         record_arriving = 1'b0;
    reg [2:0]   record_word = 3'd0;
    reg         record_first_match = 1'b0;
    reg         record_done = 1'b0;
    reg         record_good = 1'b0;
    reg [127:0] exposure = 128'd0;
    reg [2:0]   record_flags = 3'd0;

    // The ring sits with the uplink unit, so its output is registered here
    // before any compare.
    reg         record_valid = 1'b0;
    reg [2:0]   record_index = 3'd0;
    reg [31:0]  record_data = 32'd0;
    wire        record_matches = record_data == last_frame;

    always @(posedge clock) begin
        record_valid <= !reset && record_arriving;
        record_index <= record_word;
        record_data <= record_read_data;
    end

    always @(posedge clock) begin
        if (reset) begin
            record_read_enable <= 1'b0;
            record_arriving <= 1'b0;
            record_done <= 1'b0;
        end else begin
            if (setup_fields && stream_kind && pick_trailer) begin
                record_read_enable <= 1'b1;
                record_read_address <= {stream_frame[32*source +: 4], 3'd0};
            end else if (record_read_enable) begin
                record_read_enable <= record_read_address[2:0] != 3'd7;
                record_read_address[2:0] <= record_read_address[2:0] + 1'b1;
            end
            record_arriving <= record_read_enable;
            if (setup_fields)
                record_done <= 1'b0;
            else if (record_valid && record_index == 3'd7)
                record_done <= 1'b1;
        end
        record_word <= record_read_address[2:0];
        if (record_valid)
            case (record_index)
                3'd0: record_first_match <= record_matches;
                3'd5: record_flags <= record_data[2:0];
                3'd7: record_good <= record_first_match && record_matches;
                default: ;
            endcase

        // exposure fields, cleared once the record is found lost or empty
        if (record_valid && record_index == 3'd7 && (!record_first_match || !record_matches || record_flags[2]))
            exposure <= 128'd0;
        else if (record_valid && record_index >= 3'd1 && record_index <= 3'd4)
            exposure <= {exposure[95:0], record_data};
    end

    // trailer payload, from the record and the region fields of the
    // engine's single beat
    reg  [63:0] region_fields = 64'd0;
    reg  [11:0] sent_width = 12'd0;
    reg  [12:0] packets_of_frame = 13'd0;
    // one-hot payload beat of a trailer, zero in other packets, so that the
    // payload word is the sum of the two sources
    reg  [4:0]  trailer_beat = 5'd0;
    wire [11:0] region_width = region_fields[39:28];
    wire [11:0] lines_sent = region_fields[11:0];
    wire [1:0]  region_factor = region_fields[15:14];

    always @(posedge clock) begin
        if (stream_taken && trailer)
            region_fields <= selected_data;
        sent_width <= region_width >> region_factor;
        packets_of_frame <= (region_width > 12'd1024) ? {lines_sent, 1'b0} : {1'b0, lines_sent};
        if (setup_fields)
            trailer_beat <= {4'd0, stream_kind && pick_trailer};
        else if (beat_issue && payload_stream && trailer)
            trailer_beat <= {trailer_beat[3:0], 1'b0};
    end

    assign trailer_ready = record_done && stream_done;

    wire        exposure_kept = record_good && !record_flags[2];
    wire [7:0]  trailer_flags = {4'd0, !record_good, record_good && record_flags[2],
                                 exposure_kept && record_flags[1], exposure_kept && record_flags[0]};
    wire [319:0] trailer_words = {4'd0, lines_sent, 3'd0, packets_of_frame, 32'd0,
                                  4'd0, region_fields[51:40], 4'd0, region_width, 4'd0, region_fields[27:16],
                                  4'd0, sent_width,
                                  last_frame, trailer_flags, 4'd0, 4'd1 << region_factor, 4'd0, region_fields[63:52],
                                  exposure[63:32], 8'd0, exposure[23:0],
                                  exposure[127:64]};

    reg [63:0] trailer_payload;
    integer    word;

    always @(*) begin
        trailer_payload = 64'd0;
        for (word = 0; word < 5; word = word + 1)
            trailer_payload = trailer_payload | ({64{trailer_beat[word]}} & trailer_words[64*word +: 64]);
    end

    assign trailer_word = byte_lanes(trailer_payload);

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && beat_issue && payload_stream && trailer) begin
            if (!record_done || !stream_done || trailer_beat == 5'd0) begin
                $display("FAIL framer trailer payload beat before its record and region fields");
                $finish;
            end
            if (decimated_data != 64'd0) begin
                $display("FAIL framer decimator holds data in a trailer");
                $finish;
            end
            if (region_fields[13:12] != 2'd0) begin
                $display("FAIL framer trailer region fields with bits 13 and 12 set");
                $finish;
            end
        end
`endif

    // staged beat into the fifo and the fcs
    reg        staged_valid = 1'b0;
    reg        staged_start = 1'b0;
    reg        staged_last = 1'b0;
    reg [63:0] staged_data = 64'd0;
    reg [2:0]  staged_tail = 3'd0;
    reg [7:0]  staged_length = 8'd0;
    reg [2:0]  staged_shift = 3'd0;
    reg        staged_opens = 1'b0;
    reg        staged_epoch_start = 1'b0;

    always @(posedge clock) begin
        if (reset) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= issue_valid;
            staged_start <= issue_start;
            staged_last <= issue_final;
            staged_data <= beat_data;
            staged_tail <= packet_tail;
            staged_length <= length_words;
            staged_shift <= fcs_shift;
            staged_opens <= packet_opens;
            staged_epoch_start <= packet_epoch_start;
        end
    end

    wire        fcs_ready;
    wire [31:0] fcs_value;

    fcs_generator fcs_engine (
        .clock(clock),
        .reset(reset),
        .beat_valid(staged_valid),
        .beat_start(staged_start),
        .beat_last(staged_last),
        .beat_data(staged_data),
        .beat_shift(staged_shift),
        .fcs_valid(fcs_ready),
        .fcs(fcs_value)
    );

    // beat fifo
    reg [78:0] beat_memory [0:FIFO_DEPTH-1];
    reg [3:0]  fifo_write = 4'd0;
    reg [3:0]  fifo_read = 4'd0;

    always @(posedge clock)
        if (staged_valid)
            beat_memory[fifo_write] <= {staged_epoch_start, staged_opens, staged_length, staged_tail, staged_last,
                                        staged_start, staged_data};

    wire [78:0] head = beat_memory[fifo_read];
    wire [63:0] head_data = head[63:0];
    wire        head_start = head[64];
    wire        head_last = head[65];
    wire [2:0]  head_tail = head[68:66];
    wire [7:0]  head_length = head[76:69];
    wire        head_opens = head[77];
    wire        head_epoch_start = head[78];

    // fcs results, at most two packet ends wait in the beat fifo
    reg [31:0] fcs_memory [0:3];
    reg [1:0]  fcs_write = 2'd0;
    reg [1:0]  fcs_read = 2'd0;
    reg [2:0]  fcs_count = 3'd0;

    always @(posedge clock)
        if (fcs_ready)
            fcs_memory[fcs_write] <= fcs_value;

    // tail, appends the fcs
    reg        extra_pending = 1'b0;
    reg [31:0] extra_data = 32'd0;
    reg [2:0]  extra_bytes = 3'd0;

    wire        fifo_empty = fifo_count == 5'd0;
    wire        output_free = !frame_valid || frame_ready;
    wire        head_ready = !fifo_empty && (!head_last || fcs_count != 3'd0);
    wire        head_pop = output_free && !extra_pending && head_ready;
    wire [6:0]  fcs_offset = {head_tail == 3'd0, head_tail, 3'b000};
    wire [95:0] with_fcs = {32'd0, head_data} | ({64'd0, fcs_memory[fcs_read]} << fcs_offset);
    wire        fcs_spills = head_tail == 3'd0 || head_tail > 3'd4;

    always @(posedge clock) begin
        if (reset) begin
            frame_valid <= 1'b0;
            extra_pending <= 1'b0;
            fifo_write <= 4'd0;
            fifo_read <= 4'd0;
            fifo_count <= 5'd0;
            fcs_write <= 2'd0;
            fcs_read <= 2'd0;
            fcs_count <= 3'd0;
        end else begin
            if (staged_valid)
                fifo_write <= fifo_write + 1'b1;
            if (head_pop)
                fifo_read <= fifo_read + 1'b1;
            fifo_count <= fifo_count + staged_valid - head_pop;
            space <= fifo_count + staged_valid < FIFO_DEPTH - 2;

            if (fcs_ready)
                fcs_write <= fcs_write + 1'b1;
            if (head_pop && head_last)
                fcs_read <= fcs_read + 1'b1;
            fcs_count <= fcs_count + fcs_ready - (head_pop && head_last);

            if (output_free) begin
                if (extra_pending) begin
                    frame_valid <= 1'b1;
                    frame_data <= {32'd0, extra_data};
                    frame_start <= 1'b0;
                    frame_end <= 1'b1;
                    frame_end_bytes <= extra_bytes;
                    extra_pending <= 1'b0;
                end else if (head_ready) begin
                    frame_valid <= 1'b1;
                    frame_start <= head_start;
                    frame_length_words <= head_length;
                    frame_opens <= head_opens;
                    frame_epoch_start <= head_epoch_start;
                    if (!head_last) begin
                        frame_data <= head_data;
                        frame_end <= 1'b0;
                        frame_end_bytes <= 3'd0;
                    end else begin
                        frame_data <= with_fcs[63:0];
                        frame_end <= !fcs_spills;
                        frame_end_bytes <= head_tail + 3'd4;
                        extra_pending <= fcs_spills;
                        extra_data <= with_fcs[95:64];
                        extra_bytes <= head_tail - 3'd4;
                    end
                end else begin
                    frame_valid <= 1'b0;
                end
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && staged_valid && !head_pop && fifo_count == FIFO_DEPTH) begin
            $display("FAIL framer beat fifo overrun");
            $finish;
        end
`endif

    // Settings are left out of the reset, so they keep their values through
    // a domain reset and take their initial values only at configuration.
    always @(posedge clock) begin
        register_done <= 1'b0;
        register_error <= 1'b0;
        if (reset) begin
            packets_sent <= 32'd0;
        end else begin
            if (frame_taken && frame_end)
                packets_sent <= packets_sent + 1'b1;

            if (register_request) begin
                register_done <= 1'b1;
                register_read_data <= 32'd0;
                case (register_address)
                    12'h000: begin
                        register_read_data <= {31'd0, stream_enable};
                        if (register_write)
                            stream_enable <= register_write_data[0];
                    end
                    12'h004: begin
                        register_read_data <= {16'd0, destination_mac[47:32]};
                        if (register_write)
                            destination_mac[47:32] <= register_write_data[15:0];
                    end
                    12'h008: begin
                        register_read_data <= destination_mac[31:0];
                        if (register_write)
                            destination_mac[31:0] <= register_write_data;
                    end
                    12'h00C: begin
                        register_read_data <= {16'd0, source_mac[47:32]};
                        if (register_write)
                            source_mac[47:32] <= register_write_data[15:0];
                    end
                    12'h010: begin
                        register_read_data <= source_mac[31:0];
                        if (register_write)
                            source_mac[31:0] <= register_write_data;
                    end
                    12'h014: begin
                        register_read_data <= {16'd0, ethertype};
                        if (register_write)
                            ethertype <= register_write_data[15:0];
                    end
                    12'h018: begin
                        register_read_data <= register_write ? 32'd0 : sequence_number;
                        register_error <= register_write;
                    end
                    12'h01C: begin
                        register_read_data <= register_write ? 32'd0 : {24'd0, epoch};
                        register_error <= register_write;
                    end
                    12'h020: begin
                        register_read_data <= register_write ? 32'd0 : packets_sent;
                        register_error <= register_write;
                    end
                    12'h024: begin
                        register_read_data <= register_write ? 32'd0 : {24'd0, links_up};
                        register_error <= register_write;
                    end
                    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C: begin
                        register_read_data <= register_write ? 32'd0 : {21'd0, link_free[11*register_address[4:2] +: 11]};
                        register_error <= register_write;
                    end
                    default:
                        register_error <= 1'b1;
                endcase
            end
        end
    end

endmodule
