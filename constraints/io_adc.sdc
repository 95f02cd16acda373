set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -min 2.0 $adc_inputs
set_input_delay -clock adc_clk -max 14.0 $adc_inputs
