name,figure,value
assembler,bench_advance_pairs_duplicate,3
assembler,bench_advance_pairs_inside_window,3
assembler,bench_advance_pairs_other_plane,3
assembler,bench_advance_pairs_second_slide,3
assembler,bench_all_ones_run_lag_cycles,0
assembler,bench_cells_per_kcycle,470
assembler,bench_header_jump_bit14_delivered_holes,0
assembler,bench_header_jump_bit14_holes,12
assembler,bench_header_jump_bit14_lost_numbers,30
assembler,bench_header_jump_bit14_rebases,1
assembler,bench_header_jump_bit14_window_discards,59
assembler,bench_header_jump_bit8_delivered_holes,0
assembler,bench_header_jump_bit8_holes,12
assembler,bench_header_jump_bit8_lost_numbers,30
assembler,bench_header_jump_bit8_rebases,1
assembler,bench_header_jump_bit8_window_discards,59
assembler,bench_lanes,2
assembler,bench_latency_after_one_hole,11
assembler,bench_latency_after_three_holes,11
assembler,bench_lateness_aligned,3
assembler,bench_lateness_delay_change,509
assembler,bench_long_gap_holes_expected,978
assembler,bench_long_gap_holes_sent,978
assembler,bench_long_stall_slice0_delivered_holes,0
assembler,bench_long_stall_slice0_holes,12
assembler,bench_long_stall_slice0_rebases,1
assembler,bench_long_stall_slice0_window_discards,0
assembler,bench_long_stall_slice1_delivered_holes,0
assembler,bench_long_stall_slice1_holes,288
assembler,bench_long_stall_slice1_rebases,2
assembler,bench_long_stall_slice1_window_discards,0
assembler,bench_long_stall_slice2_delivered_holes,0
assembler,bench_long_stall_slice2_holes,135
assembler,bench_long_stall_slice2_rebases,1
assembler,bench_long_stall_slice2_window_discards,0
assembler,bench_long_stall_slice3_delivered_holes,0
assembler,bench_long_stall_slice3_holes,135
assembler,bench_long_stall_slice3_rebases,1
assembler,bench_long_stall_slice3_window_discards,0
assembler,bench_lost_run_slice0_extra_holes,0
assembler,bench_lost_run_slice0_window_discards,0
assembler,bench_lost_run_slice1_extra_holes,0
assembler,bench_lost_run_slice1_window_discards,0
assembler,bench_lost_run_slice2_extra_holes,0
assembler,bench_lost_run_slice2_window_discards,0
assembler,bench_lost_run_slice3_extra_holes,0
assembler,bench_lost_run_slice3_window_discards,0
assembler,bench_overhead_run_cycles_per_4_releases,16.86
assembler,bench_overhead_run_lag_cycles,0
assembler,bench_overhead_run_releases,159
assembler,bench_release_latency_cycles,11
assembler,bench_release_latency_under_load_cycles,14
assembler,bench_slide_pairs_duplicate,3
assembler,bench_slide_pairs_inside_window,3
assembler,bench_slide_pairs_other_plane,3
assembler,bench_slide_pairs_second_slide,3
assembler,bench_stall_run_delivered_holes,0
assembler,bench_stall_run_holes,128
assembler,bench_stall_run_rebases,1
assembler,bench_stall_run_window_discards,0
assembler,bench_walk_row_run_delivered_holes,0
assembler,bench_walk_row_run_holes,629
assembler,bench_walk_row_run_rebases,3
assembler,bench_walk_row_run_window_discards,0
assembler,cell_area_um2,16917.1
assembler,core_area_um2,32190.2
assembler,die_area_um2,32190.2
assembler,excepted_endpoints,0
assembler,exceptions,4
assembler,hold_slack_ns,0.008104
assembler,period_ns,0.709
assembler,power_mw,81.0046
assembler,setup_slack_ns,0.004683
assembler,synth_cells,69707
assembler,timed_endpoints,103700
assembler,wire_length_um,781923
harderwijk,bench_advance_pairs_duplicate,3
harderwijk,bench_advance_pairs_inside_window,3
harderwijk,bench_advance_pairs_other_plane,3
harderwijk,bench_advance_pairs_second_slide,3
harderwijk,bench_all_ones_run_lag_cycles,0
harderwijk,bench_cells_per_kcycle,470
harderwijk,bench_header_jump_bit14_delivered_holes,0
harderwijk,bench_header_jump_bit14_holes,12
harderwijk,bench_header_jump_bit14_lost_numbers,30
harderwijk,bench_header_jump_bit14_rebases,1
harderwijk,bench_header_jump_bit14_window_discards,59
harderwijk,bench_header_jump_bit8_delivered_holes,0
harderwijk,bench_header_jump_bit8_holes,12
harderwijk,bench_header_jump_bit8_lost_numbers,30
harderwijk,bench_header_jump_bit8_rebases,1
harderwijk,bench_header_jump_bit8_window_discards,59
harderwijk,bench_lanes,2
harderwijk,bench_latency_after_one_hole,11
harderwijk,bench_latency_after_three_holes,11
harderwijk,bench_lateness_aligned,3
harderwijk,bench_lateness_delay_change,509
harderwijk,bench_long_gap_holes_expected,978
harderwijk,bench_long_gap_holes_sent,978
harderwijk,bench_long_stall_slice0_delivered_holes,0
harderwijk,bench_long_stall_slice0_holes,12
harderwijk,bench_long_stall_slice0_rebases,1
harderwijk,bench_long_stall_slice0_window_discards,0
harderwijk,bench_long_stall_slice1_delivered_holes,0
harderwijk,bench_long_stall_slice1_holes,288
harderwijk,bench_long_stall_slice1_rebases,2
harderwijk,bench_long_stall_slice1_window_discards,0
harderwijk,bench_long_stall_slice2_delivered_holes,0
harderwijk,bench_long_stall_slice2_holes,135
harderwijk,bench_long_stall_slice2_rebases,1
harderwijk,bench_long_stall_slice2_window_discards,0
harderwijk,bench_long_stall_slice3_delivered_holes,0
harderwijk,bench_long_stall_slice3_holes,135
harderwijk,bench_long_stall_slice3_rebases,1
harderwijk,bench_long_stall_slice3_window_discards,0
harderwijk,bench_lost_run_slice0_extra_holes,0
harderwijk,bench_lost_run_slice0_window_discards,0
harderwijk,bench_lost_run_slice1_extra_holes,0
harderwijk,bench_lost_run_slice1_window_discards,0
harderwijk,bench_lost_run_slice2_extra_holes,0
harderwijk,bench_lost_run_slice2_window_discards,0
harderwijk,bench_lost_run_slice3_extra_holes,0
harderwijk,bench_lost_run_slice3_window_discards,0
harderwijk,bench_overhead_run_cycles_per_4_releases,16.86
harderwijk,bench_overhead_run_lag_cycles,0
harderwijk,bench_overhead_run_releases,159
harderwijk,bench_release_latency_cycles,11
harderwijk,bench_release_latency_under_load_cycles,14
harderwijk,bench_slide_pairs_duplicate,3
harderwijk,bench_slide_pairs_inside_window,3
harderwijk,bench_slide_pairs_other_plane,3
harderwijk,bench_slide_pairs_second_slide,3
harderwijk,bench_stall_run_delivered_holes,0
harderwijk,bench_stall_run_holes,128
harderwijk,bench_stall_run_rebases,1
harderwijk,bench_stall_run_window_discards,0
harderwijk,bench_walk_row_run_delivered_holes,0
harderwijk,bench_walk_row_run_holes,629
harderwijk,bench_walk_row_run_rebases,3
harderwijk,bench_walk_row_run_window_discards,0
harderwijk,cell_area_um2,6978.25
harderwijk,cells_per_kcycle_per_lane,235
harderwijk,core_area_um2,245906
harderwijk,die_area_um2,245906
harderwijk,excepted_endpoints,8286
harderwijk,exceptions,21
harderwijk,hold_slack_ns,0.007519
harderwijk,max_delays_ns,10.709
harderwijk,period_ns,0.709
harderwijk,power_mw,712.103
harderwijk,setup_slack_ns,2.5e-05
harderwijk,synth_cells,27748
harderwijk,timed_endpoints,31641
harderwijk,wire_length_um,780494
merge_slice,bench_advance_pairs_duplicate,3
merge_slice,bench_advance_pairs_inside_window,3
merge_slice,bench_advance_pairs_other_plane,3
merge_slice,bench_advance_pairs_second_slide,3
merge_slice,bench_all_ones_run_lag_cycles,0
merge_slice,bench_cells_per_kcycle,470
merge_slice,bench_header_jump_bit14_delivered_holes,0
merge_slice,bench_header_jump_bit14_holes,12
merge_slice,bench_header_jump_bit14_lost_numbers,30
merge_slice,bench_header_jump_bit14_rebases,1
merge_slice,bench_header_jump_bit14_window_discards,59
merge_slice,bench_header_jump_bit8_delivered_holes,0
merge_slice,bench_header_jump_bit8_holes,12
merge_slice,bench_header_jump_bit8_lost_numbers,30
merge_slice,bench_header_jump_bit8_rebases,1
merge_slice,bench_header_jump_bit8_window_discards,59
merge_slice,bench_lanes,2
merge_slice,bench_latency_after_one_hole,11
merge_slice,bench_latency_after_three_holes,11
merge_slice,bench_lateness_aligned,3
merge_slice,bench_lateness_delay_change,509
merge_slice,bench_long_gap_holes_expected,978
merge_slice,bench_long_gap_holes_sent,978
merge_slice,bench_long_stall_slice0_delivered_holes,0
merge_slice,bench_long_stall_slice0_holes,12
merge_slice,bench_long_stall_slice0_rebases,1
merge_slice,bench_long_stall_slice0_window_discards,0
merge_slice,bench_long_stall_slice1_delivered_holes,0
merge_slice,bench_long_stall_slice1_holes,288
merge_slice,bench_long_stall_slice1_rebases,2
merge_slice,bench_long_stall_slice1_window_discards,0
merge_slice,bench_long_stall_slice2_delivered_holes,0
merge_slice,bench_long_stall_slice2_holes,135
merge_slice,bench_long_stall_slice2_rebases,1
merge_slice,bench_long_stall_slice2_window_discards,0
merge_slice,bench_long_stall_slice3_delivered_holes,0
merge_slice,bench_long_stall_slice3_holes,135
merge_slice,bench_long_stall_slice3_rebases,1
merge_slice,bench_long_stall_slice3_window_discards,0
merge_slice,bench_lost_run_slice0_extra_holes,0
merge_slice,bench_lost_run_slice0_window_discards,0
merge_slice,bench_lost_run_slice1_extra_holes,0
merge_slice,bench_lost_run_slice1_window_discards,0
merge_slice,bench_lost_run_slice2_extra_holes,0
merge_slice,bench_lost_run_slice2_window_discards,0
merge_slice,bench_lost_run_slice3_extra_holes,0
merge_slice,bench_lost_run_slice3_window_discards,0
merge_slice,bench_overhead_run_cycles_per_4_releases,16.86
merge_slice,bench_overhead_run_lag_cycles,0
merge_slice,bench_overhead_run_releases,159
merge_slice,bench_release_latency_cycles,11
merge_slice,bench_release_latency_under_load_cycles,14
merge_slice,bench_slide_pairs_duplicate,3
merge_slice,bench_slide_pairs_inside_window,3
merge_slice,bench_slide_pairs_other_plane,3
merge_slice,bench_slide_pairs_second_slide,3
merge_slice,bench_stall_run_delivered_holes,0
merge_slice,bench_stall_run_holes,128
merge_slice,bench_stall_run_rebases,1
merge_slice,bench_stall_run_window_discards,0
merge_slice,bench_walk_row_run_delivered_holes,0
merge_slice,bench_walk_row_run_holes,629
merge_slice,bench_walk_row_run_rebases,3
merge_slice,bench_walk_row_run_window_discards,0
merge_slice,cell_area_um2,18057.3
merge_slice,core_area_um2,42920.3
merge_slice,die_area_um2,42920.3
merge_slice,excepted_endpoints,0
merge_slice,exceptions,4
merge_slice,hold_slack_ns,0.006673
merge_slice,period_ns,0.709
merge_slice,power_mw,151.688
merge_slice,setup_slack_ns,0.006869
merge_slice,synth_cells,76376
merge_slice,timed_endpoints,108322
merge_slice,wire_length_um,1.13175e+06
