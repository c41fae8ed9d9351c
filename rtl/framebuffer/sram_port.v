module sram_port #(
    parameter EXTRA_STAGE = 0,
    parameter TAG_WIDTH = 16
) (
    input  wire                 clock,
    input  wire                 clock_device,
    input  wire                 reset,

    input  wire                 command_valid,
    input  wire                 command_write,
    input  wire [20:0]          command_address,
    input  wire [31:0]          command_data,
    input  wire [TAG_WIDTH-1:0] command_tag,

    output wire                 read_valid,
    output wire [TAG_WIDTH-1:0] read_tag,
    output reg  [31:0]          read_data = 32'd0,

    output wire                 sram_clock,
    output wire [20:0]          sram_address,
    output wire                 sram_ce_n,
    output wire                 sram_we_n,
    output wire [31:0]          sram_dq_out,
    output wire [31:0]          sram_dq_oe,
    input  wire [31:0]          sram_dq_in
);

    // ODDRX1F drives its pad one cycle after it takes D0 and D1, and IDDRX1F
    // presents a sample one rising edge after it was taken
    localparam ODDR_CYCLES = 1;
    localparam IDDR_CYCLES = 1;

    // pipeline depths, in clock cycles from the command
    localparam OUTPUT_STAGES = 1 + EXTRA_STAGE;
    localparam CONTROL_STAGES = OUTPUT_STAGES + ODDR_CYCLES;
    localparam DATA_STAGES = OUTPUT_STAGES + 2;
    localparam DRIVE_STAGES = DATA_STAGES + ODDR_CYCLES;
    localparam READ_LATENCY = CONTROL_STAGES + 3 + IDDR_CYCLES + 2;

    integer address_step;
    integer data_step;
    integer tag_step;

    // address
    reg [20:0] address_stage [0:OUTPUT_STAGES-1];

    always @(posedge clock) begin
        address_stage[0] <= command_address;
        for (address_step = 1; address_step < OUTPUT_STAGES; address_step = address_step + 1)
            address_stage[address_step] <= address_stage[address_step-1];
    end

    // CE# and WE#
    // The I/O stages are not reset, so an access already issued finishes at
    // the pins with its write data. The arbiter issues nothing in reset.
    reg [CONTROL_STAGES-1:0] select_stage = {CONTROL_STAGES{1'b0}};
    reg [CONTROL_STAGES-1:0] write_stage = {CONTROL_STAGES{1'b0}};

    always @(posedge clock) begin
        select_stage <= {select_stage[CONTROL_STAGES-2:0], command_valid};
        write_stage <= {write_stage[CONTROL_STAGES-2:0], command_valid & command_write};
    end

    // CE# and WE# leave from I/O output registers that configuration sets
    // high, because an ODDRX1F starts low and would present an access until
    // the clock runs. The extra control stage matches the ODDRX1F cycle.
    (* syn_useioff = 1 *) reg select_register = 1'b1;
    (* syn_useioff = 1 *) reg write_register = 1'b1;

    always @(posedge clock) begin
        select_register <= ~select_stage[CONTROL_STAGES-1];
        write_register <= ~write_stage[CONTROL_STAGES-1];
    end

    assign sram_ce_n = select_register;
    assign sram_we_n = write_register;

    // write data, two cycles after its address
    reg [31:0] data_stage [0:DATA_STAGES-1];

    always @(posedge clock) begin
        data_stage[0] <= command_data;
        for (data_step = 1; data_step < DATA_STAGES; data_step = data_step + 1)
            data_stage[data_step] <= data_stage[data_step-1];
    end

    // output registers
    wire [20:0] address_out = address_stage[OUTPUT_STAGES-1];
    wire [31:0] data_out = data_stage[DATA_STAGES-1];
    wire [31:0] unused_fall_sample;
    wire [31:0] rise_sample;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : address_pins
            ODDRX1F address_register (.D0(address_out[bit_index]), .D1(address_out[bit_index]), .SCLK(clock), .RST(1'b0), .Q(sram_address[bit_index]));
        end
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : data_pins
            ODDRX1F data_register (.D0(data_out[bit_index]), .D1(data_out[bit_index]), .SCLK(clock), .RST(1'b0), .Q(sram_dq_out[bit_index]));
            IDDRX1F capture_register (.D(sram_dq_in[bit_index]), .SCLK(clock), .RST(1'b0), .Q0(rise_sample[bit_index]), .Q1(unused_fall_sample[bit_index]));
        end
    endgenerate

    // device clock
    // The device edge follows the rising edge of clock_device, 240 degrees
    // after clock_sram, so the outputs have setup and hold at the device and
    // the read data is valid at the next rising edge of clock_sram.
    ODDRX1F clock_register (.D0(1'b1), .D1(1'b0), .SCLK(clock_device), .RST(1'b0), .Q(sram_clock));

    // drive enable
    // One tristate register per DQ pin, because nextpnr packs a flip-flop
    // into the I/O cell only when it drives that pad alone, and keep stops
    // opt_merge from joining the 32. They hold T (high releases the pad) and
    // take the write flag a cycle after the ODDRX1F takes its data, so the
    // pad is driven for exactly the cycles that carry write data.
    reg [DRIVE_STAGES-1:0] drive_stage = {DRIVE_STAGES{1'b0}};

    always @(posedge clock)
        drive_stage <= {drive_stage[DRIVE_STAGES-2:0], command_valid & command_write};

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : drive_pins
            (* syn_useioff = 1 *) reg released = 1'b1;

            (* keep = 1 *)
            always @(posedge clock)
                released <= ~drive_stage[DRIVE_STAGES-1];

            assign sram_dq_oe[bit_index] = ~released;
        end
    endgenerate

    // read data, sampled on the rising edge three cycles after the address
    always @(posedge clock)
        read_data <= rise_sample;

    // tags follow the read through the same number of cycles
    reg [TAG_WIDTH-1:0] tag_stage [0:READ_LATENCY-1];
    reg [READ_LATENCY-1:0] valid_stage = {READ_LATENCY{1'b0}};

    always @(posedge clock) begin
        tag_stage[0] <= command_tag;
        for (tag_step = 1; tag_step < READ_LATENCY; tag_step = tag_step + 1)
            tag_stage[tag_step] <= tag_stage[tag_step-1];
    end

    always @(posedge clock)
        if (reset)
            valid_stage <= {READ_LATENCY{1'b0}};
        else
            valid_stage <= {valid_stage[READ_LATENCY-2:0], command_valid & ~command_write};

    assign read_valid = valid_stage[READ_LATENCY-1];
    assign read_tag = tag_stage[READ_LATENCY-1];

endmodule
