module region_half #(
    parameter INDEX = 0
) (
    input  wire         clock_sram,
    input  wire         reset_sram,

    input  wire         running,
    input  wire         command_valid,
    input  wire [1:0]   command_bank,
    input  wire [20:0]  command_address,
    input  wire [6:0]   command_groups,
    input  wire         command_skip,
    input  wire [31:0]  command_header,
    output reg          line_done = 1'b0,
    output reg          quiet = 1'b1,

    output reg          read_request = 1'b0,
    output reg  [20:0]  read_address = 21'd0,
    output reg  [9:0]   read_tag = 10'd0,
    input  wire         read_accept,

    input  wire         return_valid,
    input  wire [2:0]   return_region,
    input  wire [9:0]   return_tag,
    input  wire [2:0]   return_word,
    input  wire [31:0]  return_data,

    input  wire         clock_packet,
    input  wire         store_read_enable,
    input  wire [1:0]   store_read_bank,
    input  wire [8:0]   store_read_entry,
    input  wire         store_word_load,
    input  wire [4:0]   slot_load,
    output wire [159:0] slots
);

    // line command, registered again on this side
    reg         running_copy = 1'b0;
    reg         command_seen = 1'b0;
    reg  [1:0]  line_bank = 2'd0;
    reg  [20:0] line_address = 21'd0;
    reg  [6:0]  line_groups = 7'd0;
    reg         line_skip = 1'b0;
    reg  [31:0] line_header = 32'd0;

    always @(posedge clock_sram) begin
        running_copy <= running & ~reset_sram;
        command_seen <= command_valid & ~reset_sram;
        if (command_valid) begin
            line_bank <= command_bank;
            line_address <= command_address;
            line_groups <= command_groups;
            line_skip <= command_skip;
        end
    end

    // the header word comes with the command and the trailer word a cycle later
    always @(posedge clock_sram)
        if (command_valid || command_seen)
            line_header <= command_header;

    // returns
    // The return bus of the bank reaches the eight halves of this side, so
    // each half registers its own words first. A word is taken only while
    // words are owed, which drops the words of reads issued before an SRAM
    // reset.
    reg         accepted = 1'b0;
    reg         taken = 1'b0;
    reg         owed = 1'b0;
    reg  [8:0]  taken_address = 9'd0;
    reg  [31:0] taken_data = 32'd0;
    reg  [8:0]  outstanding = 9'd0;
    wire        unused_tag_bit = return_tag[9];

    always @(posedge clock_sram) begin
        accepted <= read_accept;
        taken <= return_valid && return_region == INDEX[2:0] && owed;
        taken_address <= return_tag[8:0] + {6'd0, return_word};
        taken_data <= return_data;
    end

    // Words in flight are counted across a stop of the fetch, so that the
    // next line starts only after the last word of an abandoned one.
    always @(posedge clock_sram)
        if (reset_sram) begin
            outstanding <= 9'd0;
            owed <= 1'b0;
        end else begin
            outstanding <= outstanding + (accepted ? 9'd5 : 9'd0) - {8'd0, taken};
            owed <= outstanding != 9'd0 || accepted;
        end

    // group reads
    // The request and the address move in the second cycle after the accept,
    // as the round robin of the bank expects.
    reg        busy = 1'b0;
    reg        trailer_write = 1'b0;
    reg  [6:0] groups_left = 7'd0;
    reg  [8:0] words_left = 9'd0;
    reg        words_done = 1'b0;

    always @(posedge clock_sram) begin
        line_done <= 1'b0;
        trailer_write <= 1'b0;

        if (!running_copy) begin
            busy <= 1'b0;
            read_request <= 1'b0;
        end else begin
            if (command_seen) begin
                busy <= 1'b1;
                trailer_write <= 1'b1;
                groups_left <= line_groups;
                read_request <= line_groups != 7'd0;
                read_address <= line_address;
                read_tag <= line_skip ? 10'd5 : 10'd0;
                words_left <= {line_groups, 2'd0} + {2'd0, line_groups};
                words_done <= line_groups == 7'd0;
            end

            if (accepted) begin
                groups_left <= groups_left - 7'd1;
                read_request <= groups_left != 7'd1;
                read_address <= read_address + 21'd5;
                read_tag <= read_tag + 10'd5;
            end

            if (taken) begin
                words_left <= words_left - 9'd1;
                words_done <= words_left == 9'd1;
            end

            if (busy && words_done && !trailer_write) begin
                busy <= 1'b0;
                line_done <= 1'b1;
            end
        end
    end

    always @(posedge clock_sram)
        quiet <= ~busy & ~read_request & ~owed & ~accepted;

    // line store write port, registered once more beside the block RAM
    reg [8:0]  ram_address = 9'd0;
    reg [31:0] ram_data = 32'd0;
    reg [2:0]  ram_enable = 3'd0;
    wire       header_write = command_seen & running_copy;
    integer    b;

    always @(posedge clock_sram) begin
        ram_address <= header_write ? 9'd511 : trailer_write ? 9'd510 : taken_address;
        ram_data <= header_write || trailer_write ? line_header : taken_data;
        for (b = 0; b < 3; b = b + 1)
            ram_enable[b] <= (header_write | trailer_write | taken) && line_bank == b[1:0];
    end

    // line store banks, with this half's words of each group pair
    wire [31:0] bank_read [0:2];

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : banks
            line_store_ram words (
                .write_clock(clock_sram),
                .write_enable(ram_enable[bank]),
                .write_address(ram_address),
                .write_data(ram_data),
                .read_clock(clock_packet),
                .read_enable(store_read_enable),
                .read_address(store_read_entry),
                .read_data(bank_read[bank])
            );
        end
    endgenerate

    // packet side, five words of the ten-word register
    // Each block RAM output is registered on its own before the bank is
    // chosen, so the slow block RAM output only drives a register beside it.
    reg  [31:0] bank_word [0:2];
    reg  [31:0] store_word = 32'd0;
    reg  [31:0] slot [0:4];
    integer     k;

    initial begin
        for (k = 0; k < 3; k = k + 1)
            bank_word[k] = 32'd0;
        for (k = 0; k < 5; k = k + 1)
            slot[k] = 32'd0;
    end

    always @(posedge clock_packet) begin
        if (store_word_load) begin
            for (k = 0; k < 3; k = k + 1)
                bank_word[k] <= bank_read[k];
            store_word <= bank_word[store_read_bank == 2'd3 ? 2'd0 : store_read_bank];
        end
        for (k = 0; k < 5; k = k + 1)
            if (slot_load[k])
                slot[k] <= store_word;
    end

    assign slots = {slot[4], slot[3], slot[2], slot[1], slot[0]};

endmodule
