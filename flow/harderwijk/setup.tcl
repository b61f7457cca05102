# Top settings

# floorplan
set partition 0
set scan_chains 16

# Each top chain runs through the partitions' chains of the same index, from the south band to the north.
set scan_partitions {u_slice3 u_slice2 u_assembler u_slice1 u_slice0}

# width of the column at each side edge, beside the bands, that the lane port buffers stand in
set port_column 1.08

# Leave this much of the north strip free above and below the egress fences for the clock and port buffers.
set fence_margin_y 1.08
set egress_cone_depth 8

# distance in um from the westmost target's cfg_ pins to the centre of the register bus chain stages, which puts
# the stages (18 um wide) about 12 um west of the targets' own register blocks
set register_chain_clearance 30

# cells of the south strip by name
set south_cells {^(u_register_port|u_config_router|u_top_registers|u_time_base|u_sensor_controller|u_sensor_clock|u_sensor_reset|u_reg_reset|u_core_reset|core_reset_pipeline|sensor_reset_source_n)}

# The neighbour's buses take every third M7 track, so the top routes on the other two.
set m7_pitch 0.064
set m7_offset 0.016

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# Route in detail only within 10% of the period of setup, and give the router an hour at most. The global
# routes' estimate reads 15 to 20 ps worse than extraction after the detailed route, and repair follows there.
set route_slack_floor -70
set route_time_limit 3600

# placement
set placement_density 0.60

# clock tree and repair
# Keep 5 ps of hold in hand, as the route stage does on extracted wires. With 10 ps every lane input, whose
# partition registers the top's tree now clocks with its own, took a hold buffer in the side strips.
set hold_margin 5

# clock trunk, taps and delay buffers
set clock_trunk_cell BUFx24_ASAP7_75t_L
set clock_tap_cell BUFx12f_ASAP7_75t_L
set clock_delay_cell BUFx4f_ASAP7_75t_L

# Delay the register taps with SLVT buffers, whose delay shrinks from the slow to the fast corner about as the
# trunk's wire-loaded stages do (0.64 of the slow corner's, against 0.58 for BUFx4f in LVT). The south tap's 21
# LVT buffers put its port registers 17 ps after the mean at the slow corner and 19 ps before it at the fast one
# in run 34, and its earliest register 40 ps before. The partition taps keep LVT, as the partitions' own trees.
set clock_delay_cell_registers BUFx12f_ASAP7_75t_SL
set clock_delay_step 18
set clock_delay_buffers 40

# trunk stops on the die's centre line, south to north: the south strip, each channel and the north strip, as
# {name y} in um, from the partitions' boxes
proc clock_trunk_stops {} {
    set block [ord::get_db_block]
    set bands {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    set bands [lsort -real -index 0 $bands]
    set stops [list [list south [expr {[lindex $bands 0 0] / 2}]]]
    for {set index 1} {$index < [llength $bands]} {incr index} {
        lappend stops [list channel$index [expr {([lindex $bands $index-1 1] + [lindex $bands $index 0]) / 2}]]
    }
    set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
    lappend stops [list north [expr {([lindex $bands end 1] + $top) / 2}]]
    return $stops
}

# name of the stop nearest to y
proc nearest_stop {stops y} {
    set best ""
    set nearest 1e9
    foreach stop $stops {
        lassign $stop name stop_y
        if {abs($stop_y - $y) < $nearest} {
            set nearest [expr {abs($stop_y - $y)}]
            set best $name
        }
    }
    return $best
}

# Build the top's clock trunk: one buffer at each stop on the centre line, each driving the next stop, a tap for
# the registers nearest the stop and a tap for each partition whose clock pin faces the stop. The tree builder
# then builds only the trees below the taps, which keeps every branch off the partitions. Left to itself it built one tree over the whole die of 19 to 27 levels that
# reached the south strip's registers by way of the die's west edge, 820 ps after the port. Returns the nets that
# the tree builder works on.
proc build_clock_trunk {} {
    set block [ord::get_db_block]
    set stops [clock_trunk_stops]
    set port [$block findBTerm clk_core]
    set port_box [$port getBBox]
    set trunk_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

    # sort the clock's sinks by stop
    set groups [dict create]
    set partitions [dict create]
    foreach pin [[$port getNet] getITerms] {
        set inst [$pin getInst]
        set name [$inst getName]
        lassign [$pin getAvgXY] found x y
        set stop [nearest_stop $stops [ord::dbu_to_microns $y]]
        if {[[$inst getMaster] isBlock]} {
            dict lappend partitions $stop $name
        } else {
            dict lappend groups $stop $name/[[$pin getMTerm] getName]
        }
    }

    # taps, east of the trunk for registers and west of it for partitions
    set tree_nets {}
    set taps [dict create]
    foreach stop $stops {
        lassign $stop name y
        if {[dict exists $groups $name]} {
            set tap [insert_buffer -buffer_cell $::clock_tap_cell -load_pins [get_pins [dict get $groups $name]] \
                -location [list [expr {$trunk_x + 4}] $y] -buffer_name clock_tap_$name -net_name clock_tap_$name]
            dict lappend taps $name [get_full_name $tap]
            mark_clock_net [get_full_name $tap]
            lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/Y]]]
        }
        if {[dict exists $partitions $name]} {
            foreach partition [dict get $partitions $name] {
                set tap [insert_buffer -buffer_cell $::clock_tap_cell -load_pins [get_pins $partition/clk_core] \
                    -location [list [expr {$trunk_x - 4}] $y] -buffer_name clock_tap_$partition -net_name clock_tap_$partition]
                dict lappend taps $name [get_full_name $tap]
                mark_clock_net [get_full_name $tap]
            }
        }
    }

    # trunk, from the north stop down to the south one
    set above {}
    foreach stop [lreverse $stops] {
        lassign $stop name y
        set loads [lmap tap [dict get $taps $name] {string cat $tap /A}]
        if {$above ne ""} {
            lappend loads $above/A
        }
        set trunk [insert_buffer -buffer_cell $::clock_trunk_cell -load_pins [get_pins $loads] \
            -location [list $trunk_x $y] -buffer_name clock_trunk_$name -net_name clock_trunk_$name]
        set above [get_full_name $trunk]
        mark_clock_net $above
    }
    puts "clock trunk of [llength $stops] stops, taps: [join [dict values $taps]]"

    return $tree_nets
}

# Mark a clock buffer's output net as a clock net, as the tree builder does its own, so that estimates price it on
# the clock layers.
proc mark_clock_net {buffer} {
    [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet] setSigType CLOCK
}

# Nets behind the clock gates and the sensor clock's multiplexer, which are clock nets driven by neither a port nor
# a buffer. The tree builder leaves these alone unless named. Without a tree the multiplexer's 57 loads took 830 ps
# edges, and in those runs the global route stage took its setup repair back.
proc gated_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL" && ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            dict set nets [[$pin getNet] getName] 1
        }
    }
    return [dict keys $nets]
}

# register clock pins below a clock net, through buffers and clock gates
proc clock_sinks_below {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks_below [$output getNet]]
            }
        } elseif {[[$pin getMTerm] getName] eq "CLK"} {
            lappend sinks [$inst getName]/CLK
        }
    }
    return $sinks
}

# Delay every tap until the mean arrival of clk_core at its registers meets that of the latest tap. A partition's
# registers arrive at its pin's arrival plus the mean that its views give. Port budgets between the levels count
# from these means at both levels. The clock stage balances on placement estimates, and the global route stage
# calls this proc again on its routes, since the top's far registers move by up to 50 ps.
proc balance_partition_clocks {estimate} {
    estimate_parasitics $estimate
    set block [ord::get_db_block]
    set trunk_cells [trunk_cells]
    if {[llength $trunk_cells]} {
        unset_dont_touch $trunk_cells
    }
    set means [dict create]
    set delay_cells [dict create]
    foreach inst [$block getInsts] {
        if {![string match clock_tap_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set partition [lindex [lmap pin [$net getITerms] {
            expr {[[[$pin getInst] getMaster] isBlock] ? [$pin getInst] : [continue]}
        }] 0]
        if {$partition ne ""} {
            set master [[$partition getMaster] getName]
            set input [open [file join [file dirname $::results] $master views ${master}_ss.clock]]
            set inside [dict create]
            foreach line [split [string trim [read $input]] "\n"] {
                dict set inside [lindex $line 0] [lindex $line 1]
            }
            close $input
            set offset [dict get $inside clk_core]
            set pins [get_pins [$partition getName]/clk_core]
        } else {
            set offset 0
            set pins [get_pins [clock_sinks_below $net]]
        }
        dict set means [$inst getName] [list $pins $offset]
        dict set delay_cells [$inst getName] [expr {$partition eq "" ? $::clock_delay_cell_registers : $::clock_delay_cell}]
    }
    set mean_of {{pins offset} {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $offset}
    }}
    set target [tcl::mathfunc::max {*}[lmap {tap entry} $means {apply $mean_of {*}$entry}]]
    puts [format "clock taps balanced on a mean arrival of %.1f ps" $target]

    dict for {tap entry} $means {
        set tap_pin [get_pins $tap/A]
        lassign [[$block findInst $tap] getLocation] x y
        set added 0
        while {$added < $::clock_delay_buffers} {
            set gap [expr {$target - [apply $mean_of {*}$entry]}]
            if {$gap < $::clock_delay_step / 2} {
                break
            }
            # insert all but the last steps that the gap calls for, then measure again
            set count [expr {min(max(1, int($gap / $::clock_delay_step) - 1), $::clock_delay_buffers - $added)}]
            for {set step 0} {$step < $count} {incr step} {
                set buffer [insert_buffer -buffer_cell [dict get $delay_cells $tap] -load_pins $tap_pin \
                    -buffer_name clock_delay_$tap -net_name clock_delay_$tap \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
                mark_clock_net [get_full_name $buffer]
                incr added
            }
            estimate_parasitics $estimate
        }
        puts [format "%s: %d delay buffers, registers %.1f ps from the latest tap" $tap $added \
            [expr {[apply $mean_of {*}$entry] - $target}]]
    }

    # keep the repairs off the trunk, the taps and their delay
    set_dont_touch [trunk_cells]
}

# Delay the core reset stage's release into the sensor reset synchronizer until the synchronizer's removal check is
# met with the hold margin. In the shift mode the sensor flops take clk_core through the sensor clock's multiplexer
# and its tree, up to 220 ps after the release at the slow corner in run 29. The functional constraints leave that
# check out, so time it here against the divided clock, whose path through the divider flop comes about 100 ps later
# again: the release then meets the shift mode's check with that much to spare. Its recovery check against the
# divided clock's next edge had over 1 ns of slack before the buffers, and 467 ps after them in run 30.
set sensor_reset_buffers 40
proc pad_sensor_reset_release {} {
    set pins [get_pins -of_objects [get_cells {u_sensor_reset.*}] -filter "name == RESETN"]
    unset_path_exceptions -hold -to $pins
    estimate_parasitics -placement
    lassign [[[[ord::get_db_block] findInst [get_full_name [get_property [lindex $pins 0] instance]]] \
        findITerm RESETN] getAvgXY] found x y
    set added 0
    while {$added < $::sensor_reset_buffers} {
        set slack [get_property [lindex [find_timing_paths -to $pins -path_delay min] 0] slack]
        if {$slack >= $::hold_margin} {
            break
        }
        set buffer [insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pins -buffer_name sensor_reset_delay \
            -net_name sensor_reset_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        set_dont_touch $buffer
        incr added
        estimate_parasitics -placement
    }
    puts [format "sensor reset release: %d delay buffers, removal slack %.1f ps" $added $slack]
    set_false_path -hold -to $pins
}

# the cells of the trunk, the taps and their delay buffers
proc trunk_cells {} {
    get_cells -quiet {clock_trunk_* clock_tap_* clock_delay_*}
}

# repeaters of the egress buses
# Every egress net runs from the assembler's north edge over slices 1 and 0 on M7, and the slices block every
# layer below M7, so the repair buffers of these 230 um nets were legalized into the side strips, up to 200 um off
# their line, where they crowded the lane ports. Give each net a repeater in each of the two channels that it
# crosses, straight above its pin, and keep the repairs off these repeaters and the wire between them. The net
# into the north strip stays free for slew and hold repair. A third row of repeaters at the foot of the strip
# stood in the rows that the strip's clock buffers use, and in that run the top registers' mean clock arrival was
# 869 ps against 729 to 803 ps in the runs without it.
set repeater_cell BUFx12f_ASAP7_75t_L
proc place_repeaters {} {
    set block [ord::get_db_block]

    # Free the flops that the floorplan fixed in columns and blocks, now that the placement stands around them and
    # the chains are stitched, so that the repairs and the legalizer treat them as any other cell.
    set freed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
            $inst setPlacementStatus PLACED
            incr freed
        }
    }
    puts "freed $freed flops fixed by the floorplan"

    # Let the port buffers and repairs that follow see test_mode as the signal that it is. Both modes hold it
    # constant, which left its 450 um net to the five partitions unrepaired, with a 0.494 ns edge at the slices.
    unset_case_analysis [get_ports test_mode]
    lassign [instance_box [$block findInst u_assembler]] - - - assembler_north
    lassign [instance_box [$block findInst u_slice1]] - slice1_south - slice1_north
    lassign [instance_box [$block findInst u_slice0]] - slice0_south
    set rows [list [expr {($assembler_north + $slice1_south) / 2}] [expr {($slice1_north + $slice0_south) / 2}]]
    set repeaters {}
    set kept_nets {}
    foreach iterm [[$block findInst u_assembler] getITerms] {
        if {![regexp {^eg_(data|header|valid|last|ready)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x
        set x [ord::dbu_to_microns $x]
        set net [get_nets [[$iterm getNet] getName]]
        set pin [get_pins u_assembler/[[$iterm getMTerm] getName]]

        # Each new repeater of an output goes between the last one and the loads, and each of an input between the
        # last one and the pin, so an output's chain is built from the pin and an input's from the north. An
        # output's repeaters keep the nets at their inputs, and an input's those at their outputs, which leaves the
        # net to the north strip to the repairs.
        if {[$iterm isOutputSignal]} {
            foreach y $rows {
                set repeater [insert_buffer -buffer_cell $::repeater_cell -net $net -location [list $x $y] \
                    -buffer_name egress_repeater -net_name egress_repeater]
                lappend repeaters $repeater
                lappend kept_nets [get_nets -of_objects [get_pins [get_full_name $repeater]/A]]
            }
        } else {
            foreach y [lreverse $rows] {
                set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins $pin -location [list $x $y] \
                    -buffer_name egress_repeater -net_name egress_repeater]
                lappend repeaters $repeater
                lappend kept_nets [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
            }
        }
    }
    set_dont_touch $repeaters
    set_dont_touch $kept_nets
    puts "placed [llength $repeaters] egress repeaters in rows at y [join [lmap y $rows {format %.2f $y}] {, }] um"
}

# egress port of each bit of a stream's queue word, which holds the data, the header and the last flag in that order
proc egress_bit_ports {stream} {
    set ports [dict create]
    for {set bit 0} {$bit < 256} {incr bit} {
        dict set ports $bit "eg_data\[[expr {256 * $stream + $bit}]\]"
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        dict set ports [expr {256 + $bit}] "eg_header\[[expr {64 * $stream + $bit}]\]"
    }
    dict set ports 320 "eg_last\[$stream\]"
    return $ports
}

# Fix the flops of a register file in columns within a box, each column under the ports of its bits, with the
# entries of each bit in adjacent rows. flops: bit to entry to instance; ports: bit to port name.
proc place_bit_columns {flops ports box row_orient} {
    set block [ord::get_db_block]
    lassign [lmap value $box {ord::microns_to_dbu $value}] west south east north
    set site [ord::microns_to_dbu $::site_width]
    set row_height [ord::microns_to_dbu $::row_height]

    # bits in the order of their ports along the edge
    set order {}
    dict for {bit name} $ports {
        if {![dict exists $flops $bit] || [dict size [dict get $flops $bit]] != 4} {
            error "bit $bit of $name has [expr {[dict exists $flops $bit] ? [dict size [dict get $flops $bit]] : 0}] queue flops, not 4"
        }
        set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend order [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $bit]
    }
    set order [lsort -integer -index 0 $order]
    set width [[[dict get $flops 0 0] getMaster] getWidth]

    # Columns stand at 1.25 flop widths, over the ports' span and 10 um either side, within the box less 3 um at
    # each end. The gap between columns takes up the taps, which push a flop aside in their rows. The rows are as
    # few as that span allows.
    set pitch [expr {(5 * $width / 4 / $site) * $site}]
    set margin [ord::microns_to_dbu 3.0]
    set reach [ord::microns_to_dbu 10.0]
    set low [expr {max($west + $margin, [lindex $order 0 0] - $reach)}]
    set high [expr {min($east - $margin, [lindex $order end 0] + $reach)}]
    set bits_per_column [expr {int(ceil([llength $order] / double(($high - $low) / $pitch)))}]
    set columns [expr {int(ceil([llength $order] / double($bits_per_column)))}]
    set start [expr {(([lindex $order 0 0] + [lindex $order end 0] - $columns * $pitch) / 2 / $site) * $site}]
    set start [expr {(min(max($start, $west + $margin), $east - $margin - $columns * $pitch) / $site) * $site}]
    set rows [expr {4 * $bits_per_column}]
    set bottom [expr {(($south + $north - $rows * $row_height) / 2 / $row_height) * $row_height}]
    if {$bottom < $south || ![dict exists $row_orient $bottom]} {
        error "[llength $order] bits need $rows rows, more than the box holds"
    }

    set taken [fixed_cells [list $west $bottom $east [expr {$bottom + $rows * $row_height}]]]

    # fill the columns from the west, each bit's entries in turn
    set next [dict create]
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {$start + $column * $pitch}]
        set row 0
        foreach entry [lrange $order [expr {$column * $bits_per_column}] [expr {($column + 1) * $bits_per_column - 1}]] {
            set bit [lindex $entry 1]
            for {set stage 0} {$stage < 4} {incr stage} {
                set y [expr {$bottom + $row * $row_height}]
                fix_flop [dict get $flops $bit $stage] $left $y $east $row_orient taken next
                incr row
            }
        }
    }
    puts [format "bit columns: %d bits in %d columns of %d, x %.2f to %.2f um, y %.2f to %.2f um" [llength $order] \
        $columns $bits_per_column [ord::dbu_to_microns $start] [ord::dbu_to_microns [expr {$start + $columns * $pitch}]] \
        [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [expr {$bottom + $rows * $row_height}]]]
}

# cells fixed in a box of the core, such as taps: row y to the x spans that they take, all in database units
proc fixed_cells {box} {
    lassign $box west south east north
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getBBox]
        if {[$inst isFixed] && [$cell xMax] > $west && [$cell xMin] < $east && [$cell yMax] > $south &&
                [$cell yMin] < $north} {
            dict lappend taken [$cell yMin] [list [$cell xMin] [$cell xMax]]
        }
    }
    return $taken
}

# Fix a flop in the row at y, at x or the first site east of it that is free of fixed cells and of the flops
# fixed before it. taken and next name the caller's fixed spans and first free x of each row; in database units.
proc fix_flop {inst x y east row_orient taken_var next_var} {
    upvar $taken_var taken $next_var next
    set site [ord::microns_to_dbu $::site_width]
    set width [[$inst getMaster] getWidth]
    set x [expr {max($x, [dict exists $next $y] ? [dict get $next $y] : $x)}]
    foreach interval [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]] {
        lassign $interval x0 x1
        if {$x < $x1 && $x + $width > $x0} {
            set x [expr {(($x1 + $site - 1) / $site) * $site}]
        }
    }
    if {$x + $width > $east} {
        error "flop [$inst getName] does not fit in its row at y [ord::dbu_to_microns $y] um"
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set next $y [expr {$x + $width}]
}

# Fix blocks of flops in a channel between two bands, in the rows that span it, which stop short of the bands'
# halos. Blocks stack from the channel's foot, and a block that does not fit above the last starts a new stack
# east of the widest one. Each block is a centre x in um, its rows, and its flops, which fill it column by column
# in the order of their names.
proc place_register_blocks {channel blocks row_orient} {
    set site [ord::microns_to_dbu $::site_width]
    set row_height [ord::microns_to_dbu $::row_height]
    lassign [lmap value $channel {ord::microns_to_dbu $value}] low high
    set east [[[ord::get_db_block] getDieArea] xMax]
    set rows_across {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMax] - [$box xMin] > $east / 2} {
            lappend rows_across [$box yMin]
        }
    }
    set rows_across [lsort -integer $rows_across]
    set taken [fixed_cells [list 0 $low $east $high]]
    set next [dict create]
    set used 0
    set shift 0
    set widest 0
    foreach block $blocks {
        lassign $block x rows insts
        set insts [lmap pair [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $pair 1}]
        set width [[[lindex $insts 0] getMaster] getWidth]
        set pitch [expr {(5 * $width / 4 / $site) * $site}]
        set columns [expr {([llength $insts] + $rows - 1) / $rows}]
        if {$used + $rows > [llength $rows_across]} {
            set used 0
            set shift [expr {$shift + $widest + 4 * $pitch}]
            set widest 0
        }
        if {$rows > [llength $rows_across]} {
            error "a block of $rows rows does not fit in the [llength $rows_across] rows of the channel at [join $channel { to }] um"
        }
        set left [expr {(([ord::microns_to_dbu $x] - $columns * $pitch / 2 + $shift) / $site) * $site}]
        for {set index 0} {$index < [llength $insts]} {incr index} {
            fix_flop [lindex $insts $index] [expr {$left + ($index / $rows) * $pitch}] \
                [lindex $rows_across [expr {$used + $index % $rows}]] $east $row_orient taken next
        }
        puts [format "register block: %d flops in %d columns at x %.2f um, y %.2f um" [llength $insts] $columns \
            [ord::dbu_to_microns $left] [ord::dbu_to_microns [lindex $rows_across $used]]]
        set used [expr {$used + $rows + 1}]
        set widest [expr {max($widest, $columns * $pitch)}]
    }
}
