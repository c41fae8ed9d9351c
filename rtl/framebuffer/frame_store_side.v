module frame_store_side #(
    parameter BANK = 0
) (
    input  wire          clock_sram,
    input  wire          clock_sram_capture,
    input  wire          reset_sram,

    input  wire          write_valid,
    input  wire [20:0]   write_address,
    input  wire [159:0]  write_data,
    output wire          write_accept,

    input  wire [7:0]    half_running,
    input  wire [7:0]    command_valid,
    input  wire [15:0]   command_bank,
    input  wire [167:0]  command_address,
    input  wire [55:0]   command_groups,
    input  wire [7:0]    command_skip,
    input  wire [255:0]  command_header,
    output wire [7:0]    line_done,
    output wire [7:0]    quiet,

    input  wire          clock_packet,
    input  wire [7:0]    store_read_enable,
    input  wire [15:0]   store_read_bank,
    input  wire [71:0]   store_read_entry,
    input  wire [7:0]    store_word_load,
    input  wire [39:0]   slot_load,
    output wire [1279:0] slots,

    output wire          sram_clock,
    output wire [20:0]   sram_address,
    output wire          sram_ce_n,
    output wire          sram_we_n,
    output wire [31:0]   sram_dq_out,
    output wire [31:0]   sram_dq_oe,
    input  wire [31:0]   sram_dq_in
);

    // bank controller
    // SRAM B has its whole port one register stage longer, because its
    // address bits [20:13] are in a far bank.
    wire [7:0]   read_request;
    wire [167:0] read_address;
    wire [79:0]  read_tag;
    wire [7:0]   read_accept;

    wire        return_valid;
    wire [2:0]  return_region;
    wire [9:0]  return_tag;
    wire [2:0]  return_word;
    wire [31:0] return_data;

    wire reset_sram_bank;
    reset_leaf leaf_reset_sram_bank (.clock(clock_sram), .reset_in(reset_sram), .reset_out(reset_sram_bank));

    sram_bank #(.EXTRA_STAGE(BANK), .REGIONS(8)) bank (
        .clock(clock_sram),
        .clock_device(clock_sram_capture),
        .reset(reset_sram_bank),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_data(write_data),
        .write_accept(write_accept),
        .read_request(read_request),
        .read_address(read_address),
        .read_tag(read_tag),
        .read_accept(read_accept),
        .return_valid(return_valid),
        .return_region(return_region),
        .return_tag(return_tag),
        .return_word(return_word),
        .return_data(return_data),
        .sram_clock(sram_clock),
        .sram_address(sram_address),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_dq_out(sram_dq_out),
        .sram_dq_oe(sram_dq_oe),
        .sram_dq_in(sram_dq_in)
    );

    // engine halves of this bank
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : halves
            wire reset_sram_half;
            reset_leaf leaf_reset_sram_half (.clock(clock_sram), .reset_in(reset_sram), .reset_out(reset_sram_half));

            region_half #(.INDEX(g)) half (
                .clock_sram(clock_sram),
                .reset_sram(reset_sram_half),
                .running(half_running[g]),
                .command_valid(command_valid[g]),
                .command_bank(command_bank[g*2 +: 2]),
                .command_address(command_address[g*21 +: 21]),
                .command_groups(command_groups[g*7 +: 7]),
                .command_skip(command_skip[g]),
                .command_header(command_header[g*32 +: 32]),
                .line_done(line_done[g]),
                .quiet(quiet[g]),
                .read_request(read_request[g]),
                .read_address(read_address[g*21 +: 21]),
                .read_tag(read_tag[g*10 +: 10]),
                .read_accept(read_accept[g]),
                .return_valid(return_valid),
                .return_region(return_region),
                .return_tag(return_tag),
                .return_word(return_word),
                .return_data(return_data),
                .clock_packet(clock_packet),
                .store_read_enable(store_read_enable[g]),
                .store_read_bank(store_read_bank[g*2 +: 2]),
                .store_read_entry(store_read_entry[g*9 +: 9]),
                .store_word_load(store_word_load[g]),
                .slot_load(slot_load[g*5 +: 5]),
                .slots(slots[g*160 +: 160])
            );
        end
    endgenerate

endmodule
