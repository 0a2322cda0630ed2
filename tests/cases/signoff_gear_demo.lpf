# Pins and clocks of the gearbox reset demo

# Core clock on a PCLK pin of bank 0
LOCATE COMP "core_clk" SITE "C17";
IOBUF PORT "core_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "core_clk" 70 MHz;
LOCATE COMP "core_rst_n" SITE "D17";
IOBUF PORT "core_rst_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Link receive clock and one lane, bank 6, as on the board
LOCATE COMP "link_rx_clk" SITE "R7";
IOBUF PORT "link_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_rx_clk" 280 MHz;
LOCATE COMP "link_rx_data" SITE "P5";
IOBUF PORT "link_rx_data" IO_TYPE=LVDS DIFFRESISTOR=100;

# Outputs
LOCATE COMP "word[0]" SITE "B16";
IOBUF PORT "word[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "word[1]" SITE "A16";
IOBUF PORT "word[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "word[2]" SITE "D16";
IOBUF PORT "word[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "word[3]" SITE "C16";
IOBUF PORT "word[3]" IO_TYPE=LVCMOS25;
