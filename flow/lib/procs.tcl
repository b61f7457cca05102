# Flow procedures

# save a stage as a database and a DEF
proc save_stage {stage} {
    set folder $::results/$stage
    file mkdir $folder
    write_db $folder/$::level.odb
    write_def $folder/$::level.def
    write_verilog $folder/$::level.v
    puts "saved $folder/$::level.odb"
}

# open the database of an earlier stage
# Behind a built tree the port delays count from the registers' mean clock arrival, which the SDC finds only once
# clock_tree_built is set.
proc load_stage {stage} {
    read_db $::results/$stage/$::level.odb
    set ::clock_tree_built [expr {$stage ni {floorplan place}}]
    read_sdc constraints/${::level}_func.sdc
    source $::platform/setRC.tcl
}

# Leave scan_en free in the layout, so that its buffer tree is built and the shift paths get hold repair.
# The sign-off modes hold it by case analysis. Leave the shift paths out of setup repair, because they shift at
# 10 ns, not at the functional period, and a chain's long hops between bands would otherwise draw repair buffers.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -to [get_pins -of_objects [get_cells *] -filter "name == SI"]
    set block_scan_inputs [get_pins -quiet -of_objects [get_cells *] -filter "name =~ scan_in*"]
    if {[llength $block_scan_inputs]} {
        set_false_path -setup -to $block_scan_inputs
    }
}

# round down or up to a grid in microns
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# instances of the given masters, sorted by name
proc instances_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}
proc compare_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

# macro size in microns
proc master_width {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}
proc master_height {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# fix a macro at its lower left corner
proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# area of the standard cells as they will stand after the scan flop swap
proc placed_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# routing blockage on a list of layers over a box in microns
proc block_routing {layers box} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach name $layers {
        odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    }
}

# hard placement blockage over a box in microns
proc block_placement {box} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
}

# bounding box of an instance in microns
proc instance_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# partition power grid: rails, M5 and M6 straps, and memories joined on M4
proc build_core_grid {memories} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains Core -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    lassign $::m5_straps width spacing pitch offset
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    if {[llength $memories]} {
        define_pdn_grid -name memories -voltage_domains Core -macro -cells $memories -halo {1.0 1.0 1.0 1.0}
        add_pdn_connect -grid memories -layers {M4 M5}
    }
}

# write a partition's abstract: every layer in use is closed over the die, then the listed
# keep-outs replace the closed layers that the partition does not route on
proc write_partition_abstract {file keepouts} {
    write_abstract_lef -bloat_occupied_layers $file

    # Leave a ring of each pin layer open along the edges that hold its pins, M5 on the north and south edges and
    # M4 on the west and east edges, because the pins reach only 0.042 um into the partition. Closed over the die and
    # beyond it, as the abstract writes them, every top wire to a pin shorts with the obstruction.
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set ring $::pin_access_ring
    dict set keepouts M5 [list [list 0 $ring $width [expr {$height - $ring}]]]
    dict set keepouts M4 [list [list $ring 0 [expr {$width - $ring}] $height]]
    set layers [dict keys $keepouts]
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    set kept {}
    set in_obs 0
    set skipping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$layer in $layers}]
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} {
            dict for {layer boxes} $keepouts {
                lappend kept "    LAYER $layer ;"
                foreach box $boxes {
                    lappend kept "     RECT  [join [lmap value $box {format %.3f $value}] { }] ;"
                }
            }
            set in_obs 0
            set skipping 0
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set output [open $file w]
    puts -nonewline $output [join $kept "\n"]
    close $output
}

# Take the memories' clock pins off the clock before the tree is built, so that the tree builder puts them on no
# tree of their own. Returns {instance net} pairs for hang_memory_clocks.
proc detach_memory_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master findMTerm clk] eq "NULL"} {
            continue
        }
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net ne "NULL"} {
            lappend detached [list $inst $net]
            $pin disconnect
        }
    }
    return $detached
}

# register leaf nets of the free-running tree below a net, with their drivers' places
proc free_leaf_nets {net} {
    set leaves {}
    set has_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend leaves {*}[free_leaf_nets [$output getNet]]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
            set has_register 1
        }
    }
    set driver [$net getFirstOutput]
    if {$has_register && $driver ne "NULL"} {
        lappend leaves [list $net {*}[$driver getAvgXY]]
    }
    return $leaves
}

# Hang each memory's clock pin on the nearest leaf net of the register tree of its own clock, so that the memory
# is clocked with the registers that it talks to.
proc hang_memory_clocks {detached} {
    foreach entry $detached {
        lassign $entry inst root
        set leaves [free_leaf_nets $root]
        lassign [[$inst findITerm clk] getAvgXY] found x y
        set best ""
        set nearest 1e18
        foreach leaf $leaves {
            lassign $leaf net ok leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $net
            }
        }
        if {$best eq ""} {
            set best $root
        }
        [$inst findITerm clk] connect $best
        puts "memory [$inst getName] clocked from [$best getName], [format %.1f [ord::dbu_to_microns $nearest]] um away"
    }
}

# Write the figures that decide whether a stage may go on: slacks in ps and the cell count.
proc write_summary {file {extra {}}} {
    set output [open $file w]
    puts $output "setup_wns [format %.1f [worst_slack -max]]"
    puts $output "setup_tns [format %.1f [total_negative_slack -max]]"
    puts $output "hold_wns [format %.1f [worst_slack -min]]"
    puts $output "cells [llength [[ord::get_db_block] getInsts]]"
    dict for {key value} $extra {
        puts $output "$key $value"
    }
    close $output
    puts "summary in $file"
}

# figures of a summary file as a dictionary
proc read_summary {file} {
    set input [open $file]
    set figures [dict create {*}[read $input]]
    close $input
    return $figures
}

# overflow that the global route stage left, from the summary beside its log
proc global_route_overflow {log} {
    set summary [file join [file dirname $log] summary.txt]
    if {![file exists $summary] || ![dict exists [read_summary $summary] overflow]} {
        error "no global-route overflow in $summary"
    }
    return [dict get [read_summary $summary] overflow]
}

# Sum the overflow over the gcell edges of a congestion report. The router writes the report only when a route
# ends with overflow, so a missing report counts as none: delete it before each route.
proc congestion_overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set input [open $report]
    set overflow 0
    foreach line [split [read $input] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> value]} {
            incr overflow $value
        }
    }
    close $input
    return $overflow
}

# whether pins at the given x offsets from x keep the wide-metal spacing (0.072 um) to every M5 strap pair
proc pins_clear_of_straps {x pins} {
    lassign $::m5_straps width spacing pitch offset
    set low [expr {$offset - $width / 2 - 0.072 - 0.012}]
    set high [expr {$offset + $width * 1.5 + $spacing + 0.072 + 0.012}]
    foreach pin $pins {
        set phase [expr {fmod($x + $pin - $low, $pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $pitch}]
        }
        if {$phase < $high - $low} {
            return 0
        }
    }
    return 1
}

# nets of a clock network below a net: through buffers, inverters and clock gates, down to the registers
proc clock_network_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[clock_network_nets [$output getNet]]
            }
        }
    }
    return $nets
}

# Keep every net of the clock networks, those behind clock gates too, on the clock layers. The router takes the
# nets behind a gate for signal nets, and on the lower layers their wires cost a gated branch up to 150 ps.
proc route_clocks_on_clock_layers {roots} {
    set nets {}
    foreach root $roots {
        lappend nets {*}[clock_network_nets $root]
    }
    set names [lsort -unique [lmap net $nets {$net getName}]]
    route_nets_on_layers $::clock_layers [get_nets $names]
    puts "[llength $names] clock nets held to $::clock_layers"
}

# nets of the clock ports
proc clock_port_nets {} {
    set nets {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match clk_* [$port getName]] && [$port getNet] ne "NULL"} {
            lappend nets [$port getNet]
        }
    }
    return $nets
}

# Fence cells into a box in microns: they stay inside it, and every other cell stays out.
proc fence_cells {name box insts} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "fence $name: [llength $insts] cells in [join [lmap value $box {format %.1f $value}] { }] um"
}

# Gates in the fan-in of a set of cells, to a depth, that serve only that set: the cone stops at registers, blocks,
# ports and fenced cells, and leaves out a gate whose output also reaches a block or a register outside the set.
proc fan_in_cone {insts depth} {
    array set member {}
    foreach inst $insts {
        set member($inst) 1
    }
    set cone {}
    set frontier $insts
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [[$pin getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                if {[info exists member($source)] || [[$source getMaster] isBlock] || [$source findITerm CLK] ne "NULL" ||
                        [$source getGroup] ne "NULL" || ![serves_only $source member]} {
                    continue
                }
                set member($source) 1
                lappend cone $source
                lappend next $source
            }
        }
        set frontier $next
    }
    return $cone
}
proc serves_only {inst members} {
    upvar $members member
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            set other [$load getInst]
            if {$other eq $inst} {
                continue
            }
            if {[[$other getMaster] isBlock] || ([$other findITerm CLK] ne "NULL" && ![info exists member($other)])} {
                return 0
            }
        }
    }
    return 1
}

# Keep the buffers that the timed placement left alone on a port, which the port buffering passes by. Later repairs
# could take such a buffer out and leave the port on logic.
proc keep_port_repeaters {earlier_cells} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {[dict exists $earlier_cells [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "kept $kept repeaters of the timed placement on ports"
}
