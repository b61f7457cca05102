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

puts $output "Parasitics"
with_output_to_variable text report_parasitic_annotation
puts $output $text

# Gaps in the constraints are listed for the reader. The sign-off of each level judges its own.
puts $output "Constraint gaps"
with_output_to_variable text [list check_setup -no_clock -unconstrained_endpoints -generated_clocks -loops]
puts $output $text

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
if {$setup < 0 || $hold < 0} {
    puts "$title: FAIL in $seconds s, negative slack, see $report"
    exit 1
}
puts "$title: PASS in $seconds s, see $report"
