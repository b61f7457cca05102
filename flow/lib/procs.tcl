# Flow procedures

# save a stage as a database and a DEF
proc save_stage {stage} {
    set folder $::results/$stage
    file mkdir $folder
    write_db $folder/$::level.odb
    write_def $folder/$::level.def
    write_verilog $folder/$::level.v
    puts "saved $folder/$::level.odb"
}

# open the database of an earlier stage
proc load_stage {stage} {
    read_db $::results/$stage/$::level.odb
    read_sdc constraints/${::level}_func.sdc
    source $::platform/setRC.tcl
}

# Leave scan_en free in the layout, so that its buffer tree is built and the shift paths get hold repair.
# The sign-off modes hold it by case analysis.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

# round down or up to a grid in microns
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# instances of the given masters, sorted by name
proc instances_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}
proc compare_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

# macro size in microns
proc master_width {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}
proc master_height {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# fix a macro at its lower left corner
proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# area of the standard cells as they will stand after the scan flop swap
proc placed_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# routing blockage on a list of layers over a box in microns
proc block_routing {layers box} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach name $layers {
        odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    }
}

# hard placement blockage over a box in microns
proc block_placement {box} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
}

# bounding box of an instance in microns
proc instance_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# partition power grid: rails, M5 and M6 straps, and memories joined on M4
proc build_core_grid {memories} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains Core -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    if {[llength $memories]} {
        define_pdn_grid -name memories -voltage_domains Core -macro -cells $memories -halo {1.0 1.0 1.0 1.0}
        add_pdn_connect -grid memories -layers {M4 M5}
    }
}

# write a partition's abstract: every layer in use is closed over the die, then the listed
# keep-outs replace the closed layers that the partition does not route on
proc write_partition_abstract {file keepouts} {
    write_abstract_lef -bloat_occupied_layers $file
    set layers [dict keys $keepouts]
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    set kept {}
    set in_obs 0
    set skipping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$layer in $layers}]
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} {
            dict for {layer boxes} $keepouts {
                lappend kept "    LAYER $layer ;"
                foreach box $boxes {
                    lappend kept "     RECT  [join [lmap value $box {format %.3f $value}] { }] ;"
                }
            }
            set in_obs 0
            set skipping 0
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set output [open $file w]
    puts -nonewline $output [join $kept "\n"]
    close $output
}
