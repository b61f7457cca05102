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

# Keep the west and east strips beside the bands and channels for the lane port buffers, in a column at the die
# edge beside the edge taps. A strip has few vertical tracks and no horizontal way out across a partition, so other
# logic there overflows the router, and logic at a channel's end (the time base and the register bus were placed
# there) takes the long way round to the south strip. Block the rest of each strip, and remove its taps.
set low [tcl::mathfunc::min {*}[lmap {name box} $band_boxes {lindex $box 0}]]
set high [tcl::mathfunc::max {*}[lmap {name box} $band_boxes {lindex $box 1}]]
foreach span [list [list $port_column $strip_west] [list [expr {$width - $strip_east}] [expr {$width - $port_column}]]] {
    lassign $span left right
    lassign [lmap value [list $left $low $right $high] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            odb::dbInst_destroy $inst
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

# The pin plan keeps its slots clear of these straps: stop if the assembler's landings moved from where it expects them.
set landing [expr {[lindex $rail_west 0] + $sensor_rail_offset}]
if {abs($landing - [lindex $rail_straps 0]) > 0.001} {
    error "sensor rail landing at [format %.3f $landing] um, where the pin plan expects [format %.3f [lindex $rail_straps 0]] um"
}

# power grid
# M7 straps join the partitions' M6 pins and the top's rails, and M8 and M9 carry the supply from the bumps.
# The sensor rail has straps of its own on each layer: an M7 pair over each of the assembler's VDDA and VSSA
# landings, two M8 pairs across its pins, and an M9 pair at the centre under its two bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_assembler$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_assembler$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS -secondary_power {VDDA VSSA}
define_pdn_grid -name sensor_rail -voltage_domains Core
set rail_pitch [expr {[lindex $rail_east 0] - [lindex $rail_west 0]}]
add_pdn_stripe -grid sensor_rail -layer M7 -nets {VDDA VSSA} -width $m7_strap_width -spacing $sensor_rail_spacing \
    -pitch $rail_pitch -offset [expr {[lindex $rail_west 0] + $sensor_rail_offset}] -number_of_straps 2

# Supply straps on M8 and M9 are as wide as those layers allow, in a VDD and VSS pair every 21.6 um. Centre the
# M8 pairs on the die's height, so that a pair runs over the north strip and one over the south strip. From 4 um,
# as in run 34, the last pair ended 20 um short of the north edge.
set supply_pitch 21.6
set supply_width 2.0
set supply_spacing 1.6
set m8_pairs [expr {int(($height - $supply_width - $supply_width - $supply_spacing) / $supply_pitch) + 1}]
set m8_span [expr {($m8_pairs - 1) * $supply_pitch + $supply_width + $supply_spacing}]
set m8_offset [expr {($height - $m8_span) / 2}]
set m9_offset 6.0

# Give the sensor rail two M8 straps of each net in the gap between two core pairs that crosses the assembler's
# VDDA and VSSA pins, and a pair of M9 straps in the gap nearest the die's centre. Each bump lands on a crossing
# of its own M8 and M9 straps, and its current reaches the pins at both landings over M8 rather than long M7 runs.
# A single bump off its M8 strap fed VDDA along 270 um of M9 in the sign-off solver. The strap offsets are centre
# lines, and the gaps keep 2.4 um to the core pairs, since the grid generator drops a core strap closer than that.
set gap_centre [expr {($supply_pitch + $supply_width + $supply_spacing) / 2}]
set m8_gap [expr {$m8_offset + $gap_centre + $supply_pitch * round(($assembler_middle - $m8_offset - $gap_centre) / $supply_pitch)}]
set m9_gap [expr {$m9_offset + $gap_centre + $supply_pitch * round(($width / 2 - $m9_offset - $gap_centre) / $supply_pitch)}]
set sensor_width 1.6
set sensor_step [expr {$sensor_width + $supply_spacing}]
add_pdn_stripe -grid sensor_rail -layer M8 -nets {VDDA VSSA} -width $sensor_width -spacing $supply_spacing \
    -pitch [expr {2 * $sensor_step}] -offset [expr {$m8_gap - 1.5 * $sensor_step}] -number_of_straps 2
add_pdn_stripe -grid sensor_rail -layer M9 -nets {VDDA VSSA} -width $sensor_width -spacing $supply_spacing \
    -pitch 100.0 -offset [expr {$m9_gap - $sensor_step / 2}] -number_of_straps 1
add_pdn_connect -grid sensor_rail -layers {M7 M8}
add_pdn_connect -grid sensor_rail -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name top -voltage_domains Core
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -nets {VDD VSS} -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -nets {VDD VSS} -width $supply_width -spacing $supply_spacing -pitch $supply_pitch \
    -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -nets {VDD VSS} -width $supply_width -spacing $supply_spacing -pitch $supply_pitch \
    -offset $m9_offset

# Stitch the rows together with M3 straps, two pairs between each two M7 pairs, so that a row of busy cells
# shares the via stacks of the rows beside it. The north strip's clock leaf and port buffers stand in the four
# rows above the egress fences, 3.8 mW of the strip's 10.8 mW, and each of their stacks to M7 carried up to
# 154 uA where the rows below carried 1 uA: the top's cells alone dropped VDD by 16.3 mV there in run 35. The
# straps stop at the partitions, which block M3.
add_pdn_stripe -grid top -layer M3 -nets {VDD VSS} -width 0.090 -spacing 0.090 -pitch [expr {$m7_strap_pitch / 2}] \
    -offset [expr {$m7_strap_offset + $m7_strap_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name partitions -voltage_domains Core -macro -cells {merge_slice assembler} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# Trim the sensor rail's M7 straps to the assembler, where they join its pins to the rail's M8 straps, and put
# back the core straps that they displaced outside it. The west VSSA strap lies on the lattice's VSS strap at
# 208.064 um, which the grid generator dropped over the die's whole height, and every strip and channel then drew
# its VSS current from straps 21.6 um apart there (14.8 to 16.7 mV in run 35). Each restored strap takes the M7
# shape, the via stacks down to the rows and the cuts to M8 of its neighbour in the lattice, outside the assembler,
# and no cuts to the partitions' pins.
lassign [instance_box $assembler] - assembler_low - assembler_high
set gap [ord::microns_to_dbu 1.0]
set span_low [expr {[ord::microns_to_dbu $assembler_low] - $gap}]
set span_high [expr {[ord::microns_to_dbu $assembler_high] + $gap}]
set m7 [[ord::get_db_tech] findLayer M7]
foreach net {VDDA VSSA} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m7 && [$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} {
                lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] left bottom right top
                odb::dbSBox_destroy $wire
                odb::dbSBox_create $swire $m7 $left [expr {max($bottom, $span_low + $gap)}] $right \
                    [expr {min($top, $span_high - $gap)}] STRIPE
            }
        }
    }
}
set partition_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] : [continue]}
}]
set pitch [ord::microns_to_dbu $m7_strap_pitch]
foreach {net first} [list VDD $m7_strap_offset VSS [expr {$m7_strap_offset + $m7_strap_width + $m7_strap_spacing}]] {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set straps [dict create]
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m7 && [$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} {
            dict lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}] $wire
        }
    }
    for {set x [ord::microns_to_dbu $first]} {$x < [[$block getDieArea] xMax]} {incr x $pitch} {
        if {[dict exists $straps $x] || ![dict exists $straps [expr {$x - $pitch}]]} {
            continue
        }
        set neighbour [expr {$x - $pitch}]
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                lassign [$wire getViaXY] centre via_y
                set low $via_y
                set high $via_y
                set via [$wire getBlockVia]
                set layer [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$wire getTechVia] getBottomLayer]}]
            } else {
                set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set low [$wire yMin]
                set high [$wire yMax]
                set layer [$wire getTechLayer]
            }
            if {$centre != $neighbour} {
                continue
            }

            # leave out what joins the partitions' pins, below M7
            set inside 0
            foreach box $partition_boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $high >= $y0 && $low <= $y1} {
                    set inside 1
                }
            }
            if {$inside && [$layer getRoutingLevel] < [$m7 getRoutingLevel]} {
                continue
            }

            # copy the cuts and shapes outside the assembler
            if {[$wire isVia]} {
                if {$via_y <= $span_low || $via_y >= $span_high} {
                    odb::dbSBox_create $swire [expr {$via ne "NULL" ? $via : [$wire getTechVia]}] $x $via_y STRIPE
                }
                continue
            }
            set half [expr {([$wire xMax] - [$wire xMin]) / 2}]
            foreach {bottom top} [list $low [expr {min($high, $span_low)}] [expr {max($low, $span_high)}] $high] {
                if {$top > $bottom} {
                    odb::dbSBox_create $swire $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top \
                        [$wire getWireShapeType]
                }
            }
        }
        puts "restored $net M7 strap at [format %.3f [ord::dbu_to_microns $x]] um outside the assembler"
    }
}

# bump pads
# The chip feeds the unit from bumps over its M9 straps, so each supply's pins are pads on those straps where the
# bumps land, in place of the strap ends at the die edge that the grid generator leaves as pins. Every strap pair
# takes bumps, VDD every 43.2 um on its VDD strap and VSS on its VSS strap half that higher, so each bump lands on
# a crossing of its own M8 strap. With bumps on every other pair only, the rails dropped 1.1% (VDD) and 1.5% (VSS)
# at the floorplan, against 0.7% and 1.1% now. Each sensor rail takes one bump on its own M9 strap beside the
# assembler's centre.
set bump_pitch [expr {2 * $supply_pitch}]
set bump_length 16.0
set m9 [[[ord::get_db] getTech] findLayer M9]

# Set the bump rows so that the north strip, which draws half the top's own power, has a VSS row inside it and
# a VDD row 11 um below it. Each pad covers its M8 strap: VDD pads stand 4 um below one, VSS pads 7.6 um. With
# the rows 10.8 um lower (run 39), the north strip's top row dropped VDD by 1.66% against the top's 1.6%.
set vdd_row [expr {$m8_offset + $bump_pitch / 4 - 4.0 + $supply_pitch / 2}]
set vss_row [expr {$vdd_row + $bump_pitch / 2}]
foreach {net first} [list VDD $vdd_row VSS $vss_row VDDA {} VSSA {}] {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }

    # M9 straps of the net, joined where the grid left them in pieces
    set straps [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                set key [list [$wire xMin] [$wire xMax]]
                set span [list [$wire yMin] [$wire yMax]]
                if {[dict exists $straps $key]} {
                    lassign [dict get $straps $key] low high
                    set span [list [expr {min($low, [$wire yMin])}] [expr {max($high, [$wire yMax])}]]
                }
                dict set straps $key $span
            }
        }
    }

    set pads 0
    dict for {key span} $straps {
        lassign $key left right
        lassign [lmap value $span {ord::dbu_to_microns $value}] low high
        if {$first eq ""} {
            set centres [list [expr {$m8_gap + ($net eq "VDDA" ? -1 : 1) * $supply_pitch / 2}]]
        } else {
            set centres {}
            for {set y $first} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
                lappend centres $y
            }
        }
        foreach y $centres {
            set bottom [ord::microns_to_dbu [expr {max($low, $y - $bump_length / 2)}]]
            set top [ord::microns_to_dbu [expr {min($high, $y + $bump_length / 2)}]]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 $left $bottom $right $top
            $pin setPlacementStatus FIRM
            incr pads
        }
    }
    puts "$net: $pads bump pads on M9"
}

# pins from the shared plan
# Lane ports stand at the height of their slice's lane pins, so that each lane runs straight across the side strip,
# and egress ports over the assembler's eg_ pins. The register port, clocks, resets and test pins stand on the
# south edge, with the core clock in the middle, at the foot of the trunk that runs up the die's centre line.
set lanes [expr {[llength [get_ports {pa_valid[*]}]] / 4}]
foreach band $bands {
    lassign $band inst orient
    regexp {\d+$} [$inst getName] slice
    if {![string match u_slice* [$inst getName]]} {
        continue
    }
    lassign [dict get $band_boxes [$inst getName]] low high
    foreach plane {pa pb} x [list 0 $width] {
        set names [lane_pins $plane $lanes [expr {$slice * $lanes}]]
        foreach name $names y [lane_pins_y [master_height $inst] $lanes] {
            set y [expr {$orient eq "MX" ? $high - $y : $low + $y}]
            place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
        }
    }
}
dict for {name slot} [egress_slots 4] {
    place_pin -pin_name $name -layer M5 -location [list [slot_x $slot] $height] -force_to_die_boundary
}
place_pin -pin_name clk_core -layer M5 -location [list [expr {$width / 2}] 0] -force_to_die_boundary

set south {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] ni {PLACED FIXED FIRM}} {
        lappend south [$port getName]
    }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
check_pins_placed

# fences for the egress registers and the south strip
# Keep each egress stream's registers, and the gates that serve only them, in the north strip under the stream's
# quarter. Without a fence the placer draws them toward the assembler, into the channels, and every egress word then
# crosses slice 0 twice. Keep the register port, register bus decode and return, time base, sensor controller and
# reset synchronizers in the south strip; unfenced, they stood at a channel's west end. The release and loss
# registers, the register bus registers of each target with their stages and return registers, and the time
# copies with their stages need none: their loads and drivers hold them between the strip and their partition,
# and fenced in the channels, the repair buffers that the fences kept out crowded the channel edges beside the
# fences (95,000 overflowing gcells).
set north_strip [list [lindex [dict get $band_boxes u_slice0] 1] $height]
set members [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_egress\[(\d+)\]\.} $name -> stream]} {
        dict lappend members egress_$stream $inst
    } elseif {[regexp $south_cells $name] && ![regexp {^u_config_router\.(hop_|back_|cfg_|return_)|^u_time_base\.(time_stage|slice_time)} $name]} {
        dict lappend members south $inst
    }
}

# Take into each egress fence the gates that serve only its registers and ports, so that the queue's selection and
# the output multiplexers stand beside the registers. Left out, the fences would push them out of the north strip.
for {set stream 0} {$stream < 4} {incr stream} {
    set seeds [dict get $members egress_$stream]
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp {^eg_(data|header|valid|last)\[(\d+)\]$} [$port getName] -> bus bit] &&
                $bit / [dict get {data 256 header 64 valid 1 last 1} $bus] == $stream} {
            set driver [[$port getNet] getFirstOutput]
            if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL"} {
                lappend seeds [$driver getInst]
            }
        }
    }
    # The gate that drives the stream's eg_ready back to the assembler goes with the queue too. Outside the fence it
    # was placed at the die's east edge, 160 um from its flop and the assembler's pin.
    set driver [[[$assembler findITerm "eg_ready\[$stream\]"] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL"} {
        lappend seeds [$driver getInst]
    }
    set seeds [lsort -unique $seeds]
    dict set members egress_$stream [concat $seeds [fan_in_cone $seeds $egress_cone_depth]]
}
dict lappend members south {*}[fan_in_cone [dict get $members south] $egress_cone_depth]

# Copy each gate that serves a fence and other cells once for each fence, so that every copy stands beside its loads.
# The reset inverter behind top_reset_n, shared by every top register, otherwise stands where its loads average out,
# between the south and north strips, and each reset path crosses the die twice.
set fence_of [dict create]
dict for {fence insts} $members {
    foreach inst $insts {
        dict set fence_of $inst $fence
    }
}
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $fence_of $inst] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        continue
    }
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        continue
    }
    set net [[lindex $outputs 0] getNet]
    set loads_by_fence [dict create]
    foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
            set other [$load getInst]
            dict lappend loads_by_fence [expr {[dict exists $fence_of $other] ? [dict get $fence_of $other] : ""}] $load
        }
    }
    if {[dict size $loads_by_fence] < 2 || [llength [$net getBTerms]]} {
        continue
    }
    dict for {fence loads} $loads_by_fence {
        if {$fence eq ""} {
            continue
        }
        set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] "[$inst getName]_$fence"]
        set copy_net [odb::dbNet_create [ord::get_db_block] "[$net getName]_$fence"]
        foreach pin [$inst getITerms] {
            set terminal [[$pin getMTerm] getName]
            if {[$pin isOutputSignal]} {
                [$copy findITerm $terminal] connect $copy_net
            } elseif {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                [$copy findITerm $terminal] connect [$pin getNet]
            }
        }
        foreach load $loads {
            $load disconnect
            $load connect $copy_net
        }
        dict lappend members $fence $copy
        incr copies
    }
}
puts "copied $copies gates that serve several fences"

for {set stream 0} {$stream < 4} {incr stream} {
    set west [expr {$stream == 0 ? $strip_west : $strip_west + $band_width * $stream / 4}]
    set east [expr {$stream == 3 ? $width - $strip_east : $strip_west + $band_width * ($stream + 1) / 4}]
    lassign $north_strip low high
    fence_cells egress_$stream [list $west [expr {$low + $fence_margin_y}] $east [expr {$high - $fence_margin_y}]] \
        [dict get $members egress_$stream]
}
lassign [dict get $band_boxes u_slice3] south_top
fence_cells south [list $strip_west $fence_margin_y [expr {$width - $strip_east}] [expr {$south_top - $fence_margin_y}]] \
    [dict get $members south]

# egress queue registers in bit columns
# Each column holds the four entries of a few adjacent bits, under their ports, so that the queue's load and shift
# nets run short and upright. Left to the placer, the fourth entry of streams 0 and 3 gathered at the strip's outer
# ends, up to 100 um from its bits, and every such bit's nets crossed the strip there, where the router could not
# finish (run 22). The flops take their scan twins first, since the swap makes new instances.
swap_scan_flops
set row_orient [dict create]
foreach row [[ord::get_db_block] getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
for {set stream 0} {$stream < 4} {incr stream} {
    set flops [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^g_egress\\\[$stream\\\]\\.u_output\\.(?:front_entry\\\[(\\d)\\\]|g_back\\\[(\\d)\\\]\\.back_entry)\\\[(\\d+)\\\]" \
                $name -> front back bit]} {
            dict set flops $bit [expr {$front ne "" ? $front : $back}] $inst
        }
    }
    set west [expr {$stream == 0 ? $strip_west : $strip_west + $band_width * $stream / 4}]
    set east [expr {$stream == 3 ? $width - $strip_east : $strip_west + $band_width * ($stream + 1) / 4}]
    lassign $north_strip low high
    place_bit_columns $flops [egress_bit_ports $stream] \
        [list $west [expr {$low + $fence_margin_y}] $east [expr {$high - $fence_margin_y}]] $row_orient
}

# register bus stages and time copies beside their partitions
# Each target's cfg_ register, return register, time copy and reset copy stand in the channel that its cfg_ and
# time_now pins face, over those pins, and its time stage in the channel nearest halfway from the south strip. The
# register bus's request and return chains take a stage in every channel, over the targets' pins. Left to the
# placer, they stood at the channels' west ends, 180 um from the pins, and the bus missed setup by up to 106 ps at
# global route (run 23).
set edges [lsort -real -index 0 [dict values $band_boxes]]
set channels {}
for {set index 1} {$index < [llength $edges]} {incr index} {
    lappend channels [list [lindex $edges [expr {$index - 1}] 1] [lindex $edges $index 0]]
}
set targets [dict create 1 u_slice0 2 u_slice1 3 u_slice2 4 u_slice3 5 u_assembler]
set widths [dict create valid 1 write 1 addr [llength [get_pins u_slice0/cfg_addr*]] \
    wdata [llength [get_pins u_slice0/cfg_wdata*]] data [llength [get_pins u_slice0/cfg_rdata*]] \
    time [llength [get_pins u_slice0/time_now*]]]
set bus_flops [dict create]
set chain_flops [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_config_router\.(cfg|return)_(valid|write|addr|wdata|data)\[(\d+)\]} $name -> step field bit]} {
        set target [expr {$bit / [dict get $widths $field]}]
    } elseif {[regexp {^u_config_router\.(hop|back)_(select|valid|write|addr|wdata|data)\[(\d+)\]} $name -> way field bit]} {
        set size [expr {$field eq "select" ? [dict size $targets] + 1 : ($field in {valid write} ? 1 : [dict get $widths $field])}]
        dict lappend chain_flops [expr {$bit / $size}] $inst
        continue
    } elseif {[regexp {^u_time_base\.(time_stage|slice_time)\[(\d+)\]} $name -> step bit]} {
        set target [expr {$bit / [dict get $widths time] + 1}]
    } elseif {[regexp {^slice_reset_n\[(\d+)\]} $name -> bit]} {
        set step reset
        set target [expr {$bit + 1}]
    } elseif {[regexp {^assembler_reset_n\$} $name]} {
        set step reset
        set target 5
    } else {
        continue
    }
    if {[dict exists $targets $target]} {
        dict lappend bus_flops "$target [expr {$step in {stage time_stage} ? {stage} : {near}}]" $inst
    }
}
set blocks [dict create]
set pin_columns {}
dict for {target name} $targets {
    set pins [lmap pin [[[ord::get_db_block] findInst $name] getITerms] {
        expr {[regexp {^(cfg_|time_now)} [[$pin getMTerm] getName]] ? [lrange [$pin getAvgXY] 1 2] : [continue]}
    }]
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]]
    set y [ord::dbu_to_microns [lindex $pins 0 1]]
    set near -1
    set stage 0
    for {set index 0} {$index < [llength $channels]} {incr index} {
        lassign [lindex $channels $index] low high
        if {abs($low - $y) < 0.5 || abs($high - $y) < 0.5} {
            set near $index
        }
    }
    if {$near < 0} {
        error "$name has its cfg_ pins at y $y um, on no channel"
    }
    set halfway [expr {($strip_south / 2 + [tcl::mathop::+ {*}[lindex $channels $near]] / 2) / 2}]
    for {set index 0} {$index < [llength $channels]} {incr index} {
        if {abs([tcl::mathop::+ {*}[lindex $channels $index]] / 2 - $halfway) <
                abs([tcl::mathop::+ {*}[lindex $channels $stage]] / 2 - $halfway)} {
            set stage $index
        }
    }
    dict lappend blocks $near [list $x 6 [dict get $bus_flops "$target near"]]
    if {[dict exists $bus_flops "$target stage"]} {
        dict lappend blocks $stage [list $x 4 [dict get $bus_flops "$target stage"]]
    }

    lappend pin_columns $x
}

# one stage of each chain in every channel, in a stack of its own west of the targets' pins
# The release buses leave the bands east of the cfg_ pins and fill the M7 tracks over slice 2 from x 210 to 290 um.
# Stacked beside the targets' blocks, the chain stages were pushed east into that column, and the global route left
# 2 gcells over slice 2 on two of their hops (make signoff of commit ca081cd).
if {[dict size $chain_flops] != [llength $channels]} {
    error "the register bus has stages in [dict size $chain_flops] channels, where the die has [llength $channels]"
}
set chain_x [expr {[tcl::mathfunc::min {*}$pin_columns] - $register_chain_clearance}]
set chain_blocks [dict create]
dict for {index flops} $chain_flops {
    dict lappend chain_blocks $index [list $chain_x 6 $flops]
}

# The second reset stage of each egress stream stands in the channel nearest halfway to the north strip, under
# the stream's quarter. In the north strip it missed setup by 805 ps at the clock tree stage (run 26).
lassign $north_strip low high
set halfway [expr {($strip_south / 2 + ($low + $high) / 2) / 2}]
set middle 0
for {set index 0} {$index < [llength $channels]} {incr index} {
    if {abs([tcl::mathop::+ {*}[lindex $channels $index]] / 2 - $halfway) <
            abs([tcl::mathop::+ {*}[lindex $channels $middle]] / 2 - $halfway)} {
        set middle $index
    }
}
set stages [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^egress_stage_n\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> stream]} {
        dict set stages $stream $inst
    }
}
for {set stream 0} {$stream < 4} {incr stream} {
    if {![dict exists $stages $stream]} {
        error "no second reset stage of egress stream $stream"
    }
    dict lappend blocks $middle [list [expr {$strip_west + $band_width * ($stream + 0.5) / 4}] 1 \
        [list [dict get $stages $stream]]]
}

dict for {index list} $blocks {
    place_register_blocks [lindex $channels $index] $list $row_orient
}
dict for {index list} $chain_blocks {
    place_register_blocks [lindex $channels $index] $list $row_orient
}

# M7 tracks over each band against the nets that cross it
report_m7_crossings
