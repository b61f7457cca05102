# Partition views of one corner

source flow/lib/setup.tcl
set corner [string tolower $::env(CORNER)]
read_db $results/final/$level.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# time on extracted wires
extract_for_timing
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Write the mean clock arrival at the registers of each clock, from the clock pin, for the top's tree, which
# delays each partition's clock pin so that these registers meet the top's own on average.
set arrivals [dict create]
foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_full_name $clock] $arrival
    }
}
set output [open $results/views/${level}_$corner.clock w]
dict for {clock values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $output [format "%s %.1f %d" $clock $mean [llength $values]]
    puts [format "mean arrival of %s: %.1f ps at %d register clock pins" $clock $mean [llength $values]]
}
close $output

# timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $results/views/${level}_$corner.lib

# The abstract is the same at every corner: write it with the slow model.
if {$corner eq "ss"} {
    if {[file exists flow/$level/abstract.tcl]} {
        source flow/$level/abstract.tcl
    }
    write_partition_abstract $results/views/$level.lef $abstract_keepouts

    # Close the power straps' ends in the pin ring that the abstract leaves open on M4 and M5. The grid runs the
    # straps 0.023 um past the die's edges, so that without them the top's router keeps its wires clear of the
    # edge but not of the straps' ends.
    set die [[ord::get_db_block] getDieArea]
    set ring [ord::microns_to_dbu $pin_access_ring]
    set strap_ends {M4 {} M5 {}}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M5"} {
                    set low [list [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMax], [$die yMin] + $ring)}]]
                    set high [list [$box xMin] [expr {max([$box yMin], [$die yMax] - $ring)}] [$box xMax] [$box yMax]]
                } elseif {$layer eq "M4"} {
                    set low [list [$box xMin] [$box yMin] [expr {min([$box xMax], [$die xMin] + $ring)}] [$box yMax]]
                    set high [list [expr {max([$box xMin], [$die xMax] - $ring)}] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    continue
                }
                foreach end [list $low $high] {
                    lassign $end x0 y0 x1 y1
                    if {$x0 < $x1 && $y0 < $y1} {
                        dict lappend strap_ends $layer "     RECT  [join [lmap value $end {format %.3f [ord::dbu_to_microns $value]}] { }] ;"
                    }
                }
            }
        }
    }
    set input [open $results/views/$level.lef]
    set abstract [read $input]
    close $input
    dict for {layer rects} $strap_ends {
        puts "$level abstract: [llength $rects] strap ends on $layer closed in the pin ring"
        if {[llength $rects]} {
            set rects [join [lsort -unique $rects] "\n"]
            if {![regsub "\n    LAYER $layer ;\n" $abstract "\n    LAYER $layer ;\n$rects\n" abstract]} {
                puts "$level abstract: no $layer obstruction to add the strap ends to"
                exit 1
            }
        }
    }
    set output [open $results/views/$level.lef w]
    puts -nonewline $output $abstract
    close $output
}
