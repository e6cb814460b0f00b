name,figure,value
rld_part,bench_cycles,7075
rld_part,bench_lane_values_per_cycle,0.6093
rld_part,bench_single_run_values_per_cycle,1
rld_part,cell_area_um2,5178.26
rld_part,core_area_um2,16416.5
rld_part,die_area_um2,16416.5
rld_part,excepted_endpoints,8
rld_part,exceptions,3
rld_part,hold_slack_ns,0.011614
rld_part,period_ns,0.833
rld_part,power_mw,53.1668
rld_part,setup_slack_ns,0.021714
rld_part,synth_cells,27958
rld_part,timed_endpoints,25870
rld_part,wire_length_um,286021
rld_top,bench_cycles,7475
rld_top,bench_lane_values_per_cycle,0.5566
rld_top,bench_long_runs_values_per_cycle,0.381
rld_top,bench_short_runs_values_per_cycle,0.3607
rld_top,bench_single_run_values_per_cycle,1.0139
rld_top,cell_area_um2,6217.42
rld_top,core_area_um2,81463.9
rld_top,die_area_um2,81463.9
rld_top,excepted_endpoints,72
rld_top,exceptions,4
rld_top,hold_slack_ns,0.012455
rld_top,period_ns,0.833
rld_top,power_mw,235.197
rld_top,setup_slack_ns,0.011951
rld_top,synth_cells,20923
rld_top,timed_endpoints,43410
rld_top,wire_length_um,440802
rld_top_irq_mask,bench_cycles,7475
rld_top_irq_mask,bench_lane_values_per_cycle,0.5566
rld_top_irq_mask,bench_long_runs_values_per_cycle,0.381
rld_top_irq_mask,bench_short_runs_values_per_cycle,0.3607
rld_top_irq_mask,bench_single_run_values_per_cycle,1.0139
rld_top_irq_mask,cell_area_um2,6011.82
rld_top_irq_mask,core_area_um2,81463.9
rld_top_irq_mask,die_area_um2,81463.9
rld_top_irq_mask,excepted_endpoints,72
rld_top_irq_mask,exceptions,4
rld_top_irq_mask,hold_slack_ns,0.012279
rld_top_irq_mask,period_ns,0.943
rld_top_irq_mask,power_mw,218.473
rld_top_irq_mask,setup_slack_ns,0.086418
rld_top_irq_mask,synth_cells,21399
rld_top_irq_mask,timed_endpoints,43290
rld_top_irq_mask,wire_length_um,447661
