# Pin plan

# The top crosses a partition only on M7, which runs north and south. Every net that crosses a band therefore keeps
# to one M7 track from pin to pin, and the partition pins and top ports on it stand at that track's x. Pins stand in
# slots 0.096 um apart on the M5 tracks, each slot beside one of the two M7 tracks in three that the top routes on.
set slot_pitch 0.096
set m7_clearance 0.08

# die x of a slot, and of the M7 track beside it
proc slot_x {slot} {
    expr {0.012 + $::slot_pitch * $slot}
}
proc slot_track_x {slot} {
    expr {0.016 + 0.064 * (3 * ($slot / 2) + $slot % 2)}
}

# sensor size and its M5 pin centres, from its abstract
proc sensor_abstract {} {
    set input [open views/thermal_sensor.lef]
    set text [read $input]
    close $input
    regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height
    set pins {}
    foreach {match body} [regexp -all -inline {LAYER M5 ;\s*RECT\s+([\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+)} $text] {
        lassign $body left bottom right top
        lappend pins [expr {($left + $right) / 2}]
    }
    list $width $height $pins
}

# Put the sensor at the band's centre on the M5 track and M6 pitch, then move it along the M5 tracks to the nearest
# place where none of its pins lies in front of an M5 strap pair of the core grid, because the straps end at the
# halo, and a pin wire, held to M5 inside the halo, could not leave it. Returns the band x of its lower left corner.
proc sensor_origin {} {
    lassign [sensor_abstract] width height pins
    set centre [snap_down [expr {($::band_width - $width) / 2}] 0.048]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$centre - $step * 0.048}] [expr {$centre + $step * 0.048}]] {
            if {[pins_clear_of_straps $candidate $pins]} {
                return $candidate
            }
        }
    }
    error "no place for the sensor clear of the M5 straps"
}

# die x of the sensor rail straps on M7: a VDDA and VSSA pair over each landing of the assembler's rails
proc sensor_rail_straps {} {
    lassign [sensor_abstract] width
    set west [expr {$::strip_west + [sensor_origin] - $::sensor_halo - $::sensor_rail_reach}]
    set east [expr {$::strip_west + [sensor_origin] + $width + $::sensor_halo}]
    set straps {}
    foreach landing [list $west $east] {
        lappend straps [expr {$landing + $::sensor_rail_offset}] \
            [expr {$landing + $::sensor_rail_offset + $::m7_strap_width + $::sensor_rail_spacing}]
    }
    return $straps
}

# whether a slot's M7 track is clear of the power straps and its pin clear of the partitions' M5 straps
proc slot_free {slot} {
    set track [slot_track_x $slot]
    set reach [expr {$::m7_strap_width / 2 + $::m7_clearance}]
    set low [expr {$::m7_strap_offset - $reach}]
    set high [expr {$::m7_strap_offset + $::m7_strap_width + $::m7_strap_spacing + $reach}]
    set phase [expr {fmod($track - $low, $::m7_strap_pitch)}]
    if {$phase < $high - $low} {
        return 0
    }
    foreach strap $::rail_straps {
        if {abs($track - $strap) < $reach} {
            return 0
        }
    }
    pins_clear_of_straps [expr {[slot_x $slot] - $::strip_west}] {0}
}

# free slots over the bands, west to east
proc free_slots {} {
    set first [expr {int(ceil(($::strip_west + 0.5 - 0.012) / $::slot_pitch))}]
    set last [expr {int(floor(($::die_width - $::strip_east - 0.5 - 0.012) / $::slot_pitch))}]
    set slots {}
    for {set slot $first} {$slot <= $last} {incr slot} {
        if {[slot_free $slot]} {
            lappend slots $slot
        }
    }
    return $slots
}

# names of a list of buses given as name and width, scalars where the width is 0
proc bus_pins {buses} {
    set names {}
    foreach {name width} $buses {
        if {$width == 0} {
            lappend names $name
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$name\[$bit\]"
        }
    }
    return $names
}

# Slice field: every slice pin but the lanes, on the edge that faces the assembler, centred on the band. Each field
# pin takes a pair of free slots. The slice pin stands on the first, so that the net of the far slice (0 or 3) runs
# over the near one on the same track. The assembler takes the near slice's release pin on the first slot and the
# far slice's on the second, beside it, and its own register bus, sensor and test pins on the second slots of the
# rest. The register bus stands at the west end, beside the slice's register block, and its registers at the top
# stand in the channel that the field faces.
set field_west {cfg_rdata 32 cfg_rvalid 0 cfg_addr 12 cfg_wdata 32 cfg_valid 0 cfg_write 0 time_now 16 rst_n 0 test_mode 0 scan_en 0 slice_id 2 scan_in 16}
set field_release {loss_valid 0 loss_flow 8 rel_cell_valid 0 rel_hole 0 rel_flow 8 rel_seq 16 rel_word_valid 0 rel_credit 0 rel_data 256}
set field_east {scan_out 16}

# Returns a dictionary: pin name to its pair's first slot.
proc slice_field {} {
    set pins [concat [bus_pins $::field_west] [bus_pins $::field_release] [bus_pins $::field_east]]
    set pins [linsert $pins [expr {[llength $pins] / 2}] clk_core]

    # pairs of neighbouring free slots
    set pairs {}
    set slots $::free_slots
    for {set index 0} {$index < [llength $slots] - 1} {incr index} {
        set slot [lindex $slots $index]
        if {[lindex $slots [expr {$index + 1}]] == $slot + 1} {
            lappend pairs $slot
            incr index
        }
    }

    # centre the field on the band
    set middle [expr {$::strip_west + $::band_width / 2}]
    set nearest 0
    for {set index 0} {$index < [llength $pairs]} {incr index} {
        if {abs([slot_x [lindex $pairs $index]] - $middle) < abs([slot_x [lindex $pairs $nearest]] - $middle)} {
            set nearest $index
        }
    }
    set start [expr {$nearest - [llength $pins] / 2}]
    if {$start < 0 || $start + [llength $pins] > [llength $pairs]} {
        error "slice field of [llength $pins] pins does not fit in [llength $pairs] slot pairs"
    }
    set field {}
    foreach pin $pins pair [lrange $pairs $start [expr {$start + [llength $pins] - 1}]] {
        dict set field $pin $pair
    }
    return $field
}

# die x span of the slice field
proc field_span {} {
    set slots [dict values $::field]
    list [slot_x [tcl::mathfunc::min {*}$slots]] [slot_x [expr {[tcl::mathfunc::max {*}$slots] + 1}]]
}

# Egress: each stream leaves north within its own quarter of the band, where the assembler keeps that stream, and
# outside the slice field, whose tracks slice 0's releases take over slice 1. The assembler's eg_ pins and the top's
# eg_ ports stand on the same slots. Returns a dictionary: assembler port name to slot.
proc egress_slots {streams} {
    lassign [field_span] field_west field_east
    set field_west [expr {$field_west - $::field_margin}]
    set field_east [expr {$field_east + $::field_margin}]
    set egress {}
    for {set stream 0} {$stream < $streams} {incr stream} {
        set west [expr {$::strip_west + $::band_width * $stream / $streams}]
        set east [expr {$::strip_west + $::band_width * ($stream + 1) / $streams}]
        set room {}
        foreach slot $::free_slots {
            set x [slot_x $slot]
            if {$x > $west + 0.5 && $x < $east - 0.5 && ($x < $field_west || $x > $field_east)} {
                lappend room $slot
            }
        }
        set pins [list "eg_valid\[$stream\]" "eg_last\[$stream\]" "eg_ready\[$stream\]"]
        for {set bit [expr {64 * $stream}]} {$bit < 64 * ($stream + 1)} {incr bit} {
            lappend pins "eg_header\[$bit\]"
        }
        for {set bit [expr {256 * $stream}]} {$bit < 256 * ($stream + 1)} {incr bit} {
            lappend pins "eg_data\[$bit\]"
        }
        if {[llength $pins] > [llength $room]} {
            error "egress stream $stream needs [llength $pins] slots and has [llength $room]"
        }

        # spread the stream over its room
        for {set index 0} {$index < [llength $pins]} {incr index} {
            dict set egress [lindex $pins $index] [lindex $room [expr {int(($index + 0.5) * [llength $room] / [llength $pins])}]]
        }
    }
    return $egress
}

# Lanes: each slice takes its lanes on its west (plane A) and east (plane B) edges, spread over its height on M4
# tracks, and the top's lane ports stand at the same height. Returns the band y of each pin of one side, lane by
# lane from the south edge of the slice as drawn.
proc lane_pins_y {height lanes} {
    set count [expr {$lanes * 68}]
    set pitch [snap_down [expr {($height - 2 * $::lane_margin) / $count}] 0.048]
    if {$pitch < 0.096} {
        error "$count lane pins do not fit on a side of $height um"
    }
    set first [expr {0.012 + [snap_up [expr {($height - $pitch * ($count - 1)) / 2 - 0.012}] 0.048]}]
    set ys {}
    for {set index 0} {$index < $count} {incr index} {
        lappend ys [expr {$first + $pitch * $index}]
    }
    return $ys
}

# lane pin names of one plane of a slice, in the order of lane_pins_y
proc lane_pins {plane lanes {first_lane 0}} {
    set names {}
    for {set lane $first_lane} {$lane < $first_lane + $lanes} {incr lane} {
        lappend names "${plane}_valid\[$lane\]" "${plane}_start\[$lane\]" "${plane}_credit\[$lane\]" "${plane}_link\[$lane\]"
        for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
            lappend names "${plane}_data\[$bit\]"
        }
    }
    return $names
}

# Stop where a signal port of the block was left out of the plan.
proc check_pins_placed {} {
    set missing {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
            lappend missing [$port getName]
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] ports have no place in the pin plan, such as [lindex $missing 0]"
    }
    puts "pin plan: [llength [[ord::get_db_block] getBTerms]] ports placed"
}

# the plan for the current outline
set rail_straps [sensor_rail_straps]
set free_slots [free_slots]
set field [slice_field]

# Count the M7 tracks that the top may use over each band, and the nets that must cross it: those whose partition
# pins, ports and cells lie on both sides of the band. Before placement a cell counts only where a fence holds it.
proc report_m7_crossings {} {
    set block [ord::get_db_block]
    lassign [sensor_abstract] sensor_width
    set keepout_west [expr {$::strip_west + [sensor_origin] - $::sensor_halo}]
    set keepout_east [expr {$keepout_west + $sensor_width + 2 * $::sensor_halo}]

    # usable tracks over a band and over the assembler
    set reach [expr {$::m7_strap_width / 2 + $::m7_clearance}]
    set tracks 0
    set beside_sensor 0
    for {set track 0} {0.016 + 0.064 * $track < $::die_width - $::strip_east} {incr track} {
        set x [expr {0.016 + 0.064 * $track}]
        if {$track % 3 == 2 || $x < $::strip_west} {
            continue
        }
        set phase [expr {fmod($x - $::m7_strap_offset + $reach, $::m7_strap_pitch)}]
        if {$phase < $::m7_strap_width + $::m7_strap_spacing + 2 * $reach} {
            continue
        }
        set clear 1
        foreach strap $::rail_straps {
            if {abs($x - $strap) < $reach} {
                set clear 0
            }
        }
        if {$clear} {
            incr tracks
            if {$x < $keepout_west || $x > $keepout_east} {
                incr beside_sensor
            }
        }
    }

    # y of each net's known ends
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set ys {}
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$inst getMaster] isBlock]} {
                set box [$pin getBBox]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[$inst isPlaced]} {
                lappend ys [lindex [$inst getLocation] 1]
            } elseif {[$inst getGroup] ne "NULL"} {
                set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $ys] > 1} {
            lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
        }
    }

    foreach inst [lsort -command compare_names [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
        set box [$inst getBBox]
        set crossing 0
        foreach span $spans {
            if {[lindex $span 0] < [$box yMin] && [lindex $span 1] > [$box yMax]} {
                incr crossing
            }
        }
        set usable [expr {[[$inst getMaster] getName] eq "assembler" ? $beside_sensor : $tracks}]
        puts [format "M7 over %-11s %5d usable tracks, %5d nets cross (%.0f%%)" [$inst getName] $usable $crossing \
            [expr {100.0 * $crossing / $usable}]]
    }
}
