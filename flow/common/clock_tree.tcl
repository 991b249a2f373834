# Clock tree procedures

# Convert database units to microns and back
proc to_microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc to_units {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Give the centre of an instance pin in microns
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [to_microns $x] [to_microns $y]
}

# Tell whether an instance is a flop
proc is_register {inst} {
    regexp {^S?DFF|^SDF} [[$inst getMaster] getName]
}

# Give the register whose D pin is the only load of a gate's output, through buffers, or nothing
proc sole_register_load {inst} {
    while 1 {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        if {[llength $outputs] != 1} {
            return {}
        }
        set loads {}
        foreach load [[lindex $outputs 0] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} {
            return {}
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[is_register $inst]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return {}
        }
    }
}

# Find the registers that an output pin drives, through buffers and inverters
# A register behind one gate that feeds nothing else counts too, since a synchronous reset or an enable puts a
# gate in front of some capture registers.
proc loaded_registers {iterm} {
    set registers {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[is_register $inst]} {
                if {[[$load getMTerm] getName] eq "D"} {
                    lappend registers $inst
                }
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[set register [sole_register_load $inst]] ne ""} {
                lappend registers $register
            }
        }
    }
    return $registers
}

# Sort the registers at the edge of one block into launch and capture sets
# Launch registers drive the block's inputs and capture registers take its outputs, each through one wire and
# buffers. A register that plays both parts is reported and left out. The pins entry gives each register's pin.
proc boundary_registers {block_inst clock_pin} {
    set launch {}
    set capture {}
    set pins {}
    foreach iterm [$block_inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq $clock_pin} continue
        if {[$iterm isInputSignal]} {
            lassign [data_source $iterm] kind source
            if {$kind eq "inst" && [is_register $source]} {
                lappend launch $source
                dict set pins $source $iterm
            }
        } else {
            foreach register [loaded_registers $iterm] {
                lappend capture $register
                dict set pins $register $iterm
            }
        }
    }
    set launch [lsort -unique $launch]
    set capture [lsort -unique $capture]
    set both {}
    foreach inst $launch {
        if {$inst in $capture} {
            lappend both $inst
        }
    }
    if {[llength $both]} {
        puts "clock: [llength $both] registers at [$block_inst getName] both launch and capture, left on the core tree"
    }
    dict create launch [remove_items $launch $both] capture [remove_items $capture $both] pins $pins
}

# Remove the items of one list from another
proc remove_items {items removed} {
    set kept {}
    foreach item $items {
        if {$item ni $removed} {
            lappend kept $item
        }
    }
    return $kept
}

# List the registers behind a clock gate
proc gated_registers {gate} {
    set registers {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [is_register [$load getInst]]} {
            lappend registers [$load getInst]
        }
    }
    return $registers
}

# Give the mean late clock arrival at a list of pins, in the session's time unit
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
    }
    expr {$total / [llength $iterms]}
}

# Give the earliest and latest late clock arrival at a list of pins
proc arrival_range {iterms} {
    set arrivals [lmap iterm $iterms { get_property [sta::db_to_sta_pin $iterm] arrival_max_rise }]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Place a new buffer at x y in microns, between two nets
proc place_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_units $x] [to_units $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Give count points spread along an L-shaped path, horizontal leg first, the last one at its end
proc path_points {from to count} {
    lassign $from x0 y0
    lassign $to x1 y1
    set horizontal [expr {abs($x1 - $x0)}]
    set length [expr {$horizontal + abs($y1 - $y0)}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / double($count)}]
        if {$along <= $horizontal} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
        }
        lappend points [list $x $y]
    }
    return $points
}

# Build a chain of delay buffers and repeaters from a net to a tap net, replacing any earlier chain of that name
# The delay buffers (NAME_wait_N) stand at the start of the path and the repeaters (NAME_N) along it, one each
# step, the last at its end driving the tap net, from which the tree below is built. The delay buffers take the
# listed cells in turn, the last one repeated. The nets between them are routed on the given layers.
proc build_delay_chain {name source tap delays from to delay_cells repeater_cell step layers} {
    set block [ord::get_db_block]
    remove_delay_chain $name
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {max(1, int(ceil($length / $step)))}]
    set cells {}
    for {set index 1} {$index <= $delays} {incr index} {
        set cell [lindex $delay_cells [expr {min($index, [llength $delay_cells]) - 1}]]
        lappend cells "${name}_wait_$index" $cell $from
    }
    set index 0
    foreach point [path_points $from $to $repeaters] {
        incr index
        lappend cells "${name}_$index" $repeater_cell $point
    }
    set input $source
    set count [expr {[llength $cells] / 3}]
    set index 0
    foreach {inst_name master point} $cells {
        incr index
        if {$index == $count} {
            set output $tap
        } else {
            set output [odb::dbNet_create $block "${inst_name}_net"]
            $output setSigType CLOCK
            route_net_on_layers $layers [$output getName]
        }
        place_buffer $inst_name $master {*}$point $input $output
        set input $output
    }
}

# Remove a chain of delay buffers and repeaters and the nets between them
proc remove_delay_chain {name} {
    set block [ord::get_db_block]
    foreach prefix [list "${name}_wait_" "${name}_"] {
        for {set index 1} {[set inst [$block findInst "$prefix$index"]] ne "NULL"} {incr index} {
            odb::dbInst_destroy $inst
            set net [$block findNet "$prefix${index}_net"]
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Count the delay buffers of a chain
proc chain_delays {name} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst "${name}_wait_[expr {$index + 1}]"] ne "NULL"} {
        incr index
    }
    return $index
}

# Give the last repeater of a chain, which drives its tap net
proc chain_driver {name} {
    set block [ord::get_db_block]
    set index 1
    while {[$block findInst "${name}_[expr {$index + 1}]"] ne "NULL"} {
        incr index
    }
    $block findInst "${name}_$index"
}

# Keep every buffer, inverter and clock gate of a clock network as it stands, or free them again with hold 0
# Repairs would otherwise resize them and move the arrivals that the chains were tuned to.
proc hold_clock_network {nets {hold 1}} {
    set held 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch] != $hold} {
                $inst setDoNotTouch $hold
                incr held
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $held
}

# Give a block's insertion delay from its timing view among the macro libraries, or 0 where it has none
# The view gives the earliest and the latest register of the rising edge against the slew at its clock pin. The
# delay is their mean at the given slew, interpolated in the table.
proc view_clock_latency {cell slew} {
    foreach lib $::env(MACRO_LIBS) {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![regexp [string map [list CELL $cell] {cell\s*\(\s*"?CELL"?\s*\)}] $text]} continue
        set latencies {}
        foreach kind {min max} {
            set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
            if {![regexp $pattern $text match template values]} {
                return 0.0
            }
            set values [split $values ,]
            set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
            set index [split [lindex [regexp -inline $pattern $text] 1] ,]
            if {[llength $index] != [llength $values]} {
                set index [list 0]
                set values [lrange $values 0 0]
            }
            set latency [lindex $values end]
            for {set point 1} {$point < [llength $index]} {incr point} {
                set low [lindex $index [expr {$point - 1}]]
                set high [lindex $index $point]
                if {$slew <= $high} {
                    set start [lindex $values [expr {$point - 1}]]
                    set latency [expr {$start + ($slew - $low) / double($high - $low) * ([lindex $values $point] - $start)}]
                    break
                }
            }
            lappend latencies $latency
        }
        return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
    }
    return 0.0
}

# List the register and macro clock pins below a clock net, through buffers, inverters and clock gates
proc clock_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                lappend sinks $load
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Report the arrival at each shard clock pin, each tap group and each macro, and the spread over all sinks
# A block's registers are reached at its pin's arrival plus its insertion delay. The groups are found by
# their tap nets, named clock_GROUP_tap.
proc report_clock_groups {block_cell latency report} {
    set block [ord::get_db_block]
    set channel [open $report w]
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_cell} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set pin [mean_arrival [list $iterm]]
            set registers [expr {$pin + $latency}]
            lappend arrivals $registers
            set line [format "clock: %-24s pin %6.1f ps, registers %6.1f ps" [$inst getName] $pin $registers]
            puts $line
            puts $channel $line
        }
    }
    set taps {}
    foreach net [$block getNets] {
        if {[string match clock_*_tap [$net getName]]} {
            dict set taps [$net getName] $net
        }
    }
    foreach name [lsort -dictionary [dict keys $taps]] {
        set net [dict get $taps $name]
        set sinks [clock_sinks_below $net]
        if {![llength $sinks]} continue
        lassign [arrival_range $sinks] early late
        set mean [mean_arrival $sinks]
        foreach sink $sinks {
            lappend arrivals [mean_arrival [list $sink]]
        }
        set master [[[lindex $sinks 0] getInst] getMaster]
        set kind [expr {[$master isBlock] ? [$master getName] : "registers"}]
        set line [format "clock: %-24s %5d %-16s mean %6.1f ps, %6.1f to %6.1f ps" [$net getName] [llength $sinks] $kind \
            $mean $early $late]
        puts $line
        puts $channel $line
    }
    set line [format "clock: all sinks of both levels %6.1f to %6.1f ps, spread %5.1f ps" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    puts $line
    puts $channel $line
    close $channel
}

# Report the worst setup and hold slack of the paths into and out of a block, which its clock arrival closes
proc report_boundary_timing {block_cell report} {
    set cells [get_cells -filter "ref_name == $block_cell" *]
    set clock_pins [get_pins -of_objects $cells -filter "direction == input && is_clock"]
    set inputs [get_pins -of_objects $cells -filter "direction == input && !is_clock"]
    set channel [open $report w]
    foreach {label from to} [list "out of $block_cell" $clock_pins {} "into $block_cell" {} $inputs] {
        foreach {delay check} {max setup min hold} {
            set options [expr {[llength $from] ? [list -from $from] : [list -to $to]}]
            set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            set line "timing: $label $check worst slack $slack"
            puts $line
            puts $channel $line
        }
    }
    close $channel
}
