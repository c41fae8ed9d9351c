`timescale 1ns / 1ps

module i2c_master_tb;

    localparam [6:0] DEVICE = 7'h50;

    reg clock = 1'b0;
    always #4 clock = ~clock;
    reg reset = 1'b1;

    reg        start = 1'b0;
    reg  [6:0] device = 7'd0;
    reg        read = 1'b0;
    reg  [7:0] register_address = 8'd0;
    reg  [7:0] write_data = 8'd0;
    wire [7:0] read_data;
    wire       busy;
    wire       no_acknowledge;
    wire       scl_drive_low;
    wire       sda_drive_low;

    // open-drain bus
    reg  device_scl_low = 1'b0;
    reg  device_sda_low = 1'b0;
    wire scl = !(scl_drive_low || device_scl_low);
    wire sda = !(sda_drive_low || device_sda_low);

    i2c_master #(.QUARTER_PERIOD(25)) dut (
        .clock(clock), .reset(reset), .start(start), .device(device), .read(read),
        .register_address(register_address), .write_data(write_data), .read_data(read_data),
        .busy(busy), .no_acknowledge(no_acknowledge),
        .scl_in(scl), .sda_in(sda), .scl_drive_low(scl_drive_low), .sda_drive_low(sda_drive_low)
    );

    integer failures = 0;

    // bus monitor, one word per condition or byte (S a0a 05a Sr a1a 3cn P),
    // where a byte ends in a for acknowledge and n for none
    reg [8*120:1] bus_log = "";
    reg [7:0]     monitor_shift = 8'd0;
    integer       monitor_bits = 0;
    reg           monitor_active = 1'b0;

    always @(negedge sda)
        if (scl) begin
            if (monitor_active && monitor_bits > 1) begin
                failures = failures + 1;
                $display("FAIL start after %0d bits of a byte at %0t", monitor_bits, $time);
            end
            $sformat(bus_log, "%0s%0s", bus_log, monitor_active ? " Sr" : "S");
            monitor_active = 1'b1;
            monitor_bits = 0;
        end

    always @(posedge sda)
        if (scl && monitor_active) begin
            if (monitor_bits > 1) begin
                failures = failures + 1;
                $display("FAIL stop after %0d bits of a byte at %0t", monitor_bits, $time);
            end
            $sformat(bus_log, "%0s P", bus_log);
            monitor_active = 1'b0;
        end

    always @(posedge scl)
        if (monitor_active) begin
            if (monitor_bits < 8) begin
                monitor_shift = {monitor_shift[6:0], sda};
                monitor_bits = monitor_bits + 1;
            end else begin
                $sformat(bus_log, "%0s %02x%0s", bus_log, monitor_shift, sda ? "n" : "a");
                monitor_bits = 0;
            end
        end

    // device with 256 registers behind a register pointer, sampling SDA on
    // rising edges of SCL and changing it 100 ns after falling edges
    reg [7:0] device_registers [0:255];
    reg [7:0] device_pointer = 8'd0;
    reg [7:0] device_byte;
    reg       device_restart;
    reg       stretch_read = 1'b0;
    integer   k;

    task device_receive;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                @(posedge scl);
                device_byte = {device_byte[6:0], sda};
            end
        end
    endtask

    task device_acknowledge(input stretch);
        begin
            @(negedge scl);
            #100 device_sda_low = 1'b1;
            @(negedge scl);
            device_scl_low = stretch;
            #100 device_sda_low = 1'b0;
            if (stretch)
                #3000 device_scl_low = 1'b0;
        end
    endtask

    // the byte after the register pointer is either data or a repeated start
    task device_data_or_restart;
        begin
            @(posedge scl);
            device_byte[0] = sda;
            device_restart = 1'b0;
            fork : watch
                begin @(negedge sda); device_restart = 1'b1; disable watch; end
                begin @(negedge scl); disable watch; end
            join
        end
    endtask

    task device_transmit;
        begin
            for (k = 7; k >= 0; k = k - 1) begin
                device_sda_low = !device_registers[device_pointer][k];
                @(negedge scl);
                #100;
            end
            device_sda_low = 1'b0;
        end
    endtask

    initial begin : device_model
        for (k = 0; k < 256; k = k + 1)
            device_registers[k] = k ^ 8'hC3;
        forever begin
            @(negedge sda);
            if (scl) begin
                device_receive;
                if (device_byte[7:1] == DEVICE && !device_byte[0]) begin
                    device_acknowledge(1'b0);
                    device_receive;
                    device_pointer = device_byte;
                    device_acknowledge(1'b0);
                    device_data_or_restart;
                    if (device_restart) begin
                        device_receive;
                        if (device_byte == {DEVICE, 1'b1}) begin
                            device_acknowledge(stretch_read);
                            device_transmit;
                        end
                    end else begin
                        for (k = 1; k < 8; k = k + 1) begin
                            @(posedge scl);
                            device_byte = {device_byte[6:0], sda};
                        end
                        device_registers[device_pointer] = device_byte;
                        device_acknowledge(1'b0);
                    end
                end
            end
        end
    end

    task transfer(input [6:0] address, input is_read, input [7:0] pointer, input [7:0] data,
                  input expect_no_acknowledge, input [7:0] expect_data, input [8*120:1] expect_log);
        integer cycles;
        begin
            bus_log = "";
            @(posedge clock) begin
                start <= 1'b1;
                device <= address;
                read <= is_read;
                register_address <= pointer;
                write_data <= data;
            end
            @(posedge clock) start <= 1'b0;
            @(posedge clock);
            cycles = 0;
            while (busy && cycles < 100000) begin
                @(posedge clock);
                cycles = cycles + 1;
            end
            repeat (200) @(posedge clock);
            if (busy || no_acknowledge != expect_no_acknowledge || bus_log != expect_log ||
                    (is_read && read_data != expect_data)) begin
                failures = failures + 1;
                $display("FAIL %0s %02x register %02x: busy %0d, no acknowledge %0d, data %02x, bus %0s",
                         is_read ? "read" : "write", address, pointer, busy, no_acknowledge, read_data, bus_log);
                $display("     expected no acknowledge %0d, data %02x, bus %0s",
                         expect_no_acknowledge, expect_data, expect_log);
            end else
                $display("ok   %0s %02x register %02x: data %02x, bus %0s",
                         is_read ? "read" : "write", address, pointer, read_data, bus_log);
        end
    endtask

    initial begin
        repeat (5) @(posedge clock);
        reset <= 1'b0;
        repeat (5) @(posedge clock);

        // reads, with a zero and a one in the first data bit
        transfer(DEVICE, 1'b1, 8'h05, 8'h00, 1'b0, 8'hC6, "S a0a 05a Sr a1a c6n P");
        transfer(DEVICE, 1'b1, 8'h99, 8'h00, 1'b0, 8'h5A, "S a0a 99a Sr a1a 5an P");

        // write, then the same register read back
        transfer(DEVICE, 1'b0, 8'h42, 8'h3C, 1'b0, 8'h00, "S a0a 42a 3ca P");
        transfer(DEVICE, 1'b1, 8'h42, 8'h00, 1'b0, 8'h3C, "S a0a 42a Sr a1a 3cn P");

        // device holds SCL low before its data byte
        stretch_read = 1'b1;
        transfer(DEVICE, 1'b1, 8'h10, 8'h00, 1'b0, 8'hD3, "S a0a 10a Sr a1a d3n P");
        stretch_read = 1'b0;

        // no device at the address, and read_data keeps the last byte read
        transfer(7'h31, 1'b1, 8'h00, 8'h00, 1'b1, 8'hD3, "S 62n P");

        if (failures == 0)
            $display("PASS i2c_master");
        else
            $display("FAIL i2c_master, %0d failures", failures);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL i2c_master, simulation time limit");
        $finish;
    end

endmodule
