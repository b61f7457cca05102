# Stage setup

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)

# technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# timing views: the slow corner, and the fast one where the stage is given its views, so that hold is
# repaired at both
if {[info exists ::env(FAST_LIBS)]} {
    define_corners slow fast
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# commands of the layout tool, behind procs of the flow's own
source $::env(LAYOUT_HOOKS)

source flow/lib/outline.tcl
source flow/lib/procs.tcl
source flow/lib/pins.tcl
source flow/$level/setup.tcl
