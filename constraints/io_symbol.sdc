set symbol_outputs [get_ports {sym_valid sym_data[*]}]
set_output_delay -clock sym_clk -min -2.0 $symbol_outputs
set_output_delay -clock sym_clk -max 15.0 $symbol_outputs

# The port registers load only at the core edge after sym_clk rises, which the
# assertion in symbol_port checks in every run. Their data is therefore
# captured by the sym_clk rise three core periods later, and has to hold past
# the rise one core period before the launch.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to $symbol_outputs
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $symbol_outputs
