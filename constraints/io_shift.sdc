set tester_inputs [delete_from_list [all_inputs -no_clocks] [get_ports rst_n]]
set_input_delay -clock clk -min 0.0 $tester_inputs
set_input_delay -clock clk -max 10.0 $tester_inputs

set_output_delay -clock clk -min 0.0 [all_outputs]
set_output_delay -clock clk -max 10.0 [all_outputs]
