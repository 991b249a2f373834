# Scan chain stitching by location

# Follow a clock pin back through buffers, inverters and clock gates to its port
# Returns the port and the number of inversions, or nothing for a clock that starts inside the block.
proc clock_root {iterm} {
    set inversions 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set iterm [$inst findITerm A]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
}

# Find the instance or input port that drives a data pin, through buffers and inverters
proc data_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return [list inst $driver]
        }
        set iterm [$driver findITerm A]
    }
}

# Order the flops of one chain as passes across the block, starting on the side of its scan input
# Returns the flops in chain order. Each pass runs along a band of equal flop count, and the bands alternate in
# direction so that the chain comes back to the side where it started.
proc serpentine {flops start_x pass_height} {
    if {![llength $flops]} {
        return {}
    }
    set placed [lmap flop $flops {
        set box [$flop getBBox]
        list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set placed [lsort -integer -index 2 $placed]
    set low [lindex $placed 0 2]
    set high [lindex $placed end 2]
    set passes [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $pass_height))))}]
    set count [llength $placed]
    set xs [lmap entry $placed { lindex $entry 1 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set westward [expr {$start_x > $middle}]
    set order {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set band [lrange $placed [expr {$pass * $count / $passes}] [expr {($pass + 1) * $count / $passes - 1}]]
        set direction [expr {($pass % 2 == 0) == $westward ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 1 $band] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# Order flops as serpentines, one group after another
# group_of gives a flop's group as {planned clock offset, name}; groups run from the latest offset to the earliest,
# and each serpentine starts where the last one ended. Without groups the flops make one serpentine.
proc serpentine_by_group {flops start_x pass_height group_of} {
    if {![dict size $group_of]} {
        return [serpentine $flops $start_x $pass_height]
    }
    set members {}
    foreach flop $flops {
        if {![dict exists $group_of $flop]} {
            error "scan: [$flop getName] has no clock group"
        }
        dict lappend members [dict get $group_of $flop] $flop
    }
    set keys [lsort -real -decreasing -index 0 [lsort -index 1 [dict keys $members]]]
    set order {}
    foreach key $keys {
        set part [serpentine [dict get $members $key] $start_x $pass_height]
        lappend order {*}$part
        set box [[lindex $part end] getBBox]
        set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return $order
}

# Stitch the scan flops of each clock into chains of equal length
# chains: list of {clock port, first scan port index, chain count}; async_inputs: ports that feed synchronizers.
# A chain holds flops of one clock only, falling-edge flops first, and never ends on the first stage of a
# synchronizer, which is a flop whose data comes from another clock's flop or from an asynchronous input.
# group_of, where given, orders each chain's flops by clock group (see serpentine_by_group).
proc stitch_scan_chains {chains async_inputs pass_height {in_port scan_in} {out_port scan_out} {group_of {}}} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    # Sort the scan flops by clock and edge
    set domain_of {}
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^SDF([HL])} $master -> edge]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {![llength $root]} {
            error "scan: [$inst getName] has a clock that no clock port drives"
        }
        lassign $root port inversions
        set falling [expr {($edge eq "L") != ($inversions % 2)}]
        dict set domain_of $inst $port
        dict lappend flops $port [list $inst $falling]
    }
    set known [lmap chain $chains { lindex $chain 0 }]
    foreach port [dict keys $flops] {
        if {$port ni $known} {
            error "scan: [llength [dict get $flops $port]] scan flops on clock $port, which has no chains"
        }
    }

    # Find the first stages of synchronizers
    set first_stages {}
    dict for {inst port} $domain_of {
        set source [data_source [$inst findITerm D]]
        lassign $source kind what
        if {($kind eq "port" && $what in $async_inputs) ||
            ($kind eq "inst" && [dict exists $domain_of $what] && [dict get $domain_of $what] ne $port)} {
            dict set first_stages $inst 1
        }
    }
    puts "scan: [dict size $first_stages] first stages of synchronizers kept off the chain ends"

    # Split each clock's flops into chains by height and order each chain
    foreach chain $chains {
        lassign $chain port first count
        if {![dict exists $flops $port]} {
            error "scan: no scan flops on clock $port"
        }
        set members [lmap entry [dict get $flops $port] {
            set box [[lindex $entry 0] getBBox]
            list {*}$entry [expr {[$box yMin] + [$box yMax]}]
        }]
        set members [lsort -integer -index 2 $members]
        set total [llength $members]
        for {set k 0} {$k < $count} {incr k} {
            set index [expr {$first + $k}]
            set scan_in [$block findBTerm "$in_port\[$index\]"]
            set scan_out [$block findBTerm "$out_port\[$index\]"]
            if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
                error "scan: no port pair $in_port\[$index\] and $out_port\[$index\]"
            }
            set part [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
            set start_x [[$scan_in getBBox] xMin]
            set falling {}
            set rising {}
            foreach entry $part {
                lassign $entry flop edge
                if {$edge} {
                    lappend falling $flop
                } else {
                    lappend rising $flop
                }
            }
            set step [expr {$pass_height * $units}]
            set order [concat [serpentine_by_group $falling $start_x $step $group_of] \
                [serpentine_by_group $rising $start_x $step $group_of]]

            # Move a synchronizer's first stage off the end of the chain
            set at [expr {[llength $order] - 1}]
            while {$at >= 0 && [dict exists $first_stages [lindex $order $at]]} {
                incr at -1
            }
            if {$at < 0} {
                error "scan: chain $index holds only first stages of synchronizers"
            }
            set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]

            # Connect the chain from its scan input to its scan output
            set previous [$scan_in getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "$in_port\[$index\]"]
                $scan_in connect $previous
            }
            set length 0.0
            set last_box [$scan_in getBBox]
            foreach flop $order {
                set si [$flop findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $previous
                set qn [$flop findITerm QN]
                set previous [$qn getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getName]"]
                    $qn connect $previous
                }
                set box [$flop getBBox]
                set length [expr {$length + abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
                set last_box $box
            }
            $scan_out disconnect
            $scan_out connect $previous
            puts [format "scan: chain %d on %s, %d flops, %.0f um of stitching" \
                $index $port [llength $order] [expr {$length / $units}]]
        }
    }
    puts "scan: [remove_dead_drivers] dead tie and buffer cells removed"
}
