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
}
