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

# Size the band: full band width, and the height that gives the target utilization with scan flops in place.
set area [expr {([placed_cell_area] + $memory_area + $sensor_area) / $utilization}]
set least_height [expr {[master_height [lindex $counters 0]] + 2 * $row_margin}]
set width $band_width
set height [snap_up [expr {max($area / $width, $least_height)}] [expr {2 * $row_height}]]
puts "assembler outline [format %.3f $width] x [format %.3f $height] um for [format %.0f $area] um2"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Put the sensor at the centre, pins south, on the M5 track and M6 pitch. Move it along the M5 tracks to the
# nearest place where none of its pins lies in front of an M5 strap pair of the core grid, because the straps
# end at the halo, and a pin wire, held to M5 inside the halo, could not leave it.
set sensor_pins {}
foreach mterm [[$sensor getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend sensor_pins [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
            }
        }
    }
}
set centre [snap_down [expr {($width - $sensor_width) / 2}] 0.048]
set sensor_x ""
for {set step 0} {$step < 200 && $sensor_x eq ""} {incr step} {
    foreach candidate [list [expr {$centre - $step * 0.048}] [expr {$centre + $step * 0.048}]] {
        if {[pins_clear_of_straps $candidate $sensor_pins] && $sensor_x eq ""} {
            set sensor_x $candidate
        }
    }
}
set sensor_y [expr {[snap_down [expr {($height - $sensor_height) / 2}] 0.064]}]
place_fixed $sensor $sensor_x $sensor_y R0
set halo_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
    [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]

# Give each stream its quarter of the band, with its frame-phase table and counters as one pair at the quarter's
# centre, pins facing into a shared channel. Streams 0 and 1 lie west of the sensor and 2 and 3 east.
set depth [master_height [lindex $counters 0]]
set y [snap_down [expr {($height - $depth) / 2}] $macro_grid]
for {set stream 0} {$stream < 4} {incr stream} {
    set table [lindex $frame_phase $stream]
    set counter [lindex $counters $stream]
    set pair_width [expr {[master_width $table] + $pin_channel + [master_width $counter]}]
    set x [snap_down [expr {$width * (2 * $stream + 1) / 8.0 - $pair_width / 2}] $site_width]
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

# pins
# Egress and the releases of slices 0 and 1 face north, the releases of slices 2 and 3 face south, and the
# sensor pins, register bus, clocks, reset and scan face south toward the top's south strip.
# Put both clock pins in the middle of the south edge, where the top's trunk and the sensor clock arrive.
place_pin -pin_name clk_core -layer M5 -location [list [expr {$width / 2}] 0] -force_to_die_boundary
place_pin -pin_name clk_sensor -layer M5 -location [list [expr {$width / 2 + 2.0}] 0] -force_to_die_boundary

set north {}
set south {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {VDDA VSSA clk_core clk_sensor}} {
        continue
    }
    set stream -1
    if {[regexp {^(rel_data|rel_seq|rel_flow|loss_flow)\[(\d+)\]$} $name -> bus bit]} {
        set stream [expr {$bit / [dict get {rel_data 256 rel_seq 16 rel_flow 8 loss_flow 8} $bus]}]
    } elseif {[regexp {^(rel_\w+|loss_valid)\[(\d+)\]$} $name -> bus bit]} {
        set stream $bit
    }
    if {[string match eg_* $name] || ($stream >= 0 && $stream < 2)} {
        lappend north $name
    } else {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
