module sram_bank #(
    parameter EXTRA_STAGE = 0,
    parameter REGIONS = 8
) (
    input  wire                    clock,
    input  wire                    clock_device,
    input  wire                    reset,

    input  wire                    write_valid,
    input  wire [20:0]             write_address,
    input  wire [159:0]            write_data,
    output reg                     write_accept = 1'b0,

    input  wire [REGIONS-1:0]      read_request,
    input  wire [REGIONS*21-1:0]   read_address,
    input  wire [REGIONS*10-1:0]   read_tag,
    output reg  [REGIONS-1:0]      read_accept = {REGIONS{1'b0}},

    output wire                    return_valid,
    output wire [2:0]              return_region,
    output wire [9:0]              return_tag,
    output wire [2:0]              return_word,
    output wire [31:0]             return_data,

    output wire                    sram_clock,
    output wire [20:0]             sram_address,
    output wire                    sram_ce_n,
    output wire                    sram_we_n,
    output wire [31:0]             sram_dq_out,
    output wire [31:0]             sram_dq_oe,
    input  wire [31:0]             sram_dq_in
);

    // burst state
    // burst_ends is kept as a register, so the choice between the writer, the
    // next read and the running burst depends on registers only
    reg         active = 1'b0;
    reg         idle = 1'b0;
    reg         burst_ends = 1'b1;
    reg         burst_write = 1'b0;
    reg [2:0]   word = 3'd0;
    reg [20:0]  address = 21'd0;
    reg [159:0] data = 160'd0;
    reg         write_burst = 1'b0;
    reg [2:0]   region = 3'd0;
    reg [9:0]   tag = 10'd0;

    // next read
    // The round robin loads one request into this register while a burst is
    // running and accepts it at once, so a grant never waits on the engines.
    reg         next_valid = 1'b0;
    reg [20:0]  next_address = 21'd0;
    reg [9:0]   next_tag = 10'd0;
    reg [2:0]   next_region = 3'd0;

    // round robin over the readers, starting after the last one served
    // The requests are registered twice before the choice. An engine moves
    // its request in the second cycle after its accept, so the engine just
    // loaded is masked out of the requests for four cycles, which still hold
    // its old request. Loads are at least two cycles apart because the next
    // read must start before another is loaded.
    reg  [REGIONS-1:0] requests_seen = {REGIONS{1'b0}};
    reg  [REGIONS-1:0] eligible = {REGIONS{1'b0}};
    reg  [REGIONS-1:0] loaded_1 = {REGIONS{1'b0}};
    reg  [REGIONS-1:0] loaded_2 = {REGIONS{1'b0}};
    reg  [REGIONS-1:0] loaded_3 = {REGIONS{1'b0}};
    reg  [REGIONS-1:0] later = {REGIONS{1'b0}};
    reg  [2:0]         last_served = 3'd7;
    reg  [2:0]         chosen;
    reg                chosen_valid = 1'b0;

    // The choice is made one-hot: the lowest request after the last one
    // served, or the lowest of all when there is none. Both searches run side
    // by side, and the number of the engine is encoded from the register.
    reg  [REGIONS-1:0] lowest_later;
    reg  [REGIONS-1:0] lowest_any;
    reg  [REGIONS-1:0] chosen_one = {REGIONS{1'b0}};
    integer            step;

    always @* begin
        for (step = 0; step < REGIONS; step = step + 1) begin
            lowest_later[step] = later[step] & ~|(later & ~({REGIONS{1'b1}} << step));
            lowest_any[step] = eligible[step] & ~|(eligible & ~({REGIONS{1'b1}} << step));
        end
    end

    always @(posedge clock)
        chosen_one <= later != {REGIONS{1'b0}} ? lowest_later : lowest_any;

    integer bit_index;

    always @* begin
        chosen = 3'd0;
        for (bit_index = 0; bit_index < REGIONS; bit_index = bit_index + 1)
            if (chosen_one[bit_index])
                chosen = chosen | bit_index[2:0];
    end

    wire               load = chosen_valid & ~next_valid;
    wire [REGIONS-1:0] loaded = chosen_one & {REGIONS{load}};

    // the requests after the last one served are registered beside the
    // eligible ones, so the search starts from flip-flops
    wire [REGIONS-1:0] eligible_next = reset ? {REGIONS{1'b0}} : requests_seen & ~(loaded | loaded_1 | loaded_2 | loaded_3);

    always @(posedge clock) begin
        requests_seen <= reset ? {REGIONS{1'b0}} : read_request;
        eligible <= eligible_next;
        later <= eligible_next & ~({REGIONS{1'b1}} >> (REGIONS - 1 - last_served));
        loaded_1 <= loaded;
        loaded_2 <= loaded_1;
        loaded_3 <= loaded_2;
        chosen_valid <= (eligible != {REGIONS{1'b0}}) & ~reset;
    end

    // The addresses and tags are registered with the requests, so the
    // choice between them reads local registers. An engine keeps its address
    // from the cycle its moved request is seen until its next accept.
    reg [REGIONS*21-1:0] addresses_seen = {(REGIONS*21){1'b0}};
    reg [REGIONS*10-1:0] tags_seen = {(REGIONS*10){1'b0}};

    always @(posedge clock) begin
        addresses_seen <= read_address;
        tags_seen <= read_tag;
    end

    // the next read register follows the choice while it is empty
    reg [20:0] chosen_address;
    reg [9:0]  chosen_tag;
    integer    reader;

    always @* begin
        chosen_address = 21'd0;
        chosen_tag = 10'd0;
        for (reader = 0; reader < REGIONS; reader = reader + 1) begin
            chosen_address = chosen_address | (addresses_seen[reader*21 +: 21] & {21{chosen_one[reader]}});
            chosen_tag = chosen_tag | (tags_seen[reader*10 +: 10] & {10{chosen_one[reader]}});
        end
    end

    always @(posedge clock)
        if (!next_valid) begin
            next_address <= chosen_address;
            next_tag <= chosen_tag;
            next_region <= chosen;
        end

    // The writer's offer is registered here, so the burst choice starts from
    // flip-flops beside the bank. The offer seen is one cycle old, which is
    // safe because the writer takes down the head it has given by the third
    // cycle after a start, and the next burst boundary is five cycles after it.
    reg write_offered = 1'b0;

    always @(posedge clock)
        write_offered <= write_valid & ~reset;

    wire start_write = burst_ends & write_offered;
    wire start_read = burst_ends & ~write_offered & next_valid;

    always @(posedge clock)
        if (reset) begin
            write_accept <= 1'b0;
            read_accept <= {REGIONS{1'b0}};
            next_valid <= 1'b0;
            last_served <= 3'd7;
        end else begin
            write_accept <= start_write;
            read_accept <= loaded;
            next_valid <= load | (next_valid & ~start_read);
            if (load)
                last_served <= chosen;
        end

    // A burst that changes the bus direction right after an access waits one
    // idle cycle, because the device and the DQ drivers would otherwise drive
    // in adjacent slots with about 1 ns between them at the device pins.
    localparam TURNAROUND_IDLE = 1;

    wire start = write_offered | next_valid;
    wire turn = TURNAROUND_IDLE != 0 && active && burst_write != write_offered;

    // Every burst register loads at a burst boundary, which is a register,
    // and the writer or the next read only select what it loads. The idle
    // cycle holds the loaded burst for one cycle with no access.
    always @(posedge clock)
        if (reset) begin
            active <= 1'b0;
            idle <= 1'b0;
            burst_ends <= 1'b1;
            word <= 3'd0;
        end else if (burst_ends) begin
            active <= start & ~turn;
            idle <= start & turn;
            burst_ends <= ~start;
            burst_write <= write_offered;
            word <= 3'd0;
            address <= write_offered ? write_address : next_address;
            region <= next_region;
            tag <= next_tag;
        end else if (idle) begin
            active <= 1'b1;
            idle <= 1'b0;
        end else begin
            burst_ends <= word == 3'd3;
            word <= word + 3'd1;
            address <= address + 21'd1;
        end

    // The write data follows the head of the writer's queue except during a
    // write burst, so its 160 registers are enabled by two flags and not by
    // the start. The head is still there when the burst starts, because its
    // accept comes a cycle later and the writer pops it a cycle after that.
    reg [31:0] command_data;

    always @(posedge clock) begin
        if (reset)
            write_burst <= 1'b0;
        else if (burst_ends)
            write_burst <= write_offered;

        if (!write_burst || burst_ends)
            data <= write_data;
    end

    always @* begin
        case (word)
            3'd0: command_data = data[31:0];
            3'd1: command_data = data[63:32];
            3'd2: command_data = data[95:64];
            3'd3: command_data = data[127:96];
            default: command_data = data[159:128];
        endcase
    end

    wire [15:0] read_info;

    sram_port #(.EXTRA_STAGE(EXTRA_STAGE), .TAG_WIDTH(16)) port (
        .clock(clock),
        .clock_device(clock_device),
        .reset(reset),
        .command_valid(active),
        .command_write(burst_write),
        .command_address(address),
        .command_data(command_data),
        .command_tag({region, tag, word}),
        .read_valid(return_valid),
        .read_tag(read_info),
        .read_data(return_data),
        .sram_clock(sram_clock),
        .sram_address(sram_address),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_dq_out(sram_dq_out),
        .sram_dq_oe(sram_dq_oe),
        .sram_dq_in(sram_dq_in)
    );

    assign return_region = read_info[15:13];
    assign return_tag = read_info[12:3];
    assign return_word = read_info[2:0];

endmodule
