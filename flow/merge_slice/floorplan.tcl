# Merge slice floorplan

# memories by use
set cell_buffer [instances_of fakeram_256x128]
set bitmaps [instances_of fakeram_256x64]
set descriptors [instances_of fakeram7_256x34]
set flow_state [instances_of fakeram7_256x32]
set memories [concat $cell_buffer $bitmaps $descriptors $flow_state]
set memory_area 0.0
foreach inst $memories {
    set memory_area [expr {$memory_area + [master_width $inst] * [master_height $inst]}]
}

# Size the band: full band width and the height fixed at freeze, with the utilization that it gives.
set area [expr {([placed_cell_area] + $memory_area) / $utilization}]
set row_depth [master_height [lindex $cell_buffer 0]]
set least_height [expr {$row_depth + 2 * $row_margin}]
set width $band_width
set height [expr {max($slice_band_height, $least_height)}]
set needed [snap_up [expr {$area / $width}] [expr {2 * $row_height}]]
puts "merge_slice outline [format %.3f $width] x [format %.3f $height] um, [format %.1f [expr {100 * $utilization * $area / ($width * $height)}]]% utilization (band of [format %.2f $needed] um at [format %.0f [expr {100 * $utilization}]]%)"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the memories as one row across the middle of the band, pins facing in pairs.
# Each pair shares one pin channel: the west memory is mirrored (MY) so that its left-edge pins face east.
# The cell buffer banks take the outer pairs and the bitmaps, descriptors and flow state the middle pair, which
# the filter and the release engine of both planes reach alike.
set middle_west [list $descriptors $flow_state]
set pairs [list \
    [list [lindex $cell_buffer 0] [lindex $cell_buffer 1]] \
    [list [lindex $cell_buffer 2] [lindex $cell_buffer 3]] \
    middle \
    [list [lindex $cell_buffer 4] [lindex $cell_buffer 5]] \
    [list [lindex $cell_buffer 6] [lindex $cell_buffer 7]]]
set column_width [expr {max([master_width [lindex $descriptors 0]], [master_width [lindex $flow_state 0]])}]
set row_width [expr {4 * (2 * [master_width [lindex $cell_buffer 0]] + $pin_channel) + $column_width + [master_width [lindex $bitmaps 0]] + $middle_channel}]
set x [snap_down [expr {($width - $row_width) / 2}] $site_width]
set y [snap_down [expr {($height - $row_depth) / 2}] $macro_grid]

# Stack the middle pair one grid step apart. Abutted, the upper memory's lowest pin can be reached only through a
# wire too near the lower memory's edge, which breaks M4 spacing.
set upper [expr {$y + $row_depth / 2 + $macro_grid}]
foreach pair $pairs {
    if {$pair eq "middle"} {
        set right [expr {$x + $column_width + $middle_channel}]
        place_fixed [lindex $descriptors 0] [expr {$x + $column_width - [master_width [lindex $descriptors 0]]}] $y MY
        place_fixed [lindex $flow_state 0] [expr {$x + $column_width - [master_width [lindex $flow_state 0]]}] $upper MY
        place_fixed [lindex $bitmaps 0] $right $y R0
        place_fixed [lindex $bitmaps 1] $right $upper R0
        set x [expr {$right + [master_width [lindex $bitmaps 0]]}]
    } else {
        lassign $pair west east
        place_fixed $west $x $y MY
        set x [expr {$x + [master_width $west] + $pin_channel}]
        place_fixed $east $x $y R0
        set x [expr {$x + [master_width $east]}]
    }
}
set row_box [list [expr {($width - $row_width) / 2}] $y $x [expr {$y + $row_depth}]]
puts "memory row [format %.1f [expr {[lindex $row_box 2] - [lindex $row_box 0]}]] um wide"

# taps, with rows cut around the memories
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $memory_halo -halo_width_y $memory_halo

# power grid ending on M6 straps, which are the partition's power pins
build_core_grid [list fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32]
pdngen

# pins from the shared plan
# Each plane's lanes stand on its fabric edge, spread over the band's height, and every other pin in the slice field
# on the south edge, which faces the assembler. Side pins stay on M4 alone, because the top mirrors two slices, and
# a mirrored slice can put either its M4 pins or its M6 pins on the top's tracks, never both.
set lanes [llength [get_ports {pa_valid[*]}]]
foreach plane {pa pb} x [list 0 $width] {
    foreach name [lane_pins $plane $lanes] y [lane_pins_y $height $lanes] {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    }
}
dict for {name slot} $field {
    place_pin -pin_name $name -layer M5 -location [list [expr {[slot_x $slot] - $strip_west}] 0] -force_to_die_boundary
}
check_pins_placed

# Keep global placement out of a strip along the south edge under the field, so that the field's wires can reach
# the pins and the release and register bus registers spread along them instead of crowding the pins. The blockage
# is soft, because the strip holds the taps and end caps of the rows cut by the memories' halo. Fencing those
# registers into the strip instead crowded it (238 overflowing global route cells, setup -238 ps).
lassign [field_span] field_west field_east
set keepout [block_placement [list [expr {$field_west - $strip_west - $field_keepout_margin}] 0 \
    [expr {$field_east - $strip_west + $field_keepout_margin}] $field_keepout_depth]]
$keepout setSoft
