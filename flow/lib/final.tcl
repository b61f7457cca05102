# Final stage: antennas, fill and GDS

source flow/lib/setup.tcl
load_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers
route_clocks_on_clock_layers [clock_port_nets]

# repair antennas where the technology has rules, with metal bridges, since the kit has no diode cell
file mkdir $results/final
check_antennas
repair_antennas -jumper_only
detailed_route -output_drc $results/final/drc.rpt -droute_time_limit $route_time_limit -verbose 1

# fill the gaps in the rows
# The platform bars the half-site filler from the logic, but fill needs it for gaps of one site.
filler_placement [concat {*}[lmap flavour {R L SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose

# GDS with the cells' layouts; the partitions' own GDS is merged into the top's afterwards
# The memories and the sensor have no layout in the kit.
set cell_gds [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
set blocks [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]
write_layout_gds $results/final/$level.gds $cell_gds [join [concat {fakeram.*} $blocks] |]

# time on extracted wires, with the extraction read for each corner
# Read the constraints again after the extraction, so that the port delays count from the reference register
# that the extracted clock tree gives, as at sign-off.
# A layout that the router left with shorts yields no SPEF. Time it then on the timer's own extraction and say so:
# its router markers stand in the DRC report and keep the level open.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "final: no SPEF of a layout with shorts ($message), timed on the extraction for timing"
    extract_for_timing
} else {
    write_spef $results/final/$level.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results/final/$level.spef
    }
}
read_sdc constraints/${level}_func.sdc
report_worst_slack -max
report_worst_slack -min
report_tns
write_summary $results/final/summary.txt

# Rename a net that bears a port's name without being that port's net (a scan chain's end behind the port buffer).
# Read flat from the DEF, it would join the port's net and give it two drivers.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        set name [regsub -all {\W} [$port getName] _]inside
        $net rename $name
        puts "net [$port getName] renamed $name"
    }
}

# Save the database last: make takes it as the mark of a finished stage.
save_stage final
