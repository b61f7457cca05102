# Assembler settings

# floorplan
set partition 1
set utilization 0.62
set memory_halo 1.0

# Keep ten rows above and below the memories, however small the band.
set row_margin 2.7
set sensor_halo 5.0
set pin_channel 14.04
set scan_chains 16
set scan_partitions {}

# The sensor rail straps run this far beyond the halo, where the top's M7 vias land outside the M7 keep-out.
set sensor_rail_reach 10.0

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set placement_density 0.68

# clock tree and repair
set hold_margin 10
