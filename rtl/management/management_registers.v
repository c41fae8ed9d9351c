module management_registers (
    input  wire        clock,
    input  wire        reset,

    input  wire        request,
    input  wire        write,
    input  wire [11:0] address,
    input  wire [16:0] write_data,
    output reg         done = 1'b0,
    output reg  [31:0] read_data = 32'd0,
    output reg         error = 1'b0,

    output wire        sensor_reset_n,
    output wire        sensor_spi_clock,
    output wire        sensor_spi_select_n,
    output wire        sensor_spi_mosi,
    input  wire        sensor_spi_miso,
    input  wire [7:0]  sfp_tx_fault,
    input  wire        sfp_los_0,
    input  wire        expander_interrupt_n,
    input  wire        i2c_scl_in,
    input  wire        i2c_sda_in,
    output wire        i2c_scl_drive_low,
    output wire        i2c_sda_drive_low,
    output reg  [3:0]  led = 4'd0,
    output wire        link_zero_los
);

    localparam [11:0] SENSOR_RESET = 12'h000;
    localparam [11:0] SPI_DATA = 12'h004;
    localparam [11:0] SPI_CONTROL = 12'h008;
    localparam [11:0] SFP_STATUS = 12'h00C;
    localparam [11:0] I2C_CONTROL = 12'h010;
    localparam [11:0] I2C_DATA = 12'h014;
    localparam [11:0] LEDS = 12'h018;

    // board status inputs
    wire [7:0] tx_fault;
    wire       expander_interrupt;
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : fault_sync
            sync_bit sync_fault (.clock(clock), .in(sfp_tx_fault[k]), .out(tx_fault[k]));
        end
    endgenerate
    sync_bit sync_los (.clock(clock), .in(sfp_los_0), .out(link_zero_los));
    sync_bit sync_interrupt (.clock(clock), .in(!expander_interrupt_n), .out(expander_interrupt));

    // sensor reset and SPI
    reg        sensor_reset = 1'b1;
    reg [15:0] spi_transmit = 16'd0;
    reg        spi_start = 1'b0;
    wire [15:0] spi_receive;
    wire       spi_busy;

    assign sensor_reset_n = !sensor_reset;

    spi_master spi (
        .clock(clock),
        .reset(reset),
        .start(spi_start),
        .transmit_data(spi_transmit),
        .receive_data(spi_receive),
        .busy(spi_busy),
        .spi_clock(sensor_spi_clock),
        .spi_select_n(sensor_spi_select_n),
        .spi_mosi(sensor_spi_mosi),
        .spi_miso(sensor_spi_miso)
    );

    // I2C to the SFP mux and the expander
    reg [6:0] i2c_device = 7'd0;
    reg       i2c_read = 1'b0;
    reg [7:0] i2c_register = 8'd0;
    reg [7:0] i2c_write_data = 8'd0;
    reg       i2c_start = 1'b0;
    wire [7:0] i2c_read_data;
    wire      i2c_busy;
    wire      i2c_no_acknowledge;

    i2c_master i2c (
        .clock(clock),
        .reset(reset),
        .start(i2c_start),
        .device(i2c_device),
        .read(i2c_read),
        .register_address(i2c_register),
        .write_data(i2c_write_data),
        .read_data(i2c_read_data),
        .busy(i2c_busy),
        .no_acknowledge(i2c_no_acknowledge),
        .scl_in(i2c_scl_in),
        .sda_in(i2c_sda_in),
        .scl_drive_low(i2c_scl_drive_low),
        .sda_drive_low(i2c_sda_drive_low)
    );

    // I2C_DATA reads back the written byte until a read completes
    reg  [7:0] i2c_data = 8'd0;
    reg        i2c_busy_seen = 1'b0;

    always @(posedge clock)
        i2c_busy_seen <= i2c_busy;

    // register access, answered two cycles after the request, with the
    // decode registered on every cycle while the master holds the address;
    // a start while the master is busy is refused
    reg        known;
    reg        refused;
    reg [31:0] value;
    reg        known_held = 1'b0;
    reg        refused_held = 1'b0;
    reg [31:0] value_held = 32'd0;
    reg        request_held = 1'b0;
    reg        write_held = 1'b0;

    always @(posedge clock) begin
        known_held <= known;
        refused_held <= refused;
        value_held <= value;
        request_held <= request && !reset;
        write_held <= write;
    end

    always @(*) begin
        known = 1'b1;
        refused = 1'b0;
        value = 32'd0;
        case (address)
            SENSOR_RESET: value = {31'd0, sensor_reset};
            SPI_DATA: value = {16'd0, spi_receive};
            SPI_CONTROL: begin
                value = {23'd0, spi_busy, 8'd0};
                refused = write && write_data[0] && spi_busy;
            end
            SFP_STATUS: begin
                value = {22'd0, expander_interrupt, link_zero_los, tx_fault};
                refused = write;
            end
            I2C_CONTROL: begin
                value = {13'd0, i2c_no_acknowledge, i2c_busy, 1'b0, i2c_register, i2c_read, i2c_device};
                refused = write && write_data[16] && i2c_busy;
            end
            I2C_DATA: begin
                value = {24'd0, i2c_data};
                refused = write && i2c_busy;
            end
            LEDS: value = {28'd0, led};
            default: known = 1'b0;
        endcase
    end

    always @(posedge clock) begin
        done <= 1'b0;
        spi_start <= 1'b0;
        i2c_start <= 1'b0;
        // settings, I2C_DATA among them, keep their values through a reset,
        // which comes only with every other domain
        if (reset) begin
            error <= 1'b0;
        end else begin
            if (i2c_busy_seen && !i2c_busy && i2c_read && !i2c_no_acknowledge)
                i2c_data <= i2c_read_data;

            if (request_held) begin
                done <= 1'b1;
                error <= !known_held || refused_held;
                read_data <= write_held ? 32'd0 : value_held;
                if (write_held && known_held && !refused_held)
                    case (address)
                        SENSOR_RESET: sensor_reset <= write_data[0];
                        SPI_DATA: spi_transmit <= write_data[15:0];
                        SPI_CONTROL: spi_start <= write_data[0];
                        I2C_CONTROL: begin
                            i2c_device <= write_data[6:0];
                            i2c_read <= write_data[7];
                            i2c_register <= write_data[15:8];
                            i2c_start <= write_data[16];
                        end
                        I2C_DATA: begin
                            i2c_data <= write_data[7:0];
                            i2c_write_data <= write_data[7:0];
                        end
                        default: led <= write_data[3:0];
                    endcase
            end
        end
    end

endmodule
