# Top timing ECO

# Take delay buffers out of each partition's tap where its registers come later than the top's own on the
# routed layout. The taps are balanced on estimated wires, which put the top's trees 45 to 65 ps later than
# extraction does and the partitions' paths about 30 ps later: in run 31 the partitions' registers came 31 ps
# after the top's mean, and the plane B outputs from the slices missed setup by 12 ps against it.
proc trim_partition_clocks {} {
    set block [ord::get_db_block]
    set arrivals [lmap pin [get_pins -of_objects [get_cells *] -filter "is_register_clock"] {
        expr {"clk_core" in [lmap clock [get_property $pin clocks] {get_full_name $clock}] ?
            [get_property $pin arrival_max_rise] : [continue]}
    }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "top registers: mean clock arrival %.1f ps at %d pins" $mean [llength $arrivals]]
    unset_dont_touch [trunk_cells]
    set taps [lmap inst [$block getInsts] {expr {[string match clock_tap_* [$inst getName]] ? $inst : [continue]}}]
    foreach inst $taps {
        set tap [$inst getName]
        set partition [lindex [lmap pin [[[$inst findITerm Y] getNet] getITerms] {
            expr {[[[$pin getInst] getMaster] isBlock] ? [$pin getInst] : [continue]}
        }] 0]
        if {$partition eq ""} {
            continue
        }
        set master [[$partition getMaster] getName]
        set input [open [file join [file dirname $::results] $master views ${master}_ss.clock]]
        set offset [lindex [lsearch -inline -index 0 [split [string trim [read $input]] "\n"] clk_core] 1]
        close $input
        set late [expr {[get_property [get_pins [$partition getName]/clk_core] arrival_max_rise] + $offset - $mean}]

        # walk up the tap's delay chain
        set chain {}
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match clock_delay_$tap* [[$driver getInst] getName]]} {
            lappend chain [$driver getInst]
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set count [expr {min([llength $chain], int(floor($late / $::clock_delay_step + 0.5)))}]
        puts [format "%s: registers %.1f ps after the top's, %d of %d delay buffers taken out" \
            [$partition getName] $late [expr {max($count, 0)}] [llength $chain]]

        # Hand each buffer's loads to its input net and delete it, in the database, whose changes the timer follows.
        foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach pin [$output getITerms] {
                if {[$pin getInst] ne $buffer} {
                    $pin disconnect
                    $pin connect $input
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }

    # keep the repairs off the trunk, the taps and their delay
    set_dont_touch [trunk_cells]
}

# Repair the lane and egress output paths past the constraints. Sign-off picks the port budgets' reference
# register on its own extraction, and on run 40 it read the plane B lanes into slice 3 7.5 ps worse than the
# flow's final timing did. eg_ready takes no setup margin: its copies' hold at the fast corner binds the same paths,
# and a setup repair past the constraint there took hold buffers back out.
set port_setup_margin 8

# Flat timing picks the port budgets' reference register among the partitions' registers too. Their clock paths
# shrink more from SS to FF than the top registers' do, so at FF that register takes the clock earlier than the
# top's own reference, and flat timing reads port hold 14 to 17 ps worse than the top alone does.
set flat_hold_offset 16

proc port_margins {} {
    set budgets {{pa_data[*] pa_valid[*] pa_start[*]} 285 {pa_credit[*] pa_link[*]} 285
        {pb_data[*] pb_valid[*] pb_start[*]} 355 {pb_credit[*] pb_link[*]} 355}
    set output_budgets {}
    foreach {inputs input_delay outputs output_delay} $budgets {
        set_input_delay {*}$::core -max [expr {$input_delay + $::port_setup_margin}] -add_delay [get_ports $inputs]
        set_output_delay {*}$::core -max [expr {$output_delay + $::port_setup_margin}] -add_delay [get_ports $outputs]
        lappend output_budgets [get_ports $outputs] $output_delay
    }
    set outputs [get_ports {eg_data[*] eg_header[*] eg_valid[*] eg_last[*]}]
    set_output_delay {*}$::core -max [expr {320 + $::port_setup_margin}] -add_delay $outputs
    lappend output_budgets $outputs 320

    # Time the outputs from each partition's clock pin as well, at the reference register's early arrival. The
    # top's reference is an egress register, whose clock shares the north tap and the first levels of its tree
    # with the registers behind the egress outputs, so the common path removes 15 to 41 ps more derate at SS than
    # flat timing does. Flat timing takes its reference register from any partition, whose clock leaves the trunk
    # at the partition's tap, and slice 3's leaves it first: against it a lane output of slice 1 loses about 12 ps.
    set reference_time [get_property [lindex $::core end] arrival_min_rise]
    set partitions 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/clk_core]
            set shift [expr {$reference_time - [get_property $pin arrival_min_rise]}]
            foreach {outputs output_delay} $output_budgets {
                set_output_delay -clock clk_core -reference_pin $pin \
                    -max [expr {$output_delay + $::port_setup_margin - $shift}] -add_delay $outputs
            }
            incr partitions
        }
    }

    # eg_ready's copies in the north strip keep the flat offset of hold on top of the margin.
    set_input_delay {*}$::core -min [expr {-$::flat_hold_offset}] -add_delay [get_ports {eg_ready[*]}]
    puts "lane and egress output paths repaired with $::port_setup_margin ps of setup margin, the outputs also from\
        the clock pins of $partitions partitions, and eg_ready with $::flat_hold_offset ps of hold margin"
}

# Take hold buffers back out of the paths that setup misses, where the fast corner has hold to spare. The repairs
# ahead of the ECO time both corners in one session and can leave buffers on lane inputs that hold no longer needs.
# Setup rounds list the buffers on their misses, and the next hold round takes out each one whose removal leaves
# the hold margin plus the flat offset.
proc hold_buffer_list {round} {
    return [file join $::results eco hold_buffers_$round.txt]
}

proc finish_level_round {step round} {
    if {$step ne "setup"} {
        return
    }

    # endpoints that setup binds, for the guard of the next hold round
    set bound [find_timing_paths -path_delay max -slack_max $::hold_repair_setup_guard -group_path_count 100000 \
        -endpoint_path_count 1]
    set output [open [setup_bound_list $round] w]
    foreach path $bound {
        puts $output [get_full_name [get_property $path endpoint]]
    }
    close $output
    puts "eco round $round: [llength $bound] endpoints under [format %.0f $::hold_repair_setup_guard] ps of setup listed"

    # hold buffers on the paths under the setup margin
    set listed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/Y] slack_max]
        if {[string is double -strict $slack] && $slack < $::eco_setup_margin} {
            lappend listed [list [$inst getName] $slack]
        }
    }
    set output [open [hold_buffer_list $round] w]
    foreach entry [lsort -real -index 1 $listed] {
        puts $output $entry
    }
    close $output
    puts "eco round $round: [llength $listed] hold buffers on paths under the setup margin listed"
}

# hold slack through a buffer and its own delay at this corner
proc hold_through {name} {
    set slack [get_property [get_pins $name/Y] slack_min]
    set delays {}
    foreach edge {rise fall} {
        set input [get_property [get_pins $name/A] arrival_min_$edge]
        set output [get_property [get_pins $name/Y] arrival_min_$edge]
        if {[string is double -strict $input] && [string is double -strict $output]} {
            lappend delays [expr {$output - $input}]
        }
    }
    if {![string is double -strict $slack] || [llength $delays] == 0} {
        return {}
    }
    return [list $slack [tcl::mathfunc::min {*}$delays]]
}

proc removable_hold_buffers {round} {
    set file [hold_buffer_list [expr {$round - 1}]]
    if {![file exists $file]} {
        puts "eco round $round: no list of hold buffers from round [expr {$round - 1}] in $file"
        exit 1
    }
    set input [open $file]
    set entries [split [string trim [read $input]] "\n"]
    close $input
    set names {}
    foreach entry $entries {
        set name [lindex $entry 0]
        if {$name ne "" && [[ord::get_db_block] findInst $name] ne "NULL"} {
            lappend names $name
        }
    }
    return $names
}

proc plan_level_edits {step round} {
    if {$step ne "hold"} {
        return 0
    }
    set count 0
    foreach name [removable_hold_buffers $round] {
        set through [hold_through $name]
        if {[llength $through] && [lindex $through 0] - [lindex $through 1] >= $::eco_hold_margin + $::flat_hold_offset} {
            incr count
        }
    }
    puts "eco round $round: $count listed hold buffers have the hold to be taken out"
    return $count
}

# Take out the listed buffers one by one, worst setup first, timing again after each, since a buffer's neighbours
# on the same path share its hold slack.
proc make_level_edits {step round} {
    set block [ord::get_db_block]
    set removed 0
    foreach name [removable_hold_buffers $round] {
        set through [hold_through $name]
        if {[llength $through] == 0} {
            continue
        }
        lassign $through slack delay
        if {$slack - $delay < $::eco_hold_margin + $::flat_hold_offset} {
            continue
        }
        set buffer [$block findInst $name]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getBTerms]]} {
            continue
        }
        foreach pin [$output getITerms] {
            if {[$pin getInst] ne $buffer} {
                $pin disconnect
                $pin connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
        puts [format "eco round %d: %s taken out, hold %.1f ps less its %.1f ps" $round $name $slack $delay]
    }
    puts "eco round $round: $removed hold buffers taken out"
}

# Keep the hold repair off the paths that setup binds wherever their hold is met, so that it mends only real
# misses there and not the margin. A lane input's window is narrow, and sizing its input buffer down for 0.6 ps
# of hold margin cost 21 ps of setup at the slow corner.
set hold_repair_setup_guard 12
proc setup_bound_list {round} {
    return [file join $::results eco setup_bound_$round.txt]
}

proc guard_level_repair {step round} {
    if {$step ne "hold"} {
        return {}
    }
    set file [setup_bound_list [expr {$round - 1}]]
    if {![file exists $file]} {
        puts "eco round $round: no list of setup-bound endpoints from round [expr {$round - 1}] in $file"
        exit 1
    }
    set input [open $file]
    set endpoints [split [string trim [read $input]] "\n"]
    close $input
    set cells {}
    set nets {}
    set count 0
    foreach name $endpoints {
        set endpoint [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
        if {[llength $endpoint] == 0} {
            continue
        }
        set hold [get_property $endpoint slack_min]
        if {![string is double -strict $hold] || $hold < 0} {
            continue
        }
        incr count
        foreach point [get_property [find_timing_paths -to $endpoint -path_delay min] points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {![string match */* $name]} {
                lappend nets [get_nets -of_objects [get_ports $name]]
            } elseif {[get_property $pin direction] eq "output"} {
                lappend cells [get_cells -of_objects $pin]
                lappend nets [get_nets -of_objects $pin]
            }
        }
    }
    set cells [lsort -unique $cells]
    set nets [lsort -unique $nets]
    if {[llength $cells]} {
        set_dont_touch $cells
    }
    if {[llength $nets]} {
        set_dont_touch $nets
    }
    puts "eco round $round: hold repair kept off $count setup-bound paths whose hold is met\
        ([llength $cells] cells, [llength $nets] nets)"
    return [list $cells $nets]
}

proc release_level_repair {guarded} {
    foreach objects $guarded {
        if {[llength $objects]} {
            unset_dont_touch $objects
        }
    }
}
