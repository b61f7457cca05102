# Top settings

# floorplan
set partition 0
set scan_chains 16

# Each top chain runs through the partitions' chains of the same index, from the south band to the north.
set scan_partitions {u_slice3 u_slice2 u_assembler u_slice1 u_slice0}

# width of the column at each side edge, beside the bands, that the lane port buffers stand in
set port_column 1.08

# Leave this much of the north strip free above and below the egress fences for the clock and port buffers.
set fence_margin_y 1.08
set egress_cone_depth 8

# cells of the south strip by name
set south_cells {^(u_register_port|u_config_router|u_top_registers|u_time_base|u_sensor_controller|u_sensor_clock|u_sensor_reset|u_reg_reset|u_core_reset|core_reset_pipeline|sensor_reset_source_n)}

# The neighbour's buses take every third M7 track, so the top routes on the other two.
set m7_pitch 0.064
set m7_offset 0.016

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# Route in detail only within 10% of the period of setup, and give the router an hour at most. The global
# routes' estimate reads 15 to 20 ps worse than extraction after the detailed route, and repair follows there.
set route_slack_floor -70
set route_time_limit 3600

# placement
set placement_density 0.60

# clock tree and repair
set hold_margin 10
