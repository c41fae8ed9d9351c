`timescale 1ns/1ps

// The host module drives this testbench through two named pipes, one line a request:
// W address value, R address, E code timeout_ns, S ns, Q. Every request is answered with
// a line that ends in the simulated time in ns.
module flash_update_tb;

    reg clock = 1'b0;
    always #4 clock = ~clock;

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

    flash_controller controller (
        .clock(clock),
        .reset(reset),
        .request(request),
        .write(write),
        .address(address),
        .write_data(write_data),
        .done(done),
        .read_data(read_data),
        .error(error),
        .event_raise(event_raise),
        .event_argument(event_argument),
        .spi_clock(spi_clock),
        .spi_select_n(spi_select_n),
        .spi_data_out(spi_data_out),
        .spi_data_in(spi_data_in),
        .reboot_release(reboot_release)
    );

    spi_flash flash (
        .sck(spi_clock),
        .cs_n(spi_select_n),
        .d0(spi_data_out),
        .d1(spi_data_in),
        .d2(1'b1),
        .d3(1'b1)
    );

    // events wait in a queue with the time they were raised
    reg [31:0] event_queue [0:63];
    real       event_time [0:63];
    integer    event_head = 0;
    integer    event_tail = 0;

    always @(posedge clock)
        if (event_raise) begin
            event_queue[event_tail % 64] = event_argument;
            event_time[event_tail % 64] = $realtime;
            event_tail = event_tail + 1;
        end

    // reboot pulse: the links are down while the device configures again
    real reboot_time = -1.0;
    integer reboots = 0;

    always @(negedge reboot_release) begin
        reboot_time = $realtime;
        reboots = reboots + 1;
    end

    // link figures
    real    latency = 10000.0;
    real    acknowledge_rate = 14700.0;
    real    configuration_time = 500.0e6;
    real    last_acknowledge = -1.0e12;
    real    ready;
    integer version = 32'h00010002;

    integer requests;
    integer answers;
    integer status;
    integer code;
    integer value;
    integer target;
    real    figure;
    string  line;
    string  request_path;
    string  answer_path;
    reg [8*256-1:0] dump_path = 0;
    reg [7:0] kind;
    integer access_count = 0;

    task access(input is_write, input [15:0] where, input [31:0] data, output integer result, output [31:0] read);
        begin
            if (where[15:12] != 4'h7) begin
                result = (where == 16'h0004 && !is_write) ? 0 : 1;
                read = result == 0 ? version : 0;
                @(posedge clock);
            end else begin
                @(posedge clock);
                request <= 1'b1;
                write <= is_write;
                address <= where[11:0];
                write_data <= data;
                @(posedge clock);
                request <= 1'b0;
                while (!done)
                    @(posedge clock);
                result = error ? 1 : 0;
                read = read_data;
            end
        end
    endtask

    initial begin
        if ($value$plusargs("ack_latency_ns=%f", figure))
            latency = figure;
        if ($value$plusargs("ack_rate=%f", figure))
            acknowledge_rate = figure;
        if ($value$plusargs("version=%h", value))
            version = value;
        if (!$value$plusargs("requests=%s", request_path) || !$value$plusargs("answers=%s", answer_path)) begin
            $display("FAIL flash_update_tb: give +requests= and +answers=");
            $finish;
        end
        if ($value$plusargs("dump=%s", dump_path)) ;

        repeat (16) @(posedge clock);
        reset <= 1'b0;
        repeat (16) @(posedge clock);

        requests = $fopen(request_path, "r");
        answers = $fopen(answer_path, "w");
        forever begin
            if ($fgets(line, requests) == 0)
                break;
            kind = line.getc(0);
            if (kind == "Q")
                break;
            if (kind == "S") begin
                status = $sscanf(line, "S %f", figure);
                #(figure);
                $fdisplay(answers, "T %0.0f", $realtime);
            end else if (kind == "W" || kind == "R") begin
                if (kind == "W")
                    status = $sscanf(line, "W %h %h", target, value);
                else
                    status = $sscanf(line, "R %h", target);
                access_count = access_count + 1;
                if (reboot_time >= 0.0 && $realtime < reboot_time + configuration_time) begin
                    // no link while the device configures: the request is lost
                    #(1.0e6);
                    $fdisplay(answers, "N %0.0f", $realtime);
                end else begin
                    access(kind == "W", target[15:0], value, code, value);
                    // acknowledges leave no faster than the worst link layout with one link down carries
                    ready = $realtime + latency;
                    if (ready < last_acknowledge + 1.0e9 / acknowledge_rate)
                        ready = last_acknowledge + 1.0e9 / acknowledge_rate;
                    #(ready - $realtime);
                    last_acknowledge = $realtime;
                    $fdisplay(answers, "A %0d %h %0.0f", code, value, $realtime);
                end
            end else if (kind == "E") begin
                status = $sscanf(line, "E %h %f", code, figure);
                figure = $realtime + figure;
                while (!(event_head != event_tail && $realtime >= event_time[event_head % 64] + latency)
                       && $realtime < figure)
                    @(posedge clock);
                if (event_head != event_tail && $realtime >= event_time[event_head % 64] + latency) begin
                    $fdisplay(answers, "V %h %0.0f", event_queue[event_head % 64], $realtime);
                    event_head = event_head + 1;
                end else
                    $fdisplay(answers, "N %0.0f", $realtime);
            end else begin
                $display("FAIL flash_update_tb: request %s", line);
                break;
            end
            $fflush(answers);
        end

        $display("flash_update_tb: %0d accesses, %0d reboots, %0d flash protocol violations, %0.6f s",
                 access_count, reboots, flash.violations, $realtime / 1.0e9);
        if (dump_path != 0)
            flash.dump(dump_path, 0, 8388608);
        $fclose(answers);
        $finish;
    end

endmodule
