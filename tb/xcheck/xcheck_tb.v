`timescale 1ns / 1ps

module xcheck_tb;

    parameter SETTLE_CYCLES = 100;
    parameter RUN_TIME = 20000.0;

    reg oscillator_25m = 1'b0;
    reg sensor_clock_p = 1'b0;
    reg [7:0] sensor_data_p = 8'd0;
    wire [7:0] link_tx_p;
    reg uplink_rx_p = 1'b0;
    wire [20:0] sram_a_address;
    wire [31:0] sram_a_dq;
    wire sram_a_clock;
    wire sram_a_ce_n;
    wire sram_a_we_n;
    wire [20:0] sram_b_address;
    wire [31:0] sram_b_dq;
    wire sram_b_clock;
    wire sram_b_ce_n;
    wire sram_b_we_n;
    wire sensor_reference_clock;
    wire sensor_exposure;
    wire sensor_reset_n;
    wire sensor_spi_clock;
    wire sensor_spi_select_n;
    wire sensor_spi_mosi;
    reg sensor_spi_miso = 1'b0;
    reg [7:0] sfp_tx_fault = 8'd0;
    reg sfp_los_0 = 1'b0;
    wire i2c_scl;
    wire i2c_sda;
    reg expander_interrupt_n = 1'b1;
    wire [3:0] led;
    wire flash_cs_n;
    wire flash_d0;
    reg flash_d1 = 1'b1;
    wire flash_d2;
    wire flash_d3;
    wire reboot_n;

    pullup (i2c_scl);
    pullup (i2c_sda);
    pullup (reboot_n);

    camera_top dut (
        .oscillator_25m(oscillator_25m),
        .sensor_clock_p(sensor_clock_p),
        .sensor_data_p(sensor_data_p),
        .link_tx_p(link_tx_p),
        .uplink_rx_p(uplink_rx_p),
        .sram_a_address(sram_a_address),
        .sram_a_dq(sram_a_dq),
        .sram_a_clock(sram_a_clock),
        .sram_a_ce_n(sram_a_ce_n),
        .sram_a_we_n(sram_a_we_n),
        .sram_b_address(sram_b_address),
        .sram_b_dq(sram_b_dq),
        .sram_b_clock(sram_b_clock),
        .sram_b_ce_n(sram_b_ce_n),
        .sram_b_we_n(sram_b_we_n),
        .sensor_reference_clock(sensor_reference_clock),
        .sensor_exposure(sensor_exposure),
        .sensor_reset_n(sensor_reset_n),
        .sensor_spi_clock(sensor_spi_clock),
        .sensor_spi_select_n(sensor_spi_select_n),
        .sensor_spi_mosi(sensor_spi_mosi),
        .sensor_spi_miso(sensor_spi_miso),
        .sfp_tx_fault(sfp_tx_fault),
        .sfp_los_0(sfp_los_0),
        .i2c_scl(i2c_scl),
        .i2c_sda(i2c_sda),
        .expander_interrupt_n(expander_interrupt_n),
        .led(led),
        .flash_cs_n(flash_cs_n),
        .flash_d0(flash_d0),
        .flash_d1(flash_d1),
        .flash_d2(flash_d2),
        .flash_d3(flash_d3),
        .reboot_n(reboot_n)
    );

    // board clocks; the sensor line idles at training words
    always #20.0 oscillator_25m = ~oscillator_25m;
    always #1.6667 sensor_clock_p = ~sensor_clock_p;

    reg [9:0] training = 10'h3A6;
    integer bit_index = 9;

    always @(sensor_clock_p) begin
        sensor_data_p <= {8{training[bit_index]}};
        bit_index <= (bit_index == 0) ? 9 : bit_index - 1;
    end

    // the uplink idles low; no grabber is attached

    // each domain counts its own cycles since its reset was last released
    `define DOMAIN_COUNTER(name, clock, reset) \
        integer name``_cycles = -1; \
        real name``_release = -1.0; \
        always @(posedge clock) \
            if (reset !== 1'b0) \
                name``_cycles <= -1; \
            else begin \
                if (name``_cycles == -1) name``_release = $realtime; \
                name``_cycles <= (name``_cycles >= 1000000) ? name``_cycles : name``_cycles + 1; \
            end

    `DOMAIN_COUNTER(sensor, dut.clock_sensor_word, dut.reset_sensor)
    `DOMAIN_COUNTER(pixel, dut.clock_pixel, dut.reset_pixel)
    `DOMAIN_COUNTER(sram, dut.clock_sram, dut.reset_sram)
    `DOMAIN_COUNTER(packet, dut.clock_packet, dut.reset_packet)
    `DOMAIN_COUNTER(link, dut.clock_link_word, dut.reset_link)
    `DOMAIN_COUNTER(uplink, dut.clock_uplink[0], dut.reset_uplink)

    // watch every control output: unknown after its domain settled is an error
    `define WATCH(label, value, domain) \
        real label``_last_unknown = -1.0; \
        real label``_first_known = -1.0; \
        integer label``_late = 0; \
        always @(value or domain``_cycles) begin \
            if (^(value) === 1'bx) begin \
                label``_last_unknown = $realtime; \
                label``_first_known = -1.0; \
                if (domain``_cycles >= SETTLE_CYCLES) label``_late = label``_late + 1; \
            end else if (label``_first_known < 0.0) \
                label``_first_known = $realtime; \
        end

    `WATCH(sram_a_address, sram_a_address, sram)
    `WATCH(sram_a_clock, sram_a_clock, sram)
    `WATCH(sram_a_ce_n, sram_a_ce_n, sram)
    `WATCH(sram_a_we_n, sram_a_we_n, sram)
    `WATCH(sram_a_dq_enable, dut.sram_a_dq_oe, sram)
    `WATCH(sram_b_address, sram_b_address, sram)
    `WATCH(sram_b_clock, sram_b_clock, sram)
    `WATCH(sram_b_ce_n, sram_b_ce_n, sram)
    `WATCH(sram_b_we_n, sram_b_we_n, sram)
    `WATCH(sram_b_dq_enable, dut.sram_b_dq_oe, sram)
    `WATCH(link_tx_p, link_tx_p, link)
    `WATCH(sensor_reference_clock, sensor_reference_clock, uplink)
    `WATCH(sensor_exposure, sensor_exposure, uplink)
    `WATCH(sensor_reset_n, sensor_reset_n, uplink)
    `WATCH(sensor_spi_clock, sensor_spi_clock, uplink)
    `WATCH(sensor_spi_select_n, sensor_spi_select_n, uplink)
    `WATCH(sensor_spi_mosi, sensor_spi_mosi, uplink)
    `WATCH(i2c_scl_enable, dut.i2c_scl_drive_low, uplink)
    `WATCH(i2c_sda_enable, dut.i2c_sda_drive_low, uplink)
    `WATCH(led, led, uplink)
    `WATCH(flash_clock, dut.flash_clock_pin.mclk, uplink)
    `WATCH(flash_cs_n, flash_cs_n, uplink)
    `WATCH(flash_d0, flash_d0, uplink)
    `WATCH(flash_d2, flash_d2, uplink)
    `WATCH(flash_d3, flash_d3, uplink)
    `WATCH(reboot_n, reboot_n, uplink)

    // checker self-test: outputs and drive enables go unknown late in the run
`ifdef INJECT_UNKNOWN
    initial begin
        #(RUN_TIME / 2);
        force dut.sram_b_we_n = 1'bx;
        force dut.i2c_sda_drive_low = 1'bz;
        force dut.flash_clock = 1'bx;
        force dut.flash_cs_n = 1'bx;
        force dut.reboot_release = 1'bx;
        #100.0;
        release dut.sram_b_we_n;
        release dut.i2c_sda_drive_low;
        release dut.flash_clock;
        release dut.flash_cs_n;
        release dut.reboot_release;
    end
`endif

    integer errors = 0;

    `define REPORT(label, domain) \
        begin \
            if (domain``_cycles < SETTLE_CYCLES) begin \
                $display("%-24s %-7s reset not released for %0d cycles by the end of the run", `"label`", `"domain`", SETTLE_CYCLES); \
                errors = errors + 1; \
            end else if (label``_late != 0 || label``_first_known < 0.0) begin \
                $display("%-24s %-7s UNKNOWN after settling (last unknown at %0.1f ns, release at %0.1f ns)", \
                         `"label`", `"domain`", label``_last_unknown, domain``_release); \
                errors = errors + 1; \
            end else if (label``_last_unknown < 0.0) \
                $display("%-24s %-7s known from time 0", `"label`", `"domain`"); \
            else \
                $display("%-24s %-7s unknown until %0.1f ns, %0.1f ns after its reset was released", \
                         `"label`", `"domain`", label``_first_known, label``_first_known - domain``_release); \
        end

    initial begin
        #(RUN_TIME);
        $display("output                   domain  result");
        `REPORT(sram_a_address, sram)
        `REPORT(sram_a_clock, sram)
        `REPORT(sram_a_ce_n, sram)
        `REPORT(sram_a_we_n, sram)
        `REPORT(sram_a_dq_enable, sram)
        `REPORT(sram_b_address, sram)
        `REPORT(sram_b_clock, sram)
        `REPORT(sram_b_ce_n, sram)
        `REPORT(sram_b_we_n, sram)
        `REPORT(sram_b_dq_enable, sram)
        `REPORT(link_tx_p, link)
        `REPORT(sensor_reference_clock, uplink)
        `REPORT(sensor_exposure, uplink)
        `REPORT(sensor_reset_n, uplink)
        `REPORT(sensor_spi_clock, uplink)
        `REPORT(sensor_spi_select_n, uplink)
        `REPORT(sensor_spi_mosi, uplink)
        `REPORT(i2c_scl_enable, uplink)
        `REPORT(i2c_sda_enable, uplink)
        `REPORT(led, uplink)
        `REPORT(flash_clock, uplink)
        `REPORT(flash_cs_n, uplink)
        `REPORT(flash_d0, uplink)
        `REPORT(flash_d2, uplink)
        `REPORT(flash_d3, uplink)
        `REPORT(reboot_n, uplink)
        $display("reset released at: sensor %0.1f ns, pixel %0.1f ns, sram %0.1f ns, packet %0.1f ns, link %0.1f ns, uplink %0.1f ns",
                 sensor_release, pixel_release, sram_release, packet_release, link_release, uplink_release);
        $display("%0d outputs failed", errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
