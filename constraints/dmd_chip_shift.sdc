source constraints/clocks_shift.sdc

# Test mode clocks the adc_clk and spi_sck domains from clk through the test
# multiplexers. scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/board.sdc
source constraints/derates.sdc
source constraints/io_shift.sdc
source constraints/reset.sdc
