# lock control's multiplier count loses its reset; its clock gate enable stays unknown
/u_lock_control\.scale_count\[0\]\$_DFF[A-Z0-9_]* *(/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
