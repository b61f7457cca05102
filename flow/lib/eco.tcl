# Timing ECO on the routed layout

# Each round is a session with one corner, because sign-off times each corner in a session of its own and picks
# the reference register of the port budgets at each corner apart. Setup is repaired at the slow corner and hold
# at the fast one.
source flow/lib/setup.tcl
set step $::env(ECO_STEP)
set corner $::env(CORNER)
read_db $::env(ECO_INPUT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
route_clocks_on_clock_layers [clock_port_nets]
source $platform/setRC.tcl

# Aim 4 ps past setup and 8 ps past hold. The layout tool's extraction and its choice of the reference register
# read up to 3.5 ps better than sign-off, and flat timing at the top reads hold inside a block 4 to 6 ps worse
# than the block alone.
set eco_setup_margin 4
set eco_hold_margin 8
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}

# time the corner on extracted wires
# Read the constraints after the extraction: the port delays count from the register nearest the mean clock
# arrival, and the constraints pick that register on the wires that they see.
proc time_extracted {} {
    extract_for_timing
    set ::clock_tree_built 1
    read_sdc constraints/${::level}_func.sdc
    free_scan_enable
    if {[llength [info procs port_margins]]} {
        port_margins
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# pins, cells and places of every net, to find the nets that a repair touched
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

time_extracted

# whether the corner misses what this round repairs
proc missed {} {
    if {$::step eq "setup"} {
        return [expr {[worst_slack -max] < $::eco_setup_margin}]
    }
    return [expr {[worst_slack -min] < $::eco_hold_margin}]
}

# Count the level's own edits ahead of the first repair, which the round makes even where the corner is met.
set round $::env(ECO_ROUND)
set level_edits 0
if {[llength [info procs plan_level_edits]]} {
    set level_edits [plan_level_edits $step $round]
}

# Repair and route up to three times, because the new routes can cost a few ps again.
set attempt 0
while {([missed] || ($attempt == 0 && $level_edits > 0)) && $attempt < 3} {
    incr attempt
    puts "eco round $round, attempt $attempt: $step at corner $corner [expr {[missed] ? {misses} : {is met}}],\
        $level_edits edits of the level's own planned, repairing"
    set before [net_signatures]
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Repair without moving standing cells, so that only the nets of new and resized cells are routed again.
    # Setup repair keeps every buffer, because it cannot see the hold slack at the fast corner that a hold
    # buffer holds.
    global_route -start_incremental
    if {$step eq "setup" && $round == 1 && $attempt == 1 && [llength [info procs trim_partition_clocks]]} {
        trim_partition_clocks
    }
    if {$attempt == 1 && $level_edits > 0} {
        make_level_edits $step $round
    }
    set guarded {}
    if {[llength [info procs guard_level_repair]]} {
        set guarded [guard_level_repair $step $round]
    }
    repair_in_place $step [expr {$step eq "setup" ? $eco_setup_margin : $eco_hold_margin}]
    if {[llength $guarded]} {
        release_level_repair $guarded
    }

    # legalize the new and resized cells alone
    set standing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
                [dict get $masters $name] eq [[$inst getMaster] getName]} {
            lappend standing $inst
        }
    }
    foreach inst $standing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose

    # Route again every net whose pins, cells or places changed, from its new global route, and every net
    # left without wires. A repair step that is taken back can leave its nets unwired with their pins as before.
    set touched 0
    set after [net_signatures]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        set unwired [expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
        if {[$net isSpecial] || (!$unwired && [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco round $round, attempt $attempt: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}]\
        cells added, $touched nets to route again"
    global_route -end_incremental
    if {$touched == 0} {
        break
    }
    file mkdir $results/eco
    detailed_route -output_drc $results/eco/drc_$round.rpt -droute_time_limit $route_time_limit -verbose 1
    time_extracted
}
puts "eco round $round: $step at corner $corner [expr {[missed] ? {still misses} : {met}}] after $attempt repairs"

# hand the level what it needs from this round for the next
if {[llength [info procs finish_level_round]]} {
    finish_level_round $step $round
}

# save the round
report_design_area
write_summary $results/eco/summary_$round.txt
set output [file rootname $::env(ECO_OUTPUT)]
write_db $output.odb
write_def $output.def
write_verilog $output.v
puts "saved $output.odb"
