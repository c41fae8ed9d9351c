module frame_writer (
    input  wire         clock_pixel,
    input  wire         reset_pixel,
    input  wire         reset_sensor,
    input  wire         pixel_valid,
    input  wire         pixel_frame_start,
    input  wire         pixel_line_start,
    input  wire         pixel_line_end,
    input  wire         pixel_frame_end,
    input  wire         pixel_frame_error,
    input  wire [39:0]  pixel_data,

    input  wire         clock_sram,
    input  wire         reset_sram,

    output reg          writer_start = 1'b0,
    output reg          writer_abort = 1'b0,
    output reg          writer_complete = 1'b0,
    output reg  [11:0]  writer_height = 12'd0,
    input  wire         start_done,
    input  wire         start_taken,
    input  wire [1:0]   start_buffer,
    output reg  [31:0]  crossing_overflows = 32'd0,

    output wire [1:0]   write_valid,
    output wire [41:0]  write_address,
    output wire [319:0] write_data,
    input  wire [1:0]   write_accept
);

    // frames cut by the sensor side
    // The sensor receiver closes a frame that a sensor reset or a stopped
    // sensor clock cuts with zero pixels and a frame end, so the cut is marked
    // here on every beat until that frame end. The mark is held 31 cycles
    // after the reset to cover the frames already inside pixel correction.
    wire       sensor_in_reset;
    reg  [4:0] sensor_hold = 5'd0;
    reg        input_in_frame = 1'b0;
    reg        input_cut = 1'b0;

    sync_bit #(.RESET_VALUE(1'b1)) sync_sensor_reset (.clock(clock_pixel), .in(reset_sensor), .out(sensor_in_reset));

    // a frame end with a stream error is marked as a cut, so the frame is dropped
    wire sensor_cutting = sensor_in_reset | (sensor_hold != 5'd0);
    wire beat_cut_mark = sensor_cutting | (input_cut & ~pixel_frame_start) | (pixel_frame_end & pixel_frame_error);

    always @(posedge clock_pixel) begin
        if (sensor_in_reset)
            sensor_hold <= 5'd31;
        else if (sensor_hold != 5'd0)
            sensor_hold <= sensor_hold - 5'd1;

        if (reset_pixel) begin
            input_in_frame <= 1'b0;
            input_cut <= 1'b0;
        end else if (pixel_valid && pixel_frame_end) begin
            input_in_frame <= 1'b0;
            input_cut <= 1'b0;
        end else if (pixel_valid && pixel_frame_start) begin
            input_in_frame <= 1'b1;
            input_cut <= sensor_cutting;
        end else if (input_in_frame && sensor_cutting) begin
            input_cut <= 1'b1;
        end
    end

    // pixel to SRAM crossing
    wire [45:0] fifo_beat;
    wire        unused_fifo_empty;
    wire        fifo_take;
    wire        beat_take;
    wire [4:0]  write_level;
    wire [4:0]  read_level;
    wire        unused_write_full;

    // overflow mark
    // Room is judged on the level of the cycle before, counting every valid
    // beat of that cycle as written, so the write enable comes from
    // flip-flops. The level lags only the reads, so neither term can show
    // fewer entries than are in use. The compares on the level are written
    // out bit by bit to keep them off a carry chain. The last entry is kept
    // for the marked beat. A reset of either side reads as a full crossing,
    // so its beats are dropped without a mark.
    localparam CROSSING_DEPTH_LOG2 = 4;

    reg  crossing_open = 1'b0;
    reg  crossing_last = 1'b0;
    reg  dropping = 1'b0;
    wire beat_kept = pixel_valid & (~dropping | pixel_frame_start);
    wire crossing_write = beat_kept & (crossing_open | crossing_last);
    wire overflow_mark = beat_kept & crossing_last;
    wire level_below_14 = ~write_level[4] & ~&write_level[3:1];
    wire level_14_or_15 = ~write_level[4] & &write_level[3:1];

    always @(posedge clock_pixel) begin
        crossing_open <= level_below_14 | (level_14_or_15 & ~write_level[0] & ~pixel_valid);
        crossing_last <= level_14_or_15 & (write_level[0] ^ pixel_valid);
        if (reset_pixel)
            dropping <= 1'b0;
        else if (beat_kept)
            dropping <= ~crossing_open;
    end

    async_fifo #(.WIDTH(46), .DEPTH_LOG2(CROSSING_DEPTH_LOG2)) pixel_fifo (
        .write_clock(clock_pixel),
        .write_reset(reset_pixel),
        .write_enable(crossing_write),
        .write_data({overflow_mark, beat_cut_mark | overflow_mark, pixel_frame_end, pixel_line_end, pixel_line_start,
                     pixel_frame_start, pixel_data}),
        .write_full(unused_write_full),
        .write_level(write_level),
        .read_clock(clock_sram),
        .read_reset(reset_sram),
        .read_enable(fifo_take),
        .read_data(fifo_beat),
        .read_empty(unused_fifo_empty),
        .read_level(read_level)
    );

    wire pixel_in_reset;
    sync_bit #(.RESET_VALUE(1'b1)) sync_pixel_reset (.clock(clock_sram), .in(reset_pixel), .out(pixel_in_reset));

    // two staged beats, so that the crossing is read on registers only
    // Each beat carries its place in the group, counted as it leaves the
    // crossing, so the group decode needs no logic after the stage.
    reg [45:0] beat = 46'd0;
    reg [2:0]  beat_position = 3'd0;
    reg        beat_valid = 1'b0;
    reg [45:0] spare = 46'd0;
    reg [2:0]  spare_position = 3'd0;
    reg        spare_valid = 1'b0;
    reg [2:0]  load_position = 3'd0;

    wire [2:0] fifo_position = fifo_beat[41] ? 3'd0 : load_position;
    wire       head_free = ~beat_valid | beat_take;

    // The crossing is read on its level of the cycle before, which only
    // its own reads can lower, so a beat is there whenever the level was two,
    // or one with no read since. A flush that lowers it is seen here through
    // pixel_in_reset within a cycle of the crossing, and the stage is
    // flushed before such a beat can be taken.
    reg [4:0] crossing_level = 5'd0;
    reg       crossing_read = 1'b0;
    wire      crossing_ready = crossing_level > 5'd1 | (crossing_level == 5'd1 & ~crossing_read);

    assign fifo_take = crossing_ready & ~spare_valid;

    always @(posedge clock_sram) begin
        crossing_level <= read_level;
        crossing_read <= fifo_take;
    end

    always @(posedge clock_sram)
        if (reset_sram || pixel_in_reset) begin
            beat_valid <= 1'b0;
            spare_valid <= 1'b0;
            load_position <= 3'd0;
        end else begin
            if (fifo_take)
                load_position <= fifo_position + 3'd1;

            if (head_free) begin
                beat <= spare_valid ? spare : fifo_beat;
                beat_position <= spare_valid ? spare_position : fifo_position;
                beat_valid <= spare_valid | fifo_take;
                spare_valid <= 1'b0;
            end else if (fifo_take) begin
                spare <= fifo_beat;
                spare_position <= fifo_position;
                spare_valid <= 1'b1;
            end
        end

    wire [39:0] beat_pixels = beat[39:0];
    wire beat_frame_start = beat[40];
    wire beat_line_start = beat[41];
    wire beat_line_end = beat[42];
    wire beat_frame_end = beat[43];
    wire beat_cut = beat[44];
    wire beat_overflow = beat[45];

    // frame state
    // Beats wait after a frame start until the buffer manager has chosen,
    // so no group of the new frame is stored before its buffer is known. A
    // frame cut while the choice is made is dropped once the choice is known.
    // The line count and base move a cycle after the line end is taken,
    // which is long before the first group of the next line is stored.
    reg         in_frame = 1'b0;
    reg         deciding = 1'b0;
    reg         cut_deciding = 1'b0;
    reg [11:0]  line = 12'd0;
    reg         line_full = 1'b0;
    reg         line_step = 1'b0;
    reg         frame_closing = 1'b0;
    reg         completing = 1'b0;
    reg         closing_line_end = 1'b0;
    reg [20:0]  line_base = 21'd0;
    reg [20:0]  pair_offset = 21'd0;
    reg [119:0] group_low = 120'd0;

    // one staged group on its way into a bank queue
    reg         group_staged = 1'b0;
    reg         group_staged_bank = 1'b0;
    reg [20:0]  group_address = 21'd0;
    reg [159:0] group_data = 160'd0;
    wire [1:0]  pending = {group_staged & group_staged_bank, group_staged & ~group_staged_bank};
    wire [1:0]  queue_empty;

    wire       group_done = beat_position[1:0] == 2'd3;
    wire       group_bank = beat_position[2];

    // A beat is taken without looking at the bank queues. Groups for one
    // bank are eight beats apart, so eight cycles at least. A group moves
    // from the stage to the landing register of its bank queue in the next
    // cycle, and into the queue unless the queue is full. A frame start waits
    // until the frame before it has been reported complete.
    assign beat_take = beat_valid & ~pixel_in_reset & ~deciding & ~(completing & beat_frame_start);

    wire        take_start = beat_take & beat_frame_start;
    wire [20:0] frame_base = start_buffer == 2'd0 ? 21'd0 : start_buffer == 2'd1 ? 21'd655360 : 21'd1310720;
    wire [20:0] current_offset = beat_line_start ? 21'd0 : pair_offset;
    wire        store_group = beat_take & group_done & in_frame & ~beat_cut & ~line_full;

    // A staged beat stays until it is taken and the next one has its own
    // place, so each part of the group is copied while its beat waits.
    always @(posedge clock_sram)
        if (beat_valid)
            case (beat_position[1:0])
                2'd0: group_low[39:0] <= beat_pixels;
                2'd1: group_low[79:40] <= beat_pixels;
                2'd2: group_low[119:80] <= beat_pixels;
                default: ;
            endcase

    always @(posedge clock_sram) begin
        writer_start <= 1'b0;
        writer_abort <= 1'b0;
        writer_complete <= 1'b0;
        if (reset_sram) begin
            in_frame <= 1'b0;
            deciding <= 1'b0;
            cut_deciding <= 1'b0;
            line_step <= 1'b0;
            frame_closing <= 1'b0;
            completing <= 1'b0;
        end else begin
            if (start_done) begin
                deciding <= 1'b0;
                cut_deciding <= 1'b0;
                in_frame <= start_taken & ~cut_deciding & ~pixel_in_reset;
                writer_abort <= start_taken & (cut_deciding | pixel_in_reset);
                line_base <= frame_base;
            end else if (deciding && pixel_in_reset) begin
                cut_deciding <= 1'b1;
            end

            // The height is worked out a cycle after the frame end is taken.
            // The frame is complete once both bank queues are written out,
            // because a region engine may read its last line at once.
            frame_closing <= 1'b0;
            if (frame_closing)
                writer_height <= line_full ? 12'd2048 : line + {11'd0, closing_line_end};
            if (completing && !frame_closing && queue_empty == 2'b11) begin
                writer_complete <= 1'b1;
                completing <= 1'b0;
            end

            line_step <= 1'b0;
            if (line_step)
                line_base <= line_base + 21'd320;
            if (writer_start) begin
                line <= 12'd0;
                line_full <= 1'b0;
            end else if (line_step) begin
                line <= line + 12'd1;
                if (line == 12'd2047)
                    line_full <= 1'b1;
            end

            if (pixel_in_reset) begin
                if (in_frame)
                    writer_abort <= 1'b1;
                in_frame <= 1'b0;
            end else if (beat_take) begin
                if (take_start) begin
                    writer_start <= 1'b1;
                    writer_abort <= in_frame;
                    deciding <= 1'b1;
                    cut_deciding <= beat_cut;
                    in_frame <= 1'b0;
                end else if (beat_cut && in_frame) begin
                    writer_abort <= 1'b1;
                    in_frame <= 1'b0;
                end

                if (group_done && group_bank)
                    pair_offset <= current_offset + 21'd5;
                else if (beat_line_start)
                    pair_offset <= 21'd0;

                line_step <= beat_line_end & in_frame;

                if (beat_frame_end && in_frame && !beat_cut) begin
                    in_frame <= 1'b0;
                    frame_closing <= 1'b1;
                    completing <= 1'b1;
                    closing_line_end <= beat_line_end;
                end
            end
        end
    end

    // a mark flushed by a pixel reset is not counted
    always @(posedge clock_sram)
        if (reset_sram)
            crossing_overflows <= 32'd0;
        else if (beat_take && beat_overflow)
            crossing_overflows <= crossing_overflows + 32'd1;

    // bank hand-off
    // The stage follows the group being formed in every cycle, and only its
    // flag depends on the store, so the store's logic ends in one flip-flop.
    // The stage is taken by the landing register of its queue in the next
    // cycle, which sits beside the bank, so no handshake crosses between the
    // writer and the queue in one cycle.
    always @(posedge clock_sram) begin
        group_address <= line_base + current_offset;
        group_data <= {beat_pixels, group_low};
        group_staged_bank <= group_bank;
        group_staged <= store_group & ~reset_sram;
    end

    // bank queues
    // A bank is offered writes in batches of BATCH_GROUPS groups, so that it
    // turns its bus around once for each batch. A batch starts when the queue
    // holds that many, or at a frame end with whatever is left. After a batch
    // the offer stays down for REST_CYCLES, which covers the next burst
    // boundary of the bank even after an idle cycle, so a read that waits
    // gets the bus before the next batch.
    localparam BATCH_GROUPS = 4;
    localparam QUEUE_DEPTH = 8;
    localparam REST_CYCLES = 4;

    // The bank's accept is registered here before it pops the head, so no
    // route from the bank controller ends in the queue's logic. The bank
    // takes at most one write in five cycles (a burst is five SRAM words), and
    // it looks at write_valid through a register at its burst boundaries, so
    // the head it has taken, still seen for three more cycles, is never taken
    // twice.
    // The count is two pointers with one bit above the queue index. room and
    // any_stored are registered from the pointers alone, so a push or refill
    // reaches only clock enables. room is cleared at seven, since one more
    // push may come before it is seen. any_stored follows a push a cycle late
    // and is low in the cycle after a refill, in which no second refill can
    // come because the head is valid and the next pop is cycles away.
    genvar queue_index;
    generate
        for (queue_index = 0; queue_index < 2; queue_index = queue_index + 1) begin : queues
            reg [180:0] entries [0:QUEUE_DEPTH-1];
            reg [180:0] head = 181'd0;
            reg         head_valid = 1'b0;
            reg [3:0]   write_pointer = 4'd0;
            reg [3:0]   read_pointer = 4'd0;
            reg [2:0]   batch_left = 3'd0;
            reg [2:0]   rest = 3'd0;
            reg         landing = 1'b0;
            reg [180:0] landing_entry = 181'd0;
            reg         room = 1'b1;
            reg         any_stored = 1'b0;
            reg         pop = 1'b0;

            wire       push = landing & room;
            wire       refill = (~head_valid | pop) & any_stored;
            wire [3:0] stored = write_pointer - read_pointer;
            wire [3:0] level = stored + {3'd0, head_valid};
            wire       batch_start = batch_left == 3'd0 && rest == 3'd0
                                     && (level >= BATCH_GROUPS || completing && level != 4'd0);

            always @(posedge clock_sram) begin
                if (pending[queue_index])
                    landing_entry <= {group_address, group_data};
                if (push)
                    entries[write_pointer[2:0]] <= landing_entry;
                if (refill)
                    head <= entries[read_pointer[2:0]];
            end

            always @(posedge clock_sram)
                if (reset_sram) begin
                    pop <= 1'b0;
                    landing <= 1'b0;
                    head_valid <= 1'b0;
                    write_pointer <= 4'd0;
                    read_pointer <= 4'd0;
                    room <= 1'b1;
                    any_stored <= 1'b0;
                    batch_left <= 3'd0;
                    rest <= 3'd0;
                end else begin
                    pop <= write_accept[queue_index];
                    landing <= pending[queue_index] | (landing & ~push);
                    if (push)
                        write_pointer <= write_pointer + 4'd1;
                    if (refill)
                        read_pointer <= read_pointer + 4'd1;
                    room <= stored < QUEUE_DEPTH - 1;
                    any_stored <= stored != 4'd0 && !refill;
                    head_valid <= refill | (head_valid & ~pop);

                    if (batch_start)
                        batch_left <= level >= BATCH_GROUPS ? BATCH_GROUPS : level[2:0];
                    else if (pop)
                        batch_left <= batch_left - 3'd1;

                    if (pop && batch_left == 3'd1)
                        rest <= REST_CYCLES;
                    else if (rest != 3'd0)
                        rest <= rest - 3'd1;
                end

`ifndef SYNTHESIS
            // the rules above: no push into a full queue, no refill from an
            // empty one, no accept of an empty head, and no accept in the three
            // cycles after the one before, in which the bank still sees the
            // taken head (it keeps its accepts five cycles apart)
            reg [2:0] since_accept = 3'd7;
            always @(posedge clock_sram)
                if (!reset_sram) begin
                    since_accept <= write_accept[queue_index] ? 3'd0 : since_accept == 3'd7 ? 3'd7 : since_accept + 3'd1;
                    if (push && stored == QUEUE_DEPTH) begin
                        $display("FAIL frame writer queue %0d: push into a full queue", queue_index);
                        $finish;
                    end
                    if (refill && stored == 4'd0) begin
                        $display("FAIL frame writer queue %0d: refill from an empty queue", queue_index);
                        $finish;
                    end
                    if (pop && !head_valid) begin
                        $display("FAIL frame writer queue %0d: accept of an empty head", queue_index);
                        $finish;
                    end
                    if (write_accept[queue_index] && since_accept < 3'd3) begin
                        $display("FAIL frame writer queue %0d: accept %0d cycles after the one before",
                                 queue_index, since_accept + 3'd1);
                        $finish;
                    end
                end
`endif

            // Empty is registered, so it is a cycle late. That is safe because
            // the last group of a frame is staged in the cycle in which the
            // frame starts closing, and completion waits for that cycle, and
            // no group is stored while a frame is completing.
            reg idle = 1'b1;

            always @(posedge clock_sram)
                idle <= ~pending[queue_index] & ~landing & ~head_valid & (write_pointer == read_pointer);

            assign queue_empty[queue_index] = idle;
            assign write_valid[queue_index] = head_valid & (batch_left != 3'd0);
            assign write_address[queue_index*21 +: 21] = head[180:160];
            assign write_data[queue_index*160 +: 160] = head[159:0];
        end
    endgenerate

endmodule
