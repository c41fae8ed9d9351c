`timescale 1ps / 1ps

module uplink_control_tb;

    `include "encoder_8b10b.vh"

    localparam [7:0] K28_3 = 8'h7C;
    localparam [7:0] K28_4 = 8'h9C;
    localparam [7:0] K28_5 = 8'hBC;
    localparam [7:0] K27_7 = 8'hFB;
    localparam [7:0] K29_7 = 8'hFD;

    localparam [7:0] OK = 8'h00;
    localparam [7:0] ERROR = 8'h01;
    localparam [7:0] IN_RESET = 8'h02;
    localparam [7:0] TIMEOUT = 8'h03;
    localparam [7:0] BAD_MESSAGE = 8'h05;

    // run settings
    real    ppm;
    real    jitter;
    real    start_offset;
    integer seed;
    integer failures = 0;

    initial begin
        if (!$value$plusargs("ppm=%f", ppm)) ppm = 200.0;
        if (!$value$plusargs("jitter=%f", jitter)) jitter = 300.0;
        if (!$value$plusargs("offset=%f", start_offset)) start_offset = 0.0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
    end

    // local clocks, phase k rises 2k ns after phase 0
    reg [3:0] clock_uplink = 4'd0;
    initial forever #4000 clock_uplink[0] = ~clock_uplink[0];
    initial begin #2000; forever #4000 clock_uplink[1] = ~clock_uplink[1]; end
    initial begin #4000; forever #4000 clock_uplink[2] = ~clock_uplink[2]; end
    initial begin #6000; forever #4000 clock_uplink[3] = ~clock_uplink[3]; end
    wire clock = clock_uplink[0];

    reg reset_uplink = 1'b1;

    // pixel pll with the tracking clock and the sensor reference, on an
    // oscillator in step with the uplink clocks
    reg oscillator = 1'b0;
    initial begin #4000; forever #20000 oscillator = ~oscillator; end

    wire       clock_tracking;
    wire       clock_reference;
    wire       pll_lock;
    wire [1:0] phase_select;
    wire       phase_direction;
    wire       phase_step;
    wire       pll_feedback;
    wire [3:0] unused_pll_outputs;
    wire       tracking_reset_request;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(20), .CLKOS2_CPHASE(19), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("DISABLED"), .DPHASE_SOURCE("ENABLED")
    ) pll_pixel (
        .CLKI(oscillator), .CLKFB(pll_feedback),
        .PHASESEL1(phase_select[1]), .PHASESEL0(phase_select[0]), .PHASEDIR(phase_direction),
        .PHASESTEP(phase_step), .PHASELOADREG(1'b1),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(unused_pll_outputs[0]), .CLKOS(clock_tracking), .CLKOS2(clock_reference),
        .CLKOS3(unused_pll_outputs[1]), .LOCK(pll_lock), .INTLOCK(unused_pll_outputs[2]),
        .REFCLK(unused_pll_outputs[3]), .CLKINTFB(pll_feedback)
    );

    reg [6:0] tracking_hold = 7'd0;
    always @(posedge clock_uplink[0])
        tracking_hold <= tracking_reset_request ? 7'd64 : tracking_hold != 7'd0 ? tracking_hold - 7'd1 : 7'd0;

    wire reset_tracking;
    wire reset_tracking_steps;
    reset_sync sync_tracking (.clock(clock_tracking), .reset_in(!pll_lock || reset_uplink || tracking_hold != 7'd0),
                              .reset_out(reset_tracking));
    reset_sync sync_tracking_steps (.clock(clock_tracking), .reset_in(!pll_lock), .reset_out(reset_tracking_steps));

    // unit clocks: sensor word, pixel, SRAM, packet, link word
    reg [4:0] unit_clock = 5'd0;
    reg [4:0] unit_stop = 5'd0;
    reg [4:0] unit_reset = 5'b11111;
    initial forever begin #3333; if (!unit_stop[0]) unit_clock[0] = ~unit_clock[0]; end
    initial forever begin #4003; if (!unit_stop[1]) unit_clock[1] = ~unit_clock[1]; end
    initial forever begin #3331; if (!unit_stop[2]) unit_clock[2] = ~unit_clock[2]; end
    initial forever begin #5555; if (!unit_stop[3]) unit_clock[3] = ~unit_clock[3]; end
    initial forever begin #3337; if (!unit_stop[4]) unit_clock[4] = ~unit_clock[4]; end

    reg [3:0] unit_latency [0:4];
    initial begin
        unit_latency[0] = 4'd1;
        unit_latency[1] = 4'd3;
        unit_latency[2] = 4'd0;
        unit_latency[3] = 4'd5;
        unit_latency[4] = 4'd2;
    end

    // transmitter
    reg        uplink_line = 1'b0;
    reg [11:0] tx_queue [0:4095];
    integer    queue_write = 0;
    integer    queue_read = 0;
    reg        tx_disparity = 1'b0;
    real       bit_period;
    real       tx_start;
    real       edge_time;
    integer    bit_number = 0;
    integer    triggers_sent = 0;
    integer    markers_sent = 0;
    real       trigger_time [0:255];
    integer    trigger_bit [0:255];
    real       marker_time [0:63];
    integer    marker_bit [0:63];
    integer    ends_started = 0;

    task push(input raw, input control, input [7:0] value);
        begin
            tx_queue[queue_write % 4096] = {raw, control, 2'b00, value};
            queue_write = queue_write + 1;
        end
    endtask

    initial begin : transmitter
        reg [11:0] entry;
        reg [10:0] encoded;
        reg [9:0]  code;
        integer    i;
        #1;
        bit_period = 8000.0 * (1.0 + ppm * 1.0e-6);
        tx_start = 20000.0 + start_offset;
        forever begin
            if (queue_read != queue_write) begin
                entry = tx_queue[queue_read % 4096];
                queue_read = queue_read + 1;
            end else begin
                entry = {1'b0, 1'b1, 2'b00, K28_5};
            end
            if (entry[11]) begin
                // invalid code that leaves the running disparity as it was
                code = tx_disparity ? 10'b0000111110 : 10'b1111000001;
            end else begin
                encoded = encode_symbol(entry[10], entry[7:0], tx_disparity);
                code = encoded[9:0];
                tx_disparity = encoded[10];
            end
            if (!entry[11] && entry[10] && entry[7:0] == K28_4) begin
                trigger_time[triggers_sent % 256] = tx_start + bit_number * bit_period;
                trigger_bit[triggers_sent % 256] = bit_number;
                triggers_sent = triggers_sent + 1;
            end
            if (!entry[11] && entry[10] && entry[7:0] == K28_3) begin
                marker_time[markers_sent % 64] = tx_start + bit_number * bit_period;
                marker_bit[markers_sent % 64] = bit_number;
                markers_sent = markers_sent + 1;
            end
            if (!entry[11] && entry[10] && entry[7:0] == K29_7)
                ends_started = ends_started + 1;
            for (i = 9; i >= 0; i = i - 1) begin
                edge_time = tx_start + bit_number * bit_period + jitter * (($random(seed) % 1001) / 1000.0);
                if (edge_time > $realtime)
                    #(edge_time - $realtime);
                uplink_line = code[i];
                bit_number = bit_number + 1;
            end
        end
    end

    function [7:0] crc_step(input [7:0] crc, input [7:0] value);
        integer i;
        reg [7:0] next;
        begin
            next = crc ^ value;
            for (i = 0; i < 8; i = i + 1)
                next = next[7] ? {next[6:0], 1'b0} ^ 8'h07 : {next[6:0], 1'b0};
            crc_step = next;
        end
    endfunction

    // message with optional trigger or marker before body symbol n, and a fault:
    // 1 bad CRC, 2 one payload byte short, 3 code error in the payload
    reg [7:0] payload [0:15];

    task send_message(input [7:0] kind, input integer length, input integer trigger_at,
                      input integer marker_at, input integer fault);
        integer   i;
        reg [7:0] crc;
        reg [7:0] value;
        begin
            crc = crc_step(8'd0, kind);
            for (i = 0; i < length; i = i + 1)
                crc = crc_step(crc, payload[i]);
            push(0, 1, K27_7);
            for (i = 0; i < length + 2; i = i + 1) begin
                if (i == trigger_at)
                    push(0, 1, K28_4);
                if (i == marker_at)
                    push(0, 1, K28_3);
                value = i == 0 ? kind : i <= length ? payload[i-1] : (fault == 1 ? crc ^ 8'h10 : crc);
                if (fault == 3 && i == 2)
                    push(1, 0, 8'd0);
                else if (!(fault == 2 && i == length))
                    push(0, 0, value);
            end
            if (trigger_at == length + 2)
                push(0, 1, K28_4);
            push(0, 1, K29_7);
            push(0, 1, K28_5);
        end
    endtask

    task register_write(input [7:0] tag, input [15:0] address, input [31:0] data, input integer trigger_at,
                        input integer marker_at, input integer fault);
        begin
            payload[0] = tag;
            payload[1] = address[15:8];
            payload[2] = address[7:0];
            payload[3] = data[31:24];
            payload[4] = data[23:16];
            payload[5] = data[15:8];
            payload[6] = data[7:0];
            send_message(8'h01, 7, trigger_at, marker_at, fault);
        end
    endtask

    task register_read(input [7:0] tag, input [15:0] address);
        begin
            payload[0] = tag;
            payload[1] = address[15:8];
            payload[2] = address[7:0];
            send_message(8'h02, 3, -1, -1, 0);
        end
    endtask

    task send_trigger;
        begin
            push(0, 1, K28_4);
            push(0, 1, K28_5);
        end
    endtask

    task wait_cycles(input integer count);
        repeat (count) @(posedge clock);
    endtask

    task wait_idle;
        begin
            while (queue_read != queue_write)
                @(posedge clock);
            wait_cycles(40);
        end
    endtask

    task fail(input [8*64-1:0] text);
        begin
            failures = failures + 1;
            $display("FAIL %0t ps: %0s", $time, text);
        end
    endtask

    // device under test
    wire [4:0]   unit_request;
    wire [4:0]   unit_write;
    wire [59:0]  unit_address;
    wire [159:0] unit_write_data;
    wire [4:0]   unit_done;
    wire [159:0] unit_read_data;
    wire [4:0]   unit_error;
    wire         ack_write;
    wire [63:0]  ack_entry;
    reg          ack_full = 1'b0;
    wire         event_write;
    wire [111:0] event_entry;
    reg          event_full = 1'b0;
    reg          frame_dropped = 1'b0;
    reg  [31:0]  frame_dropped_number = 32'd0;
    reg          region_skipped = 1'b0;
    reg  [2:0]   region_skipped_index = 3'd0;
    reg          sensor_error = 1'b0;
    reg  [7:0]   sensor_error_flags = 8'd0;
    reg          link_down = 1'b0;
    reg  [2:0]   link_down_index = 3'd0;
    reg  [7:0]   link_down_cause = 8'd0;
    reg          link_up = 1'b0;
    reg  [2:0]   link_up_index = 3'd0;
    reg  [4:0]   domain_in_reset = 5'd0;
    reg          sensor_clock_missing = 1'b0;
    wire [4:0]   domain_reset_request;
    wire [7:0]   link_lock_mask;
    wire         link_zero_uplink_down;
    wire         link_zero_los;
    wire         time_synchronized;
    wire         sensor_exposure;
    wire         sensor_reference_clock;
    wire         sensor_reset_n;
    wire         spi_clock;
    wire         spi_select_n;
    wire         spi_mosi;
    reg          spi_miso = 1'b0;
    wire         scl_drive_low;
    wire         sda_drive_low;
    wire [3:0]   led;
    wire [31:0]  record_read_data;
    wire         flash_clock;
    wire         flash_select_n;
    wire         flash_data_out;
    wire         reboot_release;

    uplink_control dut (
        .clock_uplink(clock_uplink), .reset_uplink(reset_uplink), .uplink_rx_p(uplink_line),
        .clock_tracking(clock_tracking), .reset_tracking(reset_tracking),
        .reset_tracking_steps(reset_tracking_steps), .clock_reference(clock_reference),
        .phase_select(phase_select), .phase_direction(phase_direction), .phase_step(phase_step),
        .tracking_reset_request(tracking_reset_request),
        .clock_sensor_word(unit_clock[0]), .reset_sensor(unit_reset[0]),
        .sensor_register_request(unit_request[0]), .sensor_register_write(unit_write[0]),
        .sensor_register_address(unit_address[11:0]), .sensor_register_write_data(unit_write_data[31:0]),
        .sensor_register_done(unit_done[0]), .sensor_register_read_data(unit_read_data[31:0]),
        .sensor_register_error(unit_error[0]),
        .clock_pixel(unit_clock[1]), .reset_pixel(unit_reset[1]),
        .pixel_register_request(unit_request[1]), .pixel_register_write(unit_write[1]),
        .pixel_register_address(unit_address[23:12]), .pixel_register_write_data(unit_write_data[63:32]),
        .pixel_register_done(unit_done[1]), .pixel_register_read_data(unit_read_data[63:32]),
        .pixel_register_error(unit_error[1]),
        .clock_sram(unit_clock[2]), .reset_sram(unit_reset[2]),
        .sram_register_request(unit_request[2]), .sram_register_write(unit_write[2]),
        .sram_register_address(unit_address[35:24]), .sram_register_write_data(unit_write_data[95:64]),
        .sram_register_done(unit_done[2]), .sram_register_read_data(unit_read_data[95:64]),
        .sram_register_error(unit_error[2]),
        .clock_packet(unit_clock[3]), .reset_packet(unit_reset[3]),
        .packet_register_request(unit_request[3]), .packet_register_write(unit_write[3]),
        .packet_register_address(unit_address[47:36]), .packet_register_write_data(unit_write_data[127:96]),
        .packet_register_done(unit_done[3]), .packet_register_read_data(unit_read_data[127:96]),
        .packet_register_error(unit_error[3]),
        .clock_link_word(unit_clock[4]), .reset_link(unit_reset[4]),
        .link_register_request(unit_request[4]), .link_register_write(unit_write[4]),
        .link_register_address(unit_address[59:48]), .link_register_write_data(unit_write_data[159:128]),
        .link_register_done(unit_done[4]), .link_register_read_data(unit_read_data[159:128]),
        .link_register_error(unit_error[4]),
        .ack_write(ack_write), .ack_entry(ack_entry), .ack_full(ack_full),
        .event_write(event_write), .event_entry(event_entry), .event_full(event_full),
        .frame_dropped(frame_dropped), .frame_dropped_number(frame_dropped_number),
        .region_skipped(region_skipped), .region_skipped_index(region_skipped_index),
        .sensor_error(sensor_error), .sensor_error_flags(sensor_error_flags),
        .link_down(link_down), .link_down_index(link_down_index), .link_down_cause(link_down_cause),
        .link_up(link_up), .link_up_index(link_up_index),
        .frame_start_report(1'b0), .frame_start_number(32'd0),
        .record_read_enable(1'b0), .record_read_address(7'd0), .record_read_data(record_read_data),
        .domain_in_reset(domain_in_reset), .sensor_clock_missing(sensor_clock_missing),
        .pll_lock(4'b0111), .links_in_use(8'h3C),
        .domain_reset_request(domain_reset_request), .link_lock_mask(link_lock_mask),
        .link_zero_uplink_down(link_zero_uplink_down), .link_zero_los(link_zero_los),
        .time_synchronized(time_synchronized),
        .sensor_exposure(sensor_exposure), .sensor_reference_clock(sensor_reference_clock),
        .sensor_reset_n(sensor_reset_n), .sensor_spi_clock(spi_clock),
        .sensor_spi_select_n(spi_select_n), .sensor_spi_mosi(spi_mosi), .sensor_spi_miso(spi_miso),
        .sfp_tx_fault(8'h81), .sfp_los_0(1'b0),
        .i2c_scl_in(!scl_drive_low), .i2c_sda_in(!sda_drive_low),
        .i2c_scl_drive_low(scl_drive_low), .i2c_sda_drive_low(sda_drive_low),
        .expander_interrupt_n(1'b0), .led(led),
        .flash_clock(flash_clock), .flash_select_n(flash_select_n), .flash_data_out(flash_data_out),
        .flash_data_in(1'b0), .reboot_release(reboot_release)
    );

    genvar u;
    generate
        for (u = 0; u < 5; u = u + 1) begin : units
            register_unit_model #(.IDENTITY(u + 1)) unit (
                .clock(unit_clock[u]), .reset(unit_reset[u]), .latency(unit_latency[u]),
                .register_request(unit_request[u]), .register_write(unit_write[u]),
                .register_address(unit_address[u*12 +: 12]), .register_write_data(unit_write_data[u*32 +: 32]),
                .register_done(unit_done[u]), .register_read_data(unit_read_data[u*32 +: 32]),
                .register_error(unit_error[u])
            );
        end
    endgenerate

    // acknowledges and events as the packet path would take them
    reg [63:0]  acks [0:1023];
    integer     ack_count = 0;
    reg [111:0] events [0:1023];
    integer     event_count = 0;

    always @(posedge clock) begin
        if (ack_write) begin
            acks[ack_count] = ack_entry;
            ack_count = ack_count + 1;
        end
        if (event_write) begin
            events[event_count] = event_entry;
            event_count = event_count + 1;
        end
    end

    // exposure request edges at the pin
    real    rise_time [0:255];
    real    fall_time [0:255];
    integer rises = 0;
    integer falls = 0;

    always @(posedge sensor_exposure) if ($time > 1000) begin
        rise_time[rises % 256] = $realtime;
        rises = rises + 1;
    end

    always @(negedge sensor_exposure) if ($time > 1000) begin
        fall_time[falls % 256] = $realtime;
        falls = falls + 1;
    end

    // SPI slave of the sensor, mode 0
    reg [15:0] spi_received = 16'd0;
    reg [15:0] spi_reply = 16'h1234;
    reg [15:0] spi_shift = 16'd0;

    always @(negedge spi_select_n) begin
        spi_shift = spi_reply;
        spi_miso <= spi_reply[15];
    end
    always @(posedge spi_clock)
        if (!spi_select_n)
            spi_received = {spi_received[14:0], spi_mosi};
    always @(negedge spi_clock)
        if (!spi_select_n) begin
            spi_shift = {spi_shift[14:0], 1'b0};
            spi_miso <= spi_shift[15];
        end

    // checks on acknowledges and events
    function integer find_ack(input [7:0] tag);
        integer i;
        begin
            find_ack = -1;
            for (i = 0; i < ack_count; i = i + 1)
                if (acks[i][63:56] == tag)
                    find_ack = i;
        end
    endfunction

    task expect_ack(input [7:0] tag, input [15:0] address, input [7:0] status, input [31:0] data,
                    input check_data);
        integer waited;
        integer index;
        begin
            waited = 0;
            index = find_ack(tag);
            while (index < 0 && waited < 5000) begin
                @(posedge clock);
                waited = waited + 1;
                index = find_ack(tag);
            end
            if (index < 0) begin
                failures = failures + 1;
                $display("FAIL tag %02x: no acknowledge", tag);
            end else if (acks[index][55:48] != status || acks[index][47:32] != address
                         || (check_data && acks[index][31:0] != data)) begin
                failures = failures + 1;
                $display("FAIL tag %02x: acknowledge %016x, expected status %02x address %04x data %08x",
                         tag, acks[index], status, address, data);
            end else begin
                $display("ok   tag %02x address %04x status %02x data %08x", tag, address, status, acks[index][31:0]);
            end
        end
    endtask

    task expect_no_ack(input [7:0] tag);
        begin
            wait_cycles(500);
            if (find_ack(tag) >= 0) begin
                failures = failures + 1;
                $display("FAIL tag %02x: acknowledged but should have been discarded", tag);
            end else
                $display("ok   tag %02x discarded", tag);
        end
    endtask

    function integer find_event(input [7:0] code, input [31:0] argument, input integer from);
        integer i;
        begin
            find_event = -1;
            for (i = event_count - 1; i >= from; i = i - 1)
                if (events[i][111:104] == code && events[i][95:64] == argument)
                    find_event = i;
        end
    endfunction

    task expect_event(input [7:0] code, input [31:0] argument, input integer from);
        integer waited;
        integer index;
        begin
            waited = 0;
            index = find_event(code, argument, from);
            while (index < 0 && waited < 3000) begin
                @(posedge clock);
                waited = waited + 1;
                index = find_event(code, argument, from);
            end
            if (index < 0) begin
                failures = failures + 1;
                $display("FAIL event %02x argument %08x missing", code, argument);
            end else
                $display("ok   event %02x argument %08x flags %02x time %0d", code, argument,
                         events[index][103:96], events[index][63:0]);
        end
    endtask

    // trigger bookkeeping
    reg [63:0] time_origin;
    integer    origin_bit;
    real       origin_time;
    real       placement_low;
    real       placement_high;
    reg [3:0]  phases_seen = 4'd0;

    always @(posedge clock)
        if (dut.trigger_arrival)
            phases_seen[dut.arrival_phase] = 1'b1;

    task check_trigger(input integer index, input integer delay, input integer width);
        integer    received;
        integer    issued;
        integer    bits;
        reg [63:0] expected;
        real       placement;
        real       latency;
        real       pulse;
        real       pin_time;
        begin
            expect_event(8'h02, index + 1, 0);
            expect_event(8'h01, index + 1, 0);
            received = find_event(8'h02, index + 1, 0);
            issued = find_event(8'h01, index + 1, 0);
            bits = 20 + 5 * delay + 1;
            while (falls <= index % 256 && $realtime < rise_time[index % 256] + width * bit_period + 100000.0)
                @(posedge clock);
            if (received >= 0 && issued >= 0) begin
                expected = time_origin + 8 * (trigger_bit[index % 256] - origin_bit);
                if (events[received][63:0] + 2 < expected || events[received][63:0] > expected + 2)
                    fail("trigger arrival timestamp off the grabber time");
                if (events[issued][63:0] - events[received][63:0] != 8 * bits)
                    fail("exposure stamp not the trigger stamp plus 8 ns a latency bit");
                if (events[received][103:96] != 8'h01 || events[issued][103:96] != 8'h01)
                    fail("aligned trigger event flags other than synchronized only");
                // pin edge against the transmitter, in picoseconds
                latency = rise_time[index % 256] - trigger_time[index % 256];
                placement = latency - bits * bit_period;
                if (placement < placement_low) placement_low = placement;
                if (placement > placement_high) placement_high = placement;
                if (placement < -500.0 || placement > 500.0)
                    fail("request more than 0.5 ns off its place on the bit grid");
                pulse = fall_time[index % 256] - rise_time[index % 256];
                if (pulse < width * bit_period - 1000.0 || pulse > width * bit_period + 1000.0)
                    fail("exposure pulse width");
                // the edge timestamp against the pin, taking the marker's bit sample as its time
                pin_time = (rise_time[index % 256] - origin_time) / (1.0 + ppm * 1.0e-6) / 1000.0;
                if ($itor(events[issued][63:0] - time_origin) < pin_time - 3.0
                    || $itor(events[issued][63:0] - time_origin) > pin_time + 3.0)
                    fail("exposure timestamp against the pin");
                $display("ok   trigger %0d delay %0d width %0d: latency %0.3f ns, placement %0.3f ns, pulse %0.3f ns, edge time %0d, pin %0.3f",
                         index + 1, delay, width, latency / 1000.0, placement / 1000.0, pulse / 1000.0,
                         events[issued][63:0] - time_origin, pin_time);
            end
        end
    endtask

    // reference clock
    real reference_rise = 0.0;
    real reference_period = 0.0;
    real reference_high = 0.0;
    always @(posedge sensor_reference_clock) begin
        if (reference_rise > 0.0)
            reference_period = $realtime - reference_rise;
        reference_rise = $realtime;
    end
    always @(negedge sensor_reference_clock)
        reference_high = $realtime - reference_rise;

    // test sequence
    integer i;
    integer j;
    integer index;
    integer first_event;
    integer pop_cycle;
    integer release_wait;
    integer release_cycle;
    integer cycle = 0;
    integer exact_hits;
    reg [31:0] errors_before;
    reg [31:0] value;
    reg [63:0] time_value;

    always @(posedge clock)
        cycle = cycle + 1;

    // cycles of the master's pop and of the release it sees, sampled mid-cycle
    reg watching = 1'b0;
    always @(negedge clock)
        if (watching) begin
            if (pop_cycle < 0 && dut.master.pop)
                pop_cycle = cycle;
            if (release_cycle < 0 && !dut.unit_in_reset[1])
                release_cycle = cycle;
        end

    initial begin
        placement_low = 1.0e9;
        placement_high = -1.0e9;
        #1;
        $display("run: ppm %0.1f jitter %0.0f ps offset %0.0f ps seed %0d", ppm, jitter, start_offset, seed);
        wait_cycles(10);
        @(posedge clock) #100 reset_uplink = 1'b0;
        for (i = 0; i < 5; i = i + 1) begin
            @(posedge unit_clock[i]);
            #100 unit_reset[i] = 1'b0;
        end

        // symbol lock from idle commas
        i = 0;
        while (!dut.symbol_lock && i < 2000) begin
            @(posedge clock);
            i = i + 1;
        end
        if (!dut.symbol_lock)
            fail("no symbol lock");
        else
            $display("ok   symbol lock after %0d cycles", i);
        expect_event(8'h07, 0, 0);
        if (link_zero_uplink_down)
            fail("link 0 down with lock");

        // window 0
        register_read(8'h01, 16'h0000);
        register_write(8'h02, 16'h0008, 32'h12345678, -1, -1, 0);
        register_read(8'h03, 16'h0008);
        register_read(8'h04, 16'h0004);
        expect_ack(8'h01, 16'h0000, OK, 32'h43585046, 1);
        expect_ack(8'h02, 16'h0008, OK, 32'h12345678, 1);
        expect_ack(8'h03, 16'h0008, OK, 32'h12345678, 1);
        expect_ack(8'h04, 16'h0004, OK, 32'h00010006, 1);
        register_write(8'h05, 16'h0000, 32'd1, -1, -1, 0);
        register_read(8'h06, 16'h0FF0);
        register_read(8'h07, 16'h7FF0);
        register_read(8'h08, 16'h0006);
        register_read(8'h09, 16'h8000);
        expect_ack(8'h05, 16'h0000, ERROR, 32'd0, 1);
        expect_ack(8'h06, 16'h0FF0, ERROR, 32'd0, 1);
        expect_ack(8'h07, 16'h7FF0, ERROR, 32'd0, 1);
        expect_ack(8'h08, 16'h0006, BAD_MESSAGE, 32'd0, 1);
        expect_ack(8'h09, 16'h8000, BAD_MESSAGE, 32'd0, 1);

        // windows 1 to 5 through their crossings
        for (i = 1; i <= 5; i = i + 1) begin
            register_write(8'h10 + i, i * 16'h1000 + 16'h0008, 32'hA0000000 + i, -1, -1, 0);
            register_read(8'h20 + i, i * 16'h1000 + 16'h0008);
            register_read(8'h30 + i, i * 16'h1000 + 16'h0004);
            register_read(8'h40 + i, i * 16'h1000 + 16'h0100);
        end
        for (i = 1; i <= 5; i = i + 1) begin
            expect_ack(8'h10 + i, i * 16'h1000 + 16'h0008, OK, 32'hA0000000 + i, 1);
            expect_ack(8'h20 + i, i * 16'h1000 + 16'h0008, OK, 32'hA0000000 + i, 1);
            expect_ack(8'h30 + i, i * 16'h1000 + 16'h0004, OK, {i[7:0], 24'd1}, 1);
            expect_ack(8'h40 + i, i * 16'h1000 + 16'h0100, ERROR, 32'd0, 1);
        end

        // a unit domain held in reset
        @(posedge unit_clock[2]) #100 unit_reset[2] = 1'b1;
        register_read(8'h50, 16'h3000);
        expect_ack(8'h50, 16'h3000, IN_RESET, 32'd0, 1);
        @(posedge unit_clock[2]) #100 unit_reset[2] = 1'b0;
        register_read(8'h51, 16'h3008);
        expect_ack(8'h51, 16'h3008, OK, 32'h03000002, 1);

        // the unit domain resets while it holds a request
        unit_latency[3] = 4'd14;
        register_read(8'h52, 16'h4004);
        @(posedge unit_request[3]);
        repeat (3) @(posedge unit_clock[3]);
        #100 unit_reset[3] = 1'b1;
        expect_ack(8'h52, 16'h4004, IN_RESET, 32'd0, 1);
        repeat (20) @(posedge unit_clock[3]);
        #100 unit_reset[3] = 1'b0;
        unit_latency[3] = 4'd5;
        register_read(8'h53, 16'h4004);
        expect_ack(8'h53, 16'h4004, OK, 32'h04000001, 1);

        // a stopped unit clock
        unit_stop[4] = 1'b1;
        register_read(8'h54, 16'h5000);
        register_read(8'h55, 16'h5004);
        expect_ack(8'h54, 16'h5000, TIMEOUT, 32'd0, 1);
        expect_ack(8'h55, 16'h5004, TIMEOUT, 32'd0, 1);
        unit_stop[4] = 1'b0;
        @(posedge unit_clock[4]) #100 unit_reset[4] = 1'b1;
        repeat (4) @(posedge unit_clock[4]);
        #100 unit_reset[4] = 1'b0;
        register_read(8'h56, 16'h5008);
        expect_ack(8'h56, 16'h5008, OK, 32'h05000002, 1);

        // requests around the end of a unit reset, in steps of one uplink cycle,
        // then aimed at the first cycle from the last offset while it was missed,
        // because the arrival of a message moves by a cycle with the bit phase
        exact_hits = 0;
        release_wait = 10;
        for (j = 10; j < 40; j = j + 1) if (j < 30 || exact_hits == 0) begin
            wait_idle;
            @(posedge unit_clock[1]) #100 unit_reset[1] = 1'b1;
            i = ends_started;
            pop_cycle = -1;
            release_cycle = -1;
            register_read(8'hD6 + j, 16'h2008);
            while (ends_started == i)
                @(posedge clock);
            watching = 1'b1;
            release_wait = j < 30 ? j : release_wait + index;
            wait_cycles(release_wait);
            @(posedge unit_clock[1]) #100 unit_reset[1] = 1'b0;
            while (pop_cycle < 0 || release_cycle < 0)
                @(posedge clock);
            watching = 1'b0;
            index = pop_cycle - release_cycle;
            if (index == 0)
                exact_hits = exact_hits + 1;
            wait_cycles(100);
            i = find_ack(8'hD6 + j);
            if (i < 0)
                fail("no acknowledge around the end of reset");
            else begin
                $display("ok   request taken %0d cycles after the release was seen: status %02x data %08x",
                         index, acks[i][55:48], acks[i][31:0]);
                if (index >= 0 && (acks[i][55:48] != OK || acks[i][31:0] != 32'h02000002))
                    fail("a request after the release was not served");
                if (index < 0 && acks[i][55:48] != IN_RESET)
                    fail("a request before the release was not refused");
            end
        end
        if (exact_hits == 0)
            fail("no request in the first cycle after the release");

        // link status
        payload[0] = 8'hA5;
        send_message(8'h10, 1, -1, -1, 0);
        register_read(8'h70, 16'h0014);
        expect_ack(8'h70, 16'h0014, OK, 32'h00003CA5, 1);
        if (link_lock_mask != 8'hA5)
            fail("link lock mask output");

        // time of day, with the marker inside a later message
        register_write(8'h71, 16'h0028, 32'd100, -1, -1, 0);
        expect_ack(8'h71, 16'h0028, OK, 32'd100, 1);
        time_value = 64'h0000_0123_4567_8000;
        for (i = 0; i < 8; i = i + 1)
            payload[i] = time_value[63 - 8 * i -: 8];
        send_message(8'h20, 8, -1, -1, 0);
        first_event = event_count;
        index = markers_sent;
        register_write(8'h72, 16'h0030, 32'd1, -1, 3, 0);
        expect_ack(8'h72, 16'h0030, OK, 32'd1, 1);
        time_origin = time_value + 100;
        origin_bit = marker_bit[index];
        origin_time = marker_time[index];
        expect_event(8'h09, 0, first_event);
        i = find_event(8'h09, 0, first_event);
        if (i >= 0 && events[i][63:0] != time_origin)
            fail("time set event timestamp");
        if (!time_synchronized)
            fail("time base not synchronized");
        register_read(8'h73, 16'h0024);
        register_read(8'h74, 16'h0020);
        expect_ack(8'h73, 16'h0024, OK, 32'd0, 0);
        expect_ack(8'h74, 16'h0020, OK, time_origin[63:32], 1);
        i = find_ack(8'h73);
        if (i >= 0 && (acks[i][31:0] - time_origin[31:0] > 200000 || acks[i][31:0] - time_origin[31:0] < 1000))
            fail("TIME_LOW far from the marker time");

        // tracking settings, refused and taken, then the reference walk
        register_write(8'h78, 16'h0048, 32'h00100005, -1, -1, 0);
        expect_ack(8'h78, 16'h0048, ERROR, 32'd0, 1);
        register_write(8'h79, 16'h0048, 32'h000F0001, -1, -1, 0);
        expect_ack(8'h79, 16'h0048, ERROR, 32'd0, 1);
        register_write(8'h7A, 16'h0048, 32'h00100000, -1, -1, 0);
        expect_ack(8'h7A, 16'h0048, OK, 32'h00100000, 1);
        register_read(8'h7B, 16'h0048);
        expect_ack(8'h7B, 16'h0048, OK, 32'h00100000, 1);
        i = 0;
        while (!dut.tracking_status[1] && i < 20000) begin
            wait_cycles(10);
            i = i + 1;
        end
        register_read(8'h7C, 16'h004C);
        wait_idle;
        i = find_ack(8'h7C);
        if (i < 0 || (acks[i][31:0] & 32'h3F) != 32'h1B)
            fail("tracking status not locked, aligned and measured");
        else
            $display("ok   tracking status %08x", acks[i][31:0]);

        // triggers, alone and inside messages, for several delays and widths
        for (i = 0; i < 36; i = i + 1) begin
            j = (i % 6 == 0) ? 0 : (i % 6 == 1) ? 1 : (i % 6 == 2) ? 2 : (i % 6 == 3) ? 3 : (i % 6 == 4) ? 17 : 100;
            register_write(8'h80, 16'h0034, j, -1, -1, 0);
            register_write(8'h81, 16'h0038, (i % 3 == 0) ? 1 : (i % 3 == 1) ? 2 : 125, -1, -1, 0);
            wait_idle;
            index = triggers_sent;
            if (i % 2 == 0)
                send_trigger;
            else
                register_write(8'h82, 16'h0008, i, 1 + (i % 9), -1, 0);
            wait_idle;
            wait_cycles(200 + ($random(seed) & 255));
            check_trigger(index, j, (i % 3 == 0) ? 1 : (i % 3 == 1) ? 2 : 125);
        end
        $display("placement over all triggers: %0.3f to %0.3f ns, spread %0.3f ns, arrival phases seen %b",
                 placement_low / 1000.0, placement_high / 1000.0, (placement_high - placement_low) / 1000.0, phases_seen);

        // a trigger during a pending request is ignored
        register_write(8'h83, 16'h0034, 32'd100, -1, -1, 0);
        wait_idle;
        first_event = event_count;
        index = triggers_sent;
        send_trigger;
        wait_cycles(100);
        send_trigger;
        expect_event(8'h08, index + 2, first_event);
        wait_cycles(800);
        register_write(8'h84, 16'h0030, 32'd0, -1, -1, 0);

        // events raised while the event FIFO is full: a remote kind holds
        // four in its crossing and one in the collector
        register_write(8'h85, 16'h0034, 32'd0, -1, -1, 0);
        register_write(8'h86, 16'h0030, 32'd1, -1, -1, 0);
        wait_idle;
        first_event = event_count;
        event_full = 1'b1;
        send_trigger;
        wait_idle;
        for (i = 1; i <= 6; i = i + 1) begin
            @(posedge unit_clock[2]) begin
                frame_dropped <= 1'b1;
                frame_dropped_number <= i;
            end
            @(posedge unit_clock[2]) frame_dropped <= 1'b0;
            repeat (8) @(posedge unit_clock[2]);
        end
        wait_cycles(50);
        event_full = 1'b0;
        register_read(8'h87, 16'h0044);
        expect_ack(8'h87, 16'h0044, OK, 32'd3, 1);
        for (i = 1; i <= 5; i = i + 1)
            expect_event(8'h03, i, first_event);
        if (find_event(8'h03, 6, first_event) >= 0)
            fail("an event past a full FIFO was delivered");
        register_write(8'h88, 16'h0030, 32'd0, -1, -1, 0);

        // every link joins once after power-up, which is not a rejoin
        first_event = event_count;
        for (i = 0; i < 8; i = i + 1) begin
            @(posedge unit_clock[3]) begin
                link_up <= 1'b1;
                link_up_index <= i;
            end
            @(posedge unit_clock[3]) link_up <= 1'b0;
            repeat (8) @(posedge unit_clock[3]);
        end
        wait_cycles(100);
        for (i = first_event; i < event_count; i = i + 1)
            if (events[i][111:104] == 8'h05)
                fail("link-up event for a link that was never lost");

        // remote events
        first_event = event_count;
        @(posedge unit_clock[2]) begin
            frame_dropped <= 1'b1;
            frame_dropped_number <= 32'h0000ABCD;
            region_skipped <= 1'b1;
            region_skipped_index <= 3'd5;
        end
        @(posedge unit_clock[2]) begin
            frame_dropped <= 1'b0;
            region_skipped <= 1'b0;
        end
        @(posedge unit_clock[0]) begin
            sensor_error <= 1'b1;
            sensor_error_flags <= 8'h5A;
        end
        @(posedge unit_clock[0]) sensor_error <= 1'b0;
        @(posedge unit_clock[3]) begin
            link_down <= 1'b1;
            link_down_index <= 3'd2;
            link_down_cause <= 8'h07;
        end
        @(posedge unit_clock[3]) link_down <= 1'b0;
        @(posedge unit_clock[3]) begin
            link_up <= 1'b1;
            link_up_index <= 3'd2;
        end
        @(posedge unit_clock[3]) link_up <= 1'b0;
        expect_event(8'h03, 32'h0000ABCD, first_event);
        expect_event(8'h0B, 32'd5, first_event);
        expect_event(8'h0A, 32'h5A, first_event);
        expect_event(8'h04, 32'h0702, first_event);
        expect_event(8'h05, 32'd2, first_event);
        j = 0;
        for (i = first_event; i < event_count; i = i + 1)
            if (events[i][111:104] == 8'h05)
                j = j + 1;
        if (j != 1)
            fail("one rejoin did not give exactly one link-up event");

        // domain resets and their status
        domain_in_reset = 5'b01010;
        sensor_clock_missing = 1'b1;
        value = 0;
        fork
            register_write(8'h90, 16'h000C, 32'h15, -1, -1, 0);
            begin
                while (domain_reset_request == 5'd0)
                    @(posedge clock);
                value = domain_reset_request;
                @(posedge clock);
                if (domain_reset_request != 5'd0)
                    fail("domain reset request longer than one cycle");
            end
        join
        if (value != 32'h15)
            fail("domain reset request bits");
        register_read(8'h91, 16'h000C);
        expect_ack(8'h91, 16'h000C, OK, 32'h2A, 1);
        register_read(8'h92, 16'h0010);
        expect_ack(8'h92, 16'h0010, OK, 32'h73, 1);

        // error paths
        register_read(8'h93, 16'h0040);
        expect_ack(8'h93, 16'h0040, OK, 32'd0, 0);
        errors_before = acks[find_ack(8'h93)][31:0];
        register_write(8'h94, 16'h0008, 32'd1, -1, -1, 1);
        register_write(8'h95, 16'h0008, 32'd2, -1, -1, 2);
        register_write(8'h96, 16'h0008, 32'd3, -1, -1, 3);
        payload[0] = 8'h97;
        payload[1] = 8'h00;
        payload[2] = 8'h08;
        send_message(8'h02, 4, -1, -1, 0);
        payload[0] = 8'h98;
        send_message(8'h33, 3, -1, -1, 0);
        expect_no_ack(8'h94);
        expect_no_ack(8'h95);
        expect_no_ack(8'h96);
        expect_no_ack(8'h97);
        expect_no_ack(8'h98);
        register_read(8'h99, 16'h0040);
        expect_ack(8'h99, 16'h0040, OK, errors_before + 32'h00050001, 1);

        // queue of four behind the request in service, the sixth is dropped
        ack_full = 1'b1;
        for (i = 0; i < 6; i = i + 1)
            register_read(8'hA0 + i, 16'h0000);
        wait_idle;
        ack_full = 1'b0;
        for (i = 0; i < 5; i = i + 1)
            expect_ack(8'hA0 + i, 16'h0000, OK, 32'h43585046, 1);
        expect_no_ack(8'hA5);
        register_read(8'hA6, 16'h0040);
        expect_ack(8'hA6, 16'h0040, OK, errors_before + 32'h00060001, 1);

        // management window through the uplink
        register_read(8'hB0, 16'h6000);
        expect_ack(8'hB0, 16'h6000, OK, 32'd1, 1);
        if (sensor_reset_n)
            fail("sensor reset not asserted after reset");
        register_write(8'hB1, 16'h6000, 32'd0, -1, -1, 0);
        register_write(8'hB2, 16'h6018, 32'h9, -1, -1, 0);
        register_read(8'hB3, 16'h600C);
        register_write(8'hB4, 16'h6004, 32'hBEEF, -1, -1, 0);
        register_write(8'hB5, 16'h6008, 32'h1, -1, -1, 0);
        expect_ack(8'hB3, 16'h600C, OK, 32'h281, 1);
        expect_ack(8'hB5, 16'h6008, OK, 32'h1, 1);
        wait_cycles(400);
        register_read(8'hB6, 16'h6004);
        expect_ack(8'hB6, 16'h6004, OK, 32'h1234, 1);
        if (!sensor_reset_n || led != 4'h9)
            fail("sensor reset pin or LEDs");
        if (spi_received != 16'hBEEF)
            fail("SPI word at the sensor");

        // lock lost after 16 symbols without a comma, then regained
        first_event = event_count;
        for (i = 0; i < 20; i = i + 1)
            push(0, 0, 8'hB5);
        wait_idle;
        expect_event(8'h06, 0, first_event);
        expect_event(8'h07, 0, first_event);
        register_read(8'hC0, 16'h0014);
        expect_ack(8'hC0, 16'h0014, OK, 32'h00003CA4, 1);
        if (link_lock_mask != 8'hA4)
            fail("link lock mask after a loss of lock");
        payload[0] = 8'h5B;
        send_message(8'h10, 1, -1, -1, 0);
        wait_idle;
        if (link_lock_mask != 8'h5B)
            fail("link lock mask after a new status message");
        register_read(8'hC1, 16'h0010);
        expect_ack(8'hC1, 16'h0010, OK, 32'h71, 1);

        // fifteen symbols without a comma keep lock
        first_event = event_count;
        for (i = 0; i < 15; i = i + 1)
            push(0, 0, 8'hB5);
        wait_idle;
        if (find_event(8'h06, 0, first_event) >= 0)
            fail("lock lost with a comma in every 16 symbols");

        // two code errors keep lock, a third one loses it
        for (i = 0; i < 2; i = i + 1) begin
            push(0, 0, 8'h4A);
            push(1, 0, 8'h00);
        end
        push(0, 1, K28_5);
        wait_idle;
        if (find_event(8'h06, 0, first_event) >= 0)
            fail("lock lost on two code errors");
        for (i = 0; i < 3; i = i + 1) begin
            push(0, 0, 8'h4A);
            push(1, 0, 8'h00);
        end
        wait_idle;
        expect_event(8'h06, 0, first_event);
        if (!link_zero_uplink_down)
            fail("link 0 not reported down without lock");
        wait_cycles(400);

        // uplink domain reset in the middle of a message, then the first
        // access: settings are kept, counters start again and the cut write
        // has no effect
        register_write(8'hC7, 16'h0008, 32'hA5, -1, -1, 0);
        expect_ack(8'hC7, 16'h0008, OK, 32'hA5, 1);
        register_write(8'hC8, 16'h0008, 32'h55, -1, -1, 0);
        wait_cycles(30);
        @(posedge clock) #100 reset_uplink = 1'b1;
        wait_cycles(20);
        @(posedge clock) #100 reset_uplink = 1'b0;
        wait_idle;
        register_read(8'hC9, 16'h0008);
        expect_ack(8'hC9, 16'h0008, OK, 32'hA5, 1);
        register_read(8'hCA, 16'h0028);
        expect_ack(8'hCA, 16'h0028, OK, 32'd100, 1);
        register_read(8'hCB, 16'h003C);
        expect_ack(8'hCB, 16'h003C, OK, 32'd0, 1);
        if (time_synchronized)
            fail("time base synchronized after an uplink reset");

        // reference clock
        if (reference_period < 39740.0 || reference_period > 40260.0 || reference_high < 19740.0 || reference_high > 20260.0)
            begin
                fail("sensor reference clock");
                $display("     period %0.3f ns, high %0.3f ns", reference_period / 1000.0, reference_high / 1000.0);
            end
        else
            $display("ok   reference clock period %0.1f ns, high %0.1f ns", reference_period / 1000.0, reference_high / 1000.0);

        $display("%0d acknowledges, %0d events, %0d bits sent", ack_count, event_count, bit_number);
        if (failures == 0)
            $display("PASS uplink_control");
        else
            $display("FAIL uplink_control, %0d failures", failures);
        $finish;
    end

    initial
        if ($test$plusargs("dump")) begin
            $dumpfile("uplink_control_tb.vcd");
            $dumpvars(0, dut.packet_crossing);
            $dumpvars(1, dut.master);
            $dumpvars(1, dut);
        end

    initial begin
        #20000000000;
        $display("FAIL uplink_control, simulation time limit");
        $finish;
    end

endmodule
