# Clock tree stage

source flow/lib/setup.tcl
load_stage place
free_scan_enable
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price clock wires on M5, where the tree's trunks run, instead of the kit's average.
set_wire_rc -clock -layer M5

# build the tree, with the memories hung on the register tree afterwards
set detached [detach_memory_clocks]
source flow/$level/clock.tcl
hang_memory_clocks $detached

# Give each memory a clock buffer of its own, of the leaf buffer's size and beside it, fed from that buffer's input.
# Two memory clock pins (25 fF each) and their wires on one register leaf net slowed its edge past 60 ps.
foreach entry $detached {
    set pin [[lindex $entry 0] findITerm clk]
    set leaf_driver [[$pin getNet] getFirstOutput]
    if {$leaf_driver eq "NULL"} {
        continue
    }
    set leaf_buffer [$leaf_driver getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    $pin disconnect
    $pin connect $feed
    lassign [$leaf_buffer getLocation] x y
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins [[$pin getInst] getName]/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_memory -net_name clknet_memory
}
route_clocks_on_clock_layers [clock_port_nets]

# Read the constraints again now that the tree stands, so that port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
free_scan_enable
estimate_parasitics -placement

# repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# legalize and join the new cells to the supplies
detailed_placement
global_connect
check_placement -verbose

# report
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage clock
