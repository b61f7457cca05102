# Merge slice settings

# floorplan
set partition 1
set abstract_keepouts {}
set utilization 0.62
set memory_halo 1.0

# Keep ten rows above and below the memories, however small the band.
set row_margin 2.7
set pin_channel 14.04

# Widen the middle pair's channel to five pin channels, so that the filter's bitmap and decision stages can stand
# beside the bitmaps' pins. In a channel of 14 um they stood west of the memory row, and the read data crossed
# 130 um of the row to reach them. At 42 um the word stage's lookup paths into them still missed by 108 ps at
# global route once the filter had grown by its pending pushes, and at 70 um they met.
set middle_channel 70.20

# keep-out under the field: how far it reaches beyond the field, and its depth from the south edge
set field_keepout_margin 5.0
set field_keepout_depth 4.32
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

# Place by timing and routability. Placed by wire length alone, the late paths' wires ran 150 to 290 ps where
# the best layers and a straight way take 25 to 50 ps, and the repairs' buffers crowded the router into detours.
set placement_timing_driven 1

# clock tree and repair
set hold_margin 10

# Repair the global routes twice, because the reroute after the first round lengthened about 50 nets by up
# to 60 ps of wire delay.
set groute_repair_rounds 2
