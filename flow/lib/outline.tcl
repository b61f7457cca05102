# Unit outline

# Every band spans the die less the west and east strips, where the plane lanes enter. The die width gives the
# outline an aspect of about 1.1 with the partitions at the target utilization (LANES = 2).
set die_width 460.026
set strip_west 8.208
set strip_east 8.208
set strip_south 12.15
set strip_north 10.26
set channel 10.26
set band_width [expr {$die_width - $strip_west - $strip_east}]

# row and site grid of the kit
set row_height 0.27
set site_width 0.054

# Memories stand on a grid of 2.16 um in y, a multiple of both the row height and the M4 track pitch (0.048), so that
# their M4 pins lie on tracks, which the router needs to reach them, and their edges on row boundaries.
set macro_grid 2.16

# M5 strap pairs of the partitions' grid: width, spacing, pitch and offset
set m5_straps {0.12 0.072 5.4 0.3}
