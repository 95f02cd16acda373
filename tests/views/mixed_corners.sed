# the slow model standing in for the fast one
s/^library (dmd_chip_func_slow)/library (dmd_chip_func_fast)/
