# clocks
FREQUENCY PORT "osc_clk" 24.576 MHZ;
FREQUENCY NET "clk_core" 49.152 MHZ;
FREQUENCY NET "clk_sram" 98.304 MHZ;
FREQUENCY PORT "usb_clk" 66.67 MHZ;

# pins
LOCATE COMP "osc_clk" SITE "B3";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_clk" SITE "E17";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n" SITE "A4";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "A2";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "A3";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
