# Clock arrival and reset release on the final layout

source flow/lib/setup.tcl
set corner $::env(CORNER)
set title "clock arrival of $level at $corner"
puts "$title: started"

if {![file isfile $::env(LAYOUT_INPUT)]} {
    puts "$title: FAIL, missing layout $::env(LAYOUT_INPUT)"
    exit 1
}
read_db $::env(LAYOUT_INPUT)
source $platform/setRC.tcl

# time the corner on extracted wires
puts "$title: extracting"
extract_for_timing
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

# mean arrival, the port budgets' reference, and the spread of every clock
foreach clock {clk_core clk_reg clk_sensor} {
    set mean [mean_clock_arrival $clock]
    set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
    puts "$title: $clock mean [format %.1f $mean] ps, reference register $reference"
}
report_clock_latency -clock {clk_core clk_reg clk_sensor}

# core reset from its pin to the synchronizer
report_checks -from [get_ports rst_core_n] -path_delay max -format end -group_path_count 4
report_checks -from [get_ports rst_core_n] -path_delay max
puts "$title: done"
