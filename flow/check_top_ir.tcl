# Top grid drop check

# The sign-off solver sinks each partition's current at a few nodes of its pins, so this check solves the same
# grid with each partition's current spread over its own pins, at its own run's power, and the top's own cells at
# the top's workload power. The sensor rails carry the sensor's 1.5 mA alone.
proc report {message} {
    puts "top grid drop: $message"
}

proc fail {message} {
    report "FAIL $message"
    exit 1
}

foreach name {ODB INSTANCE_POWER PARTITION_POWER LIMIT_PCT SENSOR_AMPS VOLTS OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach path [list $::env(ODB) $::env(INSTANCE_POWER) $::env(PLATFORM_DIR)/setRC.tcl] {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
}
set volts $::env(VOLTS)
set limit $::env(LIMIT_PCT)
file mkdir $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take each layer's sheet resistance from the kit's RC table, per micron at the layer's minimum width, and each
# cut's from the same table. The table stops at M7 and V8, so M8 and M9 take M7's figure and V9 takes V8's.
set table [open $::env(PLATFORM_DIR)/setRC.tcl]
set ohms [dict create]
foreach line [split [read $table] "\n"] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer kohms]} {
        set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
        dict set ohms $layer [expr {1000.0 * $kohms * $width}]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohms]} {
        dict set ohms $layer [expr {1000.0 * $kohms}]
    }
}
close $table
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict set ohms V9 [dict get $ohms V8]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {![dict exists $ohms $layer]} {
        fail "the kit's RC table gives no resistance for $layer"
    }
    [$tech findLayer $layer] setResistance [dict get $ohms $layer]
    report [format "%s at %.3f ohm" $layer [dict get $ohms $layer]]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $volts
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# read the top's instance power and the partitions' own
set watts [dict create]
set stream [open $::env(INSTANCE_POWER)]
gets $stream header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    fail "$::env(INSTANCE_POWER) does not begin with instance ... total_w"
}
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {![string is double -strict [lindex $fields end]]} {
        fail "$::env(INSTANCE_POWER): cannot read '$line'"
    }
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $stream
set partitions [dict create {*}$::env(PARTITION_POWER)]
dict for {name power} $partitions {
    if {[$block findInst $name] eq "NULL"} {
        fail "no partition instance $name"
    }
}

# static drop of one net at the given power of each instance
proc solve {net powers} {
    set block [ord::get_db_block]
    set total 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set power [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
        set_pdnsim_inst_power -inst $name -power $power
        set total [expr {$total + $power}]
    }
    set map $::env(OUT)/$net.voltage.csv
    analyze_power_grid -net $net -voltage_file $map
    set ground [expr {[[$block findNet $net] getSigType] eq "GROUND"}]
    set stream [open $map]
    gets $stream header
    set worst 0.0
    set where ""
    while {[gets $stream line] >= 0} {
        lassign [split $line ","] instance terminal layer x y voltage
        set drop [expr {$ground ? $voltage : $::volts - $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where "$instance at ($x, $y) um"
        }
    }
    close $stream
    if {$where eq ""} {
        fail "the voltage map of $net holds no load pin"
    }
    set percent [expr {100.0 * $worst / $::volts}]
    report [format "%s: %.2f mW, worst %.3f mV (%.3f%%) at %s" $net [expr {1e3 * $total}] [expr {1e3 * $worst}] \
        $percent $where]
    return $percent
}

# core rails at the workload power
set core [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $partitions $name]} {
        dict set core [$inst getName] [dict get $partitions $name]
    } elseif {[dict exists $watts $name]} {
        dict set core [$inst getName] [dict get $watts $name]
    }
}
set results [dict create]
foreach net {VDD VSS} {
    dict set results $net [solve $net $core]
}

# sensor rails at the sensor's own current, which enters the assembler's VDDA and VSSA pins
set sensor [dict create u_assembler [expr {$::env(SENSOR_AMPS) * $volts}]]
foreach net {VDDA VSSA} {
    dict set results $net [solve $net $sensor]
}

set over {}
dict for {net percent} $results {
    if {$percent > $limit} {
        lappend over [format "%s %.3f%%" $net $percent]
    }
}

# The sensor rail's drop adds across the levels: hold the top's and the assembler's together to the rail's limit.
if {[info exists ::env(ASSEMBLER_RAIL_PCT)]} {
    dict for {net share} $::env(ASSEMBLER_RAIL_PCT) {
        if {![dict exists $results $net] || ![string is double -strict $share]} {
            fail "cannot read the assembler's share '$net $share'"
        }
        set sum [expr {[dict get $results $net] + $share}]
        report [format "%s: top %.3f%% and assembler %.3f%% add to %.3f%%" $net [dict get $results $net] $share $sum]
        if {$sum > $::env(RAIL_LIMIT_PCT)} {
            lappend over [format "%s %.3f%% with the assembler, over %s%%" $net $sum $::env(RAIL_LIMIT_PCT)]
        }
    }
}
if {[llength $over]} {
    fail "over the top's $limit% share: [join $over {, }]"
}
report "PASS [join [lmap {net percent} $results {format {%s %.3f%%} $net $percent}] {, }], within the top's $limit% share"
