# Top settings

# floorplan
set partition 0
set scan_chains 16

# Each top chain runs through the partitions' chains of the same index, from the south band to the north.
set scan_partitions {u_slice3 u_slice2 u_assembler u_slice1 u_slice0}

# width of the column at each side edge, beside the bands, that the lane port buffers stand in
set port_column 1.08

# Leave this much of the north strip free above and below the egress fences for the clock and port buffers.
set fence_margin_y 1.08
set egress_cone_depth 8

# cells of the south strip by name
set south_cells {^(u_register_port|u_config_router|u_top_registers|u_time_base|u_sensor_controller|u_sensor_clock|u_sensor_reset|u_reg_reset|u_core_reset|core_reset_pipeline|sensor_reset_source_n)}

# The neighbour's buses take every third M7 track, so the top routes on the other two.
set m7_pitch 0.064
set m7_offset 0.016

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# Route in detail only within 10% of the period of setup, and give the router an hour at most. The global
# routes' estimate reads 15 to 20 ps worse than extraction after the detailed route, and repair follows there.
set route_slack_floor -70
set route_time_limit 3600

# placement
set placement_density 0.60

# clock tree and repair
# Keep 5 ps of hold in hand, as the route stage does on extracted wires. With 10 ps every lane input, whose
# partition registers the top's tree now clocks with its own, took a hold buffer in the side strips.
set hold_margin 5

# delay buffers at the partitions' clock pins, and the delay that each adds at the slow corner
set clock_delay_cell BUFx4f_ASAP7_75t_L
set clock_delay_step 18
set clock_delay_buffers 8

# Delay each partition's clock pin until the mean arrival at its registers, the pin's arrival plus the mean that
# its views give, meets the mean arrival at the top's own registers. Port budgets between the levels count from
# these means at both levels. The tree builder balances the pins against the models' range of insertion delays
# instead, and left the slices' registers 40 to 85 ps ahead of the top's. The clock stage balances on placement
# estimates, and the global route stage again on its routes, since the top's far registers move by up to 50 ps.
proc balance_partition_clocks {estimate} {
    estimate_parasitics $estimate
    set top_arrivals {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {[[$inst getMaster] isBlock] || [lsearch $clocks clk_core] < 0} {
            continue
        }
        lappend top_arrivals [get_property $pin arrival_max_rise]
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    puts [format "mean arrival of clk_core at %d top registers: %.1f ps" [llength $top_arrivals] $top_mean]

    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set views [file join [file dirname $::results] $master views ${master}_ss.clock]
        if {![[$inst getMaster] isBlock] || ![file exists $views]} {
            continue
        }
        set input [open $views]
        set inside [dict create]
        foreach line [split [string trim [read $input]] "\n"] {
            dict set inside [lindex $line 0] [lindex $line 1]
        }
        close $input
        set pin [get_pins [$inst getName]/clk_core]
        lassign [[$inst findITerm clk_core] getAvgXY] found x y
        for {set added 0} {$added < $::clock_delay_buffers} {incr added} {
            set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - [dict get $inside clk_core]}]
            if {$gap < $::clock_delay_step / 2} {
                break
            }
            insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pin -buffer_name clock_delay_[$inst getName] \
                -net_name clock_delay_[$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            estimate_parasitics $estimate
        }
        puts [format "%s: %d delay buffers on clk_core, registers %.1f ps from the top's mean" [$inst getName] $added \
            [expr {[get_property $pin arrival_max_rise] + [dict get $inside clk_core] - $top_mean}]]
    }
}

# repeaters of the egress buses
# Every egress net runs from the assembler's north edge over slices 1 and 0 on M7, and the slices block every
# layer below M7, so the repair buffers of these 230 um nets were legalized into the side strips, up to 200 um off
# their line, where they crowded the lane ports. Give each net a repeater in each of the two channels that it
# crosses, straight above its pin, and keep the repairs off these repeaters and the wire between them. The net
# into the north strip stays free for slew and hold repair. A third row of repeaters at the foot of the strip
# stood in the rows that the strip's clock buffers use, and in that run the top registers' mean clock arrival was
# 869 ps against 729 to 803 ps in the runs without it.
set repeater_cell BUFx12f_ASAP7_75t_L
proc place_repeaters {} {
    set block [ord::get_db_block]
    lassign [instance_box [$block findInst u_assembler]] - - - assembler_north
    lassign [instance_box [$block findInst u_slice1]] - slice1_south - slice1_north
    lassign [instance_box [$block findInst u_slice0]] - slice0_south
    set rows [list [expr {($assembler_north + $slice1_south) / 2}] [expr {($slice1_north + $slice0_south) / 2}]]
    set repeaters {}
    set kept_nets {}
    foreach iterm [[$block findInst u_assembler] getITerms] {
        if {![regexp {^eg_(data|header|valid|last|ready)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x
        set x [ord::dbu_to_microns $x]
        set net [get_nets [[$iterm getNet] getName]]
        set pin [get_pins u_assembler/[[$iterm getMTerm] getName]]

        # Each new repeater of an output goes between the last one and the loads, and each of an input between the
        # last one and the pin, so an output's chain is built from the pin and an input's from the north. An
        # output's repeaters keep the nets at their inputs, and an input's those at their outputs, which leaves the
        # net to the north strip to the repairs.
        if {[$iterm isOutputSignal]} {
            foreach y $rows {
                set repeater [insert_buffer -buffer_cell $::repeater_cell -net $net -location [list $x $y] \
                    -buffer_name egress_repeater -net_name egress_repeater]
                lappend repeaters $repeater
                lappend kept_nets [get_nets -of_objects [get_pins [get_full_name $repeater]/A]]
            }
        } else {
            foreach y [lreverse $rows] {
                set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins $pin -location [list $x $y] \
                    -buffer_name egress_repeater -net_name egress_repeater]
                lappend repeaters $repeater
                lappend kept_nets [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
            }
        }
    }
    set_dont_touch $repeaters
    set_dont_touch $kept_nets
    puts "placed [llength $repeaters] egress repeaters in rows at y [join [lmap y $rows {format %.2f $y}] {, }] um"
}
