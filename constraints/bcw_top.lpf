# BCW board pins and clocks, written by tools/pinplan.py

# clocks
FREQUENCY PORT "osc_25m" 25.0 MHZ;
FREQUENCY PORT "rx_clk" 300.0 MHZ;
FREQUENCY NET "rx_word_clk" 150.0 MHZ;
FREQUENCY NET "transmitter.tx_edge_clk" 300.0 MHZ;
FREQUENCY NET "transmitter.tx_clock_edge_clk" 300.0 MHZ;
FREQUENCY NET "tx_word_clk" 150.0 MHZ;
FREQUENCY NET "core_clk" 120.0 MHZ;
FREQUENCY NET "control_clk" 50.0 MHZ;

# receive link, bank 6
LOCATE COMP "rx_clk" SITE "R7";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[0]" SITE "R4";
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[1]" SITE "T4";
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[2]" SITE "V6";
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[3]" SITE "P2";
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[4]" SITE "R3";
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[5]" SITE "N1";
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[6]" SITE "U2";
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[7]" SITE "R1";
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[8]" SITE "W3";
IOBUF PORT "rx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[9]" SITE "T1";
IOBUF PORT "rx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[10]" SITE "V1";
IOBUF PORT "rx_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[11]" SITE "Y7";
IOBUF PORT "rx_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# transmit link, bank 3
LOCATE COMP "tx_data[0]" SITE "AD27";
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_clk" SITE "AB30";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;
LOCATE COMP "tx_data[1]" SITE "W31";
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;

# oscillator, bank 3
LOCATE COMP "osc_25m" SITE "AD32";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;

# register bus, interrupt and reset, bank 0
LOCATE COMP "spi_sclk" SITE "A2";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_cs_n" SITE "A3";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "A4";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_miso" SITE "A5";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_n" SITE "D7";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n" SITE "C7";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
