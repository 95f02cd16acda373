# the shift model standing in for the func one
s/^library (dmd_chip_shift_slow)/library (dmd_chip_func_slow)/
