# Synthesis of one level

set top $::env(LEVEL)
set netlist $::env(NETLIST)
set reports [file dirname $netlist]
set_thread_count $::env(THREADS)

# libraries
# The cell libraries come first because the first file sets the time unit, which is ps for the kit's cells.
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS)
read_liberty -dont_use $::env(DONT_USE) {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)

# register rules
# Keep every register under its RTL name and polarity, so that the sign-off's register matching and the
# equivalence check see the same state as the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}

# RTL parameters of this level, as NAME=VALUE words
set parameters {}
if {[info exists ::env(PARAMETERS)]} {
    foreach parameter $::env(PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# build
synthesize -stages $reports/stages
report_results
report_cell_usage > $reports/cells.rpt
write_netlist $netlist
