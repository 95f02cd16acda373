# func constraints with the ADC data 1 ns later than the interface allows
source constraints/dmd_chip_func.sdc
set_input_delay -clock adc_clk -max 15.0 [get_ports {adc_i[*] adc_q[*]}]
