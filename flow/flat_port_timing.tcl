# Port timing of the whole hierarchy

set top $::env(TOP)
set corner $::env(CORNER)
set partitions $::env(PARTITIONS)
set table $::env(TABLE)
set title "flat port timing of $top, $corner corner"
puts "$title: started"

proc fail {reason} {
    puts "$::title: FAIL, $reason"
    exit 1
}

# check every input before reading any
set inputs [concat $::env(LIBS) $::env(NETLISTS) $::env(SDC)]
foreach level [concat $top $partitions] {
    if {![info exists ::env(SPEF_$level)]} {
        fail "no parasitics given for $level"
    }
    lappend inputs $::env(SPEF_$level)
}
foreach file $inputs {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

# libraries, netlists and parasitics of every level
foreach library $::env(LIBS) {
    read_liberty $library
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $top]} {
    fail "the netlists leave a module or cell undefined"
}
foreach partition $partitions {
    foreach instance [get_cells -quiet -filter "ref_name == $partition"] {
        read_spef -path [get_full_name $instance] $::env(SPEF_$partition)
    }
}
read_spef $::env(SPEF_$top)

# Read the constraints that the timing model was written from, with the memories' derate of the partitions' own
# constraints, from which their views were written.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set memories [get_lib_cells -quiet {*/fakeram*}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}

# Take the model's table conditions: no input slew, and the same load on every output.
set_input_transition 0 [all_inputs]
set_load $::env(LOAD) [all_outputs]

# worst path through a port, with the time at the port itself
proc at_port {port delay direction} {
    set paths [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $delay]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set first [lindex [get_property $path points] 0]
    set offset [expr {[get_property $path arrival] - [get_property $first arrival]}]
    list arrival [get_property $path arrival] required [expr {[get_property $path required] - $offset}] \
        start [get_name [get_property $path startpoint_clock]] end [get_name [get_property $path endpoint_clock]]
}

# Launch each input at its clock's edge at the port, so that the required time at the port gives its setup and hold
# as the model's checks do, then take each output's arrival as its clock to output.
proc measure {names} {
    set figures {}
    foreach name $names {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            fail "$::top has no port $name"
        }
        if {[get_property $port direction] eq "input"} {
            set found [at_port $port max input]
            if {![llength $found]} {
                fail "no constrained path from $name"
            }
            set clock [dict get $found end]
            set_input_delay 0 -clock $clock $port
            set setup [at_port $port max input]
            set hold [at_port $port min input]
            if {![llength $setup] || ![llength $hold]} {
                fail "no setup or hold path from $name"
            }
            set period [get_property [get_clocks $clock] period]
            dict set figures [list $name $clock setup] [format %.2f [expr {$period - [dict get $setup required]}]]
            dict set figures [list $name $clock hold] [format %.2f [dict get $hold required]]
        } else {
            set late [at_port $port max output]
            set early [at_port $port min output]
            if {![llength $late] || ![llength $early]} {
                fail "no constrained path to $name"
            }
            set clock [dict get $late start]
            dict set figures [list $name $clock clock_to_output_max] [format %.2f [dict get $late arrival]]
            dict set figures [list $name $clock clock_to_output_min] [format %.2f [dict get $early arrival]]
        }
    }
    return $figures
}
set constrained [measure $::env(PORTS)]

# Measure again without derates and clock uncertainty, which the model's arcs may leave to the chip's own constraints.
unset_timing_derate
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
set nominal [measure $::env(PORTS)]

set output [open $table w]
puts $output "corner,port,clock,figure,flat_ps,flat_nominal_ps"
dict for {key value} $constrained {
    puts $output [join [list $corner {*}$key $value [dict get $nominal $key]] ","]
    puts "$title: [join $key { }] $value ps, nominal [dict get $nominal $key] ps"
}
close $output
puts "$title: PASS, [dict size $constrained] figures in $table"
