# reference oscillator
LOCATE COMP "oscillator_25m" SITE "AD1";
IOBUF PORT "oscillator_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "oscillator_25m" 25 MHZ;

# pll clocks
FREQUENCY NET "clock_pixel" 125 MHZ;
FREQUENCY NET "clock_sram" 150 MHZ;
FREQUENCY NET "clock_sram_capture" 150 MHZ;
FREQUENCY NET "clock_packet" 90 MHZ;
FREQUENCY NET "clock_uplink[0]" 125 MHZ;
FREQUENCY NET "clock_uplink[1]" 125 MHZ;
FREQUENCY NET "clock_uplink[2]" 125 MHZ;
FREQUENCY NET "clock_uplink[3]" 125 MHZ;

# tracking clock, 125 MHz moved in 0.25 ns steps, constrained at 7.5 ns so that the half-cycle path
# from its falling-edge centre sample is timed against the 3.75 ns that a step leaves
FREQUENCY NET "clock_tracking" 133.33 MHZ;

# sensor reference, forwarded to its pin by an ODDRX1F
FREQUENCY NET "clock_reference" 25 MHZ;

# sensor, bank 3
LOCATE COMP "sensor_clock_p" SITE "R26";
IOBUF PORT "sensor_clock_p" IO_TYPE=LVDS;
FREQUENCY PORT "sensor_clock_p" 300 MHZ;
FREQUENCY NET "clock_sensor_edge" 300 MHZ;
FREQUENCY NET "clock_sensor_word" 150 MHZ;
LOCATE COMP "sensor_data_p[0]" SITE "R29";
LOCATE COMP "sensor_data_p[1]" SITE "P31";
LOCATE COMP "sensor_data_p[2]" SITE "N32";
LOCATE COMP "sensor_data_p[3]" SITE "R32";
LOCATE COMP "sensor_data_p[4]" SITE "T32";
LOCATE COMP "sensor_data_p[5]" SITE "Y26";
LOCATE COMP "sensor_data_p[6]" SITE "Y29";
LOCATE COMP "sensor_data_p[7]" SITE "AB28";
IOBUF PORT "sensor_data_p[0]" IO_TYPE=LVDS;
IOBUF PORT "sensor_data_p[1]" IO_TYPE=LVDS;
IOBUF PORT "sensor_data_p[2]" IO_TYPE=LVDS;
IOBUF PORT "sensor_data_p[3]" IO_TYPE=LVDS;
IOBUF PORT "sensor_data_p[4]" IO_TYPE=LVDS;
IOBUF PORT "sensor_data_p[5]" IO_TYPE=LVDS;
IOBUF PORT "sensor_data_p[6]" IO_TYPE=LVDS;
IOBUF PORT "sensor_data_p[7]" IO_TYPE=LVDS;

# link transmitters, bank 6
FREQUENCY NET "clock_link_edge" 300 MHZ;
FREQUENCY NET "clock_link_word" 150 MHZ;
LOCATE COMP "link_tx_p[0]" SITE "R4";
LOCATE COMP "link_tx_p[1]" SITE "U4";
LOCATE COMP "link_tx_p[2]" SITE "P2";
LOCATE COMP "link_tx_p[3]" SITE "N1";
LOCATE COMP "link_tx_p[4]" SITE "R1";
LOCATE COMP "link_tx_p[5]" SITE "T1";
LOCATE COMP "link_tx_p[6]" SITE "Y7";
LOCATE COMP "link_tx_p[7]" SITE "Y4";
IOBUF PORT "link_tx_p[0]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_p[1]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_p[2]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_p[3]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_p[4]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_p[5]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_p[6]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_p[7]" IO_TYPE=LVDS;

# uplink, bank 7
LOCATE COMP "uplink_rx_p" SITE "H6";
IOBUF PORT "uplink_rx_p" IO_TYPE=LVDS;

# sram a, bank 0
LOCATE COMP "sram_a_address[0]" SITE "B3";
LOCATE COMP "sram_a_address[1]" SITE "B4";
LOCATE COMP "sram_a_address[2]" SITE "A2";
LOCATE COMP "sram_a_address[3]" SITE "A3";
LOCATE COMP "sram_a_address[4]" SITE "A4";
LOCATE COMP "sram_a_address[5]" SITE "A5";
LOCATE COMP "sram_a_address[6]" SITE "D7";
LOCATE COMP "sram_a_address[7]" SITE "C7";
LOCATE COMP "sram_a_address[8]" SITE "B7";
LOCATE COMP "sram_a_address[9]" SITE "A7";
LOCATE COMP "sram_a_address[10]" SITE "F8";
LOCATE COMP "sram_a_address[11]" SITE "E8";
LOCATE COMP "sram_a_address[12]" SITE "D8";
LOCATE COMP "sram_a_address[13]" SITE "C8";
LOCATE COMP "sram_a_address[14]" SITE "B8";
LOCATE COMP "sram_a_address[15]" SITE "A8";
LOCATE COMP "sram_a_address[16]" SITE "F9";
LOCATE COMP "sram_a_address[17]" SITE "D9";
LOCATE COMP "sram_a_address[18]" SITE "C9";
LOCATE COMP "sram_a_address[19]" SITE "A9";
LOCATE COMP "sram_a_address[20]" SITE "F10";
LOCATE COMP "sram_a_ce_n" SITE "E10";
LOCATE COMP "sram_a_we_n" SITE "D10";
LOCATE COMP "sram_a_clock" SITE "C10";
LOCATE COMP "sram_a_dq[0]" SITE "B10";
LOCATE COMP "sram_a_dq[1]" SITE "A10";
LOCATE COMP "sram_a_dq[2]" SITE "F11";
LOCATE COMP "sram_a_dq[3]" SITE "E11";
LOCATE COMP "sram_a_dq[4]" SITE "D11";
LOCATE COMP "sram_a_dq[5]" SITE "C11";
LOCATE COMP "sram_a_dq[6]" SITE "B11";
LOCATE COMP "sram_a_dq[7]" SITE "A11";
LOCATE COMP "sram_a_dq[8]" SITE "F13";
LOCATE COMP "sram_a_dq[9]" SITE "D13";
LOCATE COMP "sram_a_dq[10]" SITE "C13";
LOCATE COMP "sram_a_dq[11]" SITE "A13";
LOCATE COMP "sram_a_dq[12]" SITE "F14";
LOCATE COMP "sram_a_dq[13]" SITE "E14";
LOCATE COMP "sram_a_dq[14]" SITE "D14";
LOCATE COMP "sram_a_dq[15]" SITE "C14";
LOCATE COMP "sram_a_dq[16]" SITE "B14";
LOCATE COMP "sram_a_dq[17]" SITE "A14";
LOCATE COMP "sram_a_dq[18]" SITE "F15";
LOCATE COMP "sram_a_dq[19]" SITE "D15";
LOCATE COMP "sram_a_dq[20]" SITE "C15";
LOCATE COMP "sram_a_dq[21]" SITE "A15";
LOCATE COMP "sram_a_dq[22]" SITE "F16";
LOCATE COMP "sram_a_dq[23]" SITE "E16";
LOCATE COMP "sram_a_dq[24]" SITE "D16";
LOCATE COMP "sram_a_dq[25]" SITE "C16";
LOCATE COMP "sram_a_dq[26]" SITE "B16";
LOCATE COMP "sram_a_dq[27]" SITE "A16";
LOCATE COMP "sram_a_dq[28]" SITE "A17";
LOCATE COMP "sram_a_dq[29]" SITE "B17";
LOCATE COMP "sram_a_dq[30]" SITE "C17";
LOCATE COMP "sram_a_dq[31]" SITE "D17";
IOBUF PORT "sram_a_clock" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_ce_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_we_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_address[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[23]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[24]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[25]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[26]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[27]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[28]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[29]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[30]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a_dq[31]" IO_TYPE=LVCMOS25;

# sram b, bank 1
LOCATE COMP "sram_b_dq[0]" SITE "E17";
LOCATE COMP "sram_b_dq[1]" SITE "F17";
LOCATE COMP "sram_b_dq[2]" SITE "A18";
LOCATE COMP "sram_b_dq[3]" SITE "C18";
LOCATE COMP "sram_b_dq[4]" SITE "D18";
LOCATE COMP "sram_b_dq[5]" SITE "F18";
LOCATE COMP "sram_b_dq[6]" SITE "A19";
LOCATE COMP "sram_b_dq[7]" SITE "B19";
LOCATE COMP "sram_b_dq[8]" SITE "C19";
LOCATE COMP "sram_b_dq[9]" SITE "D19";
LOCATE COMP "sram_b_dq[10]" SITE "E19";
LOCATE COMP "sram_b_dq[11]" SITE "F19";
LOCATE COMP "sram_b_dq[12]" SITE "A20";
LOCATE COMP "sram_b_dq[13]" SITE "C20";
LOCATE COMP "sram_b_dq[14]" SITE "D20";
LOCATE COMP "sram_b_dq[15]" SITE "F20";
LOCATE COMP "sram_b_dq[16]" SITE "A22";
LOCATE COMP "sram_b_dq[17]" SITE "B22";
LOCATE COMP "sram_b_dq[18]" SITE "C22";
LOCATE COMP "sram_b_dq[19]" SITE "D22";
LOCATE COMP "sram_b_dq[20]" SITE "E22";
LOCATE COMP "sram_b_dq[21]" SITE "F22";
LOCATE COMP "sram_b_dq[22]" SITE "A23";
LOCATE COMP "sram_b_dq[23]" SITE "B23";
LOCATE COMP "sram_b_dq[24]" SITE "C23";
LOCATE COMP "sram_b_dq[25]" SITE "D23";
LOCATE COMP "sram_b_dq[26]" SITE "E23";
LOCATE COMP "sram_b_dq[27]" SITE "F23";
LOCATE COMP "sram_b_dq[28]" SITE "A24";
LOCATE COMP "sram_b_dq[29]" SITE "C24";
LOCATE COMP "sram_b_dq[30]" SITE "D24";
LOCATE COMP "sram_b_dq[31]" SITE "F24";
LOCATE COMP "sram_b_clock" SITE "A25";
LOCATE COMP "sram_b_ce_n" SITE "B25";
LOCATE COMP "sram_b_we_n" SITE "C25";
LOCATE COMP "sram_b_address[0]" SITE "D25";
LOCATE COMP "sram_b_address[1]" SITE "E25";
LOCATE COMP "sram_b_address[2]" SITE "F25";
LOCATE COMP "sram_b_address[3]" SITE "A26";
LOCATE COMP "sram_b_address[4]" SITE "B26";
LOCATE COMP "sram_b_address[5]" SITE "C26";
LOCATE COMP "sram_b_address[6]" SITE "D26";
LOCATE COMP "sram_b_address[7]" SITE "A28";
LOCATE COMP "sram_b_address[8]" SITE "A29";
LOCATE COMP "sram_b_address[9]" SITE "A30";
LOCATE COMP "sram_b_address[10]" SITE "A31";
LOCATE COMP "sram_b_address[11]" SITE "B29";
LOCATE COMP "sram_b_address[12]" SITE "B30";

# sram b address bits 20 to 13, bank 4
LOCATE COMP "sram_b_address[13]" SITE "AJ31";
LOCATE COMP "sram_b_address[14]" SITE "AM31";
LOCATE COMP "sram_b_address[15]" SITE "AL32";
LOCATE COMP "sram_b_address[16]" SITE "AG28";
LOCATE COMP "sram_b_address[17]" SITE "AG29";
LOCATE COMP "sram_b_address[18]" SITE "AJ28";
LOCATE COMP "sram_b_address[19]" SITE "AH28";
LOCATE COMP "sram_b_address[20]" SITE "AH30";
IOBUF PORT "sram_b_clock" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_ce_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_we_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_address[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[23]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[24]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[25]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[26]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[27]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[28]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[29]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[30]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_b_dq[31]" IO_TYPE=LVCMOS25;

# sensor control, bank 4
LOCATE COMP "sensor_spi_clock" SITE "AG30";
LOCATE COMP "sensor_spi_select_n" SITE "AK29";
LOCATE COMP "sensor_spi_mosi" SITE "AK30";
LOCATE COMP "sensor_spi_miso" SITE "AH32";
LOCATE COMP "sensor_reset_n" SITE "AG32";
LOCATE COMP "sensor_exposure" SITE "AJ29";
LOCATE COMP "sensor_reference_clock" SITE "AJ30";
IOBUF PORT "sensor_reference_clock" IO_TYPE=LVCMOS25;
IOBUF PORT "sensor_exposure" IO_TYPE=LVCMOS25;
IOBUF PORT "sensor_reset_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sensor_spi_clock" IO_TYPE=LVCMOS25;
IOBUF PORT "sensor_spi_select_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sensor_spi_mosi" IO_TYPE=LVCMOS25;
IOBUF PORT "sensor_spi_miso" IO_TYPE=LVCMOS25;

# sfp status, bank 4
LOCATE COMP "sfp_tx_fault[0]" SITE "AM28";
LOCATE COMP "sfp_tx_fault[1]" SITE "AM29";
LOCATE COMP "sfp_tx_fault[2]" SITE "AL28";
LOCATE COMP "sfp_tx_fault[3]" SITE "AK28";
LOCATE COMP "sfp_tx_fault[4]" SITE "AK32";
LOCATE COMP "sfp_tx_fault[5]" SITE "AJ32";
LOCATE COMP "sfp_tx_fault[6]" SITE "AM30";
LOCATE COMP "sfp_tx_fault[7]" SITE "AL30";
LOCATE COMP "sfp_los_0" SITE "AK31";
IOBUF PORT "sfp_tx_fault[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sfp_tx_fault[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sfp_tx_fault[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sfp_tx_fault[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sfp_tx_fault[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sfp_tx_fault[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sfp_tx_fault[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sfp_tx_fault[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sfp_los_0" IO_TYPE=LVCMOS25;

# management, bank 8
LOCATE COMP "i2c_scl" SITE "AG1";
LOCATE COMP "i2c_sda" SITE "AH1";
LOCATE COMP "expander_interrupt_n" SITE "AJ1";
LOCATE COMP "led[0]" SITE "AK1";
LOCATE COMP "led[1]" SITE "AK3";
LOCATE COMP "led[2]" SITE "AH3";
LOCATE COMP "led[3]" SITE "AL3";
IOBUF PORT "i2c_scl" IO_TYPE=LVCMOS33;
IOBUF PORT "i2c_sda" IO_TYPE=LVCMOS33;
IOBUF PORT "expander_interrupt_n" IO_TYPE=LVCMOS33;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;

# configuration flash, bank 8; SCK leaves on MCLK through USRMCLK, so the master SPI port must not persist
LOCATE COMP "flash_cs_n" SITE "AJ3";
LOCATE COMP "flash_d0" SITE "AK2";
LOCATE COMP "flash_d1" SITE "AJ2";
LOCATE COMP "flash_d2" SITE "AM2";
LOCATE COMP "flash_d3" SITE "AL1";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_d0" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_d1" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_d2" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_d3" IO_TYPE=LVCMOS33;

# PROGRAMN drive, open drain on a pin that configuration never drives, with the pull-up beside the board's
LOCATE COMP "reboot_n" SITE "AG3";
IOBUF PORT "reboot_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
