# Endpoints under each timing exception

source flow/lib/setup.tcl
set mode $::env(MODE)
set sdc constraints/${level}_${mode}.sdc
set report $::env(REPORT)
set title "exceptions of $level, $mode mode"
puts "$title: started"

proc fail {reason} {
    puts "$::title: FAIL, $reason"
    exit 1
}

if {![file isfile $::env(LAYOUT_INPUT)]} {
    fail "missing layout $::env(LAYOUT_INPUT)"
}
read_db $::env(LAYOUT_INPUT)

# Record every exception with its evaluated arguments and leave it out of the timer, so that each one's
# paths can be searched for afterwards on the constraints without it.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command recorded_$command
    proc $command {args} [format {lappend ::exceptions [list %s $args]} $command]
}
set ::clock_tree_built 1
read_sdc $sdc
puts "$title: [llength $exceptions] exceptions recorded"
if {![llength $exceptions]} {
    fail "no exception found in $sdc"
}

# Match the recorded exceptions to their lines in order. An exception inside an if that was not taken
# would shift the order, so the command names must agree line by line.
set lines {}
set file [open $sdc]
set number 0
while {[gets $file text] >= 0} {
    incr number
    if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $text -> command]} {
        lappend lines [list $number $command]
    }
}
close $file
if {[llength $lines] != [llength $exceptions]} {
    fail "[llength $lines] exception lines in $sdc, but [llength $exceptions] exceptions recorded"
}
set numbered {}
foreach exception $exceptions entry $lines {
    lassign $exception command arguments
    lassign $entry number line_command
    if {$command ne $line_command} {
        fail "exception $command does not match $line_command on line $number"
    }
    lappend numbered [list $command $number $arguments]
}
set exceptions $numbered

# search the paths that one exception covers
proc covered_endpoints {command arguments} {
    set delay min_max
    set search {}
    set skip_value [expr {$command in {set_max_delay set_min_delay set_multicycle_path}}]
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -setup { set delay max }
            -hold { set delay min }
            -from - -to - -through {
                incr index
                lappend search $word [lindex $arguments $index]
            }
            -ignore_clock_latency - -start - -end - -reset_path {}
            default {
                if {$skip_value} {
                    set skip_value 0
                } else {
                    fail "unparsed argument $word of $command"
                }
            }
        }
    }
    if {$command eq "set_max_delay"} {
        set delay max
    } elseif {$command eq "set_min_delay"} {
        set delay min
    }
    set endpoints [dict create]
    foreach path_end [find_timing_paths -path_delay $delay {*}$search -unconstrained \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
    }
    return [list $delay [dict keys $endpoints]]
}

# every timed endpoint of the mode, for the share
set all_endpoints [dict create]
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set all_endpoints [get_full_name [get_property $path_end endpoint]] 1
}
puts "$title: [dict size $all_endpoints] timed endpoints"

# endpoints by kind of pin
proc endpoint_kind {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match fakeram* $master] || $master in {merge_slice assembler thermal_sensor}} {
        return "$master/$pin_name"
    }
    return "[regsub {x[0-9p]+_ASAP7.*$} $master {}]/$pin_name"
}

set output [open $report w]
puts $output "$title, layout $::env(LAYOUT_INPUT), constraints $sdc"
puts $output "timed endpoints: [dict size $all_endpoints]"
puts $output ""
set union [dict create]
foreach exception $exceptions {
    lassign $exception command line arguments
    lassign [covered_endpoints $command $arguments] delay endpoints
    set kinds [dict create]
    foreach endpoint $endpoints {
        dict set union $endpoint 1
        dict incr kinds [endpoint_kind $endpoint]
    }
    set summary [join [lmap {kind count} $kinds {list $kind $count}] ", "]
    puts $output "exception $sdc:$line $command ($delay): [llength $endpoints] endpoints"
    puts $output "  kinds: $summary"
    puts $output "  first: [lrange [lsort $endpoints] 0 4]"
    puts "$title: line $line $command, [llength $endpoints] endpoints"
}
puts $output ""
puts $output "endpoints under any exception: [dict size $union]"
close $output
puts "$title: [dict size $union] endpoints under [llength $exceptions] exceptions, see $report"
