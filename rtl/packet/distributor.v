module distributor #(
    parameter MICROSECOND_CYCLES = 90,
    parameter HOLDOFF_MICROSECONDS = 22
) (
    input  wire            clock,
    input  wire            reset,
    input  wire            power_up,

    input  wire            frame_valid,
    output wire            frame_ready,
    input  wire [63:0]     frame_data,
    input  wire            frame_start,
    input  wire            frame_end,
    input  wire [2:0]      frame_end_bytes,
    input  wire [7:0]      frame_length_words,
    input  wire            frame_opens,
    input  wire            frame_epoch_start,
    output reg             framer_flush = 1'b0,

    input  wire            status_received,
    input  wire [7:0]      link_lock,
    input  wire            uplink_down,
    input  wire            los_0,
    input  wire [7:0]      tx_fault,
    input  wire [7:0]      link_enable,
    input  wire            link_domain_reset,

    input  wire [8*11-1:0] link_free,
    input  wire [8*11-1:0] write_pointers,
    input  wire [8*11-1:0] committed_pointers,
    input  wire [8*11-1:0] free_pointers,
    input  wire [7:0]      use_acknowledged,
    output reg  [7:0]      link_use = 8'd0,
    output reg  [7:0]      free_freeze = 8'd0,
    output reg  [7:0]      replay_enable = 8'd0,
    output reg  [9:0]      replay_address = 10'd0,
    input  wire [8*72-1:0] replay_entries,

    output reg  [7:0]      buffer_write = 8'd0,
    output reg  [71:0]     buffer_entry = 72'd0,
    output wire [7:0]      links_up,

    output reg             link_down = 1'b0,
    output reg  [2:0]      link_down_index = 3'd0,
    output reg  [7:0]      link_down_cause = 8'd0,
    output reg             link_up = 1'b0,
    output reg  [2:0]      link_up_index = 3'd0
);

    localparam [2:0] STATE_UP = 3'd0;
    localparam [2:0] STATE_DRAINING = 3'd1;
    localparam [2:0] STATE_REPLAYING = 3'd2;
    localparam [2:0] STATE_FLUSHING = 3'd3;
    localparam [2:0] STATE_DOWN = 3'd4;
    localparam [2:0] STATE_READY = 3'd5;
    localparam [2:0] STATE_JOINING = 3'd6;

    localparam [2:0] CAUSE_REPORT = 3'd1;
    localparam [2:0] CAUSE_SYMBOL_LOCK = 3'd2;
    localparam [2:0] CAUSE_LOS = 3'd3;
    localparam [2:0] CAUSE_TX_FAULT = 3'd4;
    localparam [2:0] CAUSE_DISABLED = 3'd5;
    localparam [2:0] CAUSE_LINK_RESET = 3'd6;

    localparam [7:0] MAXIMUM_PACKET_WORDS = 8'd165;

    integer status_link, running_link, timer_link, cause_link, state_link, eligible_link, start_link_index, table_link, check_link, compare_link, level_link, event_find_link, event_link;

    // link status, kept through packet-domain resets
    reg       status_fresh = 1'b1;
    reg [7:0] reported = 8'hFF;
    reg [7:0] holdoff = 8'd0;
    reg [7:0] report_lost = 8'd0;
    reg [7:0] take_down;

    // The grabber may take 20 us to see a loss that the camera caused itself
    // (link reset, disable, TX_FAULT), so the holdoff lasts for the first
    // message and for every message within 22 us of the down.
    reg [6:0]  tick_count = 7'd0;
    reg        tick = 1'b0;
    reg [39:0] holdoff_time = 40'd0;
    reg [7:0]  holdoff_running;

    // A cause on a link that is not in use restarts its holdoff too, or an
    // older timer could end before the grabber sees the new loss.
    wire [7:0] holdoff_start = take_down | {8{link_domain_reset}} | tx_fault | ~link_enable;

    always @(posedge clock) begin
        tick <= tick_count == MICROSECOND_CYCLES[6:0] - 7'd1;
        tick_count <= (tick_count == MICROSECOND_CYCLES[6:0] - 7'd1) ? 7'd0 : tick_count + 1'b1;
    end

    always @(*)
        for (running_link = 0; running_link < 8; running_link = running_link + 1)
            holdoff_running[running_link] = holdoff_time[5*running_link +: 5] != 5'd0;

    always @(posedge clock)
        for (timer_link = 0; timer_link < 8; timer_link = timer_link + 1)
            if (power_up)
                holdoff_time[5*timer_link +: 5] <= 5'd0;
            else if (holdoff_start[timer_link])
                holdoff_time[5*timer_link +: 5] <= HOLDOFF_MICROSECONDS[4:0];
            else if (tick && holdoff_running[timer_link])
                holdoff_time[5*timer_link +: 5] <= holdoff_time[5*timer_link +: 5] - 1'b1;

    always @(posedge clock) begin
        report_lost <= 8'd0;
        if (power_up) begin
            status_fresh <= 1'b1;
            reported <= 8'hFF;
            holdoff <= 8'd0;
        end else if (uplink_down) begin
            status_fresh <= 1'b0;
            reported <= 8'd0;
            holdoff <= holdoff | holdoff_start;
        end else begin
            // the first report after a status_link goes down may predate the loss
            if (status_received) begin
                status_fresh <= 1'b1;
                for (status_link = 0; status_link < 8; status_link = status_link + 1)
                    if (holdoff[status_link]) begin
                        holdoff[status_link] <= holdoff_running[status_link];
                        reported[status_link] <= 1'b0;
                    end else begin
                        reported[status_link] <= link_lock[status_link];
                        report_lost[status_link] <= !link_lock[status_link];
                    end
            end
            for (status_link = 0; status_link < 8; status_link = status_link + 1)
                if (holdoff_start[status_link]) begin
`ifndef PLANT_NO_HOLDOFF
                    holdoff[status_link] <= 1'b1;
`endif
                    reported[status_link] <= 1'b0;
                end
        end
    end

    // detection causes, registered
    reg [23:0] cause = 24'd0;
    reg [7:0]  cause_active = 8'd0;
    reg [7:0]  cause_active_next;
    reg [7:0]  may_join = 8'd0;

    always @(*)
        for (cause_link = 0; cause_link < 8; cause_link = cause_link + 1)
            cause_active_next[cause_link] = link_domain_reset || (cause_link == 0 && (uplink_down || los_0)) ||
                                            tx_fault[cause_link] || !link_enable[cause_link] || report_lost[cause_link];

    always @(posedge clock)
        for (cause_link = 0; cause_link < 8; cause_link = cause_link + 1) begin
            if (link_domain_reset)
                cause[3*cause_link +: 3] <= CAUSE_LINK_RESET;
            else if (cause_link == 0 && uplink_down)
                cause[3*cause_link +: 3] <= CAUSE_SYMBOL_LOCK;
            else if (cause_link == 0 && los_0)
                cause[3*cause_link +: 3] <= CAUSE_LOS;
            else if (tx_fault[cause_link])
                cause[3*cause_link +: 3] <= CAUSE_TX_FAULT;
            else if (!link_enable[cause_link])
                cause[3*cause_link +: 3] <= CAUSE_DISABLED;
            else if (report_lost[cause_link])
                cause[3*cause_link +: 3] <= CAUSE_REPORT;
            else
                cause[3*cause_link +: 3] <= 3'd0;
            cause_active[cause_link] <= cause_active_next[cause_link];
            may_join[cause_link] <= status_fresh && reported[cause_link] && !holdoff[cause_link] &&
                                    !link_domain_reset && !(cause_link == 0 && (uplink_down || los_0)) &&
                                    !tx_fault[cause_link] && link_enable[cause_link] && !report_lost[cause_link];
        end

    // link states, one-hot per link, with the groups the logic tests
    reg [7:0]  is_up = 8'd0;
    reg [7:0]  in_use = 8'd0;
    reg [7:0]  is_ready = 8'd0;
    reg [7:0]  is_draining = 8'd0;
    reg [7:0]  awaiting_replay = 8'd0;
    reg [7:0]  is_replaying = 8'd0;
    reg [7:0]  is_joining = 8'd0;

    always @(*)
        for (state_link = 0; state_link < 8; state_link = state_link + 1)
            take_down[state_link] = !reset && (in_use[state_link] || is_ready[state_link]) && cause_active[state_link];

    assign links_up = is_up;

    // Waiting for a frame boundary with no link in use would never end, so
    // every ready link joins at once, and with none ready everything is
    // flushed and a new epoch opens. The use and cause of every link are
    // combined into registers beside the state registers, so the flush starts
    // two LUTs from flip-flops. These registers ignore reset, so flush_all is
    // gated with it, as take_down is.
    reg [7:0] keeps_use = 8'd0;
    reg [7:0] loses_use = 8'd0;
    reg [7:0] ready_kept = 8'd0;

    wire ready_left = |ready_kept;
    wire no_link_up = keeps_use == 8'd0;
    wire flush_all = !reset && (loses_use != 8'd0) && no_link_up && !ready_left;
    wire join_at_once = no_link_up && ready_left;

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && (keeps_use != (in_use & ~take_down) || loses_use != (in_use & take_down) ||
                       ready_kept != (is_ready & ~take_down))) begin
            $display("FAIL distributor use registers out of step with the state decodes");
            $finish;
        end
`endif

    // writer, one packet at a time from the replay or the framer
    reg       writing = 1'b0;
    reg       writing_replay = 1'b0;
    reg [2:0] target = 3'd0;
    reg [7:0] target_select = 8'd0;
    reg [2:0] settle = 3'd0;
    reg       discarding = 1'b0;
    reg [7:0] recent_write = 8'd0;
    reg [7:0] older_write = 8'd0;

    // replay engine
    reg        engine_active = 1'b0;
    reg [2:0]  engine_link = 3'd0;
    reg [7:0]  engine_select = 8'd0;
    reg [10:0] issue_pointer = 11'd0;
    reg [10:0] end_pointer = 11'd0;
    reg [3:0]  inflight = 4'd0;
    reg [71:0] returned_entry = 72'd0;
    reg [71:0] fifo_memory [0:7];
    reg [2:0]  fifo_write = 3'd0;
    reg [2:0]  fifo_read = 3'd0;
    reg [3:0]  fifo_count = 4'd0;

    wire [71:0] fifo_head = fifo_memory[fifo_read];

    // The start flag of the head is also kept in flip-flops beside the
    // distributor, because the fifo ram is placed near the link buffers.
    reg  [7:0]  fifo_starts = 8'd0;
    reg         head_start = 1'b0;
    wire        fifo_empty = fifo_count == 4'd0;
    // Both sources of a placement are registered from their next values,
    // so the placement and the joins start one LUT from flip-flops.
    reg         replay_waiting = 1'b0;
    reg         any_draining = 1'b0;
    wire        replay_pop = writing && writing_replay && !fifo_empty;
    wire        frame_waiting = frame_valid && frame_start && !discarding && !any_draining;
    wire        source_replay = replay_waiting;

    assign frame_ready = !reset && ((writing && !writing_replay) ||
                         (discarding && !writing && !(frame_start && frame_epoch_start)));

    // eligible links, room for the packet or for a maximum replayed one
    wire [7:0] required_words = source_replay ? MAXIMUM_PACKET_WORDS : frame_length_words;
    reg  [7:0]  eligible = 8'd0;
    reg  [87:0] free_copy = 88'd0;
    reg         source_seen = 1'b0;

    always @(posedge clock) begin
        source_seen <= source_replay;
        for (eligible_link = 0; eligible_link < 8; eligible_link = eligible_link + 1) begin
            eligible[eligible_link] <= links_up[eligible_link] && link_free[11*eligible_link +: 11] >= {3'd0, required_words};
            free_copy[11*eligible_link +: 11] <= link_free[11*eligible_link +: 11];
        end
    end

    // most free space, ties to the lower index
    reg [3:0]  pair_eligible = 4'd0;
    reg [43:0] pair_free = 44'd0;
    reg [11:0] pair_index = 12'd0;
    integer pair;

    always @(posedge clock)
        for (pair = 0; pair < 4; pair = pair + 1) begin
            if (eligible[2*pair] && (!eligible[2*pair+1] ||
                    free_copy[22*pair +: 11] >= free_copy[22*pair+11 +: 11])) begin
                pair_eligible[pair] <= 1'b1;
                pair_free[11*pair +: 11] <= free_copy[22*pair +: 11];
                pair_index[3*pair +: 3] <= {pair[1:0], 1'b0};
            end else begin
                pair_eligible[pair] <= eligible[2*pair+1];
                pair_free[11*pair +: 11] <= free_copy[22*pair+11 +: 11];
                pair_index[3*pair +: 3] <= {pair[1:0], 1'b1};
            end
        end

    // The winners of the two halves are compared through all four cross
    // compares, formed beside the pair compares, so only one carry chain
    // lies between these registers and the choice.
    wire low_first = pair_eligible[0] && (!pair_eligible[1] || pair_free[10:0] >= pair_free[21:11]);
    wire high_first = pair_eligible[2] && (!pair_eligible[3] || pair_free[32:22] >= pair_free[43:33]);
    wire first_over_third = pair_free[10:0] >= pair_free[32:22];
    wire first_over_fourth = pair_free[10:0] >= pair_free[43:33];
    wire second_over_third = pair_free[21:11] >= pair_free[32:22];
    wire second_over_fourth = pair_free[21:11] >= pair_free[43:33];
    wire half_eligible_low = pair_eligible[0] | pair_eligible[1];
    wire half_eligible_high = pair_eligible[2] | pair_eligible[3];
    wire low_over_high = low_first ? (high_first ? first_over_third : first_over_fourth)
                                   : (high_first ? second_over_third : second_over_fourth);

    reg       choice_valid = 1'b0;
    reg [2:0] choice = 3'd0;
    reg [7:0] choice_select = 8'd1;
    reg [2:0] choice_next;

    always @(*)
        if (half_eligible_low && (!half_eligible_high || low_over_high))
            choice_next = low_first ? pair_index[2:0] : pair_index[5:3];
        else
            choice_next = high_first ? pair_index[8:6] : pair_index[11:9];

    always @(posedge clock) begin
        choice_valid <= half_eligible_low | half_eligible_high;
        choice <= choice_next;
        choice_select <= 8'd1 << choice_next;
    end

    // The choice pipeline runs on free counts that trail the buffer writes
    // by two cycles, so a packet waits for five settled cycles with the same
    // source before it is placed and never overfills the link written just
    // before. The chosen link must still be up when the packet is placed.
    wire source_request = source_replay || frame_waiting;
    // A ready link with no take-down leaves flush_all low, so the state
    // table uses the placement without it.
    wire place_candidate = !writing && source_request && settle == 3'd5 && choice_valid &&
                           (links_up & choice_select) != 8'd0;
    wire place = place_candidate && !flush_all;
`ifdef PLANT_JOIN_MID_FRAME
    wire place_opens_candidate = place_candidate && !source_replay;
`else
    wire place_opens_candidate = place_candidate && !source_replay && frame_opens;
`endif

    // replay start, lowest draining link first once nothing more is written to it
    // The start is registered, so it is checked again against the state.
    reg [7:0] drain_done;
    reg [2:0] start_link = 3'd0;
    reg [7:0] start_select = 8'd0;

    always @(*)
        for (start_link_index = 0; start_link_index < 8; start_link_index = start_link_index + 1)
            drain_done[start_link_index] = awaiting_replay[start_link_index] &&
                                           !(writing && target_select[start_link_index]) &&
                                           !recent_write[start_link_index] && !older_write[start_link_index] &&
                                           !buffer_write[start_link_index];

    always @(posedge clock) begin
        start_link <= drain_done[0] ? 3'd0 : drain_done[1] ? 3'd1 : drain_done[2] ? 3'd2 : drain_done[3] ? 3'd3 :
                      drain_done[4] ? 3'd4 : drain_done[5] ? 3'd5 : drain_done[6] ? 3'd6 : 3'd7;
        start_select <= drain_done & ~(drain_done << 1) & ~(drain_done << 2) & ~(drain_done << 3) &
                        ~(drain_done << 4) & ~(drain_done << 5) & ~(drain_done << 6) & ~(drain_done << 7);
    end

    // start without the flush, formed per link for the state table, where
    // the flush is tested first
    wire [7:0] start_ready = {8{!engine_active}} & start_select & awaiting_replay &
                             ~({8{writing}} & target_select);
    wire engine_start = (start_ready != 8'd0) && !flush_all;
    // registered, so an abandoned replay may read a few more words that are then cleared
    reg engine_source_lost = 1'b0;

    always @(posedge clock)
        engine_source_lost <= engine_active && !engine_start && (is_replaying & engine_select) == 8'd0;

    // The words left to issue are counted down beside the pointers, so the
    // end of the issue is a register rather than an 11-bit compare.
    reg [10:0] issue_left = 11'd0;
    reg        issue_done = 1'b1;
    wire engine_finish = engine_active && !engine_source_lost && issue_done && inflight == 4'd0 &&
                         fifo_empty && !(writing && writing_replay);
    wire engine_abandon = engine_active && engine_source_lost && !(writing && writing_replay);
    // The room test reads a table indexed by the count and the in-flight
    // shift register, which keeps it in LUTs rather than two carry chains.
    function [255:0] room_table(input unused);
        integer count;
        integer flight;
        begin
            room_table = 256'd0;
            for (count = 0; count < 16; count = count + 1)
                for (flight = 0; flight < 16; flight = flight + 1)
                    room_table[16*count + flight] = count + flight < 7;
        end
    endfunction

    localparam [255:0] ROOM = room_table(1'b0);

    wire issue = engine_active && !engine_abandon && !issue_done && ROOM[{fifo_count, inflight}];
    wire [2:0] read_next = fifo_read + {2'd0, replay_pop};
    wire       head_start_next = (inflight[3] && fifo_write == read_next) ? returned_entry[71] : fifo_starts[read_next];
    wire [3:0] count_next = fifo_count + {3'd0, inflight[3]} - {3'd0, replay_pop};
    wire       active_next = engine_start || (engine_active && !engine_finish);

    always @(posedge clock) begin
        replay_enable <= 8'd0;
        if (reset || engine_abandon) begin
            engine_active <= 1'b0;
            inflight <= 4'd0;
            fifo_write <= 3'd0;
            fifo_read <= 3'd0;
            fifo_count <= 4'd0;
            head_start <= 1'b0;
            replay_waiting <= 1'b0;
        end else begin
            if (engine_start) begin
                engine_active <= 1'b1;
                engine_link <= start_link;
                engine_select <= start_select;
                issue_pointer <= free_pointers[11*start_link +: 11];
                end_pointer <= committed_pointers[11*start_link +: 11];
                issue_left <= committed_pointers[11*start_link +: 11] - free_pointers[11*start_link +: 11];
                issue_done <= committed_pointers[11*start_link +: 11] == free_pointers[11*start_link +: 11];
            end else if (engine_finish) begin
                engine_active <= 1'b0;
            end

            // read, ram, entry register, this register, then the fifo
            if (issue) begin
                replay_enable[engine_link] <= 1'b1;
                replay_address <= issue_pointer[9:0];
                issue_pointer <= issue_pointer + 1'b1;
                issue_left <= issue_left - 1'b1;
                issue_done <= issue_left == 11'd1;
            end
            inflight <= {inflight[2:0], issue};
            returned_entry <= replay_entries[72*engine_link +: 72];
            if (inflight[3]) begin
                fifo_memory[fifo_write] <= returned_entry;
                fifo_starts[fifo_write] <= returned_entry[71];
                fifo_write <= fifo_write + 1'b1;
            end
            if (replay_pop)
                fifo_read <= fifo_read + 1'b1;
            head_start <= head_start_next;
            replay_waiting <= active_next && count_next != 4'd0 && head_start_next;
            fifo_count <= count_next;
        end
    end

    // placement and writes
    always @(posedge clock) begin
        older_write <= recent_write;
        recent_write <= buffer_write;
        if (reset) begin
            writing <= 1'b0;
            writing_replay <= 1'b0;
            settle <= 3'd0;
            buffer_write <= 8'd0;
            discarding <= 1'b0;
        end else begin
            buffer_write <= 8'd0;
            if (flush_all)
                discarding <= 1'b1;
            else if (discarding && !writing && frame_valid && frame_start && frame_epoch_start)
                discarding <= 1'b0;

            if (!writing) begin
                if (!source_request || source_replay != source_seen)
                    settle <= 3'd0;
                else if (settle != 3'd5)
                    settle <= settle + 1'b1;
                if (place) begin
                    writing <= 1'b1;
                    writing_replay <= source_replay;
                    target <= choice;
                    target_select <= choice_select;
                end
            end else if (writing_replay) begin
                if (!fifo_empty) begin
                    buffer_write[target] <= 1'b1;
                    buffer_entry <= fifo_head;
                    if (fifo_head[70]) begin
                        writing <= 1'b0;
                        settle <= 3'd0;
                    end
                end
            end else if (frame_valid) begin
                buffer_write[target] <= 1'b1;
                buffer_entry <= {frame_start, frame_end, frame_end_bytes, 3'd0, frame_data};
                if (frame_end) begin
                    writing <= 1'b0;
                    settle <= 3'd0;
                end
            end
        end
    end

    // state table
    reg [7:0] pending_down = 8'd0;
    reg [7:0] pending_up = 8'd0;
    reg [23:0] pending_cause = 24'd0;

    // The table is held one-hot per link, so every state register is loaded
    // from a sum of its transitions.
    reg [7:0] is_flushing = 8'd0;
    reg [7:0] is_down = 8'hFF;
    reg [7:0] flushed;
    reg [7:0] finishing;
    reg [7:0] next_up;
    reg [7:0] next_joining;
    reg [7:0] next_ready;
    reg [7:0] next_draining;
    reg [7:0] next_replaying;
    reg [7:0] next_flushing;
    reg [7:0] next_down;
    wire      joins = join_at_once || place_opens_candidate;

    always @(*)
        for (table_link = 0; table_link < 8; table_link = table_link + 1) begin
            flushed[table_link] = free_pointers[11*table_link +: 11] == write_pointers[11*table_link +: 11] &&
                                  !use_acknowledged[table_link] && !(writing && target_select[table_link]) &&
                                  !recent_write[table_link] && !buffer_write[table_link];
            finishing[table_link] = engine_finish && engine_select[table_link];
        end

    always @(*) begin
        next_up = (is_up | (is_joining & use_acknowledged)) & ~take_down;
        next_joining = (is_ready & {8{joins}} | is_joining & ~use_acknowledged) & ~take_down;
        next_ready = is_down & may_join | is_ready & ~take_down & ~{8{joins}};
        next_draining = (is_up & take_down | awaiting_replay & ~start_ready) & ~{8{flush_all}};
        next_replaying = (awaiting_replay & start_ready | is_replaying & ~finishing) & ~{8{flush_all}};
        next_flushing = is_up & take_down & {8{flush_all}} | awaiting_replay & {8{flush_all}} |
                        is_replaying & ({8{flush_all}} | finishing) | is_flushing & ~flushed | is_joining & take_down;
        next_down = is_flushing & flushed | is_down & ~may_join | is_ready & take_down;
        if (reset) begin
            next_up = 8'd0;
            next_joining = may_join;
            next_ready = 8'd0;
            next_draining = 8'd0;
            next_replaying = 8'd0;
            next_flushing = 8'd0;
            next_down = ~may_join;
        end
    end

    always @(posedge clock) begin
        framer_flush <= !reset && flush_all;
        is_up <= next_up;
        is_joining <= next_joining;
        is_ready <= next_ready;
        awaiting_replay <= next_draining;
        is_replaying <= next_replaying;
        is_flushing <= next_flushing;
        is_down <= next_down;
        in_use <= next_up | next_joining;
        is_draining <= next_draining | next_replaying;
        any_draining <= (next_draining | next_replaying) != 8'd0;
        keeps_use <= (next_up | next_joining) & ~cause_active_next;
        loses_use <= (next_up | next_joining) & cause_active_next;
        ready_kept <= next_ready & ~cause_active_next;
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (choice_select != 8'd1 << choice || any_draining != (is_draining != 8'd0) ||
                replay_waiting != (engine_active && !fifo_empty && fifo_head[71]) ||
                (engine_active && (issue_done != (issue_pointer == end_pointer) ||
                                   engine_select != 8'd1 << engine_link ||
                                   (!fifo_empty && head_start != fifo_head[71])))) begin
            $display("FAIL distributor choice, replay or draining flags out of step");
            $finish;
        end

    // the state table as written, checked against the one-hot registers
    reg [23:0] state = {8{STATE_DOWN}};
    reg [23:0] state_next;

    always @(*) begin
        state_next = state;
        if (reset) begin
            for (check_link = 0; check_link < 8; check_link = check_link + 1)
                state_next[3*check_link +: 3] = may_join[check_link] ? STATE_JOINING : STATE_DOWN;
        end else begin
            for (check_link = 0; check_link < 8; check_link = check_link + 1)
                case (state[3*check_link +: 3])
                    STATE_UP:
                        if (take_down[check_link])
                            state_next[3*check_link +: 3] = flush_all ? STATE_FLUSHING : STATE_DRAINING;
                    STATE_DRAINING:
                        if (flush_all)
                            state_next[3*check_link +: 3] = STATE_FLUSHING;
                        else if (engine_start && start_link == check_link[2:0])
                            state_next[3*check_link +: 3] = STATE_REPLAYING;
                    STATE_REPLAYING:
                        if (flush_all || (engine_finish && engine_link == check_link[2:0]))
                            state_next[3*check_link +: 3] = STATE_FLUSHING;
                    STATE_FLUSHING:
                        if (free_pointers[11*check_link +: 11] == write_pointers[11*check_link +: 11] &&
                                !use_acknowledged[check_link] && !(writing && target == check_link[2:0]) &&
                                !recent_write[check_link] && !buffer_write[check_link])
                            state_next[3*check_link +: 3] = STATE_DOWN;
                    STATE_DOWN:
                        if (may_join[check_link])
                            state_next[3*check_link +: 3] = STATE_READY;
                    STATE_READY:
                        if (take_down[check_link])
                            state_next[3*check_link +: 3] = STATE_DOWN;
                        else if (join_at_once || (place_opens_candidate && !flush_all))
                            state_next[3*check_link +: 3] = STATE_JOINING;
                    STATE_JOINING:
                        if (take_down[check_link])
                            state_next[3*check_link +: 3] = STATE_FLUSHING;
                        else if (use_acknowledged[check_link])
                            state_next[3*check_link +: 3] = STATE_UP;
                    default:
                        state_next[3*check_link +: 3] = STATE_DOWN;
                endcase
        end
    end

    always @(posedge clock) begin
        state <= state_next;
        for (compare_link = 0; compare_link < 8; compare_link = compare_link + 1) begin
            if ({is_joining[compare_link], is_ready[compare_link], is_down[compare_link], is_flushing[compare_link],
                 is_replaying[compare_link], awaiting_replay[compare_link], is_up[compare_link]} !=
                    7'd1 << state[3*compare_link +: 3] ||
                    in_use[compare_link] != (is_up[compare_link] | is_joining[compare_link]) ||
                    is_draining[compare_link] != (awaiting_replay[compare_link] | is_replaying[compare_link])) begin
                $display("FAIL distributor link %0d one-hot state out of step with state %0d", compare_link,
                         state[3*compare_link +: 3]);
                $finish;
            end
        end
    end
`endif

    always @(posedge clock)
        for (level_link = 0; level_link < 8; level_link = level_link + 1) begin
            link_use[level_link] <= !reset && in_use[level_link] && !take_down[level_link];
`ifndef PLANT_NO_FREEZE
            free_freeze[level_link] <= !reset && is_draining[level_link] && !flush_all;
`endif
        end

    // Link events leave one every eight cycles, so that the four-deep event
    // crossing is never overrun by eight links lost at once.
    reg [2:0] event_spacing = 3'd0;
    reg       down_found;
    reg       up_found;
    reg [2:0] down_next;
    reg [2:0] up_next;

    always @(*) begin
        down_found = 1'b0;
        up_found = 1'b0;
        down_next = 3'd0;
        up_next = 3'd0;
        for (event_find_link = 7; event_find_link >= 0; event_find_link = event_find_link - 1) begin
            if (pending_down[event_find_link]) begin
                down_found = 1'b1;
                down_next = event_find_link[2:0];
            end
            if (pending_up[event_find_link]) begin
                up_found = 1'b1;
                up_next = event_find_link[2:0];
            end
        end
    end

    always @(posedge clock) begin
        link_down <= 1'b0;
        link_up <= 1'b0;
        if (reset) begin
            pending_down <= 8'd0;
            pending_up <= 8'd0;
            event_spacing <= 3'd0;
        end else begin
            event_spacing <= event_spacing + 1'b1;
            if (event_spacing == 3'd0) begin
                if (down_found) begin
                    link_down <= 1'b1;
                    link_down_index <= down_next;
                    link_down_cause <= {5'd0, pending_cause[3*down_next +: 3]};
                    pending_down[down_next] <= 1'b0;
                end else if (up_found) begin
                    link_up <= 1'b1;
                    link_up_index <= up_next;
                    pending_up[up_next] <= 1'b0;
                end
            end
            for (event_link = 0; event_link < 8; event_link = event_link + 1) begin
                if (is_up[event_link] && take_down[event_link]) begin
                    pending_down[event_link] <= 1'b1;
                    pending_up[event_link] <= 1'b0;
                    pending_cause[3*event_link +: 3] <= cause[3*event_link +: 3];
                end
                if (is_joining[event_link] && !take_down[event_link] && use_acknowledged[event_link])
                    pending_up[event_link] <= 1'b1;
            end
        end
    end

endmodule
