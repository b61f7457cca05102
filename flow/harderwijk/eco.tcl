# Top timing ECO

# worst setup slack of the paths that the options select, over every path group
proc worst_setup {args} {
    set slacks [lmap path [find_timing_paths -path_delay max {*}$args -group_path_count 1] {get_property $path slack}]
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}]
}

# Take delay buffers out of each partition's tap where its registers come later than the top's own on the
# routed layout. The taps are balanced on estimated wires, which put the top's trees 45 to 65 ps later than
# extraction does and the partitions' paths about 30 ps later: in run 31 the partitions' registers came 31 ps
# after the top's mean, and the plane B outputs from the slices missed setup by 12 ps against it. A partition keeps
# the buffers that its inputs need, timed with the port margin below: taken out, the first buffer of slice 3's tap
# left its lanes 2.8 ps of setup at the top, which the sign-off command read as -7.6 ps.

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
        # Keep the setup of the paths into the partition: each buffer taken out moves its registers a step earlier.
        set pins [get_pins -of_objects [get_cells [$partition getName]]]
        set input_slack [worst_setup -to [get_pins $pins -filter "direction == input"]]
        set count [expr {min([llength $chain], int(floor($late / $::clock_delay_step + 0.5)),
            int(floor($input_slack / $::clock_delay_step)))}]
        puts [format "%s: registers %.1f ps after the top's, inputs %.1f ps of setup, %d of %d delay buffers taken out" \
            [$partition getName] $late $input_slack [expr {max($count, 0)}] [llength $chain]]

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

# ports whose hold constraints carry the flat offset
set flat_offset_ports {eg_ready[*]}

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
    set_input_delay {*}$::core -min [expr {-$::flat_hold_offset}] -add_delay [get_ports $::flat_offset_ports]
    puts "lane and egress output paths repaired with $::port_setup_margin ps of setup margin, the outputs also from\
        the clock pins of $partitions partitions, and eg_ready with $::flat_hold_offset ps of hold margin"
}

# hold buffers on setup-bound paths: list, take out and guard
source flow/lib/hold_buffers.tcl
