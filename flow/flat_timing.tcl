# Flat timing across the partitions

set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set partitions $::env(PARTITIONS)
set report $::env(REPORT)
set started [clock seconds]
set title "flat timing of $top, $mode mode, $corner corner"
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

# libraries of the corner
foreach library $::env(LIBS) {
    read_liberty $library
}

# Link with the hierarchy kept, so that each partition's parasitics can be read onto its instances. A module or
# cell that nothing defines stops the link instead of becoming an empty box.
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $top]} {
    fail "the netlists leave a module or cell undefined"
}

# parasitics of each partition instance, then of the top's own nets
set instances {}
set partition_instances {}
foreach partition $partitions {
    set found [get_cells -quiet -filter "ref_name == $partition"]
    if {![llength $found]} {
        fail "$top has no instance of $partition"
    }
    foreach instance $found {
        set name [get_full_name $instance]
        puts "parasitics of $name from $::env(SPEF_$partition)"
        read_spef -path $name $::env(SPEF_$partition)
        lappend instances "$name ($partition)"
        lappend partition_instances $name
    }
}
puts "parasitics of $top from $::env(SPEF_$top)"
read_spef $::env(SPEF_$top)

# constraints as signed off, behind a built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The memories have a typical view only, so they take 10% of derate where other cells take 5%, as in the
# partitions' own constraints. The top's constraints don't see them.
set memories [get_lib_cells -quiet {*/fakeram*}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}
puts "$title: 10% derate on [llength $memories] memory views"

# slacks
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "$title: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"

# worst slack of each path group that has a path, from the groups' headers in an endpoint report
proc group_slacks {delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 -format end]
    set slacks {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^(max_delay/setup|min_delay/hold) group (.+?)\s*$} $line -> kind group]} {
            continue
        }
        if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict set slacks $group $slack
            set group ""
        }
    }
    return $slacks
}

# endpoints of the worst paths, one path each
proc worst_endpoints {delay count} {
    with_output_to_variable text \
        [list report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
            lappend found [list $slack $endpoint]
        }
    }
    lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}

# report
set output [open $report w]
puts $output "$title"
puts $output ""
puts $output "Netlists: [join $::env(NETLISTS) {, }]"
puts $output "Partition instances: [join $instances {, }]"
puts $output "Constraints: $::env(SDC)"
puts $output "Libraries: [llength $::env(LIBS)] files"
puts $output ""

puts $output "Worst slack by path group (ps)"
puts $output [format "%-24s %12s %12s" group setup hold]
set setup_slacks [group_slacks max]
set hold_slacks [group_slacks min]
foreach group [lsort [sta::path_group_names]] {
    set row {}
    foreach slacks [list $setup_slacks $hold_slacks] {
        lappend row [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : "no path"}]
    }
    puts $output [format "%-24s %12s %12s" $group {*}$row]
    puts "$title: [format {%-14s setup %10s  hold %10s} $group {*}$row]"
}
puts $output [format "%-24s %12.2f %12.2f" all $setup $hold]
puts $output ""

# Read the pins that a report lists under a count line. A missing count, or a list of another length, means
# that the report was not read, which fails.
proc listed_pins {text pattern what} {
    set lines [split $text "\n"]
    set start [lsearch -regexp $lines $pattern]
    if {$start < 0} {
        fail "no count of $what in the report"
    }
    regexp $pattern [lindex $lines $start] -> count
    set pins {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {![regexp {^\s+(\S+)\s*$} $line -> pin]} {
            break
        }
        lappend pins $pin
    }
    if {[llength $pins] != $count} {
        fail "the report counts $count $what and lists [llength $pins]"
    }
    return $pins
}

# whether a driver's net reaches a cell input or a port, through every level of the hierarchy
# One step of the walk also takes the driver's own cell arcs (a full adder's CON to SN), which are no load.
proc drives_load {pin} {
    set name [get_full_name $pin]
    foreach reached [get_fanout -flat -pin_levels 1 -from $pin] {
        if {[get_full_name $reached] ne $name &&
                ([get_property $reached is_port] || [get_property $reached direction] in {input bidirect})} {
            return 1
        }
    }
    return 0
}

# check parasitics
# The extraction writes no parasitics for a net without a wire. A driver that drives no load has none, so it
# may stand unannotated. Any other unannotated driver fails.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unannotated [listed_pins $annotation {^Found (\d+) unannotated drivers\.} "unannotated drivers"]
set partial [listed_pins $annotation {^Found (\d+) partially unannotated drivers\.} "partially unannotated drivers"]
set unloaded {}
set loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        fail "the annotation report lists $name, which is no pin"
    }
    if {[drives_load $pin]} {
        lappend loaded $name
    } else {
        lappend unloaded $name
    }
}
set missing_parasitics [concat $loaded $partial]
puts "$title: [llength $unannotated] drivers without parasitics, [llength $unloaded] of them without a load,\
    [llength $partial] partly annotated"

# check constraints
# In the functional mode the top's constraints leave the chains' links into the partitions untimed (a false path
# through each partition's scan_in pins), because scan_en is held low and nothing captures them. The shift mode
# times every link. So in this mode the scan inputs that a partition's scan_in pins reach may stand
# unconstrained, and no other endpoint.
set chain_heads {}
if {$mode eq "func"} {
    foreach instance $partition_instances {
        set scan_inputs [get_pins -quiet $instance/scan_in*]
        if {[llength $scan_inputs]} {
            foreach pin [get_fanout -flat -endpoints_only -from $scan_inputs] {
                if {[get_property $pin lib_pin_name] eq "SI"} {
                    lappend chain_heads [get_full_name $pin]
                }
            }
        }
    }
}

# Every gap that check_setup lists fails, but for the chain heads above.
with_output_to_variable gaps [list check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops]
set unconstrained {}
set other_gaps {}
foreach line [split $gaps "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} $line]} {
        set unconstrained [listed_pins $gaps {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} \
            "unconstrained endpoints"]
    } elseif {[regexp {^Warning: } $line]} {
        lappend other_gaps [string trim $line]
    } elseif {![regexp {^\s} $line]} {
        fail "unread line in the constraint check: $line"
    }
}
set excused {}
set open_endpoints {}
foreach pin $unconstrained {
    if {$pin in $chain_heads} {
        lappend excused $pin
    } else {
        lappend open_endpoints $pin
    }
}
puts "$title: [llength $unconstrained] unconstrained endpoints, [llength $excused] of them among the\
    [llength $chain_heads] chain heads behind a partition's scan_in, [llength $other_gaps] other constraint warnings"

puts $output "Parasitics"
puts $output $annotation
puts $output "Drivers without parasitics whose net has a load: [llength $loaded]"
foreach name $loaded {
    puts $output "  $name"
}
puts $output ""

puts $output "Constraint gaps"
puts $output $gaps
puts $output "Unconstrained chain heads behind a partition's scan_in, untimed in this mode: [llength $excused]"
puts $output "Other unconstrained endpoints: [llength $open_endpoints]"
foreach name $open_endpoints {
    puts $output "  $name"
}
puts $output ""

foreach delay {max min} label {setup hold} {
    puts $output "Worst 10 $label paths"
    puts $output ""
    foreach entry [worst_endpoints $delay 10] {
        lassign $entry slack endpoint
        with_output_to_variable text [list report_checks -path_delay $delay -to $endpoint -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 2]
        puts $output $text
    }
}
close $output

# verdict
set seconds [expr {[clock seconds] - $started}]
set failures {}
if {$setup < 0 || $hold < 0} {
    lappend failures "negative slack"
}
if {[llength $missing_parasitics]} {
    lappend failures "[llength $missing_parasitics] loaded drivers without parasitics"
}
if {[llength $open_endpoints]} {
    lappend failures "[llength $open_endpoints] unconstrained endpoints"
}
if {[llength $other_gaps]} {
    lappend failures [join $other_gaps ", "]
}
if {[llength $failures]} {
    puts "$title: FAIL in $seconds s, [join $failures {, }], see $report"
    exit 1
}
puts "$title: PASS in $seconds s, see $report"
