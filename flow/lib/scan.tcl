# Scan flops and chains

# scan twin of a flop master, empty for any other cell
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive flavour]} {
        return "SDF${edge}x${drive}_$flavour"
    }
    return ""
}

# replace every flop by its scan twin under the same name
# Each scan input is tied to its own output until the chains are stitched, so no input floats.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block "${name}_scan_output"]
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]

        # keep the flop in its fence
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        foreach pin {CLK D QN} {
            if {[dict get $nets $pin] ne "NULL"} {
                [$flop findITerm $pin] connect [dict get $nets $pin]
            }
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect [dict get $nets QN]
        incr count
    }
    puts "swapped $count flops for scan flops"
}

# scan flops of one clock, in the order of a serpentine over strips of the given height
proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# stitch the chains by location, each chain within one clock
# Chains are shared among the clocks in proportion to their flops, with at least one chain each. Falling-edge
# flops lead their chain, so that each flop shifts once a cycle, and no chain ends on a synchronizer's first stage.
proc stitch_scan_chains {chains {partitions {}}} {
    set found {}
    foreach clock [lmap c [all_clocks] {get_name $c}] {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst findITerm SI] ne "NULL"} {
                lappend flops $inst
            }
        }
        lappend found [list $clock [lsort -unique $flops]]
    }

    # A flop that two clocks reach goes with the smaller domain.
    set groups {}
    set taken {}
    foreach entry [lsort -command compare_domains $found] {
        lassign $entry clock flops
        set own {}
        foreach flop $flops {
            if {![dict exists $taken $flop]} {
                dict set taken $flop 1
                lappend own $flop
            }
        }
        if {[llength $own]} {
            dict set groups $clock $own
        }
    }
    set total [tcl::mathop::+ {*}[lmap {clock flops} $groups {llength $flops}]]
    set first 0
    set left $chains
    set clocks_left [dict size $groups]
    dict for {clock flops} $groups {
        incr clocks_left -1
        set share [expr {max(1, min($left - $clocks_left, int(round(double($chains) * [llength $flops] / $total))))}]
        if {$clocks_left == 0} {
            set share $left
        }
        set ordered [serpentine $flops 10.0]
        set size [expr {int(ceil(double([llength $ordered]) / $share))}]
        set segments {}
        for {set k 0} {$k < $share} {incr k} {
            lappend segments [lrange $ordered [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        }

        # Behind the partitions a top chain comes from the north band. Give each chain a column of the die instead,
        # run it from north to south, and end it on its share of the south strip's flops, near its scan_out port.
        if {[llength $partitions]} {
            set south {}
            set rest {}
            foreach flop $flops {
                lassign [$flop getLocation] x y
                if {[ord::dbu_to_microns $y] < $::strip_south} {
                    lappend south [list $flop $x]
                } else {
                    lappend rest [list $flop $x]
                }
            }
            set south [lsort -integer -index 1 $south]
            set rest [lsort -integer -index 1 $rest]
            set rest_size [expr {int(ceil(double([llength $rest]) / $share))}]
            set south_size [expr {int(ceil(double([llength $south]) / $share))}]
            set segments {}
            for {set k 0} {$k < $share} {incr k} {
                set column [lmap entry [lrange $rest [expr {$k * $rest_size}] [expr {($k + 1) * $rest_size - 1}]] {
                    list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] 1]}]
                set tail [lmap entry [lrange $south [expr {$k * $south_size}] [expr {($k + 1) * $south_size - 1}]] {
                    lindex $entry 0}]
                lappend segments [concat [lmap entry [lsort -integer -decreasing -index 1 $column] {lindex $entry 0}] $tail]
            }
        }
        for {set k 0} {$k < $share} {incr k} {
            set index [expr {$first + $k}]
            connect_chain $index [lindex $segments $k] [chain_through_partitions $index $partitions]
        }
        puts "clock $clock: [llength $flops] flops on chains $first to [expr {$first + $share - 1}]"
        incr first $share
        incr left -$share
    }
}

proc compare_domains {a b} {
    set size [expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}]
    if {$size != 0} {
        return $size
    }
    string compare [lindex $a 0] [lindex $b 0]
}

# Run chain index through the partitions' own chains in the given order, and return the net on which it goes on.
proc chain_through_partitions {index partitions} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $partitions {
        set partition [$block findInst $name]
        set input [$partition findITerm "scan_in\[$index\]"]
        $input disconnect
        $input connect $previous
        set output [$partition findITerm "scan_out\[$index\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan_out_$index"]
            $output connect $previous
        }
    }
    return $previous
}

# join one chain from scan_in[index], or from the given net, to scan_out[index]
proc connect_chain {index flops {start ""}} {
    set block [ord::get_db_block]
    set leading {}
    set trailing {}
    foreach flop $flops {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend leading $flop
        } else {
            lappend trailing $flop
        }
    }
    set flops [concat $leading $trailing]
    if {[llength $flops] > 1 && [string match *meta* [[lindex $flops end] getName]]} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }

    set previous $start
    if {$previous eq ""} {
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    }
    foreach flop $flops {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Take scan_out off its tie cell and drive it from the last flop.
    # Synthesis may put a buffer between the tie and the port. Remove that driver too, or its net keeps the
    # port's name and the written netlist drives the port twice.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    set loads 0
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
    }
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && $loads == 0} {
        foreach iterm [$tied getITerms] {
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[$iterm isOutputSignal] && ([string match TIE* $master] || [string match BUF* $master])} {
                odb::dbInst_destroy $cell
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
}
