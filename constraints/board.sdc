# The clock is given the edge of a board clock buffer, 0.5 ns at the pin. The input pad delays
# a falling edge more the slower it comes (0.99 ns against 0.16 ns rising at 0.5 ns, 2.3 ns
# behind a buf_4 into the pad's bond pad), and the falling-edge flop of shift mode rests on it.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk]]
set_input_transition 0.5 [get_ports clk]

# 10 pF in the unit of the kit libraries (pF)
set_load 10.0 [all_outputs]
