module sensor_deskew (
    input  wire        clock_sensor_word,
    input  wire        reset_sensor,
    input  wire        lanes_ready,
    input  wire        restart,
    input  wire [7:0]  word_valid,
    input  wire [79:0] words,
    output reg         deskewed = 1'b0,
    output reg         group_valid = 1'b0,
    output reg  [79:0] group = 80'd0
);

    localparam TRAINING_WORD = 10'h3A6;
    localparam SYNC_WORD = 10'h3FF;

    wire        flush = reset_sensor | ~lanes_ready;
    wire [79:0] heads;
    wire [7:0]  head_training;
    wire [7:0]  head_sync;
    wire [7:0]  full;
    wire [7:0]  at_least_one;
    reg  [7:0]  armed = 8'd0;

    // While the lanes are found, each head word is judged from registered
    // copies of its class once it has stood for a cycle, so a lane moves at
    // most every other cycle, faster than words arrive. No head is judged
    // while deskewed, which keeps the lanes at their sync words for the
    // first group.
    reg  [7:0]  head_stable = 8'd0;
    reg  [7:0]  held_training = 8'd0;
    reg  [7:0]  held_sync = 8'd0;
    wire [7:0]  at_sync = head_stable & armed & held_sync;
    wire [7:0]  search_pop = head_stable & ~(armed & held_sync);

    // Once deskewed every lane is popped together, decided a cycle ahead
    // from the registered levels. Pops are at least two cycles apart, which
    // the framer relies on, and at 0.4 words a cycle the lanes still drain.
    // The permission lags the flush and restart by a cycle. A pop after a
    // restart still finds every lane holding a word, and one after a flush
    // meets the flush, which lasts longer and wins.
    reg         pop_permitted = 1'b0;
    reg         pop_all = 1'b0;
    wire [7:0]  pop = {8{pop_all}} | search_pop;

    always @(posedge clock_sensor_word) begin
        head_stable <= at_least_one & ~pop & {8{~flush & ~deskewed}};
        held_training <= head_training;
        held_sync <= head_sync;
    end

    // lane fifos, with the word class stored beside each word; the level is
    // kept as a thermometer code, bit i set when more than i words are held
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            reg  [11:0] memory [0:7];
            reg  [2:0]  write_pointer = 3'd0;
            reg  [2:0]  read_pointer = 3'd0;
            reg  [7:0]  level = 8'd0;
            wire [9:0]  incoming = words[10*lane +: 10];
            wire [11:0] head = memory[read_pointer];
            wire        write = word_valid[lane] && !level[7];

            assign full[lane] = level[7];
            assign at_least_one[lane] = level[0];
            assign heads[10*lane +: 10] = head[9:0];
            assign head_training[lane] = head[10];
            assign head_sync[lane] = head[11];

            always @(posedge clock_sensor_word) begin
                if (write)
                    memory[write_pointer] <= {incoming == SYNC_WORD, incoming == TRAINING_WORD, incoming};
                if (flush) begin
                    write_pointer <= 3'd0;
                    read_pointer <= 3'd0;
                    level <= 8'd0;
                end else begin
                    if (write)
                        write_pointer <= write_pointer + 1'b1;
                    if (pop[lane])
                        read_pointer <= read_pointer + 1'b1;
                    if (write && !pop[lane])
                        level <= {level[6:0], 1'b1};
                    else if (pop[lane] && !write)
                        level <= {1'b0, level[7:1]};
                end
            end

`ifndef SYNTHESIS
            always @(posedge clock_sensor_word)
                if (pop[lane] && !level[0] && !flush) begin
                    $display("FAIL deskew lane %0d popped while empty", lane);
                    $finish;
                end else if (level != ~(8'hFF << (write_pointer - read_pointer))
                             && !(level[7] && write_pointer == read_pointer)) begin
                    $display("FAIL deskew lane %0d level %b against pointers %0d and %0d", lane, level,
                             write_pointer, read_pointer);
                    $finish;
                end
`endif
        end
    endgenerate

    // the search acts a cycle after its registered summaries, and every
    // lane at its sync word stays put in between
    reg all_at_sync = 1'b0;
    reg full_at_sync = 1'b0;
    reg overflow = 1'b0;

    always @(posedge clock_sensor_word) begin
        all_at_sync <= &at_sync;
        full_at_sync <= |(full & at_sync);
        overflow <= |(word_valid & full);
    end

    // hold lanes at the first sync word
    wire    clear = flush | restart;
    integer k;

    always @(posedge clock_sensor_word) begin
        pop_permitted <= ~clear & deskewed & ~overflow;
        pop_all <= pop_permitted & ~pop_all & &at_least_one;
        group_valid <= pop_all;
        group <= heads;

        if (clear || deskewed || (full_at_sync && !all_at_sync)) begin
            armed <= 8'd0;
        end else if (!all_at_sync) begin
            for (k = 0; k < 8; k = k + 1)
                if (search_pop[k])
                    armed[k] <= held_training[k];
        end

        if (clear || (deskewed && overflow))
            deskewed <= 1'b0;
        else if (all_at_sync)
            deskewed <= 1'b1;
    end

endmodule
