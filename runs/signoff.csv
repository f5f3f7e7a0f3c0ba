name,figure,value
ore_slice,bench_completions_per_cycle,4
ore_slice,bench_empty_latency_cycles,11
ore_slice,bench_releases_per_cycle,4
ore_slice,cell_area_um2,3981.91
ore_slice,core_area_um2,14986.4
ore_slice,die_area_um2,15102.5
ore_slice,excepted_endpoints,0
ore_slice,exceptions,2
ore_slice,hold_slack_ns,0.00873
ore_slice,period_ns,1.25
ore_slice,power_mw,31.1479
ore_slice,setup_slack_ns,0.125549
ore_slice,synth_cells,19521
ore_slice,timed_endpoints,23599
ore_slice,wire_length_um,287953
ore_top,bench_completions_per_cycle,4
ore_top,bench_empty_latency_cycles,11
ore_top,bench_releases_per_cycle,4
ore_top,cell_area_um2,3670.73
ore_top,core_area_um2,149906
ore_top,die_area_um2,149906
ore_top,die_aspect,1.37255
ore_top,excepted_endpoints,244
ore_top,exceptions,12
ore_top,hold_slack_ns,0.008625
ore_top,max_delays_ns,1.25
ore_top,period_ns,1.25
ore_top,power_mw,262.671
ore_top,setup_slack_ns,0.057121
ore_top,synth_cells,17043
ore_top,timed_endpoints,23576
ore_top,wire_length_um,491022
