name,figure,value
dmd_chip,bench_cycles,148237
dmd_chip,bench_hypotheses_per_cycle,1
dmd_chip,cell_area_um2,941871
dmd_chip,core_area_um2,2.82674e+06
dmd_chip,die_area_um2,5.76e+06
dmd_chip,excepted_endpoints,45062
dmd_chip,exceptions,32
dmd_chip,hold_slack_ns,0.087479
dmd_chip,max_delays_ns,8.68
dmd_chip,multicycles,6
dmd_chip,period_ns,8.68
dmd_chip,power_mw,10.9228
dmd_chip,setup_slack_ns,1.28472
dmd_chip,synth_cells,44093
dmd_chip,timed_endpoints,76070
dmd_chip,wire_length_um,2.34636e+06
