`timescale 1ns/1ps
module flash_controller_tb;

    reg clock = 1'b0;

    always #4 clock = ~clock;

    // shortened waits against the short busy times of the model (program
    // 20 us, erase 200 us)
    localparam int PROGRAM_TIMEOUT = 5000;
    localparam int ERASE_TIMEOUT = 50000;
    localparam int KEY_TIMEOUT = 20000;
    localparam int REBOOT_WAIT = 12500;
    localparam int REBOOT_PULSE = 125;

    localparam longint PROGRAM_LIMIT = 60000;
    localparam longint ERASE_LIMIT = 80000;
    localparam longint QUICK_LIMIT = 2000;

    flash_harness #(
        .NAME("main"), .PROGRAM_TIMEOUT(PROGRAM_TIMEOUT), .ERASE_TIMEOUT(ERASE_TIMEOUT), .KEY_TIMEOUT(KEY_TIMEOUT)
    ) main (.clock(clock));

    // golden base moved to the top of the flash, so that the jump sector is
    // refused for its own sake
    flash_harness #(
        .NAME("jump"), .JEDEC_ID(24'hC22018), .DIVIDER(8), .PROGRAM_TIMEOUT(PROGRAM_TIMEOUT),
        .ERASE_TIMEOUT(ERASE_TIMEOUT), .KEY_TIMEOUT(KEY_TIMEOUT), .GOLDEN_BASE(25'h1000000)
    ) jump (.clock(clock));

    flash_harness #(.NAME("defaults"), .DEFAULTS(1'b1)) defaults (.clock(clock));

    localparam [15:0] FLASH_ID = 16'h7000;
    localparam [15:0] FLASH_STATUS = 16'h7004;
    localparam [15:0] FLASH_ADDRESS = 16'h7008;
    localparam [15:0] FLASH_LENGTH = 16'h700C;
    localparam [15:0] FLASH_COMMAND = 16'h7010;
    localparam [15:0] FLASH_CRC = 16'h7014;
    localparam [15:0] FLASH_KEY = 16'h7018;
    localparam [15:0] FLASH_REBOOT = 16'h701C;
    localparam [15:0] FLASH_BUFFER_0 = 16'h7400;
    localparam [15:0] FLASH_BUFFER_1 = 16'h7500;

    localparam [31:0] ERASE_KEY = 32'h55504454;
    localparam [31:0] REBOOT_KEY = 32'h424F4F54;

    localparam [2:0] READ_ID = 3'd1;
    localparam [2:0] ERASE = 3'd2;
    localparam [2:0] PROGRAM = 3'd3;
    localparam [2:0] READ_PAGE = 3'd4;
    localparam [2:0] CRC = 3'd5;

    localparam [3:0] NONE = 4'd0;
    localparam [3:0] REFUSED_ADDRESS = 4'd1;
    localparam [3:0] MISALIGNED = 4'd2;
    localparam [3:0] TIME_OUT = 4'd3;
    localparam [3:0] MISMATCH = 4'd4;
    localparam [3:0] NO_KEY = 4'd5;
    localparam [3:0] UNKNOWN = 4'd6;

    function automatic int total_errors();
        return main.errors + jump.errors + defaults.errors + main.flash.violations + jump.flash.violations +
               defaults.flash.violations;
    endfunction

    int passed = 0;
    int failed = 0;

    task automatic close_case(input string name, input int errors_before);
        if (total_errors() == errors_before) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s: %0d errors", name, total_errors() - errors_before);
        end
    endtask

    // Each erase or program gets its own key, and the flash counts what
    // reached it.
    task automatic keyed_command(input bit [2:0] code, input bit buffer, input bit [23:0] flash_address,
                                 input bit [3:0] expected_error, input string context_name);
        int programs;
        int erases;
        programs = main.flash.programs;
        erases = main.flash.erases;
        main.arm_key();
        main.run_command(code, buffer, flash_address, expected_error, code == ERASE ? ERASE_LIMIT : PROGRAM_LIMIT,
                         context_name);
        if (expected_error != NONE && expected_error != MISMATCH && expected_error != TIME_OUT)
            main.check(main.flash.programs == programs && main.flash.erases == erases,
                       $sformatf("%s: the flash was written", context_name));
    endtask

    task automatic jump_command(input bit [2:0] code, input bit [23:0] flash_address, input bit [3:0] expected_error,
                                input string context_name);
        int programs;
        int erases;
        programs = jump.flash.programs;
        erases = jump.flash.erases;
        jump.arm_key();
        jump.run_command(code, 1'b0, flash_address, expected_error, code == ERASE ? ERASE_LIMIT : 2 * PROGRAM_LIMIT,
                         context_name);
        if (expected_error != NONE)
            jump.check(jump.flash.programs == programs && jump.flash.erases == erases,
                       $sformatf("%s: the flash was written", context_name));
    endtask

    task automatic expect_key(input bit armed, input string context_name);
        bit [31:0] value;
        main.read_register(FLASH_KEY, value);
        main.check(value == {31'd0, armed}, $sformatf("%s: FLASH_KEY reads 0x%08h", context_name, value));
        main.read_register(FLASH_STATUS, value);
        main.check(value[2] == armed, $sformatf("%s: unlocked bit %0d in the status", context_name, value[2]));
    endtask

    // a CRC command against the testbench's own CRC of the model's contents
    task automatic crc_case(input bit [23:0] flash_address, input int length, input string context_name);
        bit [31:0] expected;
        expected = main.crc32(flash_address, length);
        main.write_register(FLASH_LENGTH, length);
        main.run_command(CRC, 1'b0, flash_address, NONE, 64 * length + QUICK_LIMIT, context_name);
        main.expect_register(FLASH_CRC, expected, context_name);
    endtask

    initial begin
        int        errors_before;
        bit [31:0] value;
        bit        failed_access;
        longint    at;
        longint    start;
        int        count;
        bit [31:0] status;
        bit [15:0] unused_addresses[9] = '{16'h7020, 16'h7024, 16'h7080, 16'h7100, 16'h73FC, 16'h7600, 16'h7700,
                                           16'h7800, 16'h7FFC};
        string     check_string = "123456789";

        // power-up
        errors_before = total_errors();
        repeat (20) @(posedge clock);
        @(negedge clock);
        main.reset = 1'b0;
        jump.reset = 1'b0;
        defaults.reset = 1'b0;
        main.expect_register_now(FLASH_STATUS, 32'd0, "power-up");
        main.expect_register(FLASH_ID, 32'd0, "power-up");
        main.expect_register(FLASH_ADDRESS, 32'd0, "power-up");
        main.expect_register(FLASH_LENGTH, 32'd0, "power-up");
        main.expect_register(FLASH_COMMAND, 32'd0, "power-up");
        main.expect_register(FLASH_CRC, 32'd0, "power-up");
        main.expect_register(FLASH_KEY, 32'd0, "power-up");
        main.expect_register(FLASH_REBOOT, 32'd0, "power-up");
        main.check(main.spi_select_n && !main.spi_clock && main.reboot_release, "outputs idle after power-up");
        close_case("power-up values", errors_before);

        // register map
        errors_before = total_errors();
        main.write_register(FLASH_ADDRESS, 32'hFFFFFFFF);
        main.expect_register(FLASH_ADDRESS, 32'h00FFFFFF, "address width");
        main.write_register(FLASH_LENGTH, 32'hFFFFFFFF);
        main.expect_register(FLASH_LENGTH, 32'h01FFFFFF, "length width");
        main.write_register(FLASH_ADDRESS, 32'h00123400);
        main.write_register(FLASH_LENGTH, 32'h00000100);
        main.expect_register(FLASH_ADDRESS, 32'h00123400, "address");
        main.expect_register(FLASH_LENGTH, 32'h00000100, "length");
        foreach (unused_addresses[k]) begin
            main.read_register(unused_addresses[k], value, 1'b1);
            main.write_register(unused_addresses[k], 32'h0, 1'b1);
        end
        main.write_register(FLASH_ID, 32'h0, 1'b1);
        main.write_register(FLASH_STATUS, 32'h0, 1'b1);
        main.write_register(FLASH_CRC, 32'h0, 1'b1);
        main.write_register(FLASH_BUFFER_0 + 16'hFC, 32'hA1B2C3D4);
        main.write_register(FLASH_BUFFER_1 + 16'hFC, 32'h11223344);
        main.write_register(FLASH_BUFFER_0, 32'h01020304);
        main.expect_register(FLASH_BUFFER_0 + 16'hFC, 32'hA1B2C3D4, "buffer 0 last word");
        main.expect_register(FLASH_BUFFER_1 + 16'hFC, 32'h11223344, "buffer 1 last word");
        main.expect_register(FLASH_BUFFER_0, 32'h01020304, "buffer 0 first word");
        main.check(main.events.size() == 0, "event without a command");
        close_case("register map", errors_before);

        // read ID and status register 1
        errors_before = total_errors();
        main.run_command(READ_ID, 1'b0, 24'h123457, NONE, QUICK_LIMIT, "read ID");
        main.expect_register(FLASH_ID, 32'h00EF4018, "read ID");
        main.read_status(status);
        main.check(status == main.status_after(READ_ID, NONE, 8'h00), $sformatf("status 0x%08h after read ID", status));
        main.expect_register(FLASH_COMMAND, {29'd0, READ_ID}, "read ID");
        main.flash.set_block_protect(3'b111);
        main.run_command(READ_ID, 1'b0, 24'h000000, NONE, QUICK_LIMIT, "read ID with block protect");
        main.read_status(status);
        main.check(status[23:16] == 8'h1C, $sformatf("flash status 0x%02h with block protect", status[23:16]));
        main.flash.set_block_protect(3'b000);
        jump.run_command(READ_ID, 1'b0, 24'h000000, NONE, QUICK_LIMIT, "read ID of another part");
        jump.expect_register(FLASH_ID, 32'h00C22018, "read ID of another part");
        close_case("read ID and status (command 1)", errors_before);

        // erase
        errors_before = total_errors();
        main.flash.fill(24'h00FFF0, 16, 8'h00);
        main.flash.fill(24'h010000, 16, 8'h00);
        main.flash.fill(24'h01FFF0, 32, 8'h00);
        keyed_command(ERASE, 1'b0, 24'h010000, NONE, "erase");
        count = 0;
        for (int n = 24'h010000; n < 24'h020000; n++)
            if (main.flash.peek(n) != 8'hFF)
                count++;
        main.check(count == 0, $sformatf("%0d bytes of the sector not erased", count));
        main.check(main.flash.peek(24'h00FFFF) == 8'h00 && main.flash.peek(24'h020000) == 8'h00,
                   "erase went past its sector");
        expect_key(1'b0, "after an erase");
        main.expect_register(FLASH_COMMAND, {29'd0, ERASE}, "erase");
        close_case("sector erase (command 2)", errors_before);

        // program, with the read-back compare
        errors_before = total_errors();
        main.fill_buffer(1'b0, 1);
        keyed_command(PROGRAM, 1'b0, 24'h010000, NONE, "program");
        main.expect_flash_page(24'h010000, 1, "program");
        expect_key(1'b0, "after a program");
        main.expect_register(FLASH_COMMAND, {29'd0, PROGRAM}, "program");
        main.fill_buffer(1'b1, 2);
        keyed_command(PROGRAM, 1'b1, 24'h010100, NONE, "program from buffer 1");
        main.expect_flash_page(24'h010100, 2, "program from buffer 1");
        main.expect_register(FLASH_COMMAND, {27'd0, 1'b1, 1'b0, PROGRAM}, "program from buffer 1");
        close_case("page program (command 3)", errors_before);

        // read page
        errors_before = total_errors();
        main.run_command(READ_PAGE, 1'b1, 24'h010000, NONE, PROGRAM_LIMIT, "read page");
        main.expect_buffer(1'b1, 1, "read page");
        main.expect_register(FLASH_COMMAND, {27'd0, 1'b1, 1'b0, READ_PAGE}, "read page");
        for (int n = 0; n < 256; n++)
            main.flash.poke(24'hFFFF00 + n, main.pattern(n, 7));
        main.run_command(READ_PAGE, 1'b0, 24'hFFFF00, NONE, PROGRAM_LIMIT, "read the jump page");
        main.expect_buffer(1'b0, 7, "read the jump page");
        main.run_command(READ_PAGE, 1'b0, 24'h800000, NONE, PROGRAM_LIMIT, "read at the golden base");
        main.expect_buffer_from_flash(1'b0, 24'h800000, "read at the golden base");
        close_case("read page (command 4)", errors_before);

        // CRC
        errors_before = total_errors();
        for (int n = 0; n < check_string.len(); n++)
            main.flash.poke(24'h200000 + n, check_string[n]);
        main.check(main.crc32(24'h200000, 9) == 32'hCBF43926, "testbench CRC of 123456789");
        crc_case(24'h200000, 9, "CRC of 123456789");
        main.expect_register(FLASH_CRC, 32'hCBF43926, "CRC of 123456789");
        crc_case(24'h010000, 1, "CRC of one byte");
        crc_case(24'h00FFF3, 1000, "CRC across a sector boundary");
        crc_case(24'hFFFF00, 256, "CRC up to the end of the flash");
        crc_case(24'h010000, 0, "CRC of no byte");
        main.expect_register(FLASH_CRC, 32'h00000000, "CRC of no byte");
        main.write_register(FLASH_LENGTH, 256);
        main.run_command(CRC, 1'b0, 24'hFFFF01, REFUSED_ADDRESS, QUICK_LIMIT, "CRC past the end of the flash");
        main.write_register(FLASH_LENGTH, 25'h1000000);
        main.run_command(CRC, 1'b0, 24'h000001, REFUSED_ADDRESS, QUICK_LIMIT, "CRC of 16 MB from address 1");
        close_case("CRC-32 (command 5)", errors_before);

        // The largest length the register holds must not wrap the range
        // check. A command accepted here would run for seconds, so a reset
        // ends it before the next case.
        errors_before = total_errors();
        main.write_register(FLASH_LENGTH, 32'h01FFFFFF);
        main.run_command(CRC, 1'b0, 24'h000001, REFUSED_ADDRESS, QUICK_LIMIT, "CRC of the largest length from address 1");
        main.reset_pulse(4);
        main.events.delete();
        main.write_register(FLASH_LENGTH, 32'h01000001);
        main.run_command(CRC, 1'b0, 24'hFFFFFF, REFUSED_ADDRESS, QUICK_LIMIT, "CRC of 16 MB + 1 from the last byte");
        main.reset_pulse(4);
        main.events.delete();
        close_case("CRC range check at the largest length", errors_before);

        // unknown codes, checked ahead of the address
        errors_before = total_errors();
        main.run_command(3'd0, 1'b0, 24'h000000, UNKNOWN, QUICK_LIMIT, "code 0");
        main.run_command(3'd6, 1'b0, 24'h000000, UNKNOWN, QUICK_LIMIT, "code 6");
        main.arm_key();
        main.run_command(3'd7, 1'b1, 24'hFFFF01, UNKNOWN, QUICK_LIMIT, "code 7 at a refused address");
        close_case("unknown commands (error 6)", errors_before);

        // golden base, one page either side
        errors_before = total_errors();
        keyed_command(ERASE, 1'b0, 24'h7F0000, NONE, "erase below the golden base");
        main.fill_buffer(1'b0, 3);
        keyed_command(PROGRAM, 1'b0, 24'h7FFF00, NONE, "program the page below the golden base");
        main.expect_flash_page(24'h7FFF00, 3, "program the page below the golden base");
        keyed_command(PROGRAM, 1'b0, 24'h800000, REFUSED_ADDRESS, "program at the golden base");
        keyed_command(ERASE, 1'b0, 24'h800000, REFUSED_ADDRESS, "erase at the golden base");
        keyed_command(PROGRAM, 1'b0, 24'hC00000, REFUSED_ADDRESS, "program in the golden image");
        keyed_command(ERASE, 1'b0, 24'hFF0000, REFUSED_ADDRESS, "erase the jump sector");
        keyed_command(PROGRAM, 1'b0, 24'hFFFF00, REFUSED_ADDRESS, "program the jump page");
        main.check(main.flash.peek(24'h800000) == 8'hFF, "golden base written");
        close_case("golden base (error 1)", errors_before);

        // jump sector alone, with the golden base at 16 MB
        errors_before = total_errors();
        jump_command(ERASE, 24'hFE0000, NONE, "jump: erase below the jump sector");
        jump.fill_buffer(1'b0, 4);
        jump_command(PROGRAM, 24'hFEFF00, NONE, "jump: program the page below the jump sector");
        jump.expect_flash_page(24'hFEFF00, 4, "jump: program the page below the jump sector");
        jump_command(PROGRAM, 24'hFF0000, REFUSED_ADDRESS, "jump: program the first page of the jump sector");
        jump_command(PROGRAM, 24'hFFFE00, REFUSED_ADDRESS, "jump: program inside the jump sector");
        jump_command(PROGRAM, 24'hFFFF00, REFUSED_ADDRESS, "jump: program the jump page");
        jump_command(ERASE, 24'hFF0000, REFUSED_ADDRESS, "jump: erase the jump sector");
        jump_command(PROGRAM, 24'h800000, NONE, "jump: program at 0x800000");
        jump.expect_flash_page(24'h800000, 4, "jump: program at 0x800000");
        jump.run_command(READ_PAGE, 1'b1, 24'hFFFF00, NONE, 2 * PROGRAM_LIMIT, "jump: read the jump page");
        jump.check(jump.sck_high_wrong == 0 && jump.sck_low_short == 0 && jump.sck_periods > 0,
                   $sformatf("jump: %0d SCK periods, %0d high phases not 4 cycles, %0d low phases short",
                             jump.sck_periods, jump.sck_high_wrong, jump.sck_low_short));
        close_case("jump sector with the golden base moved (error 1), divider 8", errors_before);

        // alignment, checked after the address and ahead of the key
        errors_before = total_errors();
        keyed_command(ERASE, 1'b0, 24'h7F8000, MISALIGNED, "erase at half a sector");
        keyed_command(ERASE, 1'b0, 24'h010100, MISALIGNED, "erase at a page");
        keyed_command(PROGRAM, 1'b0, 24'h010080, MISALIGNED, "program at half a page");
        keyed_command(PROGRAM, 1'b0, 24'h010001, MISALIGNED, "program at one byte");
        main.run_command(READ_PAGE, 1'b0, 24'h000080, MISALIGNED, QUICK_LIMIT, "read at half a page");
        keyed_command(ERASE, 1'b0, 24'h800100, REFUSED_ADDRESS, "misaligned erase above the golden base");
        main.write_register(FLASH_KEY, 32'd0);
        main.run_command(ERASE, 1'b0, 24'h010100, MISALIGNED, QUICK_LIMIT, "misaligned erase without key");
        main.run_command(ERASE, 1'b0, 24'h900000, REFUSED_ADDRESS, QUICK_LIMIT, "refused erase without key");
        close_case("misaligned addresses (error 2) and the order of the checks", errors_before);

        // key
        errors_before = total_errors();
        count = main.flash.erases;
        main.run_command(ERASE, 1'b0, 24'h020000, NO_KEY, QUICK_LIMIT, "erase without key");
        main.run_command(PROGRAM, 1'b0, 24'h020000, NO_KEY, QUICK_LIMIT, "program without key");
        main.arm_key();
        expect_key(1'b1, "armed");
        main.write_register(FLASH_KEY, 32'h55504455);
        expect_key(1'b0, "another value");
        main.run_command(ERASE, 1'b0, 24'h020000, NO_KEY, QUICK_LIMIT, "erase after another key value");
        main.check(main.flash.erases == count, "erase without key reached the flash");
        close_case("no key (error 5)", errors_before);

        errors_before = total_errors();
        main.arm_key();
        start = main.answer_cycle;
        main.wait_cycles(KEY_TIMEOUT - 64 - (main.cycle - start));
        expect_key(1'b1, "just before the time-out");
        main.arm_key();
        start = main.answer_cycle;
        main.wait_cycles(KEY_TIMEOUT - 32 - (main.cycle - start));
        main.run_command(ERASE, 1'b0, 24'h020000, NONE, ERASE_LIMIT, "erase just before the key time-out");
        main.arm_key();
        start = main.answer_cycle;
        main.wait_cycles(KEY_TIMEOUT + 32);
        expect_key(1'b0, "after the time-out");
        main.run_command(ERASE, 1'b0, 24'h020000, NO_KEY, QUICK_LIMIT, "erase after the key time-out");
        // a command write restarts the time
        main.arm_key();
        main.wait_cycles(KEY_TIMEOUT * 6 / 10);
        main.run_command(READ_ID, 1'b0, 24'h000000, NONE, QUICK_LIMIT, "read ID while the key is armed");
        expect_key(1'b1, "after a read ID");
        main.wait_cycles(KEY_TIMEOUT * 6 / 10);
        main.run_command(ERASE, 1'b0, 24'h020000, NONE, ERASE_LIMIT, "erase 1.2 key times after its key");
        close_case("key time-out", errors_before);

        errors_before = total_errors();
        main.arm_key();
        main.reset_pulse(4);
        main.expect_register_now(FLASH_KEY, 32'd0, "key after a reset");
        expect_key(1'b0, "after a reset");
        main.run_command(ERASE, 1'b0, 24'h020000, NO_KEY, QUICK_LIMIT, "erase after a reset");
        close_case("key cleared by an uplink domain reset", errors_before);

        // compare mismatch on a page programmed without its erase
        errors_before = total_errors();
        main.flash.fill(24'h010200, 256, 8'h00);
        main.fill_buffer(1'b0, 5);
        keyed_command(PROGRAM, 1'b0, 24'h010200, MISMATCH, "program without erase");
        main.check(main.spi_select_n, "CS# low after a mismatch");
        main.fill_buffer(1'b1, 1);
        keyed_command(PROGRAM, 1'b1, 24'h010000, NONE, "the same data programmed again");
        close_case("compare mismatch (error 4)", errors_before);

        // flash time-outs
        errors_before = total_errors();
        main.flash.set_stuck_busy(1'b1);
        main.fill_buffer(1'b0, 6);
        count = main.flash.programs;
        main.arm_key();
        main.start_command(PROGRAM, 1'b0, 24'h020000);
        wait (main.flash.programs != count);
        start = main.cycle;
        main.finish_command(PROGRAM, 24'h020000, TIME_OUT, PROGRAM_LIMIT, "program time-out", at);
        main.check(at - start >= PROGRAM_TIMEOUT - 8 && at - start <= PROGRAM_TIMEOUT + 400,
                   $sformatf("program timed out %0d cycles after its program command", at - start));
        main.check(main.spi_select_n, "CS# low after a time-out");
        // the start poll waits with the erase time-out
        start = main.cycle;
        main.run_command(READ_ID, 1'b0, 24'h000000, TIME_OUT, ERASE_TIMEOUT + 2000, "read ID with a stuck flash");
        main.check(main.cycle - start >= ERASE_TIMEOUT, $sformatf("start poll gave up after %0d cycles",
                                                                   main.cycle - start));
        main.flash.set_stuck_busy(1'b0);
        main.run_command(READ_ID, 1'b0, 24'h000000, NONE, QUICK_LIMIT, "read ID after the fault clears");
        main.flash.set_stuck_busy(1'b1);
        count = main.flash.erases;
        main.arm_key();
        main.start_command(ERASE, 1'b0, 24'h030000);
        wait (main.flash.erases != count);
        start = main.cycle;
        main.finish_command(ERASE, 24'h030000, TIME_OUT, ERASE_TIMEOUT + 2000, "erase time-out", at);
        main.check(at - start >= ERASE_TIMEOUT - 8 && at - start <= ERASE_TIMEOUT + 400,
                   $sformatf("erase timed out %0d cycles after its erase command", at - start));
        main.flash.set_stuck_busy(1'b0);
        // busy times just inside the time-outs pass
        main.flash.set_times(0.9 * PROGRAM_TIMEOUT * 8.0, 0.9 * ERASE_TIMEOUT * 8.0);
        keyed_command(ERASE, 1'b0, 24'h030000, NONE, "erase at 0.9 of the time-out");
        main.fill_buffer(1'b0, 6);
        keyed_command(PROGRAM, 1'b0, 24'h030000, NONE, "program at 0.9 of the time-out");
        main.expect_flash_page(24'h030000, 6, "program at 0.9 of the time-out");
        main.flash.set_timing("short");
        close_case("flash time-out (error 3)", errors_before);

        // command and reboot while busy
        errors_before = total_errors();
        main.fill_buffer(1'b0, 8);
        count = main.reboot_pulses;
        main.arm_key();
        main.start_command(ERASE, 1'b0, 24'h040000);
        main.wait_cycles(100);
        main.write_register(FLASH_COMMAND, {29'd0, READ_ID}, 1'b1);
        main.read_status(status);
        main.check(status[0] && !status[1] && status[3] && status[14:12] == ERASE && status[11:8] == NONE,
                   $sformatf("status 0x%08h after a refused command", status));
        main.expect_register(FLASH_COMMAND, {29'd0, ERASE}, "refused command");
        main.write_register(FLASH_ADDRESS, 32'h00123400);
        main.write_register(FLASH_REBOOT, REBOOT_KEY, 1'b1);
        main.expect_register(FLASH_REBOOT, 32'd0, "reboot while busy");
        main.finish_command(ERASE, 24'h040000, NONE, ERASE_LIMIT, "erase with refused writes", at, 1'b1);
        main.wait_cycles(REBOOT_WAIT + REBOOT_PULSE + 100);
        main.check(main.reboot_pulses == count, "reboot pulse after a reboot refused while busy");
        main.run_command(READ_ID, 1'b0, 24'h123400, NONE, QUICK_LIMIT, "read ID after the refusals");
        close_case("command and reboot while busy (refused bit)", errors_before);

        // page buffers while a program runs
        errors_before = total_errors();
        main.fill_buffer(1'b0, 9);
        main.arm_key();
        main.start_command(PROGRAM, 1'b0, 24'h040000);
        main.fill_buffer(1'b1, 10);
        main.write_register(FLASH_BUFFER_0, 32'h0, 1'b1);
        main.write_register(FLASH_BUFFER_0 + 16'hFC, 32'h0, 1'b1);
        main.read_register(FLASH_BUFFER_0 + 16'h14, value, 1'b1);
        main.read_status(status);
        main.check(status[0], "program ended before the buffers were tried");
        main.finish_command(PROGRAM, 24'h040000, NONE, PROGRAM_LIMIT, "program beside buffer writes", at);
        main.expect_flash_page(24'h040000, 9, "program beside buffer writes");
        main.expect_buffer(1'b0, 9, "program beside buffer writes");
        main.expect_buffer(1'b1, 10, "buffer filled during a program");
        main.start_command(READ_PAGE, 1'b1, 24'h040000);
        main.write_register(FLASH_BUFFER_1 + 16'h40, 32'h0, 1'b1);
        main.read_register(FLASH_BUFFER_1, value, 1'b1);
        main.fill_buffer(1'b0, 11);
        main.finish_command(READ_PAGE, 24'h040000, NONE, PROGRAM_LIMIT, "read page beside buffer writes", at);
        main.expect_buffer(1'b1, 9, "read page beside buffer writes");
        main.expect_buffer(1'b0, 11, "buffer filled during a read page");
        main.arm_key();
        main.start_command(ERASE, 1'b0, 24'h050000);
        main.fill_buffer(1'b0, 12);
        main.fill_buffer(1'b1, 13);
        main.finish_command(ERASE, 24'h050000, NONE, ERASE_LIMIT, "erase beside buffer writes", at);
        main.expect_buffer(1'b0, 12, "buffer 0 filled during an erase");
        main.expect_buffer(1'b1, 13, "buffer 1 filled during an erase");
        close_case("page buffers beside a running command", errors_before);

        // uplink domain reset in mid-program and in mid-erase
        errors_before = total_errors();
        main.write_register(FLASH_LENGTH, 32'h01ABCDEF);
        main.fill_buffer(1'b0, 14);
        main.arm_key();
        main.start_command(PROGRAM, 1'b0, 24'h050000);
        wait (main.flash.write_in_progress);
        main.reset_pulse(4);
        main.expect_register_now(FLASH_STATUS, 32'd0, "reset in mid-program");
        main.expect_register(FLASH_ADDRESS, 32'h00050000, "address kept through a reset");
        main.expect_register(FLASH_LENGTH, 32'h01ABCDEF, "length kept through a reset");
        main.expect_register(FLASH_ID, 32'd0, "ID after a reset");
        main.expect_register(FLASH_CRC, 32'd0, "CRC after a reset");
        main.check(main.flash.write_in_progress, "the flash finished before the next command");
        main.run_command(READ_PAGE, 1'b1, 24'h050000, NONE, PROGRAM_LIMIT, "read page after a reset in mid-program");
        main.expect_buffer(1'b1, 14, "read page after a reset in mid-program");
        main.flash.fill(24'h060000, 256, 8'h00);
        main.arm_key();
        main.start_command(ERASE, 1'b0, 24'h060000);
        wait (main.flash.write_in_progress);
        main.wait_cycles(1000);
        main.reset_pulse(4);
        main.fill_buffer(1'b0, 15);
        main.check(main.flash.write_in_progress, "the flash finished the erase before the next command");
        keyed_command(PROGRAM, 1'b0, 24'h060000, NONE, "program after a reset in mid-erase");
        main.expect_flash_page(24'h060000, 15, "program after a reset in mid-erase");
        close_case("uplink domain reset in mid-program and mid-erase", errors_before);

        // resets at many points of a command, each followed by a command
        errors_before = total_errors();
        for (int k = 0; k < 24; k++) begin
            bit [2:0]  code;
            bit [23:0] page;
            int        ended;
            ended = 0;
            code = k % 3 == 2 ? READ_PAGE : PROGRAM;
            page = 24'h070000 + 256 * k;
            main.fill_buffer(k % 2, 16 + k);
            main.arm_key();
            main.start_command(code, k % 2, page);
            main.wait_cycles(37 + 911 * k);
            main.reset_pulse(1 + k % 3);
            // a command that ended before the reset has raised its event
            while (main.events.size() != 0) begin
                main.check(main.events[0].argument == {page, 5'd0, code},
                           $sformatf("event 0x%08h of a command cut by a reset", main.events[0].argument));
                void'(main.events.pop_front());
                ended++;
            end
            main.check(ended <= 1, $sformatf("%0d events from one command", ended));
            main.run_command(READ_ID, 1'b0, 24'h000000, NONE, PROGRAM_LIMIT,
                             $sformatf("read ID after a reset %0d cycles into a command", 37 + 911 * k));
        end
        close_case("resets at 24 points of a command", errors_before);

        // the event is stamped when the command ends
        errors_before = total_errors();
        begin
            longint last_busy;
            longint first_done;
            bit [31:0] argument;
            bit        seen;
            main.arm_key();
            main.start_command(ERASE, 1'b0, 24'h080000);
            do begin
                main.read_status(status);
                if (status[0])
                    last_busy = main.answer_cycle;
            end while (status[0]);
            first_done = main.answer_cycle;
            main.check(status[1], "not done after busy");
            main.wait_event(100, argument, at, seen);
            main.check(seen && at >= last_busy - main.ANSWER_LIMIT && at <= first_done,
                       $sformatf("event at cycle %0d, last busy read %0d, first done read %0d", at, last_busy,
                                 first_done));
        end
        close_case("event time stamp", errors_before);

        // reboot
        errors_before = total_errors();
        count = main.reboot_pulses;
        main.check(count == 0 && jump.reboot_pulses == 0 && defaults.reboot_pulses == 0, "reboot pulse before any reboot");
        main.write_register(FLASH_REBOOT, 32'h424F4F55, 1'b1);
        main.expect_register(FLASH_REBOOT, 32'd0, "reboot with the wrong key");
        main.read_status(status);
        main.check(status[4:3] == 2'b00, $sformatf("status 0x%08h after a reboot with the wrong key", status));
        main.wait_cycles(REBOOT_WAIT + REBOOT_PULSE + 100);
        main.check(main.reboot_pulses == count, "reboot pulse without its key");
        main.write_register(FLASH_REBOOT, REBOOT_KEY);
        start = main.answer_cycle;
        main.expect_register(FLASH_REBOOT, 32'd1, "reboot pending");
        main.read_status(status);
        main.check(status[4], $sformatf("status 0x%08h with a reboot pending", status));
        main.write_register(FLASH_COMMAND, {29'd0, READ_ID}, 1'b1);
        main.write_register(FLASH_REBOOT, REBOOT_KEY, 1'b1);
        main.read_status(status);
        main.check(status[3] && status[4], $sformatf("status 0x%08h after writes refused by a pending reboot", status));
        main.check(main.reboot_release, "reboot pulse before its wait");
        wait (main.reboot_pulses != count);
        main.check(main.reboot_fall - start >= REBOOT_WAIT - 2 && main.reboot_fall - start <= REBOOT_WAIT + 4,
                   $sformatf("reboot pulse %0d cycles after the acknowledge", main.reboot_fall - start));
        wait (main.reboot_release);
        repeat (2) @(posedge clock);
        main.check(main.reboot_rise - main.reboot_fall >= REBOOT_PULSE - 1 &&
                   main.reboot_rise - main.reboot_fall <= REBOOT_PULSE + 1,
                   $sformatf("reboot pulse %0d cycles long", main.reboot_rise - main.reboot_fall));
        main.wait_cycles(REBOOT_WAIT + REBOOT_PULSE + 100);
        main.check(main.reboot_pulses == count + 1, $sformatf("%0d reboot pulses", main.reboot_pulses - count));
        main.check(main.events.size() == 0, "event from a reboot or a refused command");
        main.reset_pulse(4);
        main.expect_register(FLASH_REBOOT, 32'd0, "reboot after a reset");
        close_case("reboot", errors_before);

        errors_before = total_errors();
        count = main.reboot_pulses;
        main.write_register(FLASH_REBOOT, REBOOT_KEY);
        main.wait_cycles(REBOOT_WAIT / 2);
        main.reset_pulse(4);
        main.expect_register(FLASH_REBOOT, 32'd0, "reboot cancelled by a reset");
        main.wait_cycles(REBOOT_WAIT + REBOOT_PULSE + 100);
        main.check(main.reboot_pulses == count, "reboot pulse after a reset during its wait");
        main.run_command(READ_ID, 1'b0, 24'h000000, NONE, QUICK_LIMIT, "read ID after a cancelled reboot");
        main.write_register(FLASH_REBOOT, REBOOT_KEY);
        wait (!main.reboot_release);
        main.wait_cycles(40);
        @(negedge clock);
        main.reset = 1'b1;
        @(posedge clock);
        @(negedge clock);
        main.check(main.reboot_release, "reboot drive held one cycle into a reset");
        main.reset = 1'b0;
        main.wait_cycles(REBOOT_WAIT + REBOOT_PULSE + 100);
        main.check(main.reboot_pulses == count + 1, "reboot pulse again after a reset during the pulse");
        main.expect_register(FLASH_REBOOT, 32'd0, "reboot after a reset during the pulse");
        close_case("reboot cancelled by an uplink domain reset", errors_before);

        // defaults: 3 ms program, program time-out, divider
        errors_before = total_errors();
        defaults.flash.set_times(3.0e6, 200.0e3);
        defaults.fill_buffer(1'b0, 20);
        defaults.arm_key();
        defaults.run_command(PROGRAM, 1'b0, 24'h000000, NONE, 500000, "defaults: program at the maximum time");
        defaults.expect_flash_page(24'h000000, 20, "defaults: program at the maximum time");
        defaults.flash.set_stuck_busy(1'b1);
        count = defaults.flash.programs;
        defaults.arm_key();
        defaults.start_command(PROGRAM, 1'b0, 24'h000100);
        wait (defaults.flash.programs != count);
        start = defaults.cycle;
        defaults.finish_command(PROGRAM, 24'h000100, TIME_OUT, 500000, "defaults: program time-out", at);
        defaults.check(at - start >= 468750 - 8 && at - start <= 468750 + 400,
                       $sformatf("defaults: program timed out %0d cycles after its program command", at - start));
        defaults.flash.set_stuck_busy(1'b0);
        count = defaults.reboot_pulses;
        defaults.write_register(FLASH_REBOOT, REBOOT_KEY);
        start = defaults.answer_cycle;
        wait (defaults.reboot_pulses != count);
        wait (defaults.reboot_release);
        repeat (2) @(posedge clock);
        defaults.check(defaults.reboot_fall - start >= 25000 - 2 && defaults.reboot_fall - start <= 25000 + 4 &&
                       defaults.reboot_rise - defaults.reboot_fall >= 125 - 1 &&
                       defaults.reboot_rise - defaults.reboot_fall <= 125 + 1,
                       $sformatf("defaults: reboot pulse %0d cycles after the acknowledge, %0d cycles long",
                                 defaults.reboot_fall - start, defaults.reboot_rise - defaults.reboot_fall));
        defaults.reset_pulse(4);
        defaults.check(defaults.controller.dut.ERASE_TIMEOUT == 312500000 &&
                       defaults.controller.dut.KEY_TIMEOUT == 134217728,
                       "defaults: erase or key time-out parameter");
        defaults.check(defaults.sck_high_wrong == 0 && defaults.sck_low_short == 0 && defaults.sck_periods > 0,
                       $sformatf("defaults: %0d SCK periods, %0d high phases not 2 cycles, %0d low phases short",
                                 defaults.sck_periods, defaults.sck_high_wrong, defaults.sck_low_short));
        close_case("default program time-out, reboot wait and pulse, and divider", errors_before);

        // outputs in every reset and at power-up, counted throughout
        errors_before = total_errors();
        main.check(main.sck_high_wrong == 0 && main.sck_low_short == 0,
                   $sformatf("main: %0d high phases not 2 cycles, %0d low phases short", main.sck_high_wrong,
                             main.sck_low_short));
        for (int k = 0; k < 3; k++) begin
            int select_count;
            int clock_count;
            int reboot_count;
            select_count = k == 0 ? main.select_in_reset : k == 1 ? jump.select_in_reset : defaults.select_in_reset;
            clock_count = k == 0 ? main.clock_in_reset : k == 1 ? jump.clock_in_reset : defaults.clock_in_reset;
            reboot_count = k == 0 ? main.reboot_in_reset : k == 1 ? jump.reboot_in_reset : defaults.reboot_in_reset;
            main.check(select_count == 0 && clock_count == 0 && reboot_count == 0,
                       $sformatf("instance %0d: CS# low in %0d, SCK high in %0d, reboot driven in %0d reset cycles",
                                 k, select_count, clock_count, reboot_count));
        end
        main.check(main.events.size() == 0 && jump.events.size() == 0 && defaults.events.size() == 0,
                   "events left over");
        close_case("CS# high, SCK low and reboot released in every reset", errors_before);

        $display("flash controller: %0d flash commands, %0d programs, %0d erases, %0d cut by a reset, %0d SPI rule violations",
                 main.flash.commands + jump.flash.commands + defaults.flash.commands,
                 main.flash.programs + jump.flash.programs + defaults.flash.programs,
                 main.flash.erases + jump.flash.erases + defaults.flash.erases,
                 main.flash.cut_commands + jump.flash.cut_commands + defaults.flash.cut_commands,
                 main.flash.violations + jump.flash.violations + defaults.flash.violations);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #100ms;
        $display("ERROR timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
