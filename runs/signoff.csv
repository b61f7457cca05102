name,figure,value
merge_slice,bench_cells_per_kcycle,470
merge_slice,bench_lanes,2
merge_slice,bench_latency_after_one_hole,11
merge_slice,bench_latency_after_three_holes,11
merge_slice,bench_lateness_aligned,3
merge_slice,bench_lateness_delay_change,509
merge_slice,bench_release_latency_cycles,11
merge_slice,bench_release_latency_under_load_cycles,14
merge_slice,cell_area_um2,15226.9
merge_slice,core_area_um2,42920.3
merge_slice,die_area_um2,42920.3
merge_slice,excepted_endpoints,0
merge_slice,exceptions,4
merge_slice,hold_slack_ns,0.00658
merge_slice,period_ns,0.709
merge_slice,power_mw,144.822
merge_slice,setup_slack_ns,0.002522
merge_slice,synth_cells,65457
merge_slice,timed_endpoints,101654
merge_slice,wire_length_um,812763
