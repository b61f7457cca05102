# Hand-off views of one level

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set handoff $::env(RESULTS)/handoff
set step $::env(STEP)
file mkdir $handoff

read_db $::env(RESULTS)/final/$level.odb

# Rename a net that bears a port's name without being that port's net (a chain's end behind the port buffer).
# Verilog would read it as the port, so the netlist writer renames it alone and the SPEF no longer matches.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        set name [regsub -all {\W} [$port getName] _]inside
        $net rename $name
        puts "net [$port getName] renamed $name"
    }
}

# netlist and extracted parasitics
# Fill, decap and tap cells carry no logic, so they stay in the layout and out of the netlist.
if {$step eq "parasitics"} {
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    puts "left out of the netlist: [join $physical_only {, }]"

    # Extract first: a layout with shorts or opens stops here, before either file is written.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/$level.spef
    write_verilog -remove_cells $physical_only $handoff/$level.v
    puts "wrote $handoff/$level.v and $handoff/$level.spef"
    exit
}

# timing views of the slow corner, or of the corner being modelled
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_spef $handoff/$level.spef
set ::clock_tree_built 1

# constraints of one mode as read on the final layout
# The written file names the reference registers of the port delays, so it reads without /opt/signoff/sdc.tcl.
if {$step eq "constraints"} {
    set mode $::env(MODE)
    read_sdc constraints/${level}_$mode.sdc
    report_worst_slack -max
    report_worst_slack -min
    write_sdc -digits 3 $handoff/${level}_$mode.sdc
    puts "wrote $handoff/${level}_$mode.sdc"
    exit
}

# port budgets of the partitions in one mode
if {$step eq "budgets"} {
    read_sdc constraints/${level}_$::env(MODE).sdc
    report_worst_slack -max
    report_worst_slack -min
    source flow/handoff_budgets.tcl
    exit
}

# Replace a layer's obstruction over the whole die by strips that leave every free track open, with the
# clearance that a neighbour's wire on it needs, so that the chip can route its buses over the block.
proc open_free_tracks {file layer offset pitch clearance} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set strips {}
    for {set free [expr {$offset - $pitch}]} {$free < $width} {set free [expr {$free + $pitch}]} {
        set west [expr {max(0.0, $free + $clearance)}]
        set east [expr {min($width, $free + $pitch - $clearance)}]
        if {$east > $west} {
            lappend strips [format "     RECT  %.3f 0.000 %.3f %.3f ;" $west $east $height]
        }
    }
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    set kept {}
    set in_obs 0
    set skipping 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> found]} {
            set skipping [expr {$found eq $layer}]
            if {$skipping && !$replaced} {
                lappend kept "    LAYER $layer ;" {*}$strips
                set replaced 1
            }
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skipping 0
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    if {!$replaced} {
        error "no $layer obstruction in $file"
    }
    set output [open $file w]
    puts -nonewline $output [join $kept "\n"]
    close $output
    puts "$layer obstruction of $file left open on [llength $strips] free tracks"
}

# Give each supply the pads of the layout as pins on M9, adding any that the abstract lacks, and a pin on the M8
# strap of the same net under each pad, where the pad's via stack lands, so that the chip can reach either layer.
proc add_supply_pins {file nets} {
    set block [ord::get_db_block]
    set input [open $file]
    set text [read $input]
    close $input

    foreach net $nets {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "no supply pin $net in the layout"
        }

        # M8 straps of the net
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
                    lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {ord::dbu_to_microns $value}]
                }
            }
        }

        # Pads of the layout, and the M8 strap that crosses the pad's M9 strap nearest the pad. The core rails cross
        # under their pads, but the sensor rail's M8 pair runs midway between its two pads, a few um from each.
        set pads {}
        set landings {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set pad [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
                lappend pads [format "%.3f %.3f %.3f %.3f" {*}$pad]
                lassign $pad x0 y0 x1 y1
                set nearest ""
                foreach strap $straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 > $x0 || $sx1 < $x1} {
                        continue
                    }
                    set distance [expr {max(0.0, max($sy0 - $y1, $y0 - $sy1))}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        if {$distance == 0} {
                            set bottom [expr {max($y0, $sy0)}]
                            set top [expr {min($y1, $sy1)}]
                        } else {
                            set bottom $sy0
                            set top $sy1
                        }
                        set nearest [list $distance [format "%.3f %.3f %.3f %.3f" $x0 $bottom $x1 $top]]
                    }
                }
                if {$nearest eq ""} {
                    error "$net pad at [format {%.3f %.3f} $x0 $y0]: no M8 strap of its net crosses its M9 strap"
                }
                lappend landings [lindex $nearest 1]
                if {[lindex $nearest 0] > 0} {
                    puts "$net pad at [format {%.3f %.3f} $x0 $y0]: M8 pin [format %.3f [lindex $nearest 0]] um from the pad"
                }
            }
        }
        set landings [lsort -unique $landings]

        # pads that the abstract already holds
        set kept {}
        set found [regexp -indices "\n  PIN $net\n.*?\n  END $net\n" $text span]
        if {$found} {
            set pin [string range $text {*}$span]
            foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $pin] {
                lappend kept [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
            }
        }
        set ports {}
        set added 0
        foreach pad $pads {
            if {$pad ni $kept} {
                lappend ports "    PORT" "      LAYER M9 ;" "        RECT  $pad ;" "    END"
                incr added
            }
        }
        foreach landing $landings {
            lappend ports "    PORT" "      LAYER M8 ;" "        RECT  $landing ;" "    END"
        }

        # Insert the ports into the pin, or write the pin where the abstract dropped it.
        if {$found} {
            set end [expr {[lindex $span 1] - [string length "  END $net\n"] + 1}]
            set text "[string range $text 0 [expr {$end - 1}]][join $ports "\n"]\n[string range $text $end end]"
        } else {
            set use [expr {[$bterm getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
            set lines [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" {*}$ports "  END $net"]
            set obs [string first "\n  OBS" $text]
            if {$obs < 0} {
                error "no OBS section in $file"
            }
            set text "[string range $text 0 $obs][join $lines "\n"]\n[string range $text [expr {$obs + 1}] end]"
        }
        puts "$net: [llength $pads] pads on M9 ([llength $kept] kept by the abstract, $added added), [llength $landings] on M8"
    }

    set output [open $file w]
    puts -nonewline $output $text
    close $output
}

# timing model of one corner
if {$step eq "model"} {
    set corner [string tolower $::env(CORNER)]
    read_sdc $::env(SDC)
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
    puts "wrote $handoff/${level}_$corner.lib"

    # write the abstract once, with the slow model
    if {$corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
        if {[info exists ::env(FREE_TRACK_LAYER)]} {
            open_free_tracks $handoff/$level.lef $::env(FREE_TRACK_LAYER) $::env(FREE_TRACK_OFFSET) \
                $::env(FREE_TRACK_PITCH) $::env(FREE_TRACK_CLEARANCE)
        }
        if {[info exists ::env(SUPPLY_PINS)]} {
            add_supply_pins $handoff/$level.lef $::env(SUPPLY_PINS)
        }
        puts "wrote $handoff/$level.lef"
    }
    exit
}

error "unknown hand-off step '$step'"
