# Layout tool hooks

# repair setup and hold on extracted wires, routing again after each round
proc route_repair {hold_margin time_limit} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -droute_time_limit $time_limit]
}

# repair setup or hold on a routed layout without moving the standing cells; hold repair pads only the ends that miss
proc repair_in_place {check margin} {
    if {$check eq "setup"} {
        repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_buffer_removal
    } else {
        repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
    }
}

# extract the routed wires straight into the timer
proc extract_for_timing {} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# stream the layout with the cells' own layouts; blocks that match empty_cells may have none
proc write_layout_gds {file cell_gds empty_cells} {
    write_gds -tech $::platform/KLayout/asap7.lyt -cells $cell_gds -allow_empty $empty_cells $file
}

# hold nets to a range of routing layers in the global and detailed routers
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
