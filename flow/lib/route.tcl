# Detailed route stage

source flow/lib/setup.tcl
load_stage groute
free_scan_enable
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
route_clocks_on_clock_layers [clock_port_nets]
if {[file exists flow/$level/groute.tcl]} {
    source flow/$level/groute.tcl
}

# Route in detail only from a global route without overflow and with setup nearly met, since the detailed
# router cannot mend either. ROUTE_ANYWAY=1 overrides this, for a look at a route that will not close.
set overflow [global_route_overflow $results/groute/groute.log]
set summary [read_summary $results/groute/summary.txt]
set wns [dict get $summary setup_wns]
puts "global route: overflow $overflow, setup WNS $wns ps"
if {($overflow > 0 || $wns < $route_slack_floor) && !([info exists ::env(ROUTE_ANYWAY)] && $::env(ROUTE_ANYWAY))} {
    error "global route not ready for detailed routing: overflow $overflow, setup WNS $wns ps (floor $route_slack_floor ps)"
}

# Take the global route's guides, because the detailed router follows the guides of its own session.
read_guides $results/groute/$level.guide
file mkdir $results/route
detailed_route -output_drc $results/route/drc.rpt -droute_time_limit $route_time_limit -verbose 1

# repair setup and hold on extracted wires, routing each round
route_repair 5 $route_time_limit

# time on extracted wires
extract_for_timing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_summary $results/route/summary.txt
save_stage route
