# Final layout timing

# One mode at one corner a session, as sign-off times them: constraints cannot be taken back once read, and
# the port delays count from the reference register that each corner's extracted clock tree gives.
source flow/lib/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set title "final timing of $level, $mode mode, $corner corner"
read_db $results/final/$level.odb
source $platform/setRC.tcl

# time on extracted wires
extract_for_timing
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# check the constraints
# A line that the check prints and that is not read here stops the session, so that the figures below never
# stand for a check that was not understood.
with_output_to_variable gaps [list check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops]
puts $gaps
set unconstrained 0
set other_gaps 0
foreach line [split $gaps "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
        incr other_gaps $count
    } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
        puts "$title: unread line in the constraint check: $line"
        exit 1
    }
}

puts "$title: setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps,\
    $unconstrained unconstrained endpoints, $other_gaps other constraint warnings"
