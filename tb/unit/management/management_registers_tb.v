`timescale 1ns / 1ps

module management_registers_tb;

    reg clock = 1'b0;
    always #4 clock = ~clock;
    reg reset = 1'b1;

    reg         request = 1'b0;
    reg         write = 1'b0;
    reg  [11:0] address = 12'd0;
    reg  [16:0] write_data = 17'd0;
    wire        done;
    wire [31:0] read_data;
    wire        error;

    wire        sensor_reset_n;
    wire        spi_clock;
    wire        spi_select_n;
    wire        spi_mosi;
    reg         spi_miso = 1'b0;
    reg  [7:0]  tx_fault = 8'h00;
    reg         los = 1'b0;
    reg         interrupt_n = 1'b1;
    wire        scl_drive_low;
    wire        sda_drive_low;
    wire [3:0]  led;
    wire        link_zero_los;

    // open-drain bus with the slave's own pull-downs
    reg  slave_scl_low = 1'b0;
    reg  slave_sda_low = 1'b0;
    wire scl = !(scl_drive_low || slave_scl_low);
    wire sda = !(sda_drive_low || slave_sda_low);

    management_registers dut (
        .clock(clock), .reset(reset),
        .request(request), .write(write), .address(address), .write_data(write_data),
        .done(done), .read_data(read_data), .error(error),
        .sensor_reset_n(sensor_reset_n), .sensor_spi_clock(spi_clock),
        .sensor_spi_select_n(spi_select_n), .sensor_spi_mosi(spi_mosi), .sensor_spi_miso(spi_miso),
        .sfp_tx_fault(tx_fault), .sfp_los_0(los), .expander_interrupt_n(interrupt_n),
        .i2c_scl_in(scl), .i2c_sda_in(sda),
        .i2c_scl_drive_low(scl_drive_low), .i2c_sda_drive_low(sda_drive_low),
        .led(led), .link_zero_los(link_zero_los)
    );

    integer failures = 0;
    integer wait_cycles;
    reg [31:0] read_data_seen;

    reg quiet = 1'b0;

    task access(input is_write, input [11:0] offset, input [16:0] data, input expect_error,
                input [31:0] expect_data, input check_data);
        begin
            @(posedge clock) begin
                request <= 1'b1;
                write <= is_write;
                address <= offset;
                write_data <= data;
            end
            @(posedge clock) request <= 1'b0;
            while (!done)
                @(posedge clock);
            if (error != expect_error || (check_data && read_data != expect_data)) begin
                failures = failures + 1;
                $display("FAIL %s %03x: error %0d data %08x, expected error %0d data %08x",
                         is_write ? "write" : "read", offset, error, read_data, expect_error, expect_data);
            end else if (!quiet)
                $display("ok   %s %03x: error %0d data %08x", is_write ? "write" : "read", offset, error, read_data);
        end
    endtask

    task wait_idle(input integer bit_position);
        integer limit;
        begin
            limit = 0;
            quiet = 1'b1;
            access(0, bit_position == 8 ? 12'h008 : 12'h010, 17'd0, 0, 0, 0);
            while (read_data[bit_position] && limit < 200000) begin
                repeat (100) @(posedge clock);
                access(0, bit_position == 8 ? 12'h008 : 12'h010, 17'd0, 0, 0, 0);
                limit = limit + 1;
            end
            quiet = 1'b0;
        end
    endtask

    // SPI slave, mode 0
    reg [15:0] spi_received = 16'd0;
    reg [15:0] spi_shift = 16'd0;
    integer    spi_edges = 0;

    always @(negedge spi_select_n) begin
        spi_shift = 16'hC3A5;
        spi_miso <= 1'b1;
        spi_edges = 0;
    end
    always @(posedge spi_clock) begin
        spi_received = {spi_received[14:0], spi_mosi};
        spi_edges = spi_edges + 1;
    end
    always @(negedge spi_clock)
        if (!spi_select_n) begin
            spi_shift = {spi_shift[14:0], 1'b0};
            #20 spi_miso <= spi_shift[15];
        end

    // I2C slave at address 0x20 with one register file, holding SCL low for
    // a while after its register byte to exercise clock stretching
    reg [7:0] slave_registers [0:255];
    reg [7:0] slave_pointer = 8'd0;
    reg [7:0] received_byte;
    reg       repeated;
    integer   k;
    integer   transactions = 0;

    task receive_byte;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                @(posedge scl);
                received_byte = {received_byte[6:0], sda};
            end
        end
    endtask

    task acknowledge(input yes, input stretch);
        begin
            @(negedge scl);
            #200 slave_sda_low = yes;
            @(negedge scl);
            slave_scl_low = stretch;
            #200 slave_sda_low = 1'b0;
            if (stretch)
                #8000 slave_scl_low = 1'b0;
        end
    endtask

    initial begin : slave
        for (k = 0; k < 256; k = k + 1)
            slave_registers[k] = k ^ 8'h5A;
        forever begin
            @(negedge sda);
            if (scl) begin
                receive_byte;
                if ($test$plusargs("trace")) $display("slave: start at %0t, address byte %02x", $time, received_byte);
                if (received_byte[7:1] != 7'h20) begin
                    @(posedge sda);
                end else begin
                    acknowledge(1, 0);
                    receive_byte;
                    slave_pointer = received_byte;
                    acknowledge(1, 1);
                    @(posedge scl);
                    received_byte[0] = sda;
                    repeated = 0;
                    fork : watch
                        begin @(negedge sda); repeated = 1; disable watch; end
                        begin @(negedge scl); disable watch; end
                    join
                    if (repeated) begin
                        receive_byte;
                        acknowledge(1, 0);
                        for (k = 7; k >= 0; k = k - 1) begin
                            slave_sda_low = !slave_registers[slave_pointer][k];
                            @(negedge scl);
                            #200;
                        end
                        slave_sda_low = 1'b0;
                    end else begin
                        for (k = 1; k < 8; k = k + 1) begin
                            @(posedge scl);
                            received_byte = {received_byte[6:0], sda};
                        end
                        slave_registers[slave_pointer] = received_byte;
                        acknowledge(1, 0);
                    end
                    transactions = transactions + 1;
                end
            end
        end
    end

    initial begin
        repeat (5) @(posedge clock);
        reset <= 1'b0;
        repeat (5) @(posedge clock);

        // reset values, LEDs, sensor reset and status inputs
        access(0, 12'h000, 0, 0, 32'd1, 1);
        if (sensor_reset_n) begin
            failures = failures + 1;
            $display("FAIL sensor reset not asserted");
        end
        access(1, 12'h000, 0, 0, 0, 0);
        access(1, 12'h018, 17'h6, 0, 0, 0);
        access(0, 12'h018, 0, 0, 32'h6, 1);
        tx_fault = 8'hA1;
        los = 1'b1;
        interrupt_n = 1'b0;
        repeat (4) @(posedge clock);
        access(0, 12'h00C, 0, 0, 32'h3A1, 1);
        access(1, 12'h00C, 0, 1, 0, 0);
        access(0, 12'h01C, 0, 1, 0, 0);
        if (!sensor_reset_n || led != 4'h6 || !link_zero_los) begin
            failures = failures + 1;
            $display("FAIL pins after writes");
        end

        // SPI transfer, and a start while busy is refused
        access(1, 12'h004, 17'h8E71, 0, 0, 0);
        access(1, 12'h008, 17'h1, 0, 0, 0);
        access(1, 12'h008, 17'h1, 1, 0, 0);
        wait_idle(8);
        access(0, 12'h004, 0, 0, 32'hC3A5, 1);
        if (spi_received != 16'h8E71 || spi_edges != 16) begin
            failures = failures + 1;
            $display("FAIL SPI word at the sensor %04x after %0d edges", spi_received, spi_edges);
        end

        // I2C write, read back, and a device that does not answer
        access(1, 12'h014, 17'h3C, 0, 0, 0);
        access(1, 12'h010, {1'b1, 8'h42, 1'b0, 7'h20}, 0, 0, 0);
        access(1, 12'h010, {1'b1, 8'h42, 1'b0, 7'h20}, 1, 0, 0);
        access(1, 12'h014, 17'h11, 1, 0, 0);
        wait_idle(17);
        access(0, 12'h010, 0, 0, 32'h00004220, 1);
        if (slave_registers[8'h42] != 8'h3C) begin
            failures = failures + 1;
            $display("FAIL I2C write landed as %02x", slave_registers[8'h42]);
        end
        access(1, 12'h010, {1'b1, 8'h17, 1'b1, 7'h20}, 0, 0, 0);
        wait_idle(17);
        access(0, 12'h014, 0, 0, 32'h17 ^ 32'h5A, 1);
        access(0, 12'h010, 0, 0, 32'h000017A0, 1);
        access(1, 12'h010, {1'b1, 8'h00, 1'b1, 7'h31}, 0, 0, 0);
        wait_idle(17);
        access(0, 12'h010, 0, 0, 32'h000400B1, 1);

        // every setting away from its reset value
        access(1, 12'h000, 17'h0, 0, 0, 0);
        access(1, 12'h004, 17'h5AC3, 0, 0, 0);
        access(1, 12'h014, 17'h96, 0, 0, 0);
        access(1, 12'h018, 17'h9, 0, 0, 0);

        // domain reset with an I2C transfer to an absent device and an SPI
        // transfer both running; the reset waits for the refused address
        // byte, so that the slave model is back at its idle state
        access(1, 12'h010, {1'b1, 8'h5C, 1'b1, 7'h31}, 0, 0, 0);
        repeat (9) @(posedge scl);
        quiet = 1'b1;
        wait_cycles = 0;
        read_data_seen = 0;
        while (!read_data_seen[18] && wait_cycles < 100) begin
            repeat (20) @(posedge clock);
            access(0, 12'h010, 0, 0, 0, 0);
            read_data_seen = read_data;
            wait_cycles = wait_cycles + 1;
        end
        quiet = 1'b0;
        access(1, 12'h008, 17'h1, 0, 0, 0);
        repeat (60) @(posedge clock);
        access(0, 12'h008, 0, 0, 32'h100, 1);
        access(0, 12'h010, 0, 0, 0, 0);
        if (spi_select_n || !read_data[17] || !read_data[18]) begin
            failures = failures + 1;
            $display("FAIL SPI and I2C transfers not both running, the I2C one refused, when the reset starts (%08x, %0d polls)", read_data, wait_cycles);
        end
        @(posedge clock) reset <= 1'b1;
        repeat (16) @(posedge clock);
        if (!spi_select_n || spi_clock || scl_drive_low || sda_drive_low) begin
            failures = failures + 1;
            $display("FAIL bus pins not idle during the reset");
        end

        // an access in the first cycle after the reset
        @(posedge clock) begin
            reset <= 1'b0;
            request <= 1'b1;
            write <= 1'b0;
            address <= 12'h018;
        end
        @(posedge clock) request <= 1'b0;
        wait_cycles = 0;
        while (!done && wait_cycles < 4) begin
            @(posedge clock);
            wait_cycles = wait_cycles + 1;
        end
        if (!done || error || read_data != 32'h9) begin
            failures = failures + 1;
            $display("FAIL LEDS in the first cycle after the reset: done %0d error %0d data %08x", done, error, read_data);
        end else
            $display("ok   read 018 in the first cycle after the reset: data %08x", read_data);

        // settings kept, status at reset values
        access(0, 12'h000, 0, 0, 32'h0, 1);
        access(0, 12'h004, 0, 0, 32'h0, 1);
        access(0, 12'h008, 0, 0, 32'h0, 1);
        access(0, 12'h00C, 0, 0, 32'h3A1, 1);
        access(0, 12'h010, 0, 0, 32'h00005CB1, 1);
        access(0, 12'h014, 0, 0, 32'h96, 1);
        access(0, 12'h018, 0, 0, 32'h9, 1);
        if (!sensor_reset_n || led != 4'h9) begin
            failures = failures + 1;
            $display("FAIL pins after the reset: sensor_reset_n %0d led %h", sensor_reset_n, led);
        end

        // the words to send were kept as well
        access(1, 12'h008, 17'h1, 0, 0, 0);
        wait_idle(8);
        if (spi_received != 16'h5AC3 || spi_edges != 16) begin
            failures = failures + 1;
            $display("FAIL SPI word after the reset %04x after %0d edges", spi_received, spi_edges);
        end else
            $display("ok   SPI word after the reset %04x", spi_received);
        access(1, 12'h010, {1'b1, 8'h63, 1'b0, 7'h20}, 0, 0, 0);
        wait_idle(17);
        if (slave_registers[8'h63] != 8'h96) begin
            failures = failures + 1;
            $display("FAIL I2C byte after the reset landed as %02x", slave_registers[8'h63]);
        end else
            $display("ok   I2C byte after the reset %02x", slave_registers[8'h63]);

        if (failures == 0)
            $display("PASS management_registers");
        else
            $display("FAIL management_registers, %0d failures", failures);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL management_registers, simulation time limit");
        $finish;
    end

endmodule
