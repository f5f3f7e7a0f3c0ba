name,figure,value
ore_slice,bench_completions_per_cycle,4
ore_slice,bench_empty_latency_cycles,11
ore_slice,bench_releases_per_cycle,4
ore_slice,cell_area_um2,3973.88
ore_slice,core_area_um2,14852
ore_slice,die_area_um2,14965.4
ore_slice,excepted_endpoints,0
ore_slice,exceptions,2
ore_slice,hold_slack_ns,0.006657
ore_slice,period_ns,1.25
ore_slice,power_mw,31.0389
ore_slice,setup_slack_ns,0.151683
ore_slice,synth_cells,19521
ore_slice,timed_endpoints,23599
ore_slice,wire_length_um,243964
ore_top,bench_completions_per_cycle,4
ore_top,bench_empty_latency_cycles,11
ore_top,bench_releases_per_cycle,4
ore_top,cell_area_um2,3629.72
ore_top,core_area_um2,148394
ore_top,die_area_um2,148394
ore_top,excepted_endpoints,308
ore_top,exceptions,14
ore_top,hold_slack_ns,0.009344
ore_top,max_delays_ns,1.25
ore_top,period_ns,1.25
ore_top,power_mw,261.83
ore_top,setup_slack_ns,0.061356
ore_top,synth_cells,17085
ore_top,timed_endpoints,23574
ore_top,wire_length_um,489642
