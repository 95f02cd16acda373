name,figure,value
dmd_chip,bench_cycles,236301
dmd_chip,bench_hypotheses_per_cycle,1
dmd_chip,cell_area_um2,908149
dmd_chip,core_area_um2,2.81474e+06
dmd_chip,die_area_um2,5.76e+06
dmd_chip,excepted_endpoints,44384
dmd_chip,exceptions,31
dmd_chip,hold_slack_ns,-0.048257
dmd_chip,max_delays_ns,8.68
dmd_chip,multicycles,6
dmd_chip,period_ns,8.68
dmd_chip,power_mw,20.8751
dmd_chip,setup_slack_ns,0.030888
dmd_chip,synth_cells,43749
dmd_chip,timed_endpoints,74966
dmd_chip,wire_length_um,2.29118e+06
