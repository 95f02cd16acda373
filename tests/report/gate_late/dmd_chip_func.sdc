# Fault input of the clock gate enable report: the mission constraints with a setup
# uncertainty on clk larger than the slack of any enable path, which the report must fail.
source constraints/dmd_chip_func.sdc
set_clock_uncertainty -setup 7.0 [get_clocks clk]
