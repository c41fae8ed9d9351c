module decimator (
    input  wire        clock,
    input  wire        reset,
    input  wire        start,
    input  wire [1:0]  factor,
    input  wire [2:0]  last_bytes,
    input  wire [7:0]  words,
    input  wire        advance,
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire        word_last,
    output reg         out_valid = 1'b0,
    output reg  [63:0] out_data = 64'd0,
    output wire        idle
);

    // A packet repeats its pixel pattern every five words (32 pixels), and
    // every factor divides 32, so the kept bits of a word depend only on the
    // factor and the word's phase in its group of five. So does their offset
    // in the output word modulo 8, because a group keeps a whole number of
    // bytes. The kept bits of each case are packed down to that offset, and
    // only whole bytes are left to shift. Case 0 is a factor of 1 and cases
    // 1 to 15 are 5 (log2 N - 1) + phase + 1.
    function [16*3-1:0] offset_table(input integer width);
        integer log2_factor;
        integer phase;
        integer position;
        integer count;
        begin
            offset_table = {16*3{1'b0}};
            for (log2_factor = 1; log2_factor < 4; log2_factor = log2_factor + 1)
                for (phase = 0; phase < 5; phase = phase + 1) begin
                    count = 0;
                    for (position = 0; position < width * phase; position = position + 1)
                        if ((position / 10) % (1 << log2_factor) == 0)
                            count = count + 1;
                    offset_table[3 * (5 * log2_factor + phase - 4) +: 3] = count[2:0];
                end
        end
    endfunction

    // entry (case, slot) holds {valid, position}
    function [16*64*7-1:0] position_table(input integer width);
        integer log2_factor;
        integer phase;
        integer position;
        integer slot;
        reg [16*3-1:0] offsets;
        begin
            position_table = {16*64*7{1'b0}};
            offsets = offset_table(width);
            for (position = 0; position < width; position = position + 1)
                position_table[7 * position +: 7] = {1'b1, position[5:0]};
            for (log2_factor = 1; log2_factor < 4; log2_factor = log2_factor + 1)
                for (phase = 0; phase < 5; phase = phase + 1) begin
                    slot = {29'd0, offsets[3 * (5 * log2_factor + phase - 4) +: 3]};
                    for (position = 0; position < width; position = position + 1)
                        if (((width * phase + position) / 10) % (1 << log2_factor) == 0) begin
                            position_table[7 * (64 * (5 * log2_factor + phase - 4) + slot) +: 7] = {1'b1, position[5:0]};
                            slot = slot + 1;
                        end
                end
        end
    endfunction

    // kept bit pairs of a whole word
    function [16*6-1:0] count_table(input integer width);
        integer log2_factor;
        integer phase;
        integer position;
        integer count;
        begin
            count = width / 2;
            count_table = {{15*6{1'b0}}, count[5:0]};
            for (log2_factor = 1; log2_factor < 4; log2_factor = log2_factor + 1)
                for (phase = 0; phase < 5; phase = phase + 1) begin
                    count = 0;
                    for (position = 0; position < width; position = position + 1)
                        if (((width * phase + position) / 10) % (1 << log2_factor) == 0)
                            count = count + 1;
                    count_table[6 * (5 * log2_factor + phase - 4) +: 6] = count[6:1];
                end
        end
    endfunction

    localparam [16*64*7-1:0] POSITIONS = position_table(64);
    localparam [16*6-1:0]    COUNTS = count_table(64);

    reg [3:0] factor_one_hot = 4'd1;
    reg [4:0] end_pairs = 5'd0;
    reg [4:0] phase_one_hot = 5'd1;

    // raw word, with an empty select when there is none so that it packs
    // to zero
    reg        raw_valid = 1'b0;
    reg [63:0] raw_data = 64'd0;
    reg        raw_last = 1'b0;
    reg [15:0] raw_select = 16'd0;
    reg [15:0] word_select;
    integer    combination;

    always @(*) begin
        word_select[0] = word_valid && factor_one_hot[0];
        for (combination = 1; combination < 16; combination = combination + 1)
            word_select[combination] = word_valid && factor_one_hot[(combination + 4) / 5] &&
                                       phase_one_hot[(combination - 1) % 5];
    end

    always @(posedge clock) begin
        if (reset || start) begin
            factor_one_hot <= 4'd1 << factor;
            end_pairs <= {last_bytes, 2'b00};
            phase_one_hot <= 5'd1;
            raw_valid <= 1'b0;
            raw_last <= 1'b0;
            raw_select <= 16'd0;
        end else if (advance) begin
            raw_valid <= word_valid;
            raw_data <= word_data;
            raw_last <= word_valid && word_last;
            raw_select <= word_select;
            if (word_valid)
                phase_one_hot <= {phase_one_hot[3:0], phase_one_hot[4]};
        end
    end

    // kept bits packed down
    reg [63:0] kept;
    integer    slot;

    always @(*) begin
        kept = 64'd0;
        for (slot = 0; slot < 64; slot = slot + 1)
            for (combination = 0; combination < 16; combination = combination + 1)
                if (POSITIONS[7 * (64 * combination + slot) + 6])
                    kept[slot] = kept[slot] |
                                 (raw_select[combination] & raw_data[POSITIONS[7 * (64 * combination + slot) +: 6]]);
    end

    // Pixels and words start on even bits, so counts and the fill are kept
    // in bit pairs. The last raw word can hold kept pixels from beyond the
    // packet, so its end comes from the decimated length instead. It
    // completes a word when that end lies below the fill, or, at a factor of
    // 1, when the packet ends on a whole word.
    reg  [5:0] whole_pairs;

    always @(*) begin
        whole_pairs = 6'd0;
        for (combination = 0; combination < 16; combination = combination + 1)
            if (raw_select[combination])
                whole_pairs = COUNTS[6 * combination +: 6];
    end

    // At a factor of 8 the raw words after the last kept pixel can complete
    // no word, so the last word is held until the last raw word and leaves
    // with it, and a packet never leaves raw words behind its last word.
    reg  [7:0] words_left = 8'd0;
    reg        final_held = 1'b0;
    reg  [4:0] fill = 5'd0;
    wire [5:0] fill_next = {1'b0, fill} + whole_pairs;
    wire       completes = raw_valid && !raw_last && fill_next[5];
    wire       last_emit = end_pairs < fill || (raw_select[0] && end_pairs == 5'd0) || final_held;

    reg        packed_valid = 1'b0;
    reg [63:0] packed_bits = 64'd0;
    reg [2:0]  packed_shift = 3'd0;
    reg        packed_emit = 1'b0;
    reg        packed_flush = 1'b0;

    always @(posedge clock) begin
        if (reset || start) begin
            words_left <= words;
            final_held <= 1'b0;
            fill <= 5'd0;
            packed_valid <= 1'b0;
            packed_bits <= 64'd0;
            packed_emit <= 1'b0;
            packed_flush <= 1'b0;
        end else if (advance) begin
            packed_valid <= raw_valid;
            packed_bits <= kept;
            packed_shift <= fill[4:2];
            packed_emit <= raw_last ? last_emit : completes && words_left != 8'd1;
            packed_flush <= raw_last && end_pairs != 5'd0 && !final_held;
            if (completes) begin
                words_left <= words_left - 8'd1;
                final_held <= words_left == 8'd1;
            end
            if (raw_valid)
                fill <= raw_last ? end_pairs : fill_next[4:0];
        end
    end

    // Whole-byte shift. Only a factor of 8 is shifted by 8, and its packed
    // bits end by bit 16. The bits shifted by 16 and by 32 end by bits 24
    // and 40, so each stage moves only those, and a factor of 1 is never
    // shifted. The placed bits end by bit 72.
    wire [63:0] shifted_8 = (packed_bits & ~{48'd0, {16{packed_shift[0]}}}) |
                            ({48'd0, {16{packed_shift[0]}} & packed_bits[15:0]} << 8);
    wire [63:0] shifted_16 = (shifted_8 & ~{40'd0, {24{packed_shift[1]}}}) |
                             ({40'd0, {24{packed_shift[1]}} & shifted_8[23:0]} << 16);
    wire [71:0] shifted_32 = ({8'd0, shifted_16} & ~{32'd0, {40{packed_shift[2]}}}) |
                             ({32'd0, {40{packed_shift[2]}} & shifted_16[39:0]} << 32);

    reg [71:0] placed = 72'd0;
    reg        placed_emit = 1'b0;
    reg        placed_flush = 1'b0;

    always @(posedge clock) begin
        if (reset || start) begin
            placed <= 72'd0;
            placed_emit <= 1'b0;
            placed_flush <= 1'b0;
        end else if (advance) begin
            placed <= shifted_32;
            placed_emit <= packed_emit;
            placed_flush <= packed_flush;
        end
    end

    // The output word is also the accumulator. A word that completes leaves
    // its overflow in spill, which starts the next word once it is taken. A
    // last raw word can complete one word and leave a partial one behind,
    // which follows on the next advance.
    reg [7:0] spill = 8'd0;
    reg       spill_pending = 1'b0;

    wire [63:0] base = out_valid ? {56'd0, spill} : out_data;

    always @(posedge clock) begin
        if (reset || start) begin
            out_valid <= 1'b0;
            out_data <= 64'd0;
            spill <= 8'd0;
            spill_pending <= 1'b0;
        end else if (advance) begin
            out_valid <= placed_emit || placed_flush || spill_pending;
            out_data <= base | placed[63:0];
            spill <= placed_emit ? placed[71:64] : 8'd0;
            spill_pending <= placed_emit && placed_flush;
        end
    end

    assign idle = !raw_valid && !packed_valid && !placed_emit && !placed_flush && !out_valid && !spill_pending;

`ifndef SYNTHESIS
    // the offsets and widths that the table and the shift stages rely on
    localparam [16*3-1:0] OFFSETS = offset_table(64);

    reg [2:0] check_offset;

    always @(*) begin
        check_offset = 3'd0;
        for (combination = 0; combination < 16; combination = combination + 1)
            if (raw_select[combination])
                check_offset = OFFSETS[3 * combination +: 3];
    end

    always @(posedge clock)
        if (!reset && !start && advance) begin
            if (raw_valid && {fill[1:0], 1'b0} != check_offset) begin
                $display("FAIL decimator fill %0d against a packing offset of %0d", 2 * fill, check_offset);
                $finish;
            end
            if ((packed_shift[0] && packed_bits[63:16] != 48'd0) || (packed_shift[1] && shifted_8[63:24] != 40'd0) ||
                    (packed_shift[2] && shifted_16[63:40] != 24'd0)) begin
                $display("FAIL decimator shift %0d of bits beyond its stage", 8 * packed_shift);
                $finish;
            end
            if (spill_pending && (placed_emit || placed_flush || placed != 72'd0)) begin
                $display("FAIL decimator word after the last word of a packet");
                $finish;
            end
        end
`endif

endmodule
