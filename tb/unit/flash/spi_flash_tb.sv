`timescale 1ns/1ps
module spi_flash_tb;

    reg  sck = 1'b0;
    reg  cs_n = 1'b1;
    reg  d0 = 1'b0;
    reg  d2 = 1'b1;
    reg  d3 = 1'b1;
    wire d1;

    spi_flash #(.TIMING("short"), .NAME("flash")) flash (
        .sck(sck), .cs_n(cs_n), .d0(d0), .d1(d1), .d2(d2), .d3(d3)
    );

    // master at 31.25 MHz unless a case changes it
    real half = 16.0;
    real gap = 60.0;

    task automatic select_flash();
        #(half);
        cs_n = 1'b0;
        #(half);
    endtask

    task automatic deselect_flash();
        #(half);
        cs_n = 1'b1;
        #(gap);
    endtask

    task automatic transfer(input bit [7:0] out, output bit [7:0] in);
        bit [7:0] received;
        for (int b = 7; b >= 0; b--) begin
            d0 = out[b];
            #(half);
            sck = 1'b1;
            received[b] = d1;
            #(half);
            sck = 1'b0;
        end
        in = received;
    endtask

    task automatic command(input bit [7:0] opcode);
        bit [7:0] unused;
        select_flash();
        transfer(opcode, unused);
        deselect_flash();
    endtask

    function automatic bit [7:0] pattern(input int address, input int seed);
        return 8'(address * 7 + seed * 13 + (address >> 8));
    endfunction

    task automatic read_status(output bit [7:0] status);
        select_flash();
        transfer(8'h05, status);
        transfer(8'h00, status);
        deselect_flash();
    endtask

    task automatic wait_ready(output real waited);
        bit [7:0] status;
        real start;
        start = $realtime;
        do begin
            read_status(status);
            #1000;
        end while (status[0] && $realtime - start < 10.0e6);
        waited = $realtime - start;
    endtask

    task automatic send_address(input bit [7:0] opcode, input int address);
        bit [7:0] unused;
        transfer(opcode, unused);
        transfer(8'(address >> 16), unused);
        transfer(8'(address >> 8), unused);
        transfer(8'(address), unused);
    endtask

    task automatic program_page(input int address, input int count, input int seed);
        bit [7:0] unused;
        command(8'h06);
        select_flash();
        send_address(8'h02, address);
        for (int n = 0; n < count; n++)
            transfer(pattern(n, seed), unused);
        deselect_flash();
    endtask

    task automatic erase_sector(input int address);
        command(8'h06);
        select_flash();
        send_address(8'hD8, address);
        deselect_flash();
    endtask

    bit [7:0] read_buffer [0:255];

    task automatic read_bytes(input int address, input int count);
        bit [7:0] value;
        select_flash();
        send_address(8'h03, address);
        for (int n = 0; n < count; n++) begin
            transfer(8'h00, value);
            read_buffer[n] = value;
        end
        deselect_flash();
    endtask

    int errors = 0;
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR %s at %.1f ns", message, $realtime);
            errors++;
        end
    endtask

    task automatic close_case(input string name, input int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s: %0d errors", name, errors - errors_before);
        end
    endtask

    // a rule broken on purpose must be counted by the model
    task automatic expect_violation(input string name, input int violations_before);
        if (flash.violations > violations_before) begin
            passed++;
            $display("PASS violation caught: %s", name);
        end else begin
            failed++;
            $display("FAIL violation not caught: %s", name);
        end
    endtask

    initial begin
        int errors_before;
        int violations_before;
        bit [7:0] value;
        bit [7:0] status;
        real waited;

        #100;

        // identification and status
        errors_before = errors;
        select_flash();
        transfer(8'h9F, value);
        transfer(8'h00, value);
        check(value == 8'hEF, $sformatf("manufacturer 0x%02h", value));
        transfer(8'h00, value);
        check(value == 8'h40, $sformatf("memory type 0x%02h", value));
        transfer(8'h00, value);
        check(value == 8'h18, $sformatf("capacity 0x%02h", value));
        deselect_flash();
        read_status(status);
        check(status == 8'h00, $sformatf("status 0x%02h after power-up", status));
        command(8'h06);
        read_status(status);
        check(status == 8'h02, $sformatf("status 0x%02h after write enable", status));
        command(8'h04);
        read_status(status);
        check(status == 8'h00, $sformatf("status 0x%02h after write disable", status));
        close_case("identification, status and write enable", errors_before);

        // program, read and NOR semantics
        errors_before = errors;
        read_bytes(24'h001000, 256);
        for (int n = 0; n < 256; n++)
            check(read_buffer[n] == 8'hFF, $sformatf("erased byte %0d reads 0x%02h", n, read_buffer[n]));
        program_page(24'h001000, 256, 1);
        read_status(status);
        check(status == 8'h03, $sformatf("status 0x%02h while programming", status));
        wait_ready(waited);
        check(waited > 15.0e3 && waited < 25.0e3, $sformatf("program took %.0f ns against 20 us", waited));
        read_status(status);
        check(status == 8'h00, $sformatf("status 0x%02h after program", status));
        read_bytes(24'h001000, 256);
        for (int n = 0; n < 256; n++)
            check(read_buffer[n] == pattern(n, 1), $sformatf("programmed byte %0d reads 0x%02h", n, read_buffer[n]));
        program_page(24'h001000, 256, 2);
        wait_ready(waited);
        read_bytes(24'h001000, 256);
        for (int n = 0; n < 256; n++)
            check(read_buffer[n] == (pattern(n, 1) & pattern(n, 2)),
                  $sformatf("byte %0d programmed twice reads 0x%02h", n, read_buffer[n]));
        close_case("page program clears bits only", errors_before);

        errors_before = errors;
        program_page(24'h0020F0, 32, 3);
        wait_ready(waited);
        read_bytes(24'h002000, 256);
        for (int n = 0; n < 256; n++)
            check(read_buffer[n] == (n >= 8'hF0 ? pattern(n - 8'hF0, 3) : n < 16 ? pattern(n + 16, 3) : 8'hFF),
                  $sformatf("wrapped program byte %0d reads 0x%02h", n, read_buffer[n]));
        close_case("page program wraps within its page", errors_before);

        errors_before = errors;
        erase_sector(24'h00ABCD);
        read_status(status);
        check(status == 8'h03, $sformatf("status 0x%02h while erasing", status));
        wait_ready(waited);
        check(waited > 190.0e3 && waited < 210.0e3, $sformatf("erase took %.0f ns against 200 us", waited));
        check(flash.peek(24'h001000) == 8'hFF && flash.peek(24'h00FFFF) == 8'hFF, "sector not erased");
        close_case("sector erase", errors_before);

        // back door load and dump
        errors_before = errors;
        for (int n = 0; n < 512; n++)
            flash.poke(24'h123400 + n, pattern(n, 4));
        flash.dump("flash_dump.hex", 24'h123400, 512);
        flash.fill(24'h123400, 512, 8'hFF);
        flash.load("flash_dump.hex", 24'h200000, 512);
        read_bytes(24'h200100, 256);
        for (int n = 0; n < 256; n++)
            check(read_buffer[n] == pattern(n + 256, 4), $sformatf("loaded byte %0d reads 0x%02h", n, read_buffer[n]));
        check(flash.peek(24'h123400) == 8'hFF && flash.peek(24'h200200) == 8'hFF, "fill or load range");
        close_case("load and dump", errors_before);

        // block protect over the upper half
        errors_before = errors;
        flash.set_block_protect(3'b001);
        read_status(status);
        check(status == 8'h04, $sformatf("status 0x%02h with BP0", status));
        program_page(24'h800000, 256, 5);
        erase_sector(24'hFF0000);
        flash.poke(24'hFF0000, 8'h00);
        erase_sector(24'hFF0000);
        wait_ready(waited);
        check(flash.protect_refusals == 3, $sformatf("%0d refusals by block protect", flash.protect_refusals));
        check(flash.peek(24'h800000) == 8'hFF && flash.peek(24'hFF0000) == 8'h00, "protected half written");
        program_page(24'h7FFF00, 16, 5);
        wait_ready(waited);
        check(flash.peek(24'h7FFF00) == pattern(0, 5), "lower half not written with BP set");
        flash.set_block_protect(3'b000);
        close_case("block protect", errors_before);

        // stuck busy
        errors_before = errors;
        flash.set_stuck_busy(1'b1);
        program_page(24'h003000, 4, 6);
        #100000;
        read_status(status);
        check(status[0] == 1'b1, "busy cleared with the fault set");
        flash.set_stuck_busy(1'b0);
        read_status(status);
        check(status[0] == 1'b0, "busy kept after the fault cleared");
        check(flash.peek(24'h003000) == pattern(0, 6), "stuck program not done after the fault cleared");
        close_case("never clears busy", errors_before);

        // power cut at half time
        errors_before = errors;
        erase_sector(24'h010000);
        wait_ready(waited);
        erase_sector(24'h020000);
        wait_ready(waited);
        for (int n = 0; n < 65536; n++)
            flash.poke(24'h020000 + n, 8'h00);
        erase_sector(24'h020000);
        #(100.0e3 - 2 * 8 * 32);
        flash.power_cut();
        read_status(status);
        check(status == 8'h00, $sformatf("status 0x%02h after power cut", status));
        check(flash.peek(24'h020000) == 8'hFF && flash.peek(24'h027000) == 8'hFF, "first part of the sector not erased");
        check(flash.peek(24'h028800) == 8'h00 && flash.peek(24'h02FFFF) == 8'h00, "last part of the sector erased");
        program_page(24'h010000, 256, 7);
        #(10.0e3 - 2 * 8 * 32);
        flash.power_cut();
        check(flash.peek(24'h010000) == pattern(0, 7) && flash.peek(24'h010070) == pattern(8'h70, 7),
              "first half of the page not programmed");
        check(flash.peek(24'h010090) == 8'hFF && flash.peek(24'h0100FF) == 8'hFF, "second half of the page programmed");
        close_case("power cut", errors_before);

        errors_before = errors;
        check(flash.violations == 0, $sformatf("%0d rule violations by the well-behaved master", flash.violations));
        close_case("no violation by the well-behaved master", errors_before);

        // rules broken on purpose
        violations_before = flash.violations;
        erase_sector(24'h030000);
        read_bytes(24'h000000, 4);
        expect_violation("read while busy", violations_before);
        wait_ready(waited);

        violations_before = flash.violations;
        half = 8.0;
        read_bytes(24'h000000, 4);
        half = 16.0;
        expect_violation("read at 62.5 MHz", violations_before);

        violations_before = flash.violations;
        select_flash();
        d0 = 1'b1;
        #(half);
        sck = 1'b1;
        d0 = 1'b0;
        #(half);
        sck = 1'b0;
        for (int b = 0; b < 7; b++) begin
            #(half);
            sck = 1'b1;
            #(half);
            sck = 1'b0;
        end
        deselect_flash();
        expect_violation("D0 changed with the rising edge", violations_before);

        violations_before = flash.violations;
        gap = 20.0;
        program_page(24'h040000, 1, 8);
        read_status(status);
        gap = 60.0;
        expect_violation("select 20 ns after a page program", violations_before);
        wait_ready(waited);

        violations_before = flash.violations;
        select_flash();
        send_address(8'h02, 24'h050000);
        transfer(8'h00, value);
        deselect_flash();
        expect_violation("page program without write enable", violations_before);

        violations_before = flash.violations;
        sck = 1'b1;
        #(half);
        cs_n = 1'b0;
        #(half);
        sck = 1'b0;
        deselect_flash();
        expect_violation("select with SCK high", violations_before);

        violations_before = flash.violations;
        command(8'h20);
        expect_violation("unsupported 4 KB erase", violations_before);

        violations_before = flash.violations;
        d3 = 1'b0;
        read_status(status);
        d3 = 1'b1;
        expect_violation("HOLD# low while selected", violations_before);

        errors_before = errors;
        violations_before = flash.cut_commands;
        select_flash();
        for (int b = 7; b >= 1; b--) begin
            d0 = b == 2 || b == 1;
            #(half);
            sck = 1'b1;
            #(half);
            sck = 1'b0;
        end
        deselect_flash();
        read_status(status);
        check(flash.cut_commands == violations_before + 1 && status == 8'h00,
              $sformatf("write enable cut after 7 bits: %0d cut, status 0x%02h", flash.cut_commands - violations_before, status));
        close_case("write enable cut after 7 bits is ignored", errors_before);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #50ms;
        $display("ERROR timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
