# Global route stage

source flow/lib/setup.tcl
load_stage clock
free_scan_enable
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
route_clocks_on_clock_layers [clock_port_nets]
if {[file exists flow/$level/groute.tcl]} {
    source flow/$level/groute.tcl
}

# route on the gcell grid and keep the crowded places for reading
# Overflow is allowed here so that the database can be inspected; the detailed route refuses a route with any.
file mkdir $results/groute
file delete -force $results/groute/congestion.rpt
global_route -congestion_report_file $results/groute/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# repair setup and hold on the global routes, after the level's own clock adjustments
# A level may repair in more than one round: the incremental route after a round moves nets around crowded
# gcells, and only the next round times those detours.
if {![info exists groute_repair_rounds]} {
    set groute_repair_rounds 1
}
for {set round 1} {$round <= $groute_repair_rounds} {incr round} {
    if {$round > 1} {
        estimate_parasitics -global_routing
        report_worst_slack -max
    }
    global_route -start_incremental
    if {$round == 1 && [llength [info procs balance_partition_clocks]]} {
        balance_partition_clocks -global_routing
    }
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_connect
    file delete -force $results/groute/congestion.rpt
    global_route -end_incremental -congestion_report_file $results/groute/congestion.rpt
    check_placement -verbose
    set overflow [congestion_overflow $results/groute/congestion.rpt]
}
puts "global route overflow after repair: $overflow"


# Keep the guides, because a global route afresh in the next session can come out with overflow where this one,
# repaired and rerouted in steps, has none.
write_guides $results/groute/$level.guide

# report
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_summary $results/groute/summary.txt [dict create overflow $overflow]
save_stage groute
