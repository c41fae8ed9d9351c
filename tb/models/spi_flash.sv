`timescale 1ns/1ps
module spi_flash #(
    parameter [23:0] JEDEC_ID = 24'hEF4018,
    parameter integer SIZE = 16777216,
    // typical, maximum or short, and +flash_timing= sets it for every instance
    parameter TIMING = "typical",
    parameter NAME = "flash"
) (
    input  wire sck,
    input  wire cs_n,
    input  wire d0,
    output wire d1,
    input  wire d2,
    input  wire d3
);

    // busy times in ns, assumed figures of common 128 Mbit parts
    localparam real PROGRAM_TYPICAL = 700.0e3;
    localparam real PROGRAM_MAXIMUM = 3.0e6;
    localparam real PROGRAM_SHORT = 20.0e3;
    localparam real ERASE_TYPICAL = 150.0e6;
    localparam real ERASE_MAXIMUM = 2.0e9;
    localparam real ERASE_SHORT = 200.0e3;

    // interface limits in ns, assumed figures of common 128 Mbit parts
    localparam real PERIOD_MIN = 7.5;
    localparam real READ_PERIOD_MIN = 20.0;
    localparam real DATA_SETUP = 2.0;
    localparam real DATA_HOLD = 3.0;
    localparam real SELECT_SETUP = 5.0;
    localparam real SELECT_HOLD = 5.0;
    localparam real DESELECT_MIN = 10.0;
    localparam real DESELECT_AFTER_WRITE = 50.0;
    localparam real OUTPUT_HOLD = 1.5;
    localparam real OUTPUT_VALID = 6.0;

    localparam [7:0] WRITE_ENABLE = 8'h06;
    localparam [7:0] WRITE_DISABLE = 8'h04;
    localparam [7:0] READ_STATUS = 8'h05;
    localparam [7:0] READ_ID = 8'h9F;
    localparam [7:0] READ_DATA = 8'h03;
    localparam [7:0] PAGE_PROGRAM = 8'h02;
    localparam [7:0] SECTOR_ERASE = 8'hD8;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PROGRAMMING = 2'd1;
    localparam [1:0] ERASING = 2'd2;

    reg [7:0] memory [0:SIZE-1];

    reg       write_in_progress = 1'b0;
    reg       write_enable_latch = 1'b0;
    reg [2:0] block_protect = 3'd0;
    reg       stuck_busy = 1'b0;

    real program_time;
    real erase_time;

    // counters for the testbench
    integer violations = 0;
    integer protect_refusals = 0;
    integer cut_commands = 0;
    integer commands = 0;
    integer programs = 0;
    integer erases = 0;
    integer opcode_count [0:255];
    reg [7:0] last_opcode = 8'h00;

    integer i;
    reg [8*16-1:0] timing_name;
    real figure;

    initial begin
        for (i = 0; i < SIZE; i = i + 1)
            memory[i] = 8'hFF;
        for (i = 0; i < 256; i = i + 1)
            opcode_count[i] = 0;
        timing_name = {TIMING};
        if ($value$plusargs("flash_timing=%s", timing_name)) ;
        set_timing(timing_name);
        if ($value$plusargs("flash_program_ns=%f", figure))
            program_time = figure;
        if ($value$plusargs("flash_erase_ns=%f", figure))
            erase_time = figure;
    end

    task set_timing(input [8*16-1:0] name);
        begin
            if (name == "maximum") begin
                program_time = PROGRAM_MAXIMUM;
                erase_time = ERASE_MAXIMUM;
            end else if (name == "short") begin
                program_time = PROGRAM_SHORT;
                erase_time = ERASE_SHORT;
            end else if (name == "typical") begin
                program_time = PROGRAM_TYPICAL;
                erase_time = ERASE_TYPICAL;
            end else begin
                $display("ERROR %0s: unknown timing %0s", NAME, name);
                violations = violations + 1;
                program_time = PROGRAM_TYPICAL;
                erase_time = ERASE_TYPICAL;
            end
        end
    endtask

    task set_times(input real program_ns, input real erase_ns);
        begin
            program_time = program_ns;
            erase_time = erase_ns;
        end
    endtask

    task violation(input [8*96-1:0] text);
        begin
            violations = violations + 1;
            $display("ERROR %0s: %0s at %.1f ns", NAME, text, $realtime);
        end
    endtask

    // back door
    task load(input [8*256-1:0] file, input integer base, input integer count);
        $readmemh(file, memory, base, base + count - 1);
    endtask

    task dump(input [8*256-1:0] file, input integer base, input integer count);
        $writememh(file, memory, base, base + count - 1);
    endtask

    task fill(input integer base, input integer count, input [7:0] value);
        for (i = base; i < base + count; i = i + 1)
            memory[i] = value;
    endtask

    function [7:0] peek(input integer address);
        peek = memory[address];
    endfunction

    task poke(input integer address, input [7:0] value);
        memory[address] = value;
    endtask

    task set_block_protect(input [2:0] bits);
        block_protect = bits;
    endtask

    // operation in progress
    reg  [1:0]  operation = IDLE;
    reg  [23:0] operation_address = 24'd0;
    real        operation_start;
    real        operation_length;
    reg         operation_expired = 1'b0;
    integer     operation_serial = 0;
    reg  [7:0]  page_data [0:255];
    reg  [7:0]  page_order [0:255];
    integer     page_bytes = 0;

    wire upper_half_protected = block_protect != 3'd0;

    // A flash that never clears busy keeps WIP set after its next program or
    // erase, and after the one in progress. Clearing the fault ends an
    // operation whose time has run out.
    task set_stuck_busy(input fault);
        begin
            stuck_busy = fault;
            if (!fault && write_in_progress && operation_expired)
                complete_operation;
        end
    endtask

    // serial interface
    reg         selected = 1'b0;
    reg         discard = 1'b0;
    reg         pins_flagged = 1'b0;
    integer     rises = 0;
    reg  [7:0]  shift = 8'd0;
    reg  [7:0]  opcode = 8'd0;
    reg  [23:0] address = 24'd0;
    reg  [7:0]  out_byte = 8'd0;
    reg  [7:0]  offset = 8'd0;
    reg         d1_out = 1'b0;
    reg         d1_drive = 1'b0;
    real        last_rise = -1.0e9;
    real        last_select = -1.0e9;
    real        last_deselect = -1.0e9;
    real        last_d0_change = -1.0e9;
    real        deselect_needed = 0.0;
    real        shortest_period;

    task start_operation(input [1:0] kind, input [23:0] target, input real length);
        begin
            operation = kind;
            operation_address = target;
            operation_start = $realtime;
            operation_length = length;
            operation_expired = 1'b0;
            write_in_progress = 1'b1;
            operation_serial = operation_serial + 1;
            fork
                expire_after(operation_serial, length);
            join_none
        end
    endtask

    task automatic expire_after(input integer serial, input real length);
        begin
            #(length);
            if (serial == operation_serial && write_in_progress) begin
                operation_expired = 1'b1;
                if (!stuck_busy)
                    complete_operation;
            end
        end
    endtask

    // Program writes the bytes in the order they were sent and erase walks up
    // the sector, so that a power cut leaves the first part done.
    task apply_operation(input integer done_bytes);
        integer n;
        reg [23:0] target;
        begin
            if (operation == PROGRAMMING)
                for (n = 0; n < done_bytes && n < page_bytes; n = n + 1) begin
                    target = {operation_address[23:8], page_order[n]};
                    memory[target] = memory[target] & page_data[page_order[n]];
                end
            else if (operation == ERASING)
                for (n = 0; n < done_bytes && n < 65536; n = n + 1)
                    memory[{operation_address[23:16], 16'd0} + n] = 8'hFF;
        end
    endtask

    task complete_operation;
        begin
            apply_operation(65536);
            operation = IDLE;
            write_in_progress = 1'b0;
            write_enable_latch = 1'b0;
            operation_serial = operation_serial + 1;
        end
    endtask

    // Power is lost and comes back at once. A program keeps the first part of
    // its bytes and an erase the first part of its sector, in proportion to
    // the time the operation has run, and the command being sent is lost.
    task power_cut;
        real fraction;
        integer total;
        integer done_bytes;
        begin
            if (write_in_progress) begin
                fraction = ($realtime - operation_start) / operation_length;
                if (fraction > 1.0)
                    fraction = 1.0;
                total = operation == PROGRAMMING ? page_bytes : 65536;
                done_bytes = $rtoi(fraction * total);
                apply_operation(done_bytes);
                $display("- %0s: power cut during %0s at 0x%06h, %0d of %0d bytes done", NAME,
                         operation == PROGRAMMING ? "program" : "erase", operation_address, done_bytes, total);
            end
            operation = IDLE;
            write_in_progress = 1'b0;
            write_enable_latch = 1'b0;
            operation_serial = operation_serial + 1;
            selected = 1'b0;
        end
    endtask

    assign d1 = !cs_n && d1_drive ? d1_out : 1'bz;

    always @(negedge cs_n) begin
        if (sck)
            violation("select with SCK high, not mode 0");
        if ($realtime - last_deselect < deselect_needed)
            violation("select too soon after the last command");
        selected = 1'b1;
        discard = 1'b0;
        pins_flagged = 1'b0;
        rises = 0;
        opcode = 8'h00;
        d1_drive = 1'b0;
        last_select = $realtime;
        last_rise = -1.0e9;
        shortest_period = 1.0e9;
    end

    always @(d0) begin
        if (!cs_n && selected && $realtime - last_rise < DATA_HOLD)
            violation("D0 changed within its hold time after SCK rose");
        last_d0_change = $realtime;
    end

    always @(posedge sck)
        if (!cs_n && selected) begin
            if (rises == 0 && $realtime - last_select < SELECT_SETUP)
                violation("SCK rose too soon after select");
            if ($realtime - last_d0_change < DATA_SETUP)
                violation("D0 changed within its setup time before SCK rose");
            if ((d2 !== 1'b1 || d3 !== 1'b1) && !pins_flagged) begin
                violation("D2 or D3 not high while selected");
                pins_flagged = 1'b1;
            end
            if (rises != 0) begin
                if ($realtime - last_rise < shortest_period)
                    shortest_period = $realtime - last_rise;
                if ($realtime - last_rise < PERIOD_MIN)
                    violation("SCK period below the limit");
            end
            last_rise = $realtime;
            shift = {shift[6:0], d0};
            rises = rises + 1;

            if (rises == 8) begin
                opcode = shift;
                commands = commands + 1;
                opcode_count[shift] = opcode_count[shift] + 1;
                last_opcode = shift;
                if (write_in_progress && shift != READ_STATUS) begin
                    $display("ERROR %0s: command 0x%02h while busy at %.1f ns", NAME, shift, $realtime);
                    violations = violations + 1;
                    discard = 1'b1;
                end else if (shift != WRITE_ENABLE && shift != WRITE_DISABLE && shift != READ_STATUS &&
                             shift != READ_ID && shift != READ_DATA && shift != PAGE_PROGRAM && shift != SECTOR_ERASE) begin
                    $display("ERROR %0s: unsupported command 0x%02h at %.1f ns", NAME, shift, $realtime);
                    violations = violations + 1;
                    discard = 1'b1;
                end
                if (shift == PAGE_PROGRAM)
                    page_bytes = 0;
            end else if (rises > 8 && rises <= 32 && !discard) begin
                address = {address[22:0], d0};
            end else if (rises > 32 && rises % 8 == 0 && !discard && opcode == PAGE_PROGRAM) begin
                // later bytes wrap within the page, and only the last 256 are kept
                offset = address[7:0] + rises / 8 - 5;
                page_data[offset] = shift;
                if (page_bytes < 256) begin
                    page_order[page_bytes] = offset;
                    page_bytes = page_bytes + 1;
                end
            end
        end

    // output, driven from the falling edge after the opcode
    always @(negedge sck)
        if (!cs_n && selected && !discard && rises >= 8) begin
            if (rises % 8 == 0) begin
                case (opcode)
                    READ_STATUS: out_byte = {3'b000, block_protect, write_enable_latch, write_in_progress};
                    READ_ID: out_byte = rises == 8 ? JEDEC_ID[23:16] : rises == 16 ? JEDEC_ID[15:8] :
                                        rises == 24 ? JEDEC_ID[7:0] : 8'h00;
                    READ_DATA: out_byte = rises >= 32 ? memory[(address + rises / 8 - 4) % SIZE] : 8'h00;
                    default: out_byte = 8'h00;
                endcase
            end
            if (opcode == READ_STATUS || opcode == READ_ID || (opcode == READ_DATA && rises >= 32)) begin
                d1_drive = 1'b1;
                d1_out <= #(OUTPUT_HOLD) 1'bx;
                d1_out <= #(OUTPUT_VALID) out_byte[7 - rises % 8];
            end
        end

    always @(posedge cs_n) begin
        if (selected) begin
            if ($realtime - last_rise < SELECT_HOLD)
                violation("deselect too soon after SCK rose");
            if (opcode == READ_DATA && rises > 8 && shortest_period < READ_PERIOD_MIN)
                violation("SCK above 50 MHz in a read");
            deselect_needed = DESELECT_MIN;
            if (rises != 0 && rises < 8)
                cut_command("opcode");
            else if (!discard && rises >= 8)
                execute;
        end
        selected = 1'b0;
        d1_drive = 1'b0;
        last_deselect = $realtime;
    end

    task execute;
        begin
            if ((opcode == WRITE_ENABLE || opcode == WRITE_DISABLE || opcode == PAGE_PROGRAM ||
                 opcode == SECTOR_ERASE) && rises % 8 != 0)
                cut_command("command");
            else
                case (opcode)
                    WRITE_ENABLE: write_enable_latch = 1'b1;
                    WRITE_DISABLE: write_enable_latch = 1'b0;
                    PAGE_PROGRAM:
                        if (rises < 40)
                            violation("page program without data");
                        else if (!write_enable_latch)
                            violation("page program without write enable");
                        else if (upper_half_protected && address >= SIZE / 2)
                            refuse("page program");
                        else begin
                            programs = programs + 1;
                            deselect_needed = DESELECT_AFTER_WRITE;
                            start_operation(PROGRAMMING, address, program_time);
                        end
                    SECTOR_ERASE:
                        if (rises != 32)
                            violation("sector erase not 32 bits long");
                        else if (!write_enable_latch)
                            violation("sector erase without write enable");
                        else if (upper_half_protected && address >= SIZE / 2)
                            refuse("sector erase");
                        else begin
                            erases = erases + 1;
                            deselect_needed = DESELECT_AFTER_WRITE;
                            start_operation(ERASING, address, erase_time);
                        end
                    default: ;
                endcase
        end
    endtask

    // A deselect off a byte boundary drops a write command, as a reset of the
    // master may do, so it is counted and not a violation.
    task cut_command(input [8*8-1:0] what);
        begin
            cut_commands = cut_commands + 1;
            $display("- %0s: %0s 0x%02h cut after %0d bits and ignored at %.1f ns", NAME, what, shift, rises, $realtime);
        end
    endtask

    task refuse(input [8*16-1:0] what);
        begin
            protect_refusals = protect_refusals + 1;
            write_enable_latch = 1'b0;
            $display("- %0s: %0s at 0x%06h refused by block protect at %.1f ns", NAME, what, address, $realtime);
        end
    endtask

endmodule
