# Top floorplan

# partitions by name
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {[ord::get_db_block] findInst $name}]
set assembler [[ord::get_db_block] findInst u_assembler]

# Stack the bands from south to north: strip, slices 3 and 2 mirrored, assembler, slices 1 and 0, strip.
set bands [list \
    [list [lindex $slices 3] MX] [list [lindex $slices 2] MX] [list $assembler R0] \
    [list [lindex $slices 1] R0] [list [lindex $slices 0] R0]]

# Start each band where its M4 pins meet the top's M4 tracks (pitch 0.048 um from 0.012). A band in R0 starts on
# the pitch. Mirroring moves a pin on a track by 0.024 um, so a mirrored band ends that far off the pitch.
set pitch 0.048
set y $strip_south
set band_origins {}
foreach band $bands {
    lassign $band inst orient
    set band_height [master_height $inst]
    if {$orient eq "MX"} {
        set y [expr {[snap_up [expr {$y + $band_height - 0.024}] $pitch] + 0.024 - $band_height}]
    } else {
        set y [snap_up $y $pitch]
    }
    lappend band_origins $y
    set y [expr {$y + $band_height + $channel}]
}
set height [snap_up [expr {$y - $channel + $strip_north}] [expr {2 * $row_height}]]
set width $die_width
puts "harderwijk outline [format %.3f $width] x [format %.3f $height] um, aspect [format %.3f [expr {$height / $width}]]"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Keep every third M7 track free: define the M7 tracks as two patterns of three times the pitch.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks M7 -x_offset $m7_offset -x_pitch [expr {3 * $m7_pitch}] -y_offset $m7_offset -y_pitch $m7_pitch
make_tracks M7 -x_offset [expr {$m7_offset + $m7_pitch}] -x_pitch [expr {3 * $m7_pitch}] -y_offset $m7_offset -y_pitch $m7_pitch

set band_boxes {}
foreach band $bands y $band_origins {
    lassign $band inst orient
    place_fixed $inst $strip_west $y $orient
    dict set band_boxes [$inst getName] [list $y [expr {$y + [master_height $inst]}]]
}

# taps in the strips and channels
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Keep the west and east strips beside the bands for the lane port buffers, in a column at the die edge beside
# the edge taps. A strip has few vertical tracks and no horizontal way out across a partition, so other logic
# there overflows the router. Block the rest of each strip, and remove the taps that stood in it.
foreach {name box} $band_boxes {
    lassign $box low high
    foreach span [list [list $port_column $strip_west] [list [expr {$width - $strip_east}] [expr {$width - $port_column}]]] {
        lassign $span left right
        lassign [lmap value [list $left $low $right $high] {ord::microns_to_dbu $value}] x0 y0 x1 y1
        odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
        foreach inst [[ord::get_db_block] getInsts] {
            set cell [$inst getBBox]
            if {[$inst getMaster] ne "" && ![[$inst getMaster] isBlock] && [$cell xMax] > $x0 && [$cell xMin] < $x1 \
                    && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                odb::dbInst_destroy $inst
            }
        }
    }
}

# sensor rail landing places: the assembler's VDDA and VSSA pins west and east of the sensor
set rail_west {}
set rail_east {}
set middle [expr {[lindex [instance_box $assembler] 0] + [master_width $assembler] / 2}]
foreach mpin [[[$assembler getMaster] findMTerm VDDA] getMPins] {
    foreach box [$mpin getGeometry] {
        set left [expr {[lindex [instance_box $assembler] 0] + [ord::dbu_to_microns [$box xMin]]}]
        set right [expr {[lindex [instance_box $assembler] 0] + [ord::dbu_to_microns [$box xMax]]}]
        if {$right < $middle} {
            set rail_west [list $left $right]
        } else {
            set rail_east [list $left $right]
        }
    }
}
set assembler_middle [expr {[lindex [instance_box $assembler] 1] + [master_height $assembler] / 2}]

# power grid
# M7 straps join the partitions' M6 pins and the top's rails, and M8 and M9 carry the supply from the bumps.
# The sensor rail has straps of its own on each layer: an M7 pair over each of the assembler's VDDA and VSSA
# landings, an M8 pair along the assembler band, and an M9 pair at the centre under its two bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_assembler$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_assembler$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS -secondary_power {VDDA VSSA}
define_pdn_grid -name sensor_rail -voltage_domains Core
set rail_pitch [expr {[lindex $rail_east 0] - [lindex $rail_west 0]}]
add_pdn_stripe -grid sensor_rail -layer M7 -nets {VDDA VSSA} -width 0.544 -spacing 2.0 -pitch $rail_pitch \
    -offset [expr {[lindex $rail_west 0] + 2.0}] -number_of_straps 2

# Put the sensor rail's M8 and M9 pairs midway between two core pairs, nearest the assembler's centre.
set supply_pitch 21.6
set m8_offset 4.0
set m9_offset 6.0
set m8_rail [expr {$m8_offset + $supply_pitch / 2 + $supply_pitch * round(($assembler_middle - $m8_offset - $supply_pitch / 2) / $supply_pitch)}]
set m9_rail [expr {$m9_offset + $supply_pitch / 2 + $supply_pitch * round(($width / 2 - $m9_offset - $supply_pitch / 2) / $supply_pitch)}]
add_pdn_stripe -grid sensor_rail -layer M8 -nets {VDDA VSSA} -width 1.6 -spacing 1.6 -pitch 100.0 -offset $m8_rail -number_of_straps 1
add_pdn_stripe -grid sensor_rail -layer M9 -nets {VDDA VSSA} -width 1.6 -spacing 1.6 -pitch 100.0 -offset $m9_rail -number_of_straps 1
add_pdn_connect -grid sensor_rail -layers {M7 M8}
add_pdn_connect -grid sensor_rail -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name top -voltage_domains Core
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -nets {VDD VSS} -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -nets {VDD VSS} -width 1.6 -spacing 1.6 -pitch $supply_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -nets {VDD VSS} -width 1.6 -spacing 1.6 -pitch $supply_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name partitions -voltage_domains Core -macro -cells {merge_slice assembler} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# pins
# Each slice's lanes enter on the fabric edges within its own band, egress leaves north, and the register
# port, clocks, resets and test pins stand on the south edge.
set lanes [expr {[llength [get_ports {pa_valid[*]}]] / 4}]
for {set slice 0} {$slice < 4} {incr slice} {
    lassign [dict get $band_boxes u_slice$slice] low high
    foreach plane {pa pb} side {left right} {
        set names {}
        for {set lane [expr {$slice * $lanes}]} {$lane < ($slice + 1) * $lanes} {incr lane} {
            lappend names "${plane}_valid\[$lane\]" "${plane}_start\[$lane\]" "${plane}_credit\[$lane\]" "${plane}_link\[$lane\]"
            for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
                lappend names "${plane}_data\[$bit\]"
            }
        }
        set_io_pin_constraint -pin_names $names -region "$side:[format %.3f $low]-[format %.3f $high]"
    }
}

# Put the clock pin in the middle of the south edge, at the foot of the trunk that runs up the die's centre line.
place_pin -pin_name clk_core -layer M5 -location [list [expr {$width / 2}] 0] -force_to_die_boundary

set north {}
set south {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match eg_* $name]} {
        lappend north $name
    } elseif {![string match p?_* $name] && $name ne "clk_core"} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
