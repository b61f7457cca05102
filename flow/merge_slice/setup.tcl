# Merge slice settings

# floorplan
set partition 1
set abstract_keepouts {}
set utilization 0.62
set memory_halo 1.0

# Keep ten rows above and below the memories, however small the band.
set row_margin 2.7
set pin_channel 14.04
set scan_chains 16
set scan_partitions {}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set placement_density 0.68

# clock tree and repair
set hold_margin 10
