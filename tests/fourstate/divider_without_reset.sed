# the sym_clk divider loses its reset; a two-stage ring that starts unknown never leaves X
/u_symbol_port\.divider_[a-z]*\$_DFF[A-Z0-9_]* *(/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
