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
