module buffer_manager #(
    parameter REGIONS = 8
) (
    input  wire               clock,
    input  wire               reset,

    input  wire               writer_start,
    input  wire               writer_abort,
    input  wire               writer_complete,
    input  wire [11:0]        writer_height,
    output reg                start_done = 1'b0,
    output reg                start_taken = 1'b0,
    output reg  [1:0]         start_buffer = 2'd0,

    input  wire [REGIONS-1:0] region_enable,
    input  wire [REGIONS-1:0] claim_request,
    input  wire [REGIONS-1:0] release_buffer,
    output reg                newest_valid = 1'b0,
    output reg  [31:0]        newest_frame = 32'd0,
    output reg  [REGIONS-1:0] claim_grant = {REGIONS{1'b0}},
    output reg  [1:0]         grant_buffer = 2'd0,
    output reg  [31:0]        grant_frame = 32'd0,
    output reg  [11:0]        grant_height = 12'd0,

    output reg                frame_dropped = 1'b0,
    output reg  [31:0]        dropped_frame = 32'd0,
    output reg                region_skipped = 1'b0,
    output reg  [2:0]         skipped_region = 3'd0,

    output reg                frame_start_report = 1'b0,
    output reg  [31:0]        frame_start_number = 32'd0,

    output wire [31:0]        buffer_status,
    output reg  [31:0]        frames_written = 32'd0,
    output reg  [31:0]        frames_dropped = 32'd0
);

    reg [2:0]  valid = 3'b000;
    reg        writing = 1'b0;
    reg [1:0]  write_buffer = 2'd0;
    reg [2:0]  newer [0:2];
    reg [31:0] frame [0:2];
    reg [11:0] height [0:2];
    reg [REGIONS-1:0] readers [0:2];
    reg [REGIONS-1:0] claimed_by [0:2];
    reg [REGIONS-1:0] missed_by [0:2];

    // frame numbers start at configuration and run on through SRAM resets,
    // so a cut frame never shares its number with a later one
    reg [31:0] frame_count = 32'd0;

    integer b;

    initial
        for (b = 0; b < 3; b = b + 1) begin
            newer[b] = b == 2 ? 3'b011 : b == 1 ? 3'b001 : 3'b000;
            frame[b] = 32'd0;
            height[b] = 12'd0;
            readers[b] = {REGIONS{1'b0}};
            claimed_by[b] = {REGIONS{1'b0}};
            missed_by[b] = {REGIONS{1'b0}};
        end

    // newest complete buffer, registered, and its frame number a cycle later
    // The order of the buffers is kept as a matrix, newer[b][c] when buffer b
    // was completed after buffer c, so each choice is a single compare deep.
    wire       found_newest = valid != 3'b000;
    wire [2:0] newest_one;
    wire [1:0] newest = {newest_one[2], newest_one[1]};

    genvar bo;
    generate
        for (bo = 0; bo < 3; bo = bo + 1) begin : order
            assign newest_one[bo] = valid[bo] && (valid & ~newer[bo] & ~(3'b001 << bo)) == 3'b000;
        end
    endgenerate

    reg [1:0] newest_buffer = 2'd0;

    always @(posedge clock) begin
        newest_valid <= found_newest & ~reset;
        newest_buffer <= newest;
        newest_frame <= frame[newest_buffer];
    end

    // writer requests
    // A start is decided over three cycles: the free buffers are registered,
    // the choice is registered, and the buffer state is changed. Claims are
    // closed from the cycle after the request until the change is made.
    reg       decide_free = 1'b0;
    reg       decide_choice = 1'b0;
    reg       request_start = 1'b0;
    reg       request_abort = 1'b0;
    reg       choice_start = 1'b0;
    reg       choice_abort = 1'b0;
    reg       decided_start = 1'b0;
    reg       decided_abort = 1'b0;
    reg       decided_found = 1'b0;
    reg [1:0] decided_buffer = 2'd0;
    reg [2:0] free_buffers = 3'b000;

    // claims
    // An engine requests six cycles after the buffer state it decided on. A
    // claim is granted only when no buffer has changed in the last seven
    // cycles and no writer decision is open, so the granted buffer is the
    // one the engine saw. The open flag is registered from the conditions
    // that hold in the next cycle. A region is never granted a frame that it
    // has been reported to miss, which it can see again as the newest after
    // the writer takes a newer buffer.
    reg                claims_open = 1'b0;
    reg [5:0]          recent_change = 6'd0;
    reg [REGIONS-1:0]  missed_newest = {REGIONS{1'b0}};
    wire               taken = decided_start & decided_found;
    wire [REGIONS-1:0] claim_now = claim_request & ~claim_grant & ~missed_newest & {REGIONS{claims_open}};

    always @(posedge clock) begin
        claims_open <= ~reset & (valid != 3'b000) & (recent_change == 6'd0) & ~taken & ~writer_complete
                     & ~writer_start & ~writer_abort & ~decide_free & ~decide_choice;
        grant_buffer <= newest_buffer;
        grant_frame <= frame[newest_buffer];
        grant_height <= height[newest_buffer];
        claim_grant <= reset ? {REGIONS{1'b0}} : claim_now;
    end

    // the writer takes the lowest empty buffer first, then the oldest complete one
    wire [2:0] empty_free = free_buffers & ~valid;
    wire [2:0] complete_free = free_buffers & valid;
    wire [2:0] empty_one = empty_free & ~{empty_free[1] | empty_free[0], empty_free[0], 1'b0};
    wire [2:0] oldest_one;
    wire       found_choice = free_buffers != 3'b000;
    wire [2:0] choice_one = empty_free != 3'b000 ? empty_one : oldest_one;
    wire [1:0] choice = {choice_one[2], choice_one[1]};
    wire       unused_first_buffer = newest_one[0] | choice_one[0];
    integer    bf;

    generate
        for (bo = 0; bo < 3; bo = bo + 1) begin : age
            assign oldest_one[bo] = complete_free[bo] && (complete_free & newer[bo]) == 3'b000;
        end
    endgenerate

    // Readers can only leave a buffer while claims are closed, so the free
    // set registered in the first cycle stays safe for the choice.
    always @(posedge clock) begin
        decide_free <= (writer_start | writer_abort) & ~reset;
        decide_choice <= decide_free & ~reset;
        request_start <= writer_start & ~reset;
        request_abort <= writer_abort & writing & ~reset;
        for (bf = 0; bf < 3; bf = bf + 1)
            free_buffers[bf] <= readers[bf] == {REGIONS{1'b0}}
                             && !(writing && write_buffer == bf[1:0] && !request_abort);
        choice_start <= request_start & ~reset;
        choice_abort <= request_abort & ~reset;
        decided_start <= choice_start & ~reset;
        decided_abort <= choice_abort & ~reset;
        decided_found <= found_choice;
        decided_buffer <= choice;
    end

    wire cut = decided_abort;
    wire refused = decided_start & ~decided_found;

    // every start decision spends a frame number, refused starts included
    always @(posedge clock) begin
        frame_start_report <= decided_start & ~reset;
        if (decided_start && !reset)
            frame_start_number <= frame_count;
    end

    // buffer state
    integer bs;
    integer rs;

    always @(posedge clock) begin
        start_done <= decided_start;
        start_taken <= decided_found;
        start_buffer <= decided_buffer;
        recent_change <= {recent_change[4:0], taken | writer_complete | reset};

        if (reset) begin
            valid <= 3'b000;
            writing <= 1'b0;
            frames_written <= 32'd0;
            frames_dropped <= 32'd0;
            for (bs = 0; bs < 3; bs = bs + 1) begin
                newer[bs] <= bs == 2 ? 3'b011 : bs == 1 ? 3'b001 : 3'b000;
                readers[bs] <= {REGIONS{1'b0}};
            end
        end else begin
            if (cut)
                writing <= 1'b0;

            frames_dropped <= frames_dropped + {31'd0, cut} + {31'd0, refused};

            if (decided_start) begin
                frame_count <= frame_count + 32'd1;
                writing <= decided_found;
                if (decided_found) begin
                    write_buffer <= decided_buffer;
                    valid[decided_buffer] <= 1'b0;
                    frame[decided_buffer] <= frame_count;
                end
            end

            for (rs = 0; rs < REGIONS; rs = rs + 1) begin
                if (claim_now[rs]) begin
                    readers[newest_buffer][rs] <= 1'b1;
                end else if (release_buffer[rs]) begin
                    for (bs = 0; bs < 3; bs = bs + 1)
                        readers[bs][rs] <= 1'b0;
                end
            end

            if (writer_complete && writing) begin
                writing <= 1'b0;
                valid[write_buffer] <= 1'b1;
                height[write_buffer] <= writer_height;
                frames_written <= frames_written + 32'd1;
                for (bs = 0; bs < 3; bs = bs + 1)
                    newer[bs] <= write_buffer == bs[1:0] ? ~(3'b001 << bs) : newer[bs] & ~(3'b001 << write_buffer);
            end
        end
    end

    // regions done with each buffer's frame
    // An engine claims only a frame later than its last, so a grant marks
    // every complete buffer as claimed. A region misses the newest frame when
    // a completion supersedes it or the writer takes it, and the claims of
    // that cycle are counted, because grants close only a cycle later. The
    // marks of a buffer are cleared a cycle after the writer takes it, once
    // its own misses are found.
    reg [REGIONS-1:0] enabled_copy = {REGIONS{1'b0}};
    reg [2:0]         leaving = 3'b000;
    reg [2:0]         clear_marks = 3'b000;
    reg [REGIONS-1:0] granted_on [0:2];
    reg [REGIONS-1:0] skip_found;
    integer           bg;

    initial
        for (bg = 0; bg < 3; bg = bg + 1)
            granted_on[bg] = {REGIONS{1'b0}};

    always @* begin
        skip_found = {REGIONS{1'b0}};
        for (bg = 0; bg < 3; bg = bg + 1)
            skip_found = skip_found | ({REGIONS{leaving[bg]}} & enabled_copy & ~claimed_by[bg] & ~granted_on[bg]
                                       & ~missed_by[bg]);
    end

    always @(posedge clock) begin
        enabled_copy <= region_enable;
        missed_newest <= missed_by[newest_buffer];
        for (bg = 0; bg < 3; bg = bg + 1) begin
            leaving[bg] <= newest_one[bg] & ~reset
                         & (writer_complete & writing | taken & decided_buffer == bg[1:0]);
            clear_marks[bg] <= taken & decided_buffer == bg[1:0] & ~reset;
            granted_on[bg] <= claim_now & {REGIONS{valid[bg] && !reset}};
            if (reset || clear_marks[bg]) begin
                claimed_by[bg] <= {REGIONS{1'b0}};
                missed_by[bg] <= {REGIONS{1'b0}};
            end else begin
                claimed_by[bg] <= claimed_by[bg] | granted_on[bg];
                missed_by[bg] <= missed_by[bg] | ({REGIONS{leaving[bg]}} & enabled_copy & ~claimed_by[bg] & ~granted_on[bg]);
            end
        end
    end

    // events
    // Two drops can come in one cycle (a cut frame and a refused start), and
    // several regions can miss one frame. They leave one at a time, 8
    // cycles apart, so a pulse crossing to the uplink never merges them. A
    // refused start that comes with a cut is queued a cycle after it, and the
    // room in the queue is registered, so a push depends on registers only.
    // Each region counts the misses it still has to send, up to seven,
    // because a stream of very short frames can raise a second one for a
    // region before the first has left.
    reg [31:0]        drop_queue [0:3];
    reg [1:0]         drop_head = 2'd0;
    reg [3:0]         drop_slot = 4'b0001;
    reg [2:0]         drop_count = 3'd0;
    reg               drop_room = 1'b1;
    reg               cut_waiting = 1'b0;
    reg               refused_waiting = 1'b0;
    reg [31:0]        cut_frame = 32'd0;
    reg [31:0]        refused_frame = 32'd0;
    reg [3:0]         event_gap = 4'd0;
    reg               event_slot = 1'b1;
    reg [REGIONS-1:0] skip_pending = {REGIONS{1'b0}};
    reg [REGIONS-1:0] skip_new = {REGIONS{1'b0}};
    reg [REGIONS-1:0] skip_sent = {REGIONS{1'b0}};
    reg [3*REGIONS-1:0] skip_owed = {3*REGIONS{1'b0}};
    reg [3*REGIONS-1:0] owed_next;
    reg [2:0]         skip_choice;
    reg [REGIONS-1:0] skip_lowest;
    integer           j;
    integer           e;

    always @*
        for (j = 0; j < REGIONS; j = j + 1)
            if (skip_new[j] && !skip_sent[j] && skip_owed[3*j +: 3] != 3'd7)
                owed_next[3*j +: 3] = skip_owed[3*j +: 3] + 3'd1;
            else if (skip_sent[j] && !skip_new[j])
                owed_next[3*j +: 3] = skip_owed[3*j +: 3] - 3'd1;
            else
                owed_next[3*j +: 3] = skip_owed[3*j +: 3];

    // the lowest pending region, as a number and one-hot
    always @* begin
        skip_choice = 3'd0;
        for (j = REGIONS - 1; j >= 0; j = j - 1)
            if (skip_pending[j])
                skip_choice = j[2:0];
        for (j = 0; j < REGIONS; j = j + 1)
            skip_lowest[j] = skip_pending[j] & ~|(skip_pending & ~({REGIONS{1'b1}} << j));
    end

    wire        send_drop = event_slot & (drop_count != 3'd0);
    wire        send_skip = event_slot & (drop_count == 3'd0) & (skip_pending != {REGIONS{1'b0}});
    wire        push_drop = (cut_waiting | refused_waiting) & drop_room;
    wire [31:0] push_frame = cut_waiting ? cut_frame : refused_frame;
    wire [2:0]  drop_count_next = drop_count - {2'd0, send_drop} + {2'd0, push_drop};

    always @(posedge clock) begin
        if (!cut_waiting)
            cut_frame <= frame[write_buffer];
        if (!refused_waiting || !cut_waiting)
            refused_frame <= frame_count;
    end

    always @(posedge clock) begin
        frame_dropped <= 1'b0;
        region_skipped <= 1'b0;
        if (reset) begin
            drop_head <= 2'd0;
            drop_slot <= 4'b0001;
            drop_count <= 3'd0;
            drop_room <= 1'b1;
            cut_waiting <= 1'b0;
            refused_waiting <= 1'b0;
            skip_pending <= {REGIONS{1'b0}};
            skip_new <= {REGIONS{1'b0}};
            skip_sent <= {REGIONS{1'b0}};
            skip_owed <= {3*REGIONS{1'b0}};
            event_gap <= 4'd0;
            event_slot <= 1'b1;
        end else begin
            if (!event_slot)
                event_gap <= event_gap - 4'd1;
            event_slot <= ~send_drop & ~send_skip & (event_slot | event_gap == 4'd1);

            if (send_drop) begin
                frame_dropped <= 1'b1;
                dropped_frame <= drop_queue[drop_head];
                drop_head <= drop_head + 2'd1;
                event_gap <= 4'd8;
            end

            cut_waiting <= cut;
            refused_waiting <= refused | (refused_waiting & cut_waiting);
            for (e = 0; e < 4; e = e + 1)
                if (push_drop && drop_slot[e])
                    drop_queue[e] <= push_frame;
            if (push_drop)
                drop_slot <= {drop_slot[2:0], drop_slot[3]};
            drop_count <= drop_count_next;
            drop_room <= drop_count_next != 3'd4;

            if (send_skip) begin
                region_skipped <= 1'b1;
                skipped_region <= skip_choice;
                event_gap <= 4'd8;
            end

            // A skip leaves its count a cycle after it is sent, which the
            // event gap covers.
            skip_sent <= send_skip ? skip_lowest : {REGIONS{1'b0}};
            skip_new <= skip_found;
            skip_owed <= owed_next;
            for (e = 0; e < REGIONS; e = e + 1)
                skip_pending[e] <= owed_next[3*e +: 3] != 3'd0;
        end
    end

    // status word
    assign buffer_status = {readers[2], readers[1], readers[0], 3'd0,
                            newest_valid, newest_buffer, writing ? write_buffer : 2'd3};

endmodule
