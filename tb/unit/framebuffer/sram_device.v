`timescale 1ns / 1ps

// Read data that is not valid is driven inverted, so a sample outside the
// valid window is caught by the data checks. The outputs turn on as early and
// off as late as the device allows, to expose contention.
module sram_device #(
    parameter NAME = "sram",
    parameter READ_EDGES = 1,
    parameter real SETUP = 1.4,
    parameter real HOLD = 0.4,
    parameter real CLOCK_TO_OUTPUT = 3.2,
    parameter real OUTPUT_HOLD = 1.5,
    parameter real TURN_ON = 1.5,
    parameter real TURN_OFF = 3.0
) (
    input  wire        clock,
    input  wire [20:0] address,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire [31:0] dq,
    input  wire        controller_drive,
    output reg         driving = 1'b0,
    output reg  [31:0] drive_value = 32'd0
);

    reg [31:0] memory [0:2097151];

    integer errors = 0;
    integer writes = 0;
    integer reads = 0;
    integer index;

    initial
        for (index = 0; index < 2097152; index = index + 1)
            memory[index] = 32'd0;

    task report;
        input [8*64-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t %0s: %0s", $realtime, NAME, text);
        end
    endtask

    // pin changes
    realtime select_changed = -100.0;
    realtime address_changed = -100.0;
    realtime data_changed = -100.0;
    realtime last_edge = -100.0;
    realtime write_edge = -100.0;
    reg      clock_seen = 1'b0;
    reg      selected = 1'b0;

    always @(ce_n or we_n) begin
        if (!clock_seen && (ce_n !== 1'b1 || we_n !== 1'b1))
            report("CE# or WE# not high before the clock runs");
        if ($realtime - last_edge < HOLD)
            report("CE# or WE# hold");
        select_changed = $realtime;
    end

    always @(address) begin
        if ($realtime - last_edge < HOLD && selected)
            report("address hold");
        address_changed = $realtime;
    end

    always @(dq or controller_drive) begin
        if ($realtime - write_edge < HOLD)
            report("write data hold");
        data_changed = $realtime;
    end

    // contention at the device pins
    always @(driving or controller_drive)
        if (driving && controller_drive)
            report("both sides drive the data bus");

    // access pipeline, index 0 is the access taken at the latest edge
    reg        slot_valid [0:3];
    reg        slot_write [0:3];
    reg [20:0] slot_address [0:3];
    reg        read_now = 1'b0;
    reg [20:0] read_address = 21'd0;

    initial
        for (index = 0; index < 4; index = index + 1) begin
            slot_valid[index] = 1'b0;
            slot_write[index] = 1'b0;
            slot_address[index] = 21'd0;
        end

    always @(posedge clock) begin
        clock_seen = 1'b1;
        last_edge = $realtime;

        if (ce_n !== 1'b0 && ce_n !== 1'b1)
            report("CE# unknown at a clock edge");
        if ($realtime - select_changed < SETUP)
            report("CE# or WE# setup");
        selected = ce_n === 1'b0;
        if (selected && (^address === 1'bx || (we_n !== 1'b0 && we_n !== 1'b1)))
            report("address or WE# unknown in an access");
        if (selected && $realtime - address_changed < SETUP)
            report("address setup");

        for (index = 3; index > 0; index = index - 1) begin
            slot_valid[index] = slot_valid[index-1];
            slot_write[index] = slot_write[index-1];
            slot_address[index] = slot_address[index-1];
        end
        slot_valid[0] = selected;
        slot_write[0] = we_n === 1'b0;
        slot_address[0] = address;

        // the controller leaves an idle cycle at each change of direction
        if (slot_valid[0] && slot_valid[1] && slot_write[0] != slot_write[1])
            report("read and write at adjacent edges");

        // write data of the access two edges back
        if (slot_valid[2] && slot_write[2]) begin
            if (controller_drive !== 1'b1)
                report("write data not driven");
            else if ($realtime - data_changed < SETUP)
                report("write data setup");
            else if (^dq === 1'bx)
                report("write data unknown");
            memory[slot_address[2]] = dq;
            write_edge = $realtime;
            writes = writes + 1;
        end

        // read slot that starts at this edge
        read_now = slot_valid[READ_EDGES] && !slot_write[READ_EDGES];
        read_address = slot_address[READ_EDGES];
        if (read_now)
            reads = reads + 1;
    end

    // read data timing after each edge
    always @(posedge clock) begin
        #(OUTPUT_HOLD);
        drive_value = ~memory[read_address];
    end

    always @(posedge clock) begin
        #(TURN_ON);
        if (read_now)
            driving = 1'b1;
    end

    always @(posedge clock) begin
        #(TURN_OFF);
        if (!read_now)
            driving = 1'b0;
    end

    always @(posedge clock) begin
        #(CLOCK_TO_OUTPUT);
        if (read_now)
            drive_value = memory[read_address];
    end

endmodule
