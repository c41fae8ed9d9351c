`timescale 1ns / 1ps

module async_fifo_tb;

    parameter DEPTH_LOG2 = 2;
    parameter CYCLES = 200000;
    parameter RESET_MIN = 8;
    parameter REGISTERED_FULL = 0;

    localparam DEPTH = 1 << DEPTH_LOG2;

    integer seed = 1;
    integer start_seed;
    real write_half = 3.3;
    real read_half = 5.5;

    // clocks with random periods and jitter
    reg write_clock = 1'b0;
    reg read_clock = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        start_seed = seed;
        write_half = 2.0 + ($urandom(seed) % 600) / 100.0;
        read_half = 2.0 + ($urandom % 600) / 100.0;
    end

    always begin
        #(write_half * (0.95 + ($urandom % 100) / 1000.0));
        write_clock = ~write_clock;
    end

    always begin
        #(read_half * (0.95 + ($urandom % 100) / 1000.0));
        read_clock = ~read_clock;
    end

    // resets of each side at random times, through the real synchronizer
    reg write_request = 1'b1;
    reg read_request = 1'b1;
    wire write_reset;
    wire read_reset;
    reset_sync write_reset_sync (.clock(write_clock), .reset_in(write_request), .reset_out(write_reset));
    reset_sync read_reset_sync (.clock(read_clock), .reset_in(read_request), .reset_out(read_reset));

    real slow_half;

    initial begin
        #1;
        slow_half = (write_half > read_half) ? write_half : read_half;
        #(40 * slow_half);
        write_request = 1'b0;
        read_request = 1'b0;
        forever begin
            #((200 + $urandom % 4000) * slow_half * 2 / 10);
            if ($urandom % 2)
                write_request = 1'b1;
            else
                read_request = 1'b1;
            #((RESET_MIN + $urandom % 20) * slow_half * 2);
            write_request = 1'b0;
            read_request = 1'b0;
        end
    end

    // writer sends its own sequence number
    reg write_enable = 1'b0;
    reg read_enable = 1'b0;
    reg [31:0] written = 0;
    wire write_full;
    wire read_empty;
    wire [31:0] read_data;
    wire [DEPTH_LOG2:0] write_level;
    wire [DEPTH_LOG2:0] read_level;

    async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .REGISTERED_FULL(REGISTERED_FULL)) dut (
        .write_clock(write_clock),
        .write_reset(write_reset),
        .write_enable(write_enable),
        .write_data(written),
        .write_full(write_full),
        .write_level(write_level),
        .read_clock(read_clock),
        .read_reset(read_reset),
        .read_enable(read_enable),
        .read_data(read_data),
        .read_empty(read_empty),
        .read_level(read_level)
    );

    wire write_accept = write_enable && !write_full;
    wire read_pop = read_enable && !read_empty;

    // words up to stale_bound were written before or during a reset
    reg [31:0] stale_bound = 0;
    integer write_burst = 0;

    always @(posedge write_clock) begin
        if (write_accept)
            written <= written + 1;
        if (write_reset || read_reset)
            stale_bound <= written + write_accept;
        if (write_burst == 0)
            write_burst = $urandom % 64;
        write_burst = write_burst - 1;
        write_enable <= (write_burst > 20) || ($urandom % 3 == 0);
    end

    integer read_burst = 0;

    always @(posedge read_clock) begin
        if (read_burst == 0)
            read_burst = $urandom % 64;
        read_burst = read_burst - 1;
        read_enable <= (read_burst > 20) || ($urandom % 3 == 0);
    end

    // checks
    integer checks = 0;
    integer errors = 0;
    integer words = 0;
    integer flushed = 0;
    integer fulls = 0;
    integer resets = 0;
    reg [31:0] expected = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("%t async_fifo: %0s (read %0d, expected %0d, written %0d, stale below %0d)",
                         $time, what, read_data, expected, written, stale_bound);
        end
    endtask

    always @(posedge read_clock)
        if (read_pop) begin
            checks = checks + 1;
            words = words + 1;
            if (read_data >= written)
                fail("word read before it was written");
            else if (written - read_data > DEPTH)
                fail("word overwritten before it was read");
            if (read_data < expected)
                fail("word read twice or out of order");
            else if (read_data != expected && read_data > stale_bound)
                fail("word lost without a reset");
            if (read_data != expected)
                flushed = flushed + (read_data - expected);
            if (!write_reset && !read_reset && read_data < stale_bound)
                fail("word from before a reset read after it");
            expected <= read_data + 1;
        end

    // full and empty while either side is in reset
    reg read_reset_seen = 1'b0;
    integer read_reset_write_edges = 0;
    integer write_reset_read_edges = 0;

    always @(posedge read_clock) begin
        read_reset_seen <= read_reset;
        write_reset_read_edges <= write_reset ? write_reset_read_edges + 1 : 0;
    end

    always @(posedge write_clock) begin
        read_reset_write_edges <= read_reset_seen ? read_reset_write_edges + 1 : 0;
        if (write_full && !write_reset && !read_reset)
            fulls = fulls + 1;
    end

    always @(posedge write_reset or posedge read_reset)
        resets = resets + 1;

    always @(negedge write_clock) begin
        checks = checks + 1;
        if (write_reset && !write_full)
            fail("not full while the writer is in reset");
        if (read_reset && read_reset_write_edges >= 2 && !write_full)
            fail("not full while the reader is in reset");
    end

    always @(negedge read_clock) begin
        checks = checks + 1;
        if (read_reset && !read_empty)
            fail("not empty while the reader is in reset");
        if (write_reset_read_edges >= 2 && !read_empty)
            fail("not empty while the writer is in reset");
        if (!read_empty && (read_level == 0 || read_level > DEPTH))
            fail("read level disagrees with empty");
    end

    initial begin
        repeat (CYCLES) @(posedge read_clock);
        $display("async_fifo DEPTH_LOG2=%0d seed=%0d: write %.2f ns, read %.2f ns, %0d words, %0d flushed, %0d resets, %0d full cycles, %0d checks, %0d errors",
                 DEPTH_LOG2, start_seed, 2 * write_half, 2 * read_half, words, flushed, resets, fulls, checks, errors);
        if (words < CYCLES / 20 || resets < 10 || fulls < 10)
            fail("too little traffic to judge");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
