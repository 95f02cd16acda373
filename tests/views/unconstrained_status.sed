# the output delays of lock dropped
/^set_output_delay .*get_ports {lock}/d
