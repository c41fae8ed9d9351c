`timescale 1ns/1ps
module flash_harness #(
    parameter NAME = "main",
    // the controller with none of its parameters set
    parameter bit DEFAULTS = 1'b0,
    parameter [23:0] JEDEC_ID = 24'hEF4018,
    parameter int DIVIDER = 4,
    parameter int PROGRAM_TIMEOUT = 468750,
    parameter int ERASE_TIMEOUT = 312500000,
    parameter int KEY_TIMEOUT = 134217728,
    parameter int REBOOT_WAIT = 12500,
    parameter int REBOOT_PULSE = 125,
    parameter [24:0] GOLDEN_BASE = 25'h0800000
) (
    input wire clock
);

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

    // the answer of a register access must come within this many cycles
    localparam int ANSWER_LIMIT = 8;

    reg         reset = 1'b1;
    reg         request = 1'b0;
    reg         write = 1'b0;
    reg  [11:0] address = 12'd0;
    reg  [31:0] write_data = 32'd0;
    wire        done;
    wire [31:0] read_data;
    wire        error;
    wire        event_raise;
    wire [31:0] event_argument;
    wire        spi_clock;
    wire        spi_select_n;
    wire        spi_data_out;
    wire        spi_data_in;
    wire        reboot_release;

    generate
        if (DEFAULTS) begin : controller
            flash_controller dut (
                .clock(clock), .reset(reset),
                .request(request), .write(write), .address(address), .write_data(write_data),
                .done(done), .read_data(read_data), .error(error),
                .event_raise(event_raise), .event_argument(event_argument),
                .spi_clock(spi_clock), .spi_select_n(spi_select_n), .spi_data_out(spi_data_out),
                .spi_data_in(spi_data_in), .reboot_release(reboot_release)
            );
        end else begin : controller
            flash_controller #(
                .DIVIDER(DIVIDER), .PROGRAM_TIMEOUT(PROGRAM_TIMEOUT), .ERASE_TIMEOUT(ERASE_TIMEOUT),
                .KEY_TIMEOUT(KEY_TIMEOUT), .REBOOT_WAIT(REBOOT_WAIT), .REBOOT_PULSE(REBOOT_PULSE),
                .GOLDEN_BASE(GOLDEN_BASE)
            ) dut (
                .clock(clock), .reset(reset),
                .request(request), .write(write), .address(address), .write_data(write_data),
                .done(done), .read_data(read_data), .error(error),
                .event_raise(event_raise), .event_argument(event_argument),
                .spi_clock(spi_clock), .spi_select_n(spi_select_n), .spi_data_out(spi_data_out),
                .spi_data_in(spi_data_in), .reboot_release(reboot_release)
            );
        end
    endgenerate

    // WP# and HOLD# are held high on the board
    spi_flash #(.JEDEC_ID(JEDEC_ID), .TIMING("short"), .NAME({NAME, " flash"})) flash (
        .sck(spi_clock), .cs_n(spi_select_n), .d0(spi_data_out), .d1(spi_data_in), .d2(1'b1), .d3(1'b1)
    );

    int     errors = 0;
    longint cycle = 0;

    always @(posedge clock)
        cycle <= cycle + 1;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            if (errors < 60)
                $display("ERROR %0s: %s at cycle %0d", NAME, message, cycle);
            errors++;
        end
    endtask

    // outputs in reset and at power-up
    reg  reset_held = 1'b1;
    int  select_in_reset = 0;
    int  clock_in_reset = 0;
    int  reboot_in_reset = 0;

    always @(posedge clock) begin
        reset_held <= reset;
        if (reset && reset_held) begin
            if (spi_select_n !== 1'b1)
                select_in_reset++;
            if (spi_clock !== 1'b0)
                clock_in_reset++;
            if (reboot_release !== 1'b1)
                reboot_in_reset++;
        end
    end

    // reboot pulses
    int     reboot_pulses = 0;
    longint reboot_fall = 0;
    longint reboot_rise = 0;
    reg     reboot_previous = 1'b1;

    always @(posedge clock) begin
        reboot_previous <= reboot_release;
        if (reboot_previous && !reboot_release) begin
            reboot_pulses++;
            reboot_fall = cycle;
        end
        if (!reboot_previous && reboot_release)
            reboot_rise = cycle;
    end

    initial begin
        #0.5;
        check(reboot_release === 1'b1, "reboot drive enabled at power-up");
    end

    // SCK is high for exactly half of each period and low for at least half
    int sck_level_cycles = 0;
    reg sck_previous = 1'b0;
    int sck_high_wrong = 0;
    int sck_low_short = 0;
    int sck_periods = 0;

    always @(posedge clock) begin
        sck_previous <= spi_clock;
        if (spi_clock != sck_previous) begin
            // a reset may cut a high phase short
            if (!spi_clock && sck_level_cycles != DIVIDER / 2 && !reset)
                sck_high_wrong++;
            if (spi_clock && sck_level_cycles < DIVIDER / 2 && !spi_select_n)
                sck_low_short++;
            if (spi_clock)
                sck_periods++;
            sck_level_cycles <= 1;
        end else
            sck_level_cycles <= sck_level_cycles + 1;
    end

    // events
    typedef struct packed {
        longint    at;
        bit [31:0] argument;
    } event_t;

    event_t events[$];
    longint event_previous = -10;

    always @(posedge clock)
        if (event_raise) begin
            events.push_back('{cycle, event_argument});
            event_previous <= cycle;
        end

    // register accesses
    int     outstanding = 0;
    longint answer_cycle = 0;

    always @(posedge clock)
        if (done && outstanding == 0)
            check(1'b0, "answer without a request");

    task automatic access(input bit is_write, input bit [15:0] register, input bit [31:0] data,
                          output bit [31:0] result, output bit failed);
        @(negedge clock);
        access_now(is_write, register, data, result, failed);
    endtask

    // from a falling clock edge, so that the request can meet the first
    // cycle after a reset
    task automatic access_now(input bit is_write, input bit [15:0] register, input bit [31:0] data,
                              output bit [31:0] result, output bit failed);
        int waited;
        request = 1'b1;
        write = is_write;
        address = register[11:0];
        write_data = data;
        outstanding = 1;
        @(negedge clock);
        request = 1'b0;
        waited = 1;
        while (!done && waited < 64) begin
            @(negedge clock);
            waited++;
        end
        check(done, $sformatf("no answer to the %0s of 0x%04h", is_write ? "write" : "read", register));
        check(waited <= ANSWER_LIMIT, $sformatf("answer to 0x%04h after %0d cycles", register, waited));
        result = read_data;
        failed = error;
        answer_cycle = cycle;
        @(negedge clock);
        check(!done, $sformatf("answer to 0x%04h longer than one cycle", register));
        outstanding = 0;
    endtask

    task automatic write_register(input bit [15:0] register, input bit [31:0] data, input bit expect_error = 1'b0);
        bit [31:0] result;
        bit        failed;
        access(1'b1, register, data, result, failed);
        check(failed == expect_error, $sformatf("write of 0x%08h to 0x%04h answered %0s", data, register,
                                                failed ? "ERROR" : "OK"));
    endtask

    task automatic read_register(input bit [15:0] register, output bit [31:0] value, input bit expect_error = 1'b0);
        bit failed;
        access(1'b0, register, 32'd0, value, failed);
        check(failed == expect_error, $sformatf("read of 0x%04h answered %0s", register, failed ? "ERROR" : "OK"));
        if (failed)
            check(value == 32'd0, $sformatf("read of 0x%04h answered ERROR with data 0x%08h", register, value));
    endtask

    task automatic expect_register_now(input bit [15:0] register, input bit [31:0] expected, input string context_name);
        bit [31:0] value;
        bit        failed;
        access_now(1'b0, register, 32'd0, value, failed);
        check(!failed && value == expected, $sformatf("%s: 0x%04h reads 0x%08h%0s in the first cycle, expected 0x%08h",
                                                      context_name, register, value, failed ? " with ERROR" : "",
                                                      expected));
    endtask

    task automatic expect_register(input bit [15:0] register, input bit [31:0] expected, input string context_name);
        bit [31:0] value;
        read_register(register, value);
        check(value == expected, $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", context_name, register,
                                           value, expected));
    endtask

    // status fields
    task automatic read_status(output bit [31:0] status);
        read_register(FLASH_STATUS, status);
    endtask

    function automatic bit [31:0] status_after(input bit [2:0] code, input bit [3:0] error_code,
                                               input bit [7:0] flash_status);
        return {8'd0, flash_status, 1'b0, code, error_code, 8'b0000_0010};
    endfunction

    task automatic wait_cycles(input longint cycles);
        repeat (cycles) @(posedge clock);
    endtask

    task automatic reset_pulse(input int cycles);
        @(negedge clock);
        reset = 1'b1;
        repeat (cycles) @(negedge clock);
        reset = 1'b0;
    endtask

    // commands
    task automatic arm_key();
        write_register(FLASH_KEY, ERASE_KEY);
    endtask

    task automatic start_command(input bit [2:0] code, input bit buffer, input bit [23:0] flash_address,
                                 input bit expect_error = 1'b0);
        write_register(FLASH_ADDRESS, {8'd0, flash_address});
        write_register(FLASH_COMMAND, {27'd0, buffer, 1'b0, code}, expect_error);
    endtask

    task automatic wait_event(input longint limit, output bit [31:0] argument, output longint at, output bit seen);
        longint start;
        start = cycle;
        while (events.size() == 0 && cycle - start < limit)
            @(posedge clock);
        seen = events.size() != 0;
        if (seen) begin
            argument = events[0].argument;
            at = events[0].at;
            void'(events.pop_front());
        end
    endtask

    task automatic finish_command(input bit [2:0] code, input bit [23:0] flash_address, input bit [3:0] expected_error,
                                  input longint limit, input string context_name, output longint at,
                                  input bit expect_refused = 1'b0);
        bit [31:0] argument;
        bit [31:0] status;
        bit        seen;
        wait_event(limit, argument, at, seen);
        check(seen, $sformatf("%s: no event 0x0C within %0d cycles", context_name, limit));
        if (seen)
            check(argument == {flash_address, expected_error, 1'b0, code},
                  $sformatf("%s: event argument 0x%08h, expected 0x%08h", context_name, argument,
                            {flash_address, expected_error, 1'b0, code}));
        wait_cycles(2);
        check(events.size() == 0, $sformatf("%s: %0d more events", context_name, events.size()));
        read_status(status);
        check(status[1:0] == 2'b10, $sformatf("%s: status 0x%08h, busy or not done", context_name, status));
        check(status[11:8] == expected_error, $sformatf("%s: error %0d, expected %0d", context_name, status[11:8],
                                                        expected_error));
        check(status[14:12] == code, $sformatf("%s: code %0d in the status", context_name, status[14:12]));
        check(status[3] == expect_refused, $sformatf("%s: refused bit %0d", context_name, status[3]));
    endtask

    task automatic run_command(input bit [2:0] code, input bit buffer, input bit [23:0] flash_address,
                               input bit [3:0] expected_error, input longint limit, input string context_name);
        longint at;
        start_command(code, buffer, flash_address);
        finish_command(code, flash_address, expected_error, limit, context_name, at);
    endtask

    // page buffers
    function automatic bit [7:0] pattern(input int index, input int seed);
        return 8'(index * 29 + seed * 101 + (index >> 3) * seed + 8'h5A);
    endfunction

    task automatic fill_buffer(input bit buffer, input int seed);
        for (int k = 0; k < 64; k++)
            write_register((buffer ? FLASH_BUFFER_1 : FLASH_BUFFER_0) + 16'(4 * k),
                           {pattern(4 * k, seed), pattern(4 * k + 1, seed), pattern(4 * k + 2, seed),
                            pattern(4 * k + 3, seed)});
    endtask

    task automatic expect_buffer(input bit buffer, input int seed, input string context_name);
        bit [31:0] value;
        int        wrong = 0;
        for (int k = 0; k < 64; k++) begin
            read_register((buffer ? FLASH_BUFFER_1 : FLASH_BUFFER_0) + 16'(4 * k), value);
            if (value != {pattern(4 * k, seed), pattern(4 * k + 1, seed), pattern(4 * k + 2, seed),
                          pattern(4 * k + 3, seed)})
                wrong++;
        end
        check(wrong == 0, $sformatf("%s: %0d words of buffer %0d wrong", context_name, wrong, buffer));
    endtask

    task automatic expect_flash_page(input bit [23:0] page, input int seed, input string context_name);
        int wrong = 0;
        for (int n = 0; n < 256; n++)
            if (flash.peek(page + n) != pattern(n, seed))
                wrong++;
        check(wrong == 0, $sformatf("%s: %0d bytes of page 0x%06h wrong in the flash", context_name, wrong, page));
    endtask

    task automatic expect_buffer_from_flash(input bit buffer, input bit [23:0] page, input string context_name);
        bit [31:0] value;
        int        wrong = 0;
        for (int k = 0; k < 64; k++) begin
            read_register((buffer ? FLASH_BUFFER_1 : FLASH_BUFFER_0) + 16'(4 * k), value);
            if (value != {flash.peek(page + 4 * k), flash.peek(page + 4 * k + 1), flash.peek(page + 4 * k + 2),
                          flash.peek(page + 4 * k + 3)})
                wrong++;
        end
        check(wrong == 0, $sformatf("%s: %0d words of buffer %0d differ from page 0x%06h", context_name, wrong,
                                    buffer, page));
    endtask

    // CRC-32 as zlib computes it
    function automatic bit [31:0] crc32(input int start, input int length);
        bit [31:0] crc = 32'hFFFFFFFF;
        for (int n = 0; n < length; n++) begin
            crc = crc ^ {24'd0, flash.peek(start + n)};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
        return ~crc;
    endfunction

endmodule
