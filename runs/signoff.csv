name,figure,value
ore_slice,bench_completions_per_cycle,4
ore_slice,bench_empty_latency_cycles,11
ore_slice,bench_releases_per_cycle,4
ore_slice,cell_area_um2,3951.06
ore_slice,core_area_um2,14986.4
ore_slice,die_area_um2,15102.5
ore_slice,excepted_endpoints,0
ore_slice,exceptions,2
ore_slice,hold_slack_ns,0.008516
ore_slice,period_ns,1.25
ore_slice,power_mw,31.15
ore_slice,setup_slack_ns,0.192688
ore_slice,synth_cells,19891
ore_slice,timed_endpoints,23623
ore_slice,wire_length_um,257366
ore_slice_1ghz,bench_completions_per_cycle,4
ore_slice_1ghz,bench_empty_latency_cycles,11
ore_slice_1ghz,bench_releases_per_cycle,4
ore_slice_1ghz,cell_area_um2,3951.06
ore_slice_1ghz,core_area_um2,14986.4
ore_slice_1ghz,die_area_um2,15102.5
ore_slice_1ghz,excepted_endpoints,0
ore_slice_1ghz,exceptions,2
ore_slice_1ghz,hold_slack_ns,0.008516
ore_slice_1ghz,period_ns,1
ore_slice_1ghz,power_mw,38.6959
ore_slice_1ghz,setup_slack_ns,0.065374
ore_slice_1ghz,synth_cells,19891
ore_slice_1ghz,timed_endpoints,23623
ore_slice_1ghz,wire_length_um,257366
ore_top,bench_completions_per_cycle,4
ore_top,bench_empty_latency_cycles,11
ore_top,bench_releases_per_cycle,4
ore_top,cell_area_um2,3851.03
ore_top,core_area_um2,149416
ore_top,die_area_um2,149906
ore_top,die_aspect,1.37255
ore_top,excepted_endpoints,280
ore_top,exceptions,12
ore_top,hold_slack_ns,0.016454
ore_top,max_delays_ns,1.25
ore_top,period_ns,1.25
ore_top,power_mw,262.473
ore_top,setup_slack_ns,0.141847
ore_top,synth_cells,17186
ore_top,timed_endpoints,23774
ore_top,wire_length_um,496986
ore_top_1ghz,bench_completions_per_cycle,4
ore_top_1ghz,bench_empty_latency_cycles,11
ore_top_1ghz,bench_releases_per_cycle,4
ore_top_1ghz,cell_area_um2,3851.03
ore_top_1ghz,core_area_um2,149416
ore_top_1ghz,die_area_um2,149906
ore_top_1ghz,die_aspect,1.37255
ore_top_1ghz,excepted_endpoints,280
ore_top_1ghz,exceptions,12
ore_top_1ghz,hold_slack_ns,0.016454
ore_top_1ghz,max_delays_ns,1
ore_top_1ghz,period_ns,1
ore_top_1ghz,power_mw,325.608
ore_top_1ghz,setup_slack_ns,0.016847
ore_top_1ghz,synth_cells,17186
ore_top_1ghz,timed_endpoints,23774
ore_top_1ghz,wire_length_um,496986
