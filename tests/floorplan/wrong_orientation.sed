# expect: FAIL u_ram_code1 orientation
/u_ram_code1[.\/]u_macro /s/ FS ;$/ N ;/
