`timescale 1ns/1ps
module link_registers_tb;

    reg         clock = 1'b0;
    reg         reset = 1'b0;
    reg  [7:0]  frame_sent = 8'd0;
    wire [7:0]  link_enable;
    reg         register_request = 1'b0;
    reg         register_write = 1'b0;
    reg  [11:0] register_address = 12'd0;
    reg  [31:0] register_write_data = 32'd0;
    wire        register_done;
    wire [31:0] register_read_data;
    wire        register_error;

    always #3.333 clock = ~clock;

    link_registers registers (
        .clock(clock), .reset(reset), .link_active(8'h00), .frame_sent(frame_sent),
        .link_enable(link_enable),
        .register_request(register_request), .register_write(register_write),
        .register_address(register_address), .register_write_data(register_write_data),
        .register_done(register_done), .register_read_data(register_read_data),
        .register_error(register_error)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR %s at %t", message, $time);
            errors++;
        end
    endtask

    task automatic access(input bit write, input [11:0] address, input [31:0] data, output [31:0] read_data);
        @(negedge clock);
        register_request = 1'b1;
        register_write = write;
        register_address = address;
        register_write_data = data;
        @(negedge clock);
        register_request = 1'b0;
        check(register_done, "access done a cycle after its request");
        read_data = register_read_data;
    endtask

    task automatic domain_reset();
        @(negedge clock) reset = 1'b1;
        repeat (16) @(negedge clock);
        reset = 1'b0;
    endtask

    initial begin
        bit [31:0] value;

        check(link_enable == 8'hFF, "LINK_CONTROL starts at 0xFF");
        access(0, 12'h000, 0, value);
        check(value == 32'h0000_00FF, "LINK_CONTROL reads 0xFF before any write");

        access(1, 12'h000, 32'h0000_005A, value);
        check(link_enable == 8'h5A, "LINK_CONTROL written");
        repeat (3) begin
            @(negedge clock) frame_sent = 8'h04;
            @(negedge clock) frame_sent = 8'h00;
        end
        access(0, 12'h028, 0, value);
        check(value == 3, "LINK_FRAMES 2 counts three frames");

        // settings kept, counters cleared
        domain_reset();
        check(link_enable == 8'h5A, "LINK_CONTROL kept through a domain reset");
        access(0, 12'h000, 0, value);
        check(value == 32'h0000_005A, "LINK_CONTROL reads its written value after the reset");
        access(0, 12'h028, 0, value);
        check(value == 0, "LINK_FRAMES 2 cleared by the reset");

        // access in the first cycle after the reset
        @(negedge clock) reset = 1'b1;
        repeat (16) @(negedge clock);
        reset = 1'b0;
        register_request = 1'b1;
        register_write = 1'b1;
        register_address = 12'h000;
        register_write_data = 32'h0000_00C3;
        @(negedge clock);
        register_request = 1'b0;
        check(register_done && !register_error, "write in the first cycle after the reset");
        check(link_enable == 8'hC3, "LINK_CONTROL written in the first cycle after the reset");

        access(1, 12'h004, 32'h1, value);
        check(register_error, "LINK_ACTIVE refuses a write");

        $display("link registers: %0d errors", errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
