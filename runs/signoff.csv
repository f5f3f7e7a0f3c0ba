name,figure,value
ore_slice,bench_completions_per_cycle,4
ore_slice,bench_empty_latency_cycles,11
ore_slice,bench_releases_per_cycle,4
ore_slice,cell_area_um2,3950.13
ore_slice,core_area_um2,14986.4
ore_slice,die_area_um2,15102.5
ore_slice,excepted_endpoints,0
ore_slice,exceptions,2
ore_slice,hold_slack_ns,0.009243
ore_slice,period_ns,1.25
ore_slice,power_mw,31.1781
ore_slice,setup_slack_ns,0.124499
ore_slice,synth_cells,19521
ore_slice,timed_endpoints,23623
ore_slice,wire_length_um,296548
ore_top,bench_completions_per_cycle,4
ore_top,bench_empty_latency_cycles,11
ore_top,bench_releases_per_cycle,4
ore_top,cell_area_um2,3818.21
ore_top,core_area_um2,149416
ore_top,die_area_um2,149906
ore_top,die_aspect,1.37255
ore_top,excepted_endpoints,244
ore_top,exceptions,12
ore_top,hold_slack_ns,0.015584
ore_top,max_delays_ns,1.25
ore_top,period_ns,1.25
ore_top,power_mw,262.964
ore_top,setup_slack_ns,0.089449
ore_top,synth_cells,17212
ore_top,timed_endpoints,23716
ore_top,wire_length_um,500236
