set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# 10 pF in the unit of the kit libraries (pF)
set_load 10.0 [all_outputs]
