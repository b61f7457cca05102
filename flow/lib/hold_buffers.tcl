# Hold buffers on setup-bound paths, for a level's timing ECO

# Take hold buffers back out of the paths that setup misses, where the fast corner has hold to spare. The repairs
# ahead of the ECO time both corners in one session and can leave buffers on inputs that hold no longer needs.
# Setup rounds list the buffers on their misses, and the next hold round takes out each one whose removal leaves
# the hold margin plus the flat offset. Ports in flat_offset_ports carry the offset in their constraints already,
# so a buffer behind them needs the margin alone.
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

# hold slack that a buffer's removal must leave
proc removal_need {name} {
    set path [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1]
    if {[llength $path]} {
        set start [get_full_name [get_property $path startpoint]]
        foreach pattern $::flat_offset_ports {
            if {[string match $pattern $start] && [llength [get_ports -quiet $start]]} {
                return $::eco_hold_margin
            }
        }
    }
    return [expr {$::eco_hold_margin + $::flat_hold_offset}]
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
        if {[llength $through] && [lindex $through 0] - [lindex $through 1] >= [removal_need $name]} {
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
        if {$slack - $delay < [removal_need $name]} {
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
