// the simulator runs in its own build folder, where tests links to the repository's tests
tests/../tb/dmd_tb.sv
