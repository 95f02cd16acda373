# the setup uncertainty of clk dropped
/^set_clock_uncertainty -setup .* clk$/d
