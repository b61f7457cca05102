# Partition port budgets

set mode $::env(MODE)
set folder $::env(BUDGETS)
file mkdir $folder
puts "partition budgets of $level, $mode mode: started"

# mean clock arrival at each partition's registers, from its clock pin, at the slow corner
proc register_means {partition} {
    set means [dict create]
    set file $::env(VIEWS_$partition)/${partition}_ss.clock
    if {![file isfile $file]} {
        error "no clock arrivals of $partition ($file)"
    }
    set input [open $file]
    foreach line [split [read $input] "\n"] {
        if {[llength $line] == 3} {
            dict set means [lindex $line 0] [lindex $line 1]
        }
    }
    close $input
    return $means
}

# clock pin of an instance that the model relates to a data pin
proc related_clock_pin {clock_pins pin} {
    foreach clock_pin $clock_pins {
        if {![catch {get_timing_edges -from $clock_pin -to $pin} edges] && [llength $edges]} {
            return $clock_pin
        }
    }
    return ""
}

# Worst path through a pin, with the arrival and required time at the pin itself, the capture edge and the top's
# clock uncertainty. The path gives no uncertainty of its own, so it is what the required time at the end lacks
# of the capture clock's arrival less the check's margin, after common path credit.
proc path_at_pin {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set name [get_full_name $pin]
    set arrival ""
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            set arrival [get_property $point arrival]
        }
    }
    if {$arrival eq ""} {
        return {}
    }
    set end_required [get_property $path required]
    set required [expr {$end_required - ([get_property $path arrival] - $arrival)}]
    set edge [expr {[$path target_clk_time] * 1e12}]
    set uncertainty 0.0
    if {[$path is_check] || [$path is_output_delay]} {
        set capture [expr {$edge + ([$path target_clk_delay] + [$path check_crpr]) * 1e12}]
        set margin [expr {[$path margin] * 1e12}]
        set uncertainty [expr {$delay eq "max" ? $capture - $margin - $end_required : $end_required - $capture - $margin}]
    }
    set falling [expr {[[$path target_clk_edge] transition] eq "v"}]
    list arrival $arrival required $required edge $edge falling $falling uncertainty $uncertainty \
        slack [get_property $path slack] \
        start [get_name [get_property $path startpoint_clock]] end [get_name [get_property $path endpoint_clock]]
}

# Budget each partition pin by the worst path through it, as the top times it with the partitions' views. An
# input's delay is the arrival at the pin, and an output's is what the capture edge leaves after the required
# time at the pin, without the top's clock uncertainty, which the partition adds of its own. Both count from
# the clock's arrival at the partition's clock pin, late for max delays and early for min delays, so that the
# derate on the tree that the launch and the pin share cancels as common path credit would. A path between
# two clocks or into a falling-edge register is tabulated but not written, and path exceptions are not carried
# over.
set rows {}
set written 0
set skipped 0
foreach inst [lsort [$block getInsts]] {
    set partition [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![info exists ::env(VIEWS_$partition)]} {
        continue
    }
    set instance [$inst getName]
    set means [register_means $partition]
    set clock_pins [get_pins -quiet $instance/* -filter "is_clock"]
    set lines {}

    set pins [dict create]
    foreach pin [get_pins $instance/* -filter "direction == input || direction == output"] {
        if {$pin ni $clock_pins} {
            dict set pins [get_name $pin] $pin
        }
    }
    foreach name [lsort -dictionary [dict keys $pins]] {
        set pin [dict get $pins $name]
        set direction [get_property $pin direction]
        set clock_pin [related_clock_pin $clock_pins $pin]
        foreach delay {max min} {
            set found [path_at_pin $pin $delay]
            if {![llength $found] || $clock_pin eq ""} {
                lappend rows [list $instance $name $direction $delay "" "" "" "" "" "" "no constrained path"]
                incr skipped
                continue
            }
            set clock_arrival [get_property $clock_pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
            set clock [dict get $found [expr {$direction eq "input" ? "end" : "start"}]]
            if {$direction eq "input"} {
                set value [expr {[dict get $found arrival] - $clock_arrival}]
            } else {
                set uncertainty [dict get $found uncertainty]
                set required [expr {[dict get $found required] + ($delay eq "max" ? $uncertainty : -$uncertainty)}]
                set value [expr {[dict get $found edge] + $clock_arrival - $required}]
            }
            set clock_port [get_name $clock_pin]
            set mean [expr {[dict exists $means $clock] ? [dict get $means $clock] : ""}]
            set from_mean ""
            if {$mean ne ""} {
                set from_mean [format %.1f [expr {$direction eq "input" ? $value - $mean : $value + $mean}]]
            }
            set note ""
            if {[dict get $found start] ne [dict get $found end]} {
                set note "[dict get $found start] to [dict get $found end]"
            } elseif {$direction eq "output" && [dict get $found falling]} {
                set note "captured on the falling edge"
            }
            lappend rows [list $instance $name $direction $delay $clock $clock_port [format %.1f $clock_arrival] \
                [format %.1f $value] $from_mean [format %.1f [dict get $found slack]] $note]
            if {$note ne ""} {
                incr skipped
                continue
            }
            set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
            lappend lines [format "%s -clock %s -%s %.1f \[get_ports {%s}\]" $command $clock $delay $value $name]
            incr written
        }
    }

    # budgets of one instance
    set file $folder/${instance}_$mode.sdc
    set output [open $file w]
    puts $output "# Port budgets of $instance ($partition), $mode mode, at the slow corner"
    puts $output "# Generated by flow/handoff_budgets.tcl from the top's final layout and parasitics."
    puts $output "# Each delay counts from the clock's arrival at the partition's own clock pin."
    puts $output [join $lines "\n"]
    close $output
    puts "wrote $file ([llength $lines] delays)"
}

# table of every instance
set file $folder/budgets_$mode.csv
set output [open $file w]
puts $output "instance,port,direction,delay,clock,clock_pin,clock_pin_arrival_ps,budget_ps,budget_from_register_mean_ps,top_slack_ps,note"
foreach row $rows {
    puts $output [join $row ","]
}
close $output
puts "wrote $file"
puts "partition budgets of $level, $mode mode: $written delays written, $skipped left out"
