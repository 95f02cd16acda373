# func constraints with the ADC input budget left out
source constraints/clocks_func.sdc

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source constraints/board.sdc
source constraints/derates.sdc
source constraints/io_spi.sdc
source constraints/io_symbol.sdc
source constraints/io_status.sdc
source constraints/io_test.sdc
source constraints/reset.sdc
source constraints/exceptions.sdc
