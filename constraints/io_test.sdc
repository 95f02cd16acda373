set test_inputs [get_ports {test_mode scan_en bist_en scan_in[*]}]
set_input_delay -clock clk -min 0.0 $test_inputs
set_input_delay -clock clk -max 4.34 $test_inputs

set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -max -3.32 [get_ports {scan_out[*]}]
