module sensor_lane #(
    parameter DWELL_CYCLES = 1024
) (
    input  wire       clock_sensor_word,
    input  wire       reset_sensor,
    input  wire [3:0] captured,
    input  wire       delay_limit,
    output reg        delay_load_n = 1'b1,
    output reg        delay_move = 1'b0,
    output reg        align_pulse = 1'b0,
    input  wire       enable,
    input  wire       restart,
    output reg        aligned = 1'b0,
    output reg        lock_lost = 1'b0,
    output reg  [6:0] tap = 7'd0,
    output reg  [3:0] slip = 4'd0,
    output reg        word_valid = 1'b0,
    output reg  [9:0] word = 10'd0,
    output wire       start_found,
    input  wire       start_aged
);

    reg word_is_training = 1'b0;
    reg word_second = 1'b0;

    localparam TRAINING_WORD = 10'h3A6;
    localparam SETTLE_CYCLES = 16;
    localparam MATCHES_NEEDED = 16;
    localparam SLIP_LIMIT = 20;

    // Taps are judged only on stretches of training words, which the sensor
    // also sends between lines while it streams. Pixel words can repeat the
    // training word at any turn and form syncs, so a stretch is judged only
    // once it ends with a line start after a true line end, or has lasted
    // LONG_CYCLES. A stretch that meets any other sync is dropped. A stretch
    // starts once the pattern has held for RUN_CYCLES. A miss is an error if
    // the pattern then matches for RECOVERY_CYCLES more cycles, and ends the
    // stretch if it does not within GAP_END_CYCLES. A tap passes after
    // DWELL_CYCLES clean cycles, or when a stretch of GAP_JUDGED_CYCLES ends,
    // which every line gap (at least 484 cycles) holds. No line keeps a lane
    // off the pattern for SEARCH_CYCLES, since 268 words take 670 cycles,
    // and no run of pixel words lasts LONG_CYCLES.
    localparam RUN_CYCLES = 16;
    localparam RECOVERY_CYCLES = 8;
    localparam GAP_END_CYCLES = 128;
    localparam SEARCH_CYCLES = 768;
    localparam LONG_CYCLES = 704;
    localparam GAP_JUDGED_CYCLES = DWELL_CYCLES / 4;
    localparam [19:0] TRAINING_PAIR = {TRAINING_WORD, TRAINING_WORD};

    // one-hot training states
    localparam IDLE = 0;
    localparam LOAD = 1;
    localparam SETTLE = 2;
    localparam DWELL = 3;
    localparam DWELL_END = 4;
    localparam STEP_HIGH = 5;
    localparam STEP_LOW = 6;
    localparam RANK = 7;
    localparam CHOOSE = 8;
    localparam CENTRE_LOAD = 9;
    localparam CENTRE_HIGH = 10;
    localparam CENTRE_LOW = 11;
    localparam CENTRE_WAIT = 12;
    localparam ALIGN_SETTLE = 13;
    localparam ALIGN_CHECK = 14;
    localparam ALIGN_SLIP = 15;
    localparam LOCKED = 16;

    // Gearbox, four bits in and ten out, oldest bit on top. The fill level
    // only takes the even values 0 to 8, so it is kept as a ring of five
    // phases (fill 0, 4, 8, 2, 6). A skip holds the ring and drops one
    // nibble, which moves the word boundary by four bits. The bits stay in
    // a history long enough to hold a sync sequence at any boundary.
    reg  [42:0] history = 43'd0;
    reg  [4:0]  phase = 5'b00001;
    reg         gearbox_skip = 1'b0;
    wire [13:0] bits_next = history[13:0];

    // Each cycle moves the window four bits along the ten-bit period, so
    // within five cycles a run of training words shows the word either as
    // sent or turned by one bit. A periodic run that has shown one of the
    // two is a run of training words, whatever the word boundary.
    reg  pattern_match = 1'b0;
    wire periodic = bits_next[3:0] == bits_next[13:10];
    wire training_turn = bits_next[9:0] == TRAINING_PAIR[9:0] || bits_next[9:0] == TRAINING_PAIR[10:1];

    always @(posedge clock_sensor_word) begin
        history <= {history[38:0], captured};
        pattern_match <= periodic && (training_turn || pattern_match);
        word_valid <= 1'b0;
        if (reset_sensor)
            phase <= 5'b00001;
        else if (!gearbox_skip)
            phase <= {phase[3:0], phase[4]};
        if (!reset_sensor && !gearbox_skip && (phase[2] || phase[4])) begin
            word_valid <= 1'b1;
            word <= phase[4] ? bits_next[9:0] : bits_next[11:2];
            word_second <= phase[4];
            word_is_training <= phase[4] ? bits_next[9:0] == TRAINING_WORD : bits_next[11:2] == TRAINING_WORD;
        end
    end

    // Sync sequences at each of the four bit offsets of the newest nibble.
    // Every code starts with 001, so that is checked with the prefix. The
    // bits that the four offsets share are checked once.
    localparam [32:0] SYNC_PREFIX = {10'h3FF, 20'h00000, 3'b001};
    reg       ones_common = 1'b0;
    reg       zeros_common = 1'b0;
    reg [3:0] prefix_seen = 4'd0;
    reg [3:0] start_code = 4'd0;
    reg [3:0] end_code = 4'd0;
    reg       sync_line_start = 1'b0;
    reg       sync_line_end = 1'b0;
    reg [4:0] grid_phase = 5'd0;
    reg [9:0] sync_position = 10'd0;
    reg       sync_trusted = 1'b0;
    reg [9:0] trusted = 10'd0;
    integer   offset;

    // prefix bits of one offset that the shared checks leave out
    function prefix_rest;
        input [42:0]  bits;
        input integer first;
        integer       i;
        integer       position;
        begin
            prefix_rest = 1'b1;
            for (i = 0; i < 33; i = i + 1) begin
                position = first + 7 + i;
                if ((position < 11 || position > 29) && (position < 33 || position > 39))
                    prefix_rest = prefix_rest & (bits[position] == SYNC_PREFIX[i]);
            end
        end
    endfunction

    // Bits from the word boundary to the last bit of a sync's code word,
    // one-hot. In gearbox phase p the boundary lies 4p + 4 bits (mod 10)
    // up the history.
    function [9:0] position_of;
        input [3:0] hits;
        input [4:0] grid;
        integer     hit;
        integer     ring;
        begin
            position_of = 10'd0;
            for (hit = 0; hit < 4; hit = hit + 1)
                for (ring = 0; ring < 5; ring = ring + 1)
                    if (hits[hit] && grid[ring])
                        position_of[(hit + 20 - (4 * ring + 4) % 10) % 10] = 1'b1;
        end
    endfunction

    always @(posedge clock_sensor_word) begin
        grid_phase <= phase;
        sync_position <= position_of(prefix_seen & (start_code | end_code), grid_phase);
        sync_trusted <= |(position_of(prefix_seen & (start_code | end_code), grid_phase) & trusted);
        ones_common <= &history[39:33];
        zeros_common <= ~|history[29:11];
        for (offset = 0; offset < 4; offset = offset + 1) begin
            prefix_seen[offset] <= prefix_rest(history, offset);
            start_code[offset] <= history[offset +: 7] == 7'h2B || history[offset +: 7] == 7'h00;
            end_code[offset] <= history[offset +: 7] == 7'h1D || history[offset +: 7] == 7'h36;
        end

        sync_line_start <= ones_common & zeros_common & |(prefix_seen & start_code);
        sync_line_end <= ones_common & zeros_common & |(prefix_seen & end_code);
    end

    // Pixel words can form a sync at any bit boundary, but only a true line
    // has its line end exactly one line after its line start, at the same
    // boundary. The receiver returns each line start one line later as
    // start_aged, in step with the line end of the same line.
    assign start_found = sync_line_start;
    wire line_paired = sync_line_end & start_aged;

    // Pixels near the end of one line and the start of the next can still
    // form such a pair at the line rate, but at a boundary of their own,
    // while true lines keep to one boundary. Each boundary scores 2 for a
    // pair and loses 1 for a pair elsewhere, and a pair closes a line only
    // at a boundary that already scores 5 or more. A slip moves the
    // boundaries, mostly by one bit, so the scores turn one bit with it. A
    // tap load can move them by any number of bits, so it clears the scores.
    localparam SCORE_PAIR = 2;
    localparam SCORE_MAX = 7;
    localparam SCORE_TRUSTED = 5;
    localparam SLIP_TURN = 1;

    reg  [29:0] scores = 30'd0;
    reg         score_halt = 1'b1;
    reg         score_turn = 1'b0;
    integer     boundary;
    wire        line_closed = line_paired & sync_trusted;

    always @(posedge clock_sensor_word) begin
        for (boundary = 0; boundary < 10; boundary = boundary + 1) begin
            if (score_halt)
                scores[3*boundary +: 3] <= 3'd0;
            else if (score_turn)
                scores[3*((boundary + SLIP_TURN) % 10) +: 3] <= scores[3*boundary +: 3];
            else if (line_paired && sync_position[boundary])
                scores[3*boundary +: 3] <= scores[3*boundary +: 3] > SCORE_MAX - SCORE_PAIR ? SCORE_MAX[2:0]
                                           : scores[3*boundary +: 3] + SCORE_PAIR[2:0];
            else if (line_paired && scores[3*boundary +: 3] != 3'd0)
                scores[3*boundary +: 3] <= scores[3*boundary +: 3] - 1'b1;
            trusted[boundary] <= scores[3*boundary +: 3] >= SCORE_TRUSTED;
        end
    end

    // Between a true line end and the next line start the bits are training
    // words and perhaps a frame end, never pixels.
    reg gap_known = 1'b0;

    always @(posedge clock_sensor_word)
        gap_known <= ~sync_line_start & (gap_known | line_closed);

    // syncs in the lane's own words
    reg [2:0] word_sync_prefix = 3'd0;
    reg       word_sync = 1'b0;
    reg       word_start = 1'b0;
    reg       word_end = 1'b0;
    wire      word_start_code = word == 10'h0AB || word == 10'h080;
    wire      word_end_code = word == 10'h09D || word == 10'h0B6;

    always @(posedge clock_sensor_word) begin
        if (word_valid)
            word_sync_prefix <= {word_sync_prefix[1] & word == 10'h000, word_sync_prefix[0] & word == 10'h000,
                                 word == 10'h3FF};
        word_sync <= word_valid & word_sync_prefix[2] & (word_start_code | word_end_code);
        word_start <= word_valid & word_sync_prefix[2] & word_start_code;
        word_end <= word_valid & word_sync_prefix[2] & word == 10'h09D;
    end

    // Each lane keeps its own registered copies of the shared controls, so
    // that no control net spans all eight lanes. They act a cycle late, and
    // keep stops synthesis from merging the eight copies back into one.
    reg halt = 1'b1;
    reg restart_held = 1'b0;

    (* keep *)
    always @(posedge clock_sensor_word) begin
        halt <= reset_sensor | ~enable;
        restart_held <= restart;
    end

    // training
    reg [16:0] state = 17'd1 << IDLE;
    reg [10:0] count = 11'd0;
    reg [6:0]  sweep_tap = 7'd0;
    reg        eye_error = 1'b0;
    reg        run_active = 1'b0;
    reg [6:0]  run_start = 7'd0;
    reg [6:0]  closed_start = 7'd0;
    reg [7:0]  closed_length = 8'd0;
    reg [6:0]  open_start = 7'd0;
    reg [7:0]  open_length = 8'd0;
    reg [4:0]  slip_attempts = 5'd0;
    reg [1:0]  align_phase = 2'd0;
    reg [8:0]  since_training = 9'd0;
    reg        training_overdue = 1'b0;

`ifndef SYNTHESIS
    always @(posedge clock_sensor_word)
        if (state == 17'd0 || (state & (state - 1'b1)) != 17'd0) begin
            $display("FAIL lane state %b is not one-hot", state);
            $finish;
        end
`endif

    always @(posedge clock_sensor_word) begin
        score_halt <= halt | state[LOAD] | state[CENTRE_LOAD];
        score_turn <= state[ALIGN_SLIP];
    end

    // counter ends are flagged a cycle ahead; every state that uses them is
    // entered with the counter at zero, and training_overdue follows
    // since_training reaching its last count
    reg settle_last = 1'b0;
    reg matches_last = 1'b0;

    always @(posedge clock_sensor_word) begin
        settle_last <= count == SETTLE_CYCLES - 2 && (state[SETTLE] || state[ALIGN_SETTLE]);
        matches_last <= count == MATCHES_NEEDED - 1 && state[ALIGN_CHECK];
    end

    // Word alignment checks words only while the bits arriving lie outside
    // a line, known from a true line end, or from a run of the
    // pattern longer than any run of pixel words. The flag is dropped on every
    // slip and tap load, because either can spoil a sync as it passes.
    reg  stream_gap = 1'b0;
    wire align_watch = state[ALIGN_SETTLE] | state[ALIGN_CHECK];

    // pattern runs, restarted wherever the tap or the word boundary moves
    reg  [4:0] run_count = 5'd0;
    reg        run_long = 1'b0;
    reg        run_entered = 1'b0;
    wire       run_clear = ~(state[DWELL] | (state[ALIGN_CHECK] & stream_gap));
    wire       word_judged = word_valid & pattern_match & run_long & stream_gap;

    always @(posedge clock_sensor_word) begin
        if (run_clear || !pattern_match)
            run_count <= 5'd0;
        else if (run_count != RUN_CYCLES - 1)
            run_count <= run_count + 1'b1;
        run_long <= !run_clear && pattern_match && (run_long || run_count == RUN_CYCLES - 1);
        run_entered <= !run_clear && pattern_match && !run_long && run_count == RUN_CYCLES - 1;
    end

    // tap judgement over training stretches
    reg        in_training = 1'b0;
    reg        broken = 1'b0;
    reg        second_gap = 1'b0;
    reg  [3:0] recovery_count = 4'd0;
    reg        recovered = 1'b0;
    reg  [9:0] quiet_count = 10'd0;
    reg        gap_ended = 1'b0;
    reg        search_over = 1'b0;
    reg        judged_enough = 1'b0;
    reg        dwell_full = 1'b0;
    wire       judged = in_training & ~broken & pattern_match;

    // One counter serves both uses of LONG_CYCLES: the age of the stretch
    // in DWELL, and the unbroken pattern while the word boundary is checked.
    reg  [9:0] long_count = 10'd0;
    reg        long_run = 1'b0;
    wire       long_clear = ~in_training & (state[DWELL] | ~align_watch | ~pattern_match | sync_line_start);

    always @(posedge clock_sensor_word)
        if (long_clear) begin
            long_count <= 10'd0;
            long_run <= 1'b0;
        end else begin
            if (!long_run)
                long_count <= long_count + 1'b1;
            long_run <= long_run | long_count == LONG_CYCLES - 1;
        end

    always @(posedge clock_sensor_word)
        stream_gap <= align_watch & ~sync_line_start & (stream_gap | line_closed | long_run);

    // A stretch ends with a line start, or once it is too old to be pixels.
    // The outcome is registered from recovered in the cycle the sync is
    // seen. Pixels that repeat the pattern after the sync can set recovered
    // 9 cycles later at the earliest.
    reg  stretch_pass = 1'b0;
    reg  stretch_fail = 1'b0;
    reg  stretch_retry = 1'b0;
    reg  stretch_dropped = 1'b0;
    wire stretch_ending = state[DWELL] & in_training & ~stretch_pass & ~stretch_fail & ~stretch_retry
                          & ((sync_line_start & gap_known) | (long_run & (recovered | gap_ended)));

    always @(posedge clock_sensor_word) begin
        stretch_pass <= stretch_ending & ~recovered & judged_enough;
        stretch_fail <= stretch_ending & (recovered | (~judged_enough & second_gap));
        stretch_retry <= stretch_ending & ~recovered & ~judged_enough & ~second_gap;
        stretch_dropped <= state[DWELL] & in_training & ~stretch_ending & (sync_line_end | sync_line_start);
    end

    wire gap_retry = stretch_retry;
    wire dwell_open = dwell_full | stretch_pass;
    wire dwell_closed = stretch_fail | (~in_training & search_over);
    wire quiet_clear = ~state[DWELL] | run_entered | (in_training & ~broken) | stretch_dropped;

    always @(posedge clock_sensor_word) begin
        if (!state[DWELL] || gap_retry) begin
            in_training <= 1'b0;
            broken <= 1'b0;
            second_gap <= state[DWELL];
        end else if (stretch_dropped) begin
            in_training <= 1'b0;
            broken <= 1'b0;
        end else begin
            if (run_entered)
                in_training <= 1'b1;
            if (in_training && !pattern_match)
                broken <= 1'b1;
        end

        if (!broken) begin
            recovery_count <= 4'd0;
            recovered <= 1'b0;
        end else if (pattern_match) begin
            recovery_count <= recovery_count + 1'b1;
            recovered <= recovered | recovery_count == RECOVERY_CYCLES - 1;
        end

        if (quiet_clear) begin
            quiet_count <= 10'd0;
            gap_ended <= 1'b0;
            search_over <= 1'b0;
        end else begin
            if (!search_over)
                quiet_count <= quiet_count + 1'b1;
            gap_ended <= gap_ended | quiet_count == GAP_END_CYCLES - 1;
            search_over <= search_over | quiet_count == SEARCH_CYCLES - 1;
        end

        judged_enough <= count >= GAP_JUDGED_CYCLES;
        dwell_full <= count >= DWELL_CYCLES - RUN_CYCLES;
    end

`ifndef SYNTHESIS
    // The break that a sync makes in the pattern must not count as an error
    // in a stretch that the sync ends. The first bit of a sync enters the
    // history 11 cycles (offset 0) or 12 cycles before the sync is seen, and
    // the pattern breaks within 2 more cycles, so recovered must not rise in
    // the last 8 or 9 cycles before a sync is seen.
    integer cycle = 0;
    integer recovered_rose = -1000;
    reg     recovered_before = 1'b0;
    reg     sync_at_offset_zero = 1'b0;

    always @(posedge clock_sensor_word) begin
        cycle <= cycle + 1;
        recovered_before <= recovered;
        if (recovered && !recovered_before)
            recovered_rose <= cycle;
        sync_at_offset_zero <= prefix_seen[0] & (start_code[0] | end_code[0]);
        if ((sync_line_start || sync_line_end) && in_training && state[DWELL]
                && ((recovered && !recovered_before) || recovered_rose >= cycle - (sync_at_offset_zero ? 8 : 9))) begin
            $display("FAIL lane recovered after the break of a sync, before its detection");
            $finish;
        end
    end
`endif

    // A tap that sees the training word a bit earlier or later than the
    // open tap before it has crossed a bit boundary, and counts as closed.
    // An edge narrower than a tap, or one that moves while lines hide it,
    // shows no errors at any tap. The low four bits of the word differ
    // between every two neighbouring turns, so only they are kept.
    reg [3:0] turn_seen = 4'd0;
    reg [3:0] turn_before = 4'd0;
    reg       before_open = 1'b0;
    reg       turn_moved = 1'b0;

    always @(posedge clock_sensor_word) begin
        if (state[DWELL] && word_valid && word_second && judged)
            turn_seen <= word[3:0];
        turn_moved <= before_open && turn_seen != turn_before;
    end

    // Run lengths and the choices made from them are worked out ahead of
    // time, because the tap stays put for the whole dwell and the lengths
    // are ranked for a cycle before the choice.
    reg  [7:0] run_length_bad = 8'd0;
    reg  [6:0] final_start = 7'd0;
    reg  [7:0] run_length_end = 8'd0;
    reg        longer_open = 1'b0;
    reg        longer_closed = 1'b0;
    reg        longer_open_end = 1'b0;
    reg        open_run_ends = 1'b0;
    reg        closed_run_ends = 1'b0;
    reg        open_run_reaches_end = 1'b0;
    reg        sweep_end = 1'b0;
    reg        choose_closed = 1'b0;
    reg        choose_open = 1'b0;
    reg  [6:0] closed_centre = 7'd0;
    reg  [6:0] open_centre = 7'd0;
    reg        at_tap = 1'b0;
    reg        slips_spent = 1'b0;
    reg        slip_wraps = 1'b0;

    always @(posedge clock_sensor_word) begin
        run_length_bad <= {1'b0, sweep_tap} - {1'b0, run_start};
        final_start <= run_active ? run_start : sweep_tap;
        run_length_end <= 8'd128 - {1'b0, final_start};
        longer_open <= run_length_bad > open_length;
        longer_closed <= run_length_bad > closed_length;
        longer_open_end <= run_length_end > open_length;
        sweep_end <= (sweep_tap == 7'd127) | delay_limit;
        open_run_ends <= run_active && run_start == 7'd0 && longer_open;
        closed_run_ends <= run_active && run_start != 7'd0 && longer_closed;
        open_run_reaches_end <= sweep_end && longer_open_end;
        choose_closed <= closed_length != 8'd0 && closed_length >= open_length;
        choose_open <= open_length != 8'd0;
        closed_centre <= closed_start + closed_length[7:1];
        open_centre <= open_start + open_length[7:1];
        at_tap <= sweep_tap == tap;
        slips_spent <= slip_attempts == SLIP_LIMIT - 1;
        slip_wraps <= slip == 4'd9;
    end

    // A sync on the word boundary shows in the words in the same cycle as
    // at the bit level, because the code word and the prefix checks take
    // the same history and each adds one register. While locked, the lane
    // follows its lines in its own words: a line start opens a line and the
    // 260th word after it, the code of its line end, closes it. Inside a
    // line the bits are pixels, which may form syncs at any boundary, so
    // those are ignored. Between lines only training words and syncs on the
    // boundary arrive, so a sync there that the words do not show means the
    // lane has slipped. A lane that slips inside a line meets the next line
    // start or frame end off its boundary.
    reg  [8:0] line_words = 9'd0;
    reg        line_open = 1'b0;
    reg        end_due = 1'b0;
    reg        lock_fault = 1'b0;
    wire       sync_misplaced = (sync_line_start | sync_line_end) & ~word_sync;
    wire       lock_ending = state[LOCKED] & lock_fault;

    always @(posedge clock_sensor_word) begin
        if (word_valid && line_open)
            line_words <= line_words + 1'b1;
        end_due <= word_valid & line_open & line_words == 9'd259;
        if (!state[LOCKED] || end_due)
            line_open <= 1'b0;
        else if (word_start && !line_open) begin
            line_open <= 1'b1;
            line_words <= 9'd0;
        end

        lock_fault <= state[LOCKED] & ((~line_open & sync_misplaced)
                                       | (word_valid & ~word_is_training & training_overdue));
    end

`ifndef SYNTHESIS
    // word and bit views in step, and the line starts returned one line later
    always @(posedge clock_sensor_word) begin
        if (state[LOCKED] && word_sync && !sync_line_start && !sync_line_end) begin
            $display("FAIL lane word sync with no sync at the bit level in its cycle");
            $finish;
        end
        if (state[LOCKED] && (sync_line_start || sync_line_end) && word_sync != sync_position[0]) begin
            $display("FAIL lane sync position %b against the words", sync_position);
            $finish;
        end
        if (state[LOCKED] && end_due && word_end && !start_aged) begin
            $display("FAIL lane line end with no line start returned one line before");
            $finish;
        end
    end
`endif

    // The counter restarts on entry to every state that uses it, and waits
    // for words while they are checked.
    wire count_clear = restart_held | state[IDLE] | (state[LOAD] & count[1]) | settle_last | state[STEP_LOW]
                       | state[CHOOSE] | state[CENTRE_HIGH] | state[ALIGN_SLIP] | gap_retry | stretch_dropped
                       | lock_ending;
    wire count_hold = (state[ALIGN_CHECK] & ~word_judged) | (state[DWELL] & ~judged);

    always @(posedge clock_sensor_word)
        if (count_clear)
            count <= 11'd0;
        else if (!count_hold)
            count <= count + 1'b1;

    // words since the last training word, counted only while locked
    always @(posedge clock_sensor_word)
        if (!state[LOCKED] || (word_valid && word_is_training)) begin
            since_training <= 9'd0;
            training_overdue <= 1'b0;
        end else if (word_valid && !training_overdue) begin
            since_training <= since_training + 1'b1;
            training_overdue <= since_training == 9'd510;
        end

    always @(posedge clock_sensor_word) begin
        lock_lost <= 1'b0;
        align_pulse <= 1'b0;
        gearbox_skip <= 1'b0;
        delay_move <= 1'b0;
        delay_load_n <= 1'b1;

        if (reset_sensor) begin
            slip <= 4'd0;
            align_phase <= 2'd0;
        end

        if (halt) begin
            state <= 17'd1 << IDLE;
            aligned <= 1'b0;
            tap <= 7'd0;
        end else if (restart_held) begin
            state <= 17'd1 << LOAD;
            aligned <= 1'b0;
        end else begin
            (* parallel_case *)
            case (1'b1)
                state[IDLE]: begin
                    state[IDLE] <= 1'b0;
                    state[LOAD] <= 1'b1;
                end

                // eye sweep
                state[LOAD]: begin
                    aligned <= 1'b0;
                    delay_load_n <= 1'b0;
                    sweep_tap <= 7'd0;
                    run_active <= 1'b0;
                    before_open <= 1'b0;
                    closed_length <= 8'd0;
                    open_length <= 8'd0;
                    slip_attempts <= 5'd0;
                    if (count[1]) begin
                        state[LOAD] <= 1'b0;
                        state[SETTLE] <= 1'b1;
                    end
                end

                state[SETTLE]: begin
                    if (settle_last) begin
                        state[SETTLE] <= 1'b0;
                        state[DWELL] <= 1'b1;
                    end
                end

                state[DWELL]: begin
                    if (dwell_open || dwell_closed) begin
                        eye_error <= dwell_closed | turn_moved;
                        state[DWELL] <= 1'b0;
                        state[DWELL_END] <= 1'b1;
                    end
                end

                state[DWELL_END]: begin
                    before_open <= !eye_error;
                    turn_before <= turn_seen;
                    if (eye_error) begin
                        run_active <= 1'b0;
                        if (open_run_ends) begin
                            open_start <= run_start;
                            open_length <= run_length_bad;
                        end
                        if (closed_run_ends) begin
                            closed_start <= run_start;
                            closed_length <= run_length_bad;
                        end
                    end else begin
                        if (!run_active) begin
                            run_active <= 1'b1;
                            run_start <= sweep_tap;
                        end
                        if (open_run_reaches_end) begin
                            open_start <= final_start;
                            open_length <= run_length_end;
                        end
                    end
                    state[DWELL_END] <= 1'b0;
                    state[RANK] <= sweep_end;
                    state[STEP_HIGH] <= !sweep_end;
                end

                state[STEP_HIGH]: begin
                    delay_move <= 1'b1;
                    state[STEP_HIGH] <= 1'b0;
                    state[STEP_LOW] <= 1'b1;
                end

                state[STEP_LOW]: begin
                    sweep_tap <= sweep_tap + 1'b1;
                    state[STEP_LOW] <= 1'b0;
                    state[SETTLE] <= 1'b1;
                end

                state[RANK]: begin
                    state[RANK] <= 1'b0;
                    state[CHOOSE] <= 1'b1;
                end

                // a run cut off by either end of the range wins only when it
                // is strictly wider than a run with both edges seen
                state[CHOOSE]: begin
                    if (choose_closed) begin
                        tap <= closed_centre;
                        state[CHOOSE] <= 1'b0;
                        state[CENTRE_LOAD] <= 1'b1;
                    end else if (choose_open) begin
                        tap <= open_centre;
                        state[CHOOSE] <= 1'b0;
                        state[CENTRE_LOAD] <= 1'b1;
                    end else begin
                        state[CHOOSE] <= 1'b0;
                        state[LOAD] <= 1'b1;
                    end
                end

                state[CENTRE_LOAD]: begin
                    delay_load_n <= 1'b0;
                    sweep_tap <= 7'd0;
                    if (count[1]) begin
                        state[CENTRE_LOAD] <= 1'b0;
                        state[CENTRE_HIGH] <= 1'b1;
                    end
                end

                state[CENTRE_HIGH]: begin
                    if (at_tap) begin
                        state[CENTRE_HIGH] <= 1'b0;
                        state[ALIGN_SETTLE] <= 1'b1;
                    end else begin
                        delay_move <= 1'b1;
                        state[CENTRE_HIGH] <= 1'b0;
                        state[CENTRE_LOW] <= 1'b1;
                    end
                end

                state[CENTRE_LOW]: begin
                    sweep_tap <= sweep_tap + 1'b1;
                    state[CENTRE_LOW] <= 1'b0;
                    state[CENTRE_WAIT] <= 1'b1;
                end

                state[CENTRE_WAIT]: begin
                    state[CENTRE_WAIT] <= 1'b0;
                    state[CENTRE_HIGH] <= 1'b1;
                end

                // ALIGNWD wraps after four slips, so every fourth slip also
                // drops a nibble in the gearbox. Each step moves the word
                // boundary one bit later. Only words inside a run of the
                // training pattern are judged, so lines pass unjudged.
                state[ALIGN_SETTLE]: begin
                    if (settle_last) begin
                        state[ALIGN_SETTLE] <= 1'b0;
                        state[ALIGN_CHECK] <= 1'b1;
                    end
                end

                state[ALIGN_CHECK]: begin
                    if (word_judged) begin
                        if (!word_is_training) begin
                            state[ALIGN_CHECK] <= 1'b0;
                            state[ALIGN_SLIP] <= 1'b1;
                        end else if (matches_last) begin
                            state[ALIGN_CHECK] <= 1'b0;
                            state[LOCKED] <= 1'b1;
                            aligned <= 1'b1;
                        end
                    end
                end

                state[ALIGN_SLIP]: begin
                    align_pulse <= 1'b1;
                    gearbox_skip <= align_phase == 2'd3;
                    align_phase <= align_phase + 1'b1;
                    slip <= slip_wraps ? 4'd0 : slip + 1'b1;
                    slip_attempts <= slip_attempts + 1'b1;
                    state[ALIGN_SLIP] <= 1'b0;
                    state[LOAD] <= slips_spent;
                    state[ALIGN_SETTLE] <= !slips_spent;
                end

                // lock is lost on a sync off the word boundary between lines, or on no training word for longer than a line
                state[LOCKED]: begin
                    if (lock_ending) begin
                        lock_lost <= 1'b1;
                        aligned <= 1'b0;
                        state[LOCKED] <= 1'b0;
                        state[LOAD] <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
