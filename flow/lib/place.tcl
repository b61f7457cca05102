# Placement stage

source flow/lib/setup.tcl
source flow/lib/scan.tcl
load_stage floorplan
free_scan_enable
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# spread the cells
# A level may place by timing and routability too. The timed placement sizes and buffers, and SLVT cells are barred
# for it as for the repairs below, so that the SLVT share stays with synthesis and timing repair.
set timed_placement [expr {[info exists placement_timing_driven] && $placement_timing_driven}]
if {$timed_placement} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    global_placement -density $placement_density -timing_driven -virtual_cts -routability_driven
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE)
} else {
    global_placement -density $placement_density
}

# stitch the chains along the placement
stitch_scan_chains $scan_chains $scan_partitions

# place the level's own repeaters ahead of the repairs
if {[llength [info procs place_repeaters]]} {
    place_repeaters
}

# buffer the ports and repair slew, capacitance and fanout
# Bar SLVT cells for these repairs, so that the SLVT share stays with synthesis and timing repair.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
set placed_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_cells [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# keep the timed placement's own repeaters on ports
if {$timed_placement} {
    keep_port_repeaters $placed_cells
}
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)

# legalize and join the new cells to the supplies
detailed_placement
global_connect
check_placement -verbose

# report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage place
