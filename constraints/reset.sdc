# rst_n is asserted without a clock and released through the reset
# synchronizers, or straight in test mode, so it is bounded by one core period
# from the pin rather than timed against a clock edge.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
