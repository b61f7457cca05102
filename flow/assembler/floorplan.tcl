# Assembler floorplan

# memories and sensor
set frame_phase [instances_of fakeram7_256x32]
set counters [instances_of fakeram_256x64]
set sensor [lindex [instances_of thermal_sensor] 0]
set memory_area 0.0
foreach inst [concat $frame_phase $counters] {
    set memory_area [expr {$memory_area + [master_width $inst] * [master_height $inst]}]
}
set sensor_width [master_width $sensor]
set sensor_height [master_height $sensor]
set sensor_area [expr {($sensor_width + 2 * $sensor_halo) * ($sensor_height + 2 * $sensor_halo)}]

# Size the band: full band width and the height fixed at freeze, with the utilization that it gives.
set area [expr {([placed_cell_area] + $memory_area + $sensor_area) / $utilization}]
set least_height [expr {[master_height [lindex $counters 0]] + 2 * $row_margin}]
set width $band_width
set height [expr {max($assembler_band_height, $least_height)}]
set needed [snap_up [expr {$area / $width}] [expr {2 * $row_height}]]
puts "assembler outline [format %.3f $width] x [format %.3f $height] um, [format %.1f [expr {100 * $utilization * $area / ($width * $height)}]]% utilization (band of [format %.2f $needed] um at [format %.0f [expr {100 * $utilization}]]%)"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Put the sensor at the centre, pins south, where the shared pin plan expects it (clear of the M5 straps).
set sensor_x [sensor_origin]
set sensor_y [expr {[snap_down [expr {($height - $sensor_height) / 2}] 0.064]}]
place_fixed $sensor $sensor_x $sensor_y R0
set halo_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
    [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]

# Give each stream its quarter of the band, with its frame-phase table and counters as one pair at the quarter's
# centre, pins facing into a shared channel. Streams 0 and 1 lie west of the sensor and 2 and 3 east.
set depth [master_height [lindex $counters 0]]
set y [snap_down [expr {($height - $depth) / 2}] $macro_grid]

# Keep both pin edges of a pair clear of the M5 strap pairs. The memory grid's via from an M5 strap to a memory's
# supply pin, with the strap at the pin edge, stood 26 nm from the router's M4 pin stub (M4.S.2, run 30).
lassign $m5_straps strap_width strap_spacing strap_pitch strap_offset
set strap_low [expr {$strap_offset - $strap_width / 2}]
set strap_high [expr {$strap_low + 2 * $strap_width + $strap_spacing}]
proc strap_clearance {edge} {
    set phase [expr {fmod($edge - $::strap_low, $::strap_pitch)}]
    expr {min($::strap_pitch - $phase, $phase - ($::strap_high - $::strap_low))}
}

for {set stream 0} {$stream < 4} {incr stream} {
    set table [lindex $frame_phase $stream]
    set counter [lindex $counters $stream]
    set pair_width [expr {[master_width $table] + $pin_channel + [master_width $counter]}]
    set centred [snap_down [expr {$width * (2 * $stream + 1) / 8.0 - $pair_width / 2}] $site_width]
    set best -1
    for {set step 0} {$step * $site_width < $strap_pitch} {incr step} {
        set candidate [expr {$centred - $step * $site_width}]
        set edge [expr {$candidate + [master_width $table]}]
        set clearance [expr {min([strap_clearance $edge], [strap_clearance [expr {$edge + $pin_channel}]])}]
        if {$clearance > $best} {
            set best $clearance
            set x $candidate
        }
    }
    puts [format "stream %d memories at x %.3f um, pin edges %.3f um clear of the M5 straps" $stream $x $best]
    place_fixed $table $x $y MY
    place_fixed $counter [expr {$x + [master_width $table] + $pin_channel}] $y R0
}

# Keep cells out of the sensor and its halo.
set halo [ord::microns_to_dbu $sensor_halo]
odb::dbBox_create $sensor $halo $halo $halo $halo
block_placement $halo_box

# taps, with rows cut around the memories and the sensor's halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $memory_halo -halo_width_y $memory_halo

# sensor rails
# Extend each VDDA and VSSA bar of the sensor on M6 past the halo on both sides. The extensions beyond the
# halo are the partition's VDDA and VSSA pins, where the top lands its own rail straps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set west_end [expr {[lindex $halo_box 0] - $sensor_rail_reach}]
set east_end [expr {[lindex $halo_box 2] + $sensor_rail_reach}]
set rail_bands {}
foreach net_name {VDDA VSSA} type {POWER GROUND} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
    [$sensor findITerm $net_name] connect $net
    set wire [odb::dbSWire_create $net ROUTED]
    set port [odb::dbBTerm_create $net $net_name]
    $port setIoType INOUT
    $port setSigType $type
    foreach mpin [[[$sensor getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            set low [expr {$sensor_y + [ord::dbu_to_microns [$box yMin]]}]
            set high [expr {$sensor_y + [ord::dbu_to_microns [$box yMax]]}]
            lappend rail_bands [list $low $high]
            odb::dbSBox_create $wire $m6 [ord::microns_to_dbu $west_end] [ord::microns_to_dbu $low] \
                [ord::microns_to_dbu $east_end] [ord::microns_to_dbu $high] STRIPE
            foreach span [list [list $west_end [lindex $halo_box 0]] [list [lindex $halo_box 2] $east_end]] {
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin $m6 [ord::microns_to_dbu [lindex $span 0]] [ord::microns_to_dbu $low] \
                    [ord::microns_to_dbu [lindex $span 1]] [ord::microns_to_dbu $high]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

# halo routing blockages
# Block M1 to M6 over the halo ring. The south side, where the sensor's pins are, keeps M5 open for their nets,
# and the west and east sides keep M6 open only where the sensor rails pass.
lassign $halo_box halo_west halo_south halo_east halo_north
set sensor_box [instance_box $sensor]
block_routing {M1 M2 M3 M4 M5 M6} [list $halo_west [lindex $sensor_box 3] $halo_east $halo_north]
block_routing {M1 M2 M3 M4 M6} [list $halo_west $halo_south $halo_east [lindex $sensor_box 1]]
block_routing {M5} [list $halo_west $halo_south [lindex $sensor_box 0] [lindex $sensor_box 1]]
block_routing {M5} [list [lindex $sensor_box 2] $halo_south $halo_east [lindex $sensor_box 1]]
foreach side [list [list $halo_west [lindex $sensor_box 0]] [list [lindex $sensor_box 2] $halo_east]] {
    lassign $side left right
    block_routing {M1 M2 M3 M4 M5} [list $left [lindex $sensor_box 1] $right [lindex $sensor_box 3]]
    set low [lindex $sensor_box 1]
    foreach band [lsort -real -index 0 $rail_bands] {
        block_routing {M6} [list $left $low $right [expr {[lindex $band 0] - 0.1}]]
        set low [expr {[lindex $band 1] + 0.1}]
    }
    block_routing {M6} [list $left $low $right [lindex $sensor_box 3]]
}

# power grid ending on M6 straps, which are the partition's power pins
build_core_grid [list fakeram_256x64 fakeram7_256x32]
pdngen

# Bring the top's M7 keep-out into the abstract, over the sensor and its halo.
set abstract_keepouts [dict create M7 [list $halo_box]]

# pins from the shared plan
# The releases of slices 1 and 0 enter on the north edge and those of slices 2 and 3 on the south edge, each under
# the slice field: the near slice's pin on the first slot of its pair and the far slice's on the second. Egress
# leaves north, each stream within its quarter. The register bus, resets, test pins and sensor pins stand on the
# second slots of the field's west end, the sensor pins nearest the sensor, and scan_out on those of its east end,
# so that their nets pass over slice 2 beside slice 3's. The core clock takes the partner of the slices' clock slot.
set release_widths [dict create {*}$field_release]
foreach {edge near far} [list north 1 0 south 2 3] {
    set y [expr {$edge eq "north" ? $height : 0}]
    foreach name [bus_pins $field_release] {
        regexp {^(\w+)(?:\[(\d+)\])?$} $name -> bus bit
        set bus_width [dict get $release_widths $bus]
        foreach slice [list $near $far] offset {0 1} {
            set index [expr {$bus_width == 0 ? $slice : $slice * $bus_width + $bit}]
            set x [expr {[slot_x [expr {[dict get $field $name] + $offset}]] - $strip_west}]
            place_pin -pin_name "$bus\[$index\]" -layer M5 -location [list $x $y] -force_to_die_boundary
        }
    }
}
dict for {name slot} [egress_slots 4] {
    place_pin -pin_name $name -layer M5 -location [list [expr {[slot_x $slot] - $strip_west}] $height] -force_to_die_boundary
}
set west_pins [bus_pins {cfg_addr 12 cfg_wdata 32 cfg_valid 0 cfg_write 0 cfg_rvalid 0 cfg_rdata 32 rst_n 0 test_mode 0
    scan_en 0 scan_in 16 clk_sensor 0 ts_enable 0 ts_start 0 ts_done 0 ts_data 10}]
set east_pins [bus_pins {scan_out 16}]
foreach pins [list $west_pins $east_pins] group [list [bus_pins $field_west] [bus_pins $field_east]] {
    if {[llength $pins] > [llength $group]} {
        error "[llength $pins] assembler pins for [llength $group] slots of the slice field"
    }
    foreach name $pins partner [lrange $group 0 [expr {[llength $pins] - 1}]] {
        set x [expr {[slot_x [expr {[dict get $field $partner] + 1}]] - $strip_west}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    }
}
set x [expr {[slot_x [expr {[dict get $field clk_core] + 1}]] - $strip_west}]
place_pin -pin_name clk_core -layer M5 -location [list $x 0] -force_to_die_boundary
check_pins_placed
