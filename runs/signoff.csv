name,figure,value
rld_part,bench_cycles,7475
rld_part,bench_lane_values_per_cycle,0.5566
rld_part,bench_long_runs_values_per_cycle,0.381
rld_part,bench_short_runs_values_per_cycle,0.3607
rld_part,cell_area_um2,5012.31
rld_part,core_area_um2,16416.5
rld_part,die_area_um2,16416.5
rld_part,excepted_endpoints,0
rld_part,exceptions,2
rld_part,hold_slack_ns,0.007066
rld_part,period_ns,0.943
rld_part,power_mw,47.6743
rld_part,setup_slack_ns,0.028731
rld_part,synth_cells,27857
rld_part,timed_endpoints,25758
rld_part,wire_length_um,284578
