# Unit outline

# Every band spans the die less the west and east strips, where the plane lanes enter. Each band's height is its
# partition's area at the target utilization over the band width, so the die width sets the aspect ratio. With the
# slices at 42,840 um2 and the assembler at 32,120 um2 (LANES = 2), 468 um gives bands of 95.04 and 71.28 um and a
# die 525.4 um high, an aspect of 1.12. The north strip holds the egress output registers. With their multiplexers,
# repair and hold buffers they take 4,100 um2 in the layout, 76% of a 14 um strip's fences, where the global route
# overflowed, so the strip is 20.25 um high, about 55% full.
set die_width 468.018
set strip_west 8.208
set strip_east 8.208
set strip_south 12.15
set strip_north 20.25
set channel 10.26
set band_width [expr {$die_width - $strip_west - $strip_east}]

# Band heights as fixed at RTL freeze. A later change of a partition's logic keeps its band and changes its
# utilization instead, which the floorplan prints, since the die's outline is a locked goal.
set slice_band_height 95.04
set assembler_band_height 71.28

# row and site grid of the kit
set row_height 0.27
set site_width 0.054

# Memories stand on a grid of 2.16 um in y, a multiple of both the row height and the M4 track pitch (0.048), so that
# their M4 pins lie on tracks, which the router needs to reach them, and their edges on row boundaries.
set macro_grid 2.16

# M5 strap pairs of the partitions' grid: width, spacing, pitch and offset
set m5_straps {0.12 0.072 5.4 0.3}

# top M7 strap pairs: width, spacing, pitch and offset of the first strap's centre
set m7_strap_width 0.544
set m7_strap_spacing 0.32
set m7_strap_pitch 10.8
set m7_strap_offset 2.0

# Sensor keep-out, and the assembler's sensor rails, which run this far beyond the halo, where the top's M7 straps
# land outside the M7 keep-out.
set sensor_halo 5.0
set sensor_rail_reach 10.0
set sensor_rail_offset 2.0
set sensor_rail_spacing 2.0

# pin plan margins: egress kept clear of the slice field, lane pins kept off the band corners
set field_margin 2.0
set lane_margin 1.0

# width of the ring of the pin layers that a partition's abstract leaves open along its edges
set pin_access_ring 0.1
