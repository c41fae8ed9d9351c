`timescale 1ns / 1ps

// 2M x 32 pipelined no-turnaround SRAM, seen at its own pins
module tb_sram #(
    parameter int PORT = 0,
    parameter int READ_EDGE = 1,

    // device, assumed in *I/O timing*, section SRAM ports (Device figures)
    parameter real SETUP = 1.4,
    parameter real HOLD = 0.4,
    parameter real CLOCK_TO_OUTPUT = 3.2,
    parameter real OUTPUT_HOLD = 1.5,
    parameter real DEVICE_TURN_ON = 1.5,
    parameter real DEVICE_TURN_OFF = 3.0,

    // camera and board, assumed in *I/O timing*, section SRAM ports (Board and I/O figures): I/O
    // register and tristate register clock to pad, flight mismatch and clock network skew
    parameter real OUTPUT_TO_PAD_MIN = 1.0,
    parameter real OUTPUT_TO_PAD_MAX = 1.5,
    parameter real CAMERA_TURN_ON_MIN = 1.0,
    parameter real CAMERA_TURN_ON_MAX = 1.5,
    parameter real CAMERA_TURN_OFF_MIN = 1.0,
    parameter real CAMERA_TURN_OFF_MAX = 1.5,
    parameter real FLIGHT_MISMATCH = 0.1,
    parameter real NETWORK_SKEW = 0.1,

    parameter real STOPPED_AFTER = 20.0
) (
    input  wire        clock,
    input  wire [20:0] address,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire [31:0] dq_in,
    input  wire [31:0] controller_drive,
    output reg         drive = 1'b0,
    output reg  [31:0] drive_value = 32'd0
);

    import "DPI-C" function int unsigned tb_sram_access(input int port, input int write,
                                                          input int unsigned address, input int unsigned data);
    import "DPI-C" function void tb_sram_error(input int port, input string text);

    // The testbench delays every camera output, the forwarded clock included, by one nominal
    // amount. A change seen here may therefore lie this much earlier or later against the
    // clock edge seen here, and every window below is widened by it.
    localparam real OUTPUT_SPREAD = OUTPUT_TO_PAD_MAX - OUTPUT_TO_PAD_MIN + FLIGHT_MISMATCH + NETWORK_SKEW;
    localparam real ON_EARLY = OUTPUT_TO_PAD_MAX - CAMERA_TURN_ON_MIN + FLIGHT_MISMATCH + NETWORK_SKEW;
    localparam real ON_LATE = CAMERA_TURN_ON_MAX - OUTPUT_TO_PAD_MIN + FLIGHT_MISMATCH + NETWORK_SKEW;
    localparam real OFF_EARLY = OUTPUT_TO_PAD_MAX - CAMERA_TURN_OFF_MIN + FLIGHT_MISMATCH + NETWORK_SKEW;
    localparam real OFF_LATE = CAMERA_TURN_OFF_MAX - OUTPUT_TO_PAD_MIN + FLIGHT_MISMATCH + NETWORK_SKEW;

    // access pipeline, index 0 is the edge just taken
    bit        slot_valid [0:3];
    bit        slot_write [0:3];
    bit [20:0] slot_address [0:3];

    initial
        for (int i = 0; i < 4; i++) begin
            slot_valid[i] = 1'b0;
            slot_write[i] = 1'b0;
            slot_address[i] = 21'd0;
        end

    realtime last_edge = -100.0;
    realtime write_edge = -100.0;
    realtime data_changed = 0.0;
    realtime control_changed = 0.0;
    realtime address_changed = 0.0;
    bit [31:0] camera_drive = 32'd0;
    realtime camera_on = -100.0;
    realtime camera_off = -100.0;
    realtime device_off = -100.0;

    // hold after the edge that took the value
    always @(ce_n or we_n) begin
        if ($realtime - OUTPUT_SPREAD - last_edge < HOLD)
            tb_sram_error(PORT, "CE# or WE# changed inside the hold window");
        control_changed = $realtime;
    end

    always @(address) begin
        if ($realtime - OUTPUT_SPREAD - last_edge < HOLD && slot_valid[0])
            tb_sram_error(PORT, "address changed inside the hold window");
        address_changed = $realtime;
    end

    always @(dq_in) begin
        if ($realtime - OUTPUT_SPREAD - write_edge < HOLD)
            tb_sram_error(PORT, "write data changed inside the hold window");
        data_changed = $realtime;
    end

    // Each DQ pin has its own enable. The first pin to turn on and the last to turn off set the
    // contention checks, and the last to turn on and the first to turn off the write data checks.
    always @(controller_drive) begin
        if (|(controller_drive & ~camera_drive)) begin
            camera_on = $realtime;
            if (drive || $realtime - ON_EARLY < device_off)
                tb_sram_error(PORT, "camera drivers may turn on before the device releases the bus");
        end
        if (|(camera_drive & ~controller_drive)) begin
            camera_off = $realtime;
            if ($realtime - OFF_EARLY - write_edge < HOLD)
                tb_sram_error(PORT, "camera drivers may turn off inside the write data hold window");
        end
        camera_drive = controller_drive;
    end

    // stopped clock with an access presented
    initial
        forever begin
            #(STOPPED_AFTER);
            if ($realtime > 1000.0 && $realtime - last_edge > STOPPED_AFTER && ce_n === 1'b0)
                tb_sram_error(PORT, "access presented while the clock is stopped");
        end

    bit        read_slot;
    bit [31:0] read_word;

    always @(posedge clock) begin
        last_edge = $realtime;

        if ($isunknown({address, ce_n, we_n}))
            tb_sram_error(PORT, "address or control unknown at a clock edge");
        if ($realtime - control_changed - OUTPUT_SPREAD < SETUP)
            tb_sram_error(PORT, "CE# or WE# changed inside the setup window");
        if ($realtime - address_changed - OUTPUT_SPREAD < SETUP && ce_n == 1'b0)
            tb_sram_error(PORT, "address changed inside the setup window");

        for (int i = 3; i > 0; i--) begin
            slot_valid[i] = slot_valid[i-1];
            slot_write[i] = slot_write[i-1];
            slot_address[i] = slot_address[i-1];
        end
        slot_valid[0] = ce_n == 1'b0;
        slot_write[0] = we_n == 1'b0;
        slot_address[0] = address;
        if (slot_valid[0] && slot_valid[1] && slot_write[0] != slot_write[1])
            tb_sram_error(PORT, "access in the other direction at the edge after an access");

        // write data of the access two edges back, and the drive enable only for it
        if (slot_valid[2] && slot_write[2]) begin
            if (controller_drive != 32'hFFFF_FFFF)
                tb_sram_error(PORT, "write data not driven at its edge");
            else if ($realtime - camera_on - ON_LATE < SETUP)
                tb_sram_error(PORT, "camera drivers may turn on inside the write data setup window");
            else if ($realtime - data_changed - OUTPUT_SPREAD < SETUP)
                tb_sram_error(PORT, "write data changed inside the setup window");
            write_edge = $realtime;
            void'(tb_sram_access(PORT, 1, {11'd0, slot_address[2]}, dq_in));
        end else if (controller_drive != 32'd0) begin
            tb_sram_error(PORT, "drive enable asserted at an edge that takes no write data");
        end

        // a read taken one edge back is driven in this cycle and is valid at the next edge
        read_slot = slot_valid[READ_EDGE] && !slot_write[READ_EDGE];
        if (read_slot)
            read_word = tb_sram_access(PORT, 0, {11'd0, slot_address[READ_EDGE]}, 32'd0);
    end

    // The outputs turn on as early and off as late as the device may, and the bus carries the
    // complement of the new word from the end of the old word's hold to the clock-to-output time.
    always @(posedge clock) begin
        #(DEVICE_TURN_ON);
        if (read_slot && !drive) begin
            if (controller_drive != 32'd0 || $realtime - OFF_LATE < camera_off)
                tb_sram_error(PORT, "device may turn on before the camera drivers release the bus");
            drive = 1'b1;
        end
    end

    always @(posedge clock) begin
        #(OUTPUT_HOLD);
        drive_value = ~read_word;
    end

    always @(posedge clock) begin
        #(DEVICE_TURN_OFF);
        if (!read_slot && drive) begin
            drive = 1'b0;
            device_off = $realtime;
        end
    end

    always @(posedge clock) begin
        #(CLOCK_TO_OUTPUT);
        if (read_slot)
            drive_value = read_word;
    end

endmodule
