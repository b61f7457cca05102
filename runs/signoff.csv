name,figure,value
assembler,bench_cells_per_kcycle,470
assembler,bench_lanes,2
assembler,bench_latency_after_one_hole,11
assembler,bench_latency_after_three_holes,11
assembler,bench_lateness_aligned,3
assembler,bench_lateness_delay_change,509
assembler,bench_release_latency_cycles,11
assembler,bench_release_latency_under_load_cycles,14
assembler,cell_area_um2,16917.1
assembler,core_area_um2,32190.2
assembler,die_area_um2,32190.2
assembler,excepted_endpoints,0
assembler,exceptions,4
assembler,hold_slack_ns,0.008104
assembler,period_ns,0.709
assembler,power_mw,80.9164
assembler,setup_slack_ns,0.004683
assembler,synth_cells,69707
assembler,timed_endpoints,103700
assembler,wire_length_um,781923
harderwijk,bench_cells_per_kcycle,470
harderwijk,bench_lanes,2
harderwijk,bench_latency_after_one_hole,11
harderwijk,bench_latency_after_three_holes,11
harderwijk,bench_lateness_aligned,3
harderwijk,bench_lateness_delay_change,509
harderwijk,bench_release_latency_cycles,11
harderwijk,bench_release_latency_under_load_cycles,14
harderwijk,cell_area_um2,6948.74
harderwijk,cells_per_kcycle_per_lane,235
harderwijk,core_area_um2,245906
harderwijk,die_area_um2,245906
harderwijk,excepted_endpoints,8286
harderwijk,exceptions,21
harderwijk,hold_slack_ns,0.006813
harderwijk,max_delays_ns,10.709
harderwijk,period_ns,0.709
harderwijk,power_mw,682.85
harderwijk,setup_slack_ns,-0.001656
harderwijk,synth_cells,27748
harderwijk,timed_endpoints,31601
harderwijk,wire_length_um,769974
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
merge_slice,power_mw,144.618
merge_slice,setup_slack_ns,0.002522
merge_slice,synth_cells,65457
merge_slice,timed_endpoints,101654
merge_slice,wire_length_um,812763
