# Floorplan stage

source flow/lib/setup.tcl
source flow/lib/scan.tcl

# netlist and constraints
read_verilog $::env(NETLIST)
link_design $level
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# outline, memories, keep-outs, taps, grid and pins
source flow/$level/floorplan.tcl

# swap the flops for their scan twins before placement sizes anything
swap_scan_flops
global_connect

report_design_area
save_stage floorplan

# abstract of a partition for the top's floorplan
if {$partition} {
    file mkdir $results/views
    write_partition_abstract $results/views/$level.lef $abstract_keepouts
}
