name,figure,value
ore_slice,bench_completions_per_cycle,4
ore_slice,bench_empty_latency_cycles,11
ore_slice,bench_releases_per_cycle,4
ore_slice,cell_area_um2,4032.13
ore_slice,core_area_um2,14986.4
ore_slice,die_area_um2,15102.5
ore_slice,excepted_endpoints,0
ore_slice,exceptions,2
ore_slice,hold_slack_ns,0.010096
ore_slice,period_ns,1.25
ore_slice,power_mw,31.1836
ore_slice,setup_slack_ns,0.178503
ore_slice,synth_cells,19521
ore_slice,timed_endpoints,23623
ore_slice,wire_length_um,303988
ore_top,bench_completions_per_cycle,4
ore_top,bench_empty_latency_cycles,11
ore_top,bench_releases_per_cycle,4
ore_top,cell_area_um2,3811.43
ore_top,core_area_um2,149416
ore_top,die_area_um2,149906
ore_top,die_aspect,1.37255
ore_top,excepted_endpoints,276
ore_top,exceptions,12
ore_top,hold_slack_ns,0.016507
ore_top,max_delays_ns,1.25
ore_top,period_ns,1.25
ore_top,power_mw,263.06
ore_top,setup_slack_ns,0.098331
ore_top,synth_cells,17135
ore_top,timed_endpoints,23768
ore_top,wire_length_um,495049
