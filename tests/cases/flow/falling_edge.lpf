# clock
FREQUENCY PORT "clk" 66.67 MHZ;

# pins
LOCATE COMP "clk" SITE "E17";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "flag" SITE "C23";
IOBUF PORT "flag" IO_TYPE=LVCMOS33;
LOCATE COMP "rst" SITE "D23";
IOBUF PORT "rst" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "E23";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
