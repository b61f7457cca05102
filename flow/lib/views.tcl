# Partition views of one corner

source flow/lib/setup.tcl
set corner [string tolower $::env(CORNER)]
read_db $results/final/$level.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# time on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $results/views/${level}_$corner.lib

# The abstract is the same at every corner: write it with the slow model.
if {$corner eq "ss"} {
    if {[file exists flow/$level/abstract.tcl]} {
        source flow/$level/abstract.tcl
    }
    write_partition_abstract $results/views/$level.lef $abstract_keepouts
}
