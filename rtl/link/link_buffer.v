module link_buffer #(
    parameter SAMPLE_CYCLES = 375,
    parameter FINISH_CYCLES = 2772
) (
    input  wire        write_clock,
    input  wire        write_reset,
    input  wire        write_enable,
    input  wire [71:0] write_entry,
    output reg  [10:0] free_words = 11'd0,
    output wire        write_hold,
    output reg  [10:0] write_pointer = 11'd0,
    output reg  [10:0] committed_pointer = 11'd0,
    output reg  [10:0] free_pointer = 11'd0,
    input  wire        free_freeze,
    input  wire        link_use,
    output wire        use_acknowledged,
    input  wire        replay_enable,
    input  wire [9:0]  replay_address,
    output reg  [71:0] replay_entry = 72'd0,

    input  wire        read_clock,
    input  wire        read_reset,
    input  wire        sending,
    output wire        read_ready,
    input  wire        read_enable,
    output reg  [71:0] read_entry = 72'd0
);

    // both sides are held flushed while either is in reset
    reg  read_hold = 1'b1;
    reg  flush_wanted = 1'b1;
    reg  flush_request = 1'b0;
    wire read_reset_synced;
    wire read_hold_synced;
    wire flush_request_synced;
    sync_bit #(.RESET_VALUE(1'b1)) sync_read_reset (.clock(write_clock), .in(read_reset), .out(read_reset_synced));
    sync_bit #(.RESET_VALUE(1'b1)) sync_read_hold (.clock(write_clock), .in(read_hold), .out(read_hold_synced));
    sync_bit sync_flush_request (.clock(read_clock), .in(flush_request), .out(flush_request_synced));

    wire read_side_held = read_reset_synced | read_hold_synced;

    assign write_hold = write_reset | flush_wanted | flush_request | read_side_held;

    // A write side reset is handed over as a request level, raised only
    // while the link side is not held, so that the hold which follows is
    // known to answer it. The link side finishes the packet at the pins
    // before it holds.
    always @(posedge write_clock) begin
        if (write_reset)
            flush_wanted <= 1'b1;
        else if (flush_request && read_side_held)
            flush_wanted <= 1'b0;

        if (flush_request)
            flush_request <= write_reset || !read_side_held;
        else
            flush_request <= (write_reset || flush_wanted) && !read_side_held;
    end

    // handshake toggles and levels between the domains
    reg  commit_request = 1'b0;
    reg  commit_acknowledge = 1'b0;
    reg  free_request = 1'b0;
    reg  free_acknowledge = 1'b0;
    reg  use_seen = 1'b0;
    wire commit_request_synced;
    wire commit_acknowledge_synced;
    wire free_request_synced;
    wire free_acknowledge_synced;
    wire use_synced;
    wire use_seen_synced;

    sync_bit sync_commit_request (.clock(read_clock), .in(commit_request), .out(commit_request_synced));
    sync_bit sync_commit_acknowledge (.clock(write_clock), .in(commit_acknowledge), .out(commit_acknowledge_synced));
    sync_bit sync_free_request (.clock(write_clock), .in(free_request), .out(free_request_synced));
    sync_bit sync_free_acknowledge (.clock(read_clock), .in(free_acknowledge), .out(free_acknowledge_synced));
    sync_bit sync_use (.clock(read_clock), .in(link_use), .out(use_synced));
    sync_bit sync_use_seen (.clock(write_clock), .in(use_seen), .out(use_seen_synced));

    assign use_acknowledged = use_seen_synced;

    // write side
    reg  [10:0] commit_offer = 11'd0;
    reg  [10:0] free_offer = 11'd0;
    reg         packet_open = 1'b0;

    wire entry_start = write_entry[71];
    wire entry_end = write_entry[70];
    wire write_accept = write_enable && !write_hold && (packet_open || entry_start);
    wire [10:0] occupied_words = write_pointer - free_pointer;

    always @(posedge write_clock) begin
        if (write_hold) begin
            write_pointer <= 11'd0;
            packet_open <= 1'b0;
            committed_pointer <= 11'd0;
            free_pointer <= 11'd0;
            free_words <= 11'd0;
        end else begin
            if (write_accept) begin
                write_pointer <= write_pointer + 1'b1;
                packet_open <= !entry_end;
                if (entry_end)
                    committed_pointer <= write_pointer + 1'b1;
            end

            // commit offered whole, held until the link side has taken it
            if (commit_acknowledge_synced == commit_request && commit_offer != committed_pointer) begin
                commit_offer <= committed_pointer;
                commit_request <= !commit_request;
            end

            // A frozen free pointer leaves the offer unanswered, so the first
            // value taken after the freeze may be older than the flush.
            if (!free_freeze && free_request_synced != free_acknowledge) begin
                free_pointer <= free_offer;
                free_acknowledge <= free_request_synced;
            end

            // both outcomes are formed ahead, so the write only selects one
            free_words <= write_accept ? 11'd1023 - occupied_words : 11'd1024 - occupied_words;
        end

        // The handshakes keep their state until the link side is held too,
        // because the link side may still take the last commit offer while
        // it finishes a packet.
        if (read_side_held) begin
            commit_offer <= 11'd0;
            commit_request <= 1'b0;
            free_acknowledge <= 1'b0;
        end
    end

    // link side, held copy of commit
    reg  [10:0] committed_held = 11'd0;
    reg  [10:0] read_pointer = 11'd0;
    reg  [10:0] sent_pointer = 11'd0;
    reg  [10:0] retention_target = 11'd0;
    reg  [4:0]  quiet_count = 5'd0;
    reg         flushed = 1'b0;
    reg         words_waiting = 1'b0;
    reg  [10:0] pointer_difference = 11'd0;
    reg  [1:0]  flush_stages = 2'b00;
    reg         pointers_differ = 1'b0;
    reg  [10:0] offer_difference = 11'd0;
    reg         free_offer_due = 1'b0;
    reg  [8:0]  sample_count = 9'd0;
    reg         sample_due = 1'b0;
    reg  [10:0] read_samples [0:15];
    reg  [3:0]  sample_index = 4'd0;
    reg  [4:0]  samples_taken = 5'd0;
    reg  [2:0]  take_stages = 3'd0;
    reg  [32:0] next_stages = 33'd0;
    reg  [11:0] finish_count = 12'd0;
    reg         finish_done = 1'b0;
    wire        read_take = read_enable && read_ready;

    // The compare of commit and read takes two stages, so ready is held low
    // for three cycles after every read request and after the flush moves
    // read, until the compare has seen the new pointer. The transmitter reads
    // at most once a block.
    // A new packet starts only while the link is in use and the write side
    // is not in reset, and one that has begun is read to its end.
    wire link_open = use_synced && !flush_request_synced;

    // Every link holds for the time of the longest packet after a write side
    // reset, whether it was sending or not, so that no link starts a packet of
    // the new epoch before every other link has ended the one it was sending.
    // A packet of 165 words takes 167 blocks at the pins, and its start may
    // have been decided one block after the request arrived, so 168 blocks of
    // 16.5 cycles.
    always @(posedge read_clock)
        if (read_hold || !flush_request_synced) begin
            finish_count <= 12'd0;
            finish_done <= 1'b0;
        end else begin
            finish_count <= finish_count + 1'b1;
            if (finish_count == FINISH_CYCLES[11:0])
                finish_done <= 1'b1;
        end

    assign read_ready = words_waiting;

    always @(posedge read_clock)
        if (sample_due && !read_hold)
            read_samples[sample_index] <= sent_pointer;

    // the sample strobe is decoded a cycle ahead, because it enables every
    // sample register of the link
    always @(posedge read_clock) begin
        read_hold <= read_reset || (flush_request_synced && (read_hold || (flushed && finish_done)));
        pointer_difference <= committed_held ^ read_pointer;
        pointers_differ <= |pointer_difference;
        flush_stages <= {flush_stages[0], flushed};
        words_waiting <= !read_hold && !read_enable && !take_stages[0] && !take_stages[1] &&
                         !flushed && flush_stages == 2'b00 && (link_open || sending) && pointers_differ;
        offer_difference <= free_offer ^ retention_target;
        free_offer_due <= |offer_difference;
        sample_due <= !read_hold && sample_count == SAMPLE_CYCLES[8:0] - 9'd2;

        if (read_hold) begin
            committed_held <= 11'd0;
            commit_acknowledge <= 1'b0;
            read_pointer <= 11'd0;
            sent_pointer <= 11'd0;
            retention_target <= 11'd0;
            free_offer <= 11'd0;
            free_request <= 1'b0;
            quiet_count <= 5'd0;
            flushed <= 1'b0;
            use_seen <= 1'b0;
            sample_count <= 9'd0;
            samples_taken <= 5'd0;
            take_stages <= 3'd0;
        end else begin
            if (commit_request_synced != commit_acknowledge) begin
                committed_held <= commit_offer;
                commit_acknowledge <= commit_request_synced;
            end

            // The down is acknowledged after the transmitter has been idle
            // for longer than one block, so a start decided in the cycle the
            // use level fell is seen before read and free are moved. A write
            // side reset ends the same way and then holds the link side.
            if (link_open) begin
                use_seen <= 1'b1;
                quiet_count <= 5'd0;
                flushed <= 1'b0;
            end else if (!flushed) begin
                quiet_count <= sending ? 5'd0 : quiet_count + 1'b1;
                if (quiet_count == 5'd24)
                    flushed <= 1'b1;
            end else begin
                use_seen <= 1'b0;
            end

            // track the end of the last packet read
            take_stages <= {take_stages[1:0], read_take};
            next_stages <= {next_stages[21:0], read_pointer + 1'b1};
            if (read_take)
                read_pointer <= read_pointer + 1'b1;
            if (take_stages[2] && read_entry[70])
                sent_pointer <= next_stages[32:22];

            // The last 16 samples sit in a ring, and the target is the one
            // written 16 samples ago. Until 16 samples have been taken after
            // a flush the target keeps the flushed value, as a shift register
            // filled with it would.
            if (sample_due) begin
                sample_count <= 9'd0;
                sample_index <= sample_index + 1'b1;
                if (samples_taken[4])
                    retention_target <= read_samples[sample_index];
                else
                    samples_taken <= samples_taken + 1'b1;
            end else begin
                sample_count <= sample_count + 1'b1;
            end

            if (flushed) begin
                read_pointer <= committed_held;
                sent_pointer <= committed_held;
                retention_target <= committed_held;
                samples_taken <= 5'd0;
            end

            // Free is offered whole, from packet ends only. The compare is two
            // cycles old, which is safe because the acknowledge takes longer
            // than that to come back.
            if (free_acknowledge_synced == free_request && free_offer_due) begin
                free_offer <= retention_target;
                free_request <= !free_request;
            end
        end
    end

    // Four DP16KD of 1024 x 18. Port A writes packets and reads them back for
    // a replay, never both in one cycle because a link is not written while it
    // is replayed. Port B uses the output register, which takes the block RAM
    // clock to output off the fabric paths.
    wire [9:0]  address_a = write_accept ? write_pointer[9:0] : replay_address;
    wire [71:0] port_a_data;
    wire [71:0] port_b_data;

    // The bytes after the end of a packet are cleared as the entry is
    // written, which keeps the mask off the link clock and out of the encoder
    // block formation. A replay copies the cleared entry.
    wire [2:0]  end_bytes = write_entry[69:67];
    wire [63:0] end_mask = (entry_end && end_bytes != 3'd0) ? ~({64{1'b1}} << {end_bytes, 3'b000}) : {64{1'b1}};
    wire [71:0] stored_entry = {write_entry[71:64], write_entry[63:0] & end_mask};

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : memory
            wire [17:0] data_in = stored_entry[18*slice +: 18];
            wire [17:0] data_a;
            wire [17:0] data_b;

            DP16KD #(
                .DATA_WIDTH_A(18),
                .DATA_WIDTH_B(18),
                .REGMODE_A("NOREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL")
            ) block_ram (
                .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
                .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
                .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
                .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]),
                .DIA1(data_in[1]), .DIA0(data_in[0]),
                .ADA13(address_a[9]), .ADA12(address_a[8]), .ADA11(address_a[7]), .ADA10(address_a[6]),
                .ADA9(address_a[5]), .ADA8(address_a[4]), .ADA7(address_a[3]), .ADA6(address_a[2]),
                .ADA5(address_a[1]), .ADA4(address_a[0]), .ADA3(1'b0), .ADA2(1'b0),
                .ADA1(1'b1), .ADA0(1'b1),
                .CEA(write_accept | replay_enable), .OCEA(1'b1), .CLKA(write_clock), .WEA(write_accept),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), .RSTA(1'b0),
                .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                .ADB13(read_pointer[9]), .ADB12(read_pointer[8]), .ADB11(read_pointer[7]),
                .ADB10(read_pointer[6]), .ADB9(read_pointer[5]), .ADB8(read_pointer[4]),
                .ADB7(read_pointer[3]), .ADB6(read_pointer[2]), .ADB5(read_pointer[1]),
                .ADB4(read_pointer[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .CEB(read_take), .OCEB(1'b1), .CLKB(read_clock), .WEB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0), .RSTB(1'b0),
                .DOA17(data_a[17]), .DOA16(data_a[16]), .DOA15(data_a[15]), .DOA14(data_a[14]),
                .DOA13(data_a[13]), .DOA12(data_a[12]), .DOA11(data_a[11]), .DOA10(data_a[10]),
                .DOA9(data_a[9]), .DOA8(data_a[8]), .DOA7(data_a[7]), .DOA6(data_a[6]),
                .DOA5(data_a[5]), .DOA4(data_a[4]), .DOA3(data_a[3]), .DOA2(data_a[2]),
                .DOA1(data_a[1]), .DOA0(data_a[0]),
                .DOB17(data_b[17]), .DOB16(data_b[16]), .DOB15(data_b[15]), .DOB14(data_b[14]),
                .DOB13(data_b[13]), .DOB12(data_b[12]), .DOB11(data_b[11]), .DOB10(data_b[10]),
                .DOB9(data_b[9]), .DOB8(data_b[8]), .DOB7(data_b[7]), .DOB6(data_b[6]),
                .DOB5(data_b[5]), .DOB4(data_b[4]), .DOB3(data_b[3]), .DOB2(data_b[2]),
                .DOB1(data_b[1]), .DOB0(data_b[0])
            );

            assign port_a_data[18*slice +: 18] = data_a;
            assign port_b_data[18*slice +: 18] = data_b;
        end
    endgenerate

    // An entry is valid three cycles after its read: the ram latch, its
    // output register and one fabric register with no logic in front.
    always @(posedge read_clock)
        read_entry <= port_b_data;

    // a replayed entry is registered here, two cycles after its address
    always @(posedge write_clock)
        replay_entry <= port_a_data;

endmodule
