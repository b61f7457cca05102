# Assembler settings

# floorplan
set partition 1
set utilization 0.62
set memory_halo 1.0

# Keep ten rows above and below the memories, however small the band.
set row_margin 2.7
set pin_channel 14.04
set scan_chains 16
set scan_partitions {}

# routing
set signal_layers M2-M6
# Clock nets, those behind gates too, stay on M5 and M6, whose resistance the tree was built for.
set clock_layers M5-M6

# Route in detail only within 10% of the period of setup, and give the router an hour at most. The global
# routes' estimate reads 15 to 20 ps worse than extraction after the detailed route, and repair follows there.
set route_slack_floor -70
set route_time_limit 3600

# placement
set placement_density 0.68

# clock tree and repair
set hold_margin 10
