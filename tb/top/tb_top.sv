`timescale 1ns / 1ps

module tb_top;

    import "DPI-C" function int tb_start(input string path);
    import "DPI-C" function void tb_design_monitors(input int present);
    import "DPI-C" function int tb_tick(input real now);
    import "DPI-C" function real tb_knob(input int knob);
    import "DPI-C" function int tb_sensor_bits();
    import "DPI-C" function int tb_uplink_bit(input real now, input real nominal);
    import "DPI-C" function void tb_link_bits(input int bits);
    import "DPI-C" function void tb_unit_request(input int domain, input int in_reset, input real now);
    import "DPI-C" function void tb_master_request(input real now, input int tag);
    import "DPI-C" function void tb_master_reset(input int domain, input int level, input real now);
    import "DPI-C" function void tb_exposure(input real now);
    import "DPI-C" function void tb_exposure_fall(input real now);
    import "DPI-C" function void tb_reference_edge(input real now, input int sensor_in_reset);
    import "DPI-C" function void tb_latency_file(input string path);
    import "DPI-C" function void tb_spi_word(input int word);
    import "DPI-C" function void tb_i2c_byte(input int value, input int acknowledged);
    import "DPI-C" function void tb_packet_word(input int source, input int link, input int beat,
                                                input longint data, input real now);
    import "DPI-C" function void tb_links_up(input int mask, input real now);
    import "DPI-C" function void tb_buffer_overwrite(input int link, input int occupancy, input real now);
    import "DPI-C" function void tb_reboot_pin(input int level, input real now);
    import "DPI-C" function void tb_flash_reset(input int level, input real now);
    import "DPI-C" function void tb_flash_parameters(input int reboot_wait, input int reboot_pulse, input int divider,
                                                     input int program_timeout, input int erase_timeout,
                                                     input int key_timeout);

    // knob numbers, the same in scenario.cpp
    localparam int KNOB_OSCILLATOR_PPM = 0;
    localparam int KNOB_UPLINK_PPM = 1;
    localparam int KNOB_UPLINK_JITTER = 2;
    localparam int KNOB_SENSOR_DRIFT_RATE = 3;
    localparam int KNOB_SENSOR_DRIFT_LIMIT = 4;
    localparam int KNOB_SENSOR_CLOCK_STOP = 5;
    localparam int KNOB_SFP_TX_FAULT = 6;
    localparam int KNOB_SFP_LOS = 7;
    localparam int KNOB_EXPANDER_INTERRUPT = 8;
    localparam int KNOB_OSCILLATOR_STOP = 9;
    localparam int KNOB_BUFFER_CAPACITY = 10;
    localparam int KNOB_UPLINK_PHASE = 11;
    localparam int KNOB_FLASH_PROGRAM_NS = 12;
    localparam int KNOB_FLASH_ERASE_NS = 13;
    localparam int KNOB_WRITER_STALL = 14;
    localparam int KNOB_WRITER_STALLS = 15;

    localparam real TICK = 100.0;

    // camera pins
    reg         oscillator_25m = 1'b0;
    reg         sensor_clock_p = 1'b0;
    reg  [7:0]  sensor_data_p = 8'd0;
    wire [7:0]  link_tx_p;
    reg         uplink_rx_p = 1'b0;

    wire [20:0] sram_a_address;
    wire [31:0] sram_a_dq;
    wire        sram_a_clock;
    wire        sram_a_ce_n;
    wire        sram_a_we_n;
    wire [20:0] sram_b_address;
    wire [31:0] sram_b_dq;
    wire        sram_b_clock;
    wire        sram_b_ce_n;
    wire        sram_b_we_n;

    wire        sensor_reference_clock;
    wire        sensor_exposure;
    wire        sensor_reset_n;
    wire        sensor_spi_clock;
    wire        sensor_spi_select_n;
    wire        sensor_spi_mosi;
    reg         sensor_spi_miso = 1'b0;

    reg  [7:0]  sfp_tx_fault = 8'd0;
    reg         sfp_los_0 = 1'b0;
    wire        i2c_scl;
    wire        i2c_sda;
    reg         expander_interrupt_n = 1'b1;
    wire [3:0]  led;

    wire        flash_cs_n;
    wire        flash_d0;
    wire        flash_d1;
    wire        flash_d2;
    wire        flash_d3;
    wire        reboot_n;

    camera_top dut (.*);

    // configuration flash at its short busy times, SCK taken at the MCLK pin of the USRMCLK cell
    spi_flash #(.TIMING("short")) flash (
        .sck(dut.flash_clock_pin.mclk), .cs_n(flash_cs_n), .d0(flash_d0), .d1(flash_d1), .d2(flash_d2),
        .d3(flash_d3)
    );

    // PROGRAMN net with its board pull-up
    pullup (reboot_n);

    // scenario
    real oscillator_ppm = 0.0;
    real uplink_ppm = 0.0;
    real uplink_jitter = 0.0;
    real drift_rate = 0.0;
    real drift_limit = 0.0;
    bit  sensor_clock_stop = 1'b0;
    bit  oscillator_stop = 1'b0;
    int  buffer_capacity = 1024;
    real writer_stall = 0.0;
    int  writer_stalls = 0;

    real flash_program_ns = 0.0;
    real flash_erase_ns = 0.0;

    string case_path;
    string latency_path;
    bit    started = 1'b0;

    initial begin
        if (!$value$plusargs("case=%s", case_path))
            case_path = "";
        if ($value$plusargs("latencies=%s", latency_path))
            tb_latency_file(latency_path);
`ifdef NETLIST
        tb_design_monitors(0);
`else
        tb_design_monitors(1);
`endif
        if (tb_start(case_path) != 0)
            $finish;
        oscillator_ppm = tb_knob(KNOB_OSCILLATOR_PPM);
        started = 1'b1;
        forever begin
            #(TICK);
            if (tb_tick($realtime) != 0)
                $finish;
            oscillator_ppm = tb_knob(KNOB_OSCILLATOR_PPM);
            uplink_ppm = tb_knob(KNOB_UPLINK_PPM);
            uplink_jitter = tb_knob(KNOB_UPLINK_JITTER);
            drift_rate = tb_knob(KNOB_SENSOR_DRIFT_RATE);
            drift_limit = tb_knob(KNOB_SENSOR_DRIFT_LIMIT);
            sensor_clock_stop = tb_knob(KNOB_SENSOR_CLOCK_STOP) != 0.0;
            oscillator_stop = tb_knob(KNOB_OSCILLATOR_STOP) != 0.0;
            sfp_tx_fault = 8'(int'(tb_knob(KNOB_SFP_TX_FAULT)));
            sfp_los_0 = tb_knob(KNOB_SFP_LOS) != 0.0;
            expander_interrupt_n = tb_knob(KNOB_EXPANDER_INTERRUPT) == 0.0;
            buffer_capacity = int'(tb_knob(KNOB_BUFFER_CAPACITY));
            writer_stall = tb_knob(KNOB_WRITER_STALL);
            writer_stalls = int'(tb_knob(KNOB_WRITER_STALLS));
            if (tb_knob(KNOB_FLASH_PROGRAM_NS) != flash_program_ns || tb_knob(KNOB_FLASH_ERASE_NS) != flash_erase_ns) begin
                flash_program_ns = tb_knob(KNOB_FLASH_PROGRAM_NS);
                flash_erase_ns = tb_knob(KNOB_FLASH_ERASE_NS);
                if (flash_program_ns > 0.0 && flash_erase_ns > 0.0)
                    flash.set_times(flash_program_ns, flash_erase_ns);
            end
        end
    end

    // flash model back door for the scenario
    export "DPI-C" function tb_flash_peek;
    export "DPI-C" function tb_flash_count;

    function int tb_flash_peek(input int address);
        return int'(flash.peek(address));
    endfunction

    function int tb_flash_count(input int which);
        case (which)
            0: return flash.violations;
            1: return flash.cut_commands;
            2: return flash.programs;
            3: return flash.erases;
            4: return int'(flash.JEDEC_ID);
            5: return int'(flash.write_in_progress);
            default: return flash.commands;
        endcase
    endfunction

    // Every edge of the PROGRAMN net, from power-up on. The first level is
    // taken 1 ps in, because the netlist sets its I/O registers in initial
    // blocks and the net can read low until they have run.
    always @(reboot_n)
        if ($realtime > 0.0)
            tb_reboot_pin(int'(reboot_n !== 1'b0), $realtime);

    initial begin
        #0.001;
        tb_reboot_pin(int'(reboot_n !== 1'b0), $realtime);
    end


`ifndef NETLIST
    // The writer's beat take is held low for writer_stall ns from the next
    // frame end that it closes, as a completion that outlasts the frame gap,
    // so the next frame start waits in the pixel crossing while its line
    // fills it. No stream at the sensor pins can do this, because the
    // receiver preloads 32 entries before each line.
    int writer_stalls_done = 0;

    initial forever begin
        @(posedge dut.clock_sram);
        if (writer_stalls > writer_stalls_done && dut.store.writer.frame_closing) begin
            writer_stalls_done++;
            @(negedge dut.clock_sram);
            force dut.store.writer.beat_take = 1'b0;
            #(writer_stall);
            @(negedge dut.clock_sram);
            release dut.store.writer.beat_take;
        end
    end
`endif

    // The PLL models take the period of their first input cycles, so the
    // oscillator waits for the case's offset before its first edge.
    initial begin
        wait (started);
        forever begin
            #(20.0 * (1.0 - 1.0e-6 * oscillator_ppm));
            if (!oscillator_stop)
                oscillator_25m = ~oscillator_25m;
            else
                oscillator_25m = 1'b0;
        end
    end

    // The sensor makes its 300 MHz clock from the reference by 12, so the
    // forwarded clock follows the measured reference period.
    realtime reference_rise = 0.0;
    real     reference_period = 0.0;

    // the output register model can show a zero-width pulse, which is skipped
    always @(posedge sensor_reference_clock) begin
        realtime rise;
        rise = $realtime;
        #(1.0);
        if (sensor_reference_clock) begin
            if (reference_rise > 0.0)
                reference_period = rise - reference_rise;
            reference_rise = rise;
            tb_reference_edge(rise, int'(!sensor_reset_n));
        end
    end

    bit sensor_running = 1'b0;

    initial
        forever begin
            sensor_running = sensor_reset_n && !sensor_clock_stop && reference_period > 39.0 &&
                             reference_period < 41.0 && $realtime - reference_rise < 100.0;
            if (sensor_running) begin
                #(reference_period / 24.0);
                sensor_clock_p = ~sensor_clock_p;
            end else begin
                sensor_clock_p = 1'b0;
                #(1.0);
            end
        end

    // lane data trails each clock edge by a phase that drifts between limits
    real data_phase = 0.4;
    real drift_direction = 1.0;
    bit [7:0] lane_bits;

    always @(sensor_clock_p) begin
        if (drift_rate != 0.0) begin
            data_phase = data_phase + drift_direction * drift_rate * 1.667e-6;
            if (data_phase > 0.4 + drift_limit)
                drift_direction = -1.0;
            if (data_phase < 0.4 - drift_limit)
                drift_direction = 1.0;
        end
        #(data_phase);
        lane_bits = 8'(tb_sensor_bits());
        sensor_data_p = lane_bits;
    end

    // grabber receivers sample each lane in the middle of its bit
    always @(dut.clock_link_edge) begin
        #(0.83);
        tb_link_bits({24'd0, link_tx_p});
    end

    // uplink transmitter with a frequency offset and edge jitter
    initial begin
        real nominal;
        real edge_time;
        wait (started);
        nominal = 200.0 + tb_knob(KNOB_UPLINK_PHASE);
        forever begin
            nominal = nominal + 8.0 * (1.0 - 1.0e-6 * uplink_ppm);
            edge_time = nominal + uplink_jitter * (2.0 * real'($urandom_range(1000)) / 1000.0 - 1.0);
            if (edge_time > $realtime)
                #(edge_time - $realtime);
            uplink_rx_p = tb_uplink_bit($realtime, nominal) != 0;
        end
    end

    // SRAM devices
    // Every camera output reaches the device 1.5 ns (I/O register to pad) plus 0.5 ns (flight) late, and
    // the read data reaches the camera 0.5 ns late, as assumed in *I/O timing*, section SRAM ports.
    localparam real BOARD_OUT = 1.5 + 0.5;
    localparam real BOARD_IN = 0.5;

    // The DQ drive enables leave from the tristate registers of the DQ cells with the write data,
    // so they reach the pads and the device as late as the data.
    localparam real PAD_OUT = 1.5;

    // DQ data and drive enable at the I/O cells
    // The netlist keeps no drive enable net, because each T input comes straight from the tristate
    // register of its cell, so there the I and T inputs of the 32 pad cells are read instead.
    wire [31:0] sram_a_dq_cell_data;
    wire [31:0] sram_a_dq_cell_drive;
    wire [31:0] sram_b_dq_cell_data;
    wire [31:0] sram_b_dq_cell_drive;

`ifdef NETLIST
`include "sram_pad_probes.svh"
`else
    assign sram_a_dq_cell_data = dut.sram_a_dq_out;
    assign sram_a_dq_cell_drive = dut.sram_a_dq_oe;
    assign sram_b_dq_cell_data = dut.sram_b_dq_out;
    assign sram_b_dq_cell_drive = dut.sram_b_dq_oe;
`endif

    wire        sram_a_device_clock;
    wire [20:0] sram_a_device_address;
    wire        sram_a_device_ce_n;
    wire        sram_a_device_we_n;
    wire [31:0] sram_a_device_dq;
    wire [31:0] sram_a_pad_oe;
    wire [31:0] sram_a_device_oe;
    wire        sram_a_drive;
    wire [31:0] sram_a_value;
    wire        sram_a_drive_pin;
    wire [31:0] sram_a_value_pin;

    assign #(BOARD_OUT) sram_a_device_clock = sram_a_clock;
    assign #(BOARD_OUT) sram_a_device_address = sram_a_address;
    assign #(BOARD_OUT) sram_a_device_ce_n = sram_a_ce_n;
    assign #(BOARD_OUT) sram_a_device_we_n = sram_a_we_n;
    assign #(BOARD_OUT) sram_a_device_dq = sram_a_dq_cell_data;
    assign #(PAD_OUT) sram_a_pad_oe = sram_a_dq_cell_drive;
    assign #(BOARD_OUT - PAD_OUT) sram_a_device_oe = sram_a_pad_oe;
    assign #(BOARD_IN) sram_a_drive_pin = sram_a_drive;
    assign #(BOARD_IN) sram_a_value_pin = sram_a_value;
    assign sram_a_dq = sram_a_drive_pin ? sram_a_value_pin : 32'bz;

    wire        sram_b_device_clock;
    wire [20:0] sram_b_device_address;
    wire        sram_b_device_ce_n;
    wire        sram_b_device_we_n;
    wire [31:0] sram_b_device_dq;
    wire [31:0] sram_b_pad_oe;
    wire [31:0] sram_b_device_oe;
    wire        sram_b_drive;
    wire [31:0] sram_b_value;
    wire        sram_b_drive_pin;
    wire [31:0] sram_b_value_pin;

    assign #(BOARD_OUT) sram_b_device_clock = sram_b_clock;
    assign #(BOARD_OUT) sram_b_device_address = sram_b_address;
    assign #(BOARD_OUT) sram_b_device_ce_n = sram_b_ce_n;
    assign #(BOARD_OUT) sram_b_device_we_n = sram_b_we_n;
    assign #(BOARD_OUT) sram_b_device_dq = sram_b_dq_cell_data;
    assign #(PAD_OUT) sram_b_pad_oe = sram_b_dq_cell_drive;
    assign #(BOARD_OUT - PAD_OUT) sram_b_device_oe = sram_b_pad_oe;
    assign #(BOARD_IN) sram_b_drive_pin = sram_b_drive;
    assign #(BOARD_IN) sram_b_value_pin = sram_b_value;
    assign sram_b_dq = sram_b_drive_pin ? sram_b_value_pin : 32'bz;

    import "DPI-C" function void tb_sram_error(input int port, input string text);

    always @(sram_a_pad_oe or sram_a_drive_pin)
        if (sram_a_pad_oe != 32'd0 && sram_a_drive_pin)
            tb_sram_error(0, "controller and device both drive the bus at the controller pins");

    always @(sram_b_pad_oe or sram_b_drive_pin)
        if (sram_b_pad_oe != 32'd0 && sram_b_drive_pin)
            tb_sram_error(1, "controller and device both drive the bus at the controller pins");

    // the data and its drive enable are read at the I/O cells, because two-state simulation cannot see a contention
    tb_sram #(.PORT(0)) sram_a (
        .clock(sram_a_device_clock), .address(sram_a_device_address), .ce_n(sram_a_device_ce_n),
        .we_n(sram_a_device_we_n), .dq_in(sram_a_device_dq), .controller_drive(sram_a_device_oe),
        .drive(sram_a_drive), .drive_value(sram_a_value)
    );

    tb_sram #(.PORT(1)) sram_b (
        .clock(sram_b_device_clock), .address(sram_b_device_address), .ce_n(sram_b_device_ce_n),
        .we_n(sram_b_device_we_n), .dq_in(sram_b_device_dq), .controller_drive(sram_b_device_oe),
        .drive(sram_b_drive), .drive_value(sram_b_value)
    );

`ifndef NETLIST
    // frame store rules
    // The writer hands a group to its bank slot without waiting, which is safe
    // only while every line at its input is 512 beats. A half takes a new line
    // only with no word of an earlier one in flight, and words that return
    // while none is owed are dropped, which must happen only after an SRAM reset.
    import "DPI-C" function void tb_store_error(input string text);

    int unsigned writer_beats = 0;
    bit          writer_in_line = 1'b0;

    always @(posedge dut.clock_pixel)
        if (dut.reset_pixel) begin
            writer_in_line <= 1'b0;
        end else if (dut.store.corrected_pixel_valid) begin
            if (dut.store.corrected_pixel_line_start) begin
                if (writer_in_line)
                    tb_store_error("line start inside a line at the writer");
                writer_in_line <= !dut.store.corrected_pixel_line_end;
                writer_beats <= 1;
            end else begin
                writer_beats <= writer_beats + 1;
                if (dut.store.corrected_pixel_line_end)
                    writer_in_line <= 1'b0;
            end
            if (dut.store.corrected_pixel_line_end &&
                    (dut.store.corrected_pixel_line_start ? 1 : writer_beats + 1) != 512)
                tb_store_error("line at the writer not 512 beats");
        end

    always @(posedge dut.clock_sram)
        if (!dut.reset_sram && dut.store.writer.store_group && dut.store.writer.pending[dut.store.writer.group_bank])
            tb_store_error("group stored into a busy bank slot");

    always @(posedge dut.clock_sram)
        if (!dut.reset_sram && (dut.store.writer.pending[0] && dut.store.writer.queues[0].landing &&
                                !dut.store.writer.queues[0].push ||
                                dut.store.writer.pending[1] && dut.store.writer.queues[1].landing &&
                                !dut.store.writer.queues[1].push))
            tb_store_error("group handed to a busy landing register");

    int unsigned since_sram_reset = 0;

    always @(posedge dut.clock_sram)
        since_sram_reset <= dut.reset_sram ? 0 : since_sram_reset + (since_sram_reset < 1000 ? 1 : 0);

    for (genvar region = 0; region < 8; region++) begin : half_rules
        always @(posedge dut.clock_sram) begin
            if (dut.store.side_a.halves[region].half.command_seen && dut.store.side_a.halves[region].half.running_copy &&
                    (dut.store.side_a.halves[region].half.outstanding != 0 || dut.store.side_a.halves[region].half.accepted))
                tb_store_error("line command to a half with words in flight");
            if (dut.store.side_b.halves[region].half.command_seen && dut.store.side_b.halves[region].half.running_copy &&
                    (dut.store.side_b.halves[region].half.outstanding != 0 || dut.store.side_b.halves[region].half.accepted))
                tb_store_error("line command to a half with words in flight");
            if (dut.store.side_a.halves[region].half.return_valid && dut.store.side_a.halves[region].half.return_region == region &&
                    !dut.store.side_a.halves[region].half.owed && since_sram_reset > 64)
                tb_store_error("word returned to a half that owes none");
            if (dut.store.side_b.halves[region].half.return_valid && dut.store.side_b.halves[region].half.return_region == region &&
                    !dut.store.side_b.halves[region].half.owed && since_sram_reset > 64)
                tb_store_error("word returned to a half that owes none");
        end
    end

    // the flash controller's reset, and the figures it was built with
    always @(dut.uplink.reset_uplink_flash)
        tb_flash_reset(int'(dut.uplink.reset_uplink_flash), $realtime);

    initial
        tb_flash_parameters(dut.uplink.flash.REBOOT_WAIT, dut.uplink.flash.REBOOT_PULSE, dut.uplink.flash.DIVIDER,
                            dut.uplink.flash.PROGRAM_TIMEOUT, dut.uplink.flash.ERASE_TIMEOUT,
                            dut.uplink.flash.KEY_TIMEOUT);

    // register requests into a unit in reset
    wire [4:0] unit_reset = {dut.reset_link, dut.reset_packet, dut.reset_sram, dut.reset_pixel, dut.reset_sensor};
    wire [4:0] unit_clock = {dut.clock_link_word, dut.clock_packet, dut.clock_sram, dut.clock_pixel,
                             dut.clock_sensor_word};
    wire [4:0] unit_request = {dut.link_register_request, dut.packet_register_request, dut.sram_register_request,
                               dut.pixel_register_request, dut.sensor_register_request};

    for (genvar domain = 0; domain < 5; domain++) begin : domain_monitor
        always @(posedge unit_clock[domain])
            if (unit_request[domain])
                tb_unit_request(domain, int'(unit_reset[domain]), $realtime);
    end

`ifndef NETLIST
    // SENSOR_CONTROL writes taken by the sensor receiver
    import "DPI-C" function void tb_sensor_control_write(input real now);

    always @(posedge dut.clock_sensor_word)
        if (dut.sensor_register_request && dut.sensor_register_write && dut.sensor_register_address == 12'h000
                && !dut.reset_sensor)
            tb_sensor_control_write($realtime);
`endif

    // register requests and domain resets as the master sees them
    bit [4:0] master_in_reset = 5'h1F;

    always @(posedge dut.clock_uplink[0]) begin
        if (dut.uplink.request_valid)
            tb_master_request($realtime, int'(dut.uplink.request_tag));
        for (int domain = 0; domain < 5; domain++)
            if (dut.domain_in_reset[domain] != master_in_reset[domain])
                tb_master_reset(domain, int'(dut.domain_in_reset[domain]), $realtime);
        master_in_reset = dut.domain_in_reset;
    end

    // packet headers at the framer output and at the link buffer writes, then the links in use
    int       framer_beat = 0;
    int       buffer_beat [8];
    bit [7:0] links_up_seen = 8'h00;

    always @(posedge dut.clock_packet) begin
        if (dut.packets.frame_valid && dut.packets.frame_ready) begin
            if (dut.packets.frame_start)
                framer_beat = 0;
            if (framer_beat < 4)
                tb_packet_word(0, 0, framer_beat, dut.packets.frame_data, $realtime);
            framer_beat++;
        end
        for (int link = 0; link < 8; link++)
            if (dut.packets.buffer_write[link]) begin
                if (dut.packets.buffer_entry[71])
                    buffer_beat[link] = 0;
                if (buffer_beat[link] < 4)
                    tb_packet_word(1, link, buffer_beat[link], dut.packets.buffer_entry[63:0], $realtime);
                buffer_beat[link]++;
            end
        if (dut.packets.links_up != links_up_seen) begin
            links_up_seen = dut.packets.links_up;
            tb_links_up(int'(links_up_seen), $realtime);
        end
    end

    // a word written while the packet side counts the buffer full lands on a retained word
    for (genvar link = 0; link < 8; link++) begin : buffer_monitor
        wire [10:0] occupancy = dut.packets.lane[link].buffer.write_pointer - dut.packets.lane[link].buffer.free_pointer;

        always @(posedge dut.clock_packet)
            if (dut.packets.lane[link].buffer.write_accept && int'(occupancy) >= buffer_capacity)
                tb_buffer_overwrite(link, int'(occupancy), $realtime);
    end
`endif

    always @(posedge sensor_exposure)
        tb_exposure($realtime);

    always @(negedge sensor_exposure)
        tb_exposure_fall($realtime);

    // sensor SPI responder, answers each word with its complement
    bit [15:0] spi_in = 16'd0;
    bit [15:0] spi_out = 16'd0;
    int        spi_count = 0;

    always @(negedge sensor_spi_select_n) begin
        spi_count = 0;
        spi_out = ~spi_in;
        sensor_spi_miso = spi_out[15];
    end

    always @(posedge sensor_spi_clock)
        if (!sensor_spi_select_n) begin
            spi_in = {spi_in[14:0], sensor_spi_mosi};
            spi_count++;
        end

    always @(negedge sensor_spi_clock)
        if (!sensor_spi_select_n) begin
            spi_out = {spi_out[14:0], 1'b0};
            sensor_spi_miso = spi_out[15];
        end

    always @(posedge sensor_spi_select_n)
        if (spi_count != 0)
            tb_spi_word(spi_count == 16 ? int'(spi_in) : -spi_count);

    // I2C devices acknowledge every byte and read back 0x5A
    pullup (i2c_scl);
    pullup (i2c_sda);

    bit       sda_low = 1'b0;
    bit       i2c_active = 1'b0;
    bit       i2c_reading = 1'b0;
    bit       i2c_first = 1'b0;
    bit       i2c_acknowledged = 1'b0;
    int       i2c_bit = 0;
    bit [7:0] i2c_shift = 8'd0;
    bit [7:0] i2c_read_value = 8'h5A;

    assign i2c_sda = sda_low ? 1'b0 : 1'bz;

    // start and stop
    always @(negedge i2c_sda)
        if (i2c_scl) begin
            i2c_check_end("start");
            i2c_active = 1'b1;
            i2c_first = 1'b1;
            i2c_reading = 1'b0;
            i2c_bit = 0;
            sda_low = 1'b0;
        end

    always @(posedge i2c_sda)
        if (i2c_scl && !sda_low) begin
            i2c_check_end("stop");
            i2c_active = 1'b0;
            i2c_reading = 1'b0;
        end

    // a stop or repeated start comes after one more rising clock edge, so
    // it may fall one bit into the next byte
    function automatic void i2c_check_end(string condition);
        if (i2c_active && i2c_bit > 1)
            $error("I2C %s after %0d bits of a byte", condition, i2c_bit);
    endfunction

    // bits are counted on rising clock edges, so the falling edge after a
    // start does not count
    always @(posedge i2c_scl)
        if (i2c_active) begin
            if (i2c_bit < 8)
                i2c_shift = {i2c_shift[6:0], i2c_sda};
            else if (i2c_bit == 8 && i2c_reading && !i2c_first) begin
                i2c_acknowledged = !i2c_sda;
                if (i2c_acknowledged)
                    $error("I2C master acknowledged its only read byte");
            end
            i2c_bit++;
        end

    always @(negedge i2c_scl)
        if (i2c_active) begin
            if (i2c_bit == 8 && i2c_reading && !i2c_first) begin
                if (i2c_shift != i2c_read_value)
                    $error("I2C read byte 0x%02x on the bus, 0x%02x driven", i2c_shift, i2c_read_value);
                sda_low = 1'b0;
            end else if (i2c_bit == 8) begin
                tb_i2c_byte(int'(i2c_shift), 1);
                if (i2c_first)
                    i2c_reading = i2c_shift[0];
                sda_low = 1'b1;
            end else if (i2c_bit == 9) begin
                i2c_bit = 0;
                sda_low = 1'b0;
                if (i2c_reading && !i2c_first) begin
                    tb_i2c_byte(int'(i2c_read_value), int'(i2c_acknowledged));
                    i2c_reading = i2c_acknowledged;
                end
                i2c_first = 1'b0;
            end
            if (i2c_reading && !i2c_first && i2c_bit < 8)
                sda_low = !i2c_read_value[7 - i2c_bit];
        end

endmodule
