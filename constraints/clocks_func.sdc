create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name adc_clk -period 34.72 [get_ports adc_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# The divider register in symbol_port drives the sym_clk pad, so the forwarded
# clock is defined on the port, where the board receives it.
create_generated_clock -name sym_clk -source [get_ports clk] -divide_by 4 [get_ports sym_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
