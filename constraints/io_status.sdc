# lock, irq and the BIST flags leave flops within 12 ns of the clk pad edge
set status_outputs [get_ports {lock irq bist_done bist_fail}]
set_output_delay -clock clk -min 0.0 $status_outputs
set_output_delay -clock clk -max -3.32 $status_outputs
