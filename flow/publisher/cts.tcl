# Publisher clock tree

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/scan_stitch.tcl
source $flow/common/clock_tree.tcl
source $flow/common/libraries.tcl

# Read the placement and constraints
read_db $results/2_place.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PUBLISHER_MIN_LAYER)-$::env(PUBLISHER_MAX_LAYER)

# Price clock wires as M5, on which the trunk and the upper levels run
# The platform prices every clock wire at the lower layers' resistance, which overstates the trunk's delay.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net [[$block findBTerm ring_clk] getNet]

# Take the shard's insertion delay from its slow view
# A view written from a placement without a clock tree has none, and the top cannot be balanced against it.
set shard_latency [view_clock_latency shard $::env(PUBLISHER_SHARD_PIN_SLEW)]
if {$shard_latency <= 0} {
    error "clock: the shard view gives no clock latency; the top needs a view written after the shard's clock tree"
}
puts [format "clock: shard insertion delay %.1f ps from its slow view" $shard_latency]

# Find the shards' boundary registers, which placement has put at the shard pins
set shards [lmap name [instances_of shard] { $block findInst $name }]
set role_of {}
foreach shard $shards {
    set edge [boundary_registers $shard clk]
    foreach role {launch capture} {
        foreach inst [dict get $edge $role] {
            dict set role_of $inst [list [$shard getName] $role]
        }
        puts "clock: [$shard getName] [llength [dict get $edge $role]] $role registers"
    }
}

# Buffer the ports, so that none meets logic directly, and repair slew and load
buffer_ports
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# Sort the sinks of clk into groups by the branch that feeds them
# A clock gate joins a shard's group when every register behind it belongs to that group. Each gate takes the
# clock gate cell of the settings, since the netlist's RVT gate shrinks 2.2 times from SS to FF, far more than the
# shard's tree.
set groups {}
set ungated {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {$master ne "shard"} {
            set lead [expr {-$::env(PUBLISHER_MACRO_LEAD)}]
            dict set groups "macro_[llength [dict keys $groups]]" [dict create branch centre offset $lead \
                sinks [list $iterm] measure [list $iterm] trees {} end [pin_centre $iterm]]
        }
    } elseif {[string match ICG* $master]} {
        set registers [gated_registers $inst]
        set roles [lsort -unique [lmap register $registers {
            expr {[dict exists $role_of $register] ? [dict get $role_of $register] : "core"}
        }]]
        set role [expr {[llength $roles] == 1 ? [lindex $roles 0] : "core"}]
        if {$::env(PUBLISHER_CLOCK_GATE_CELL) ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $::env(PUBLISHER_CLOCK_GATE_CELL)]
        }
        set name "gate_[llength [dict keys $groups]]"
        dict set groups $name [dict create role $role sinks [list $iterm] \
            measure [lmap register $registers { $register findITerm CLK }] \
            trees [list [[$inst findITerm GCLK] getNet]] end [pin_centre $iterm]]
        puts "clock: gate [$inst getName] with [llength $registers] registers on the $role branch"
    } else {
        set role [expr {[dict exists $role_of $inst] ? [dict get $role_of $inst] : "core"}]
        dict lappend ungated $role $iterm
    }
}
dict for {role iterms} $ungated {
    set xs [lmap iterm $iterms { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_centre $iterm] 1 }]
    set end [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set groups "registers_[llength [dict keys $groups]]" [dict create role $role sinks $iterms measure $iterms \
        trees {} end $end]
    puts "clock: [llength $iterms] ungated registers on the $role branch"
}

# Give each group its branch and its offset from the shard registers
set launch_offset $::env(PUBLISHER_LAUNCH_OFFSET)
set capture_offset $::env(PUBLISHER_CAPTURE_OFFSET)
foreach name [dict keys $groups] {
    set group [dict get $groups $name]
    if {![dict exists $group role]} continue
    lassign [dict get $group role] shard role
    if {$shard eq "core"} {
        dict set groups $name branch centre
        dict set groups $name offset 0.0
    } else {
        dict set groups $name branch $shard
        dict set groups $name offset [expr {$role eq "launch" ? $launch_offset : -$capture_offset}]
    }
}

# Record each group's branch and offset, from which the clock report of each corner finds its target
set channel [open $results/3_cts_groups.tsv w]
puts $channel "group\tbranch\toffset_ps"
dict for {name group} $groups {
    puts $channel "$name\t[dict get $group branch]\t[dict get $group offset]"
}
close $channel

# Locate the trunk from the clock port to the die centre and the four branches
# The centre lies midway between the four shard clock pins, which stand at equal distance from it.
set clock_pins [lmap shard $shards { $shard findITerm clk }]
set pin_points [lmap iterm $clock_pins { pin_centre $iterm }]
set spine_x [expr {[tcl::mathop::+ {*}[lmap point $pin_points { lindex $point 0 }]] / 4.0}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $pin_points { lindex $point 1 }]] / 4.0}]
set core [$block getCoreArea]
set trunk_start [to_microns [$core yMin]]

# Add a buffer of the trunk or its branches, with an output net routed on the clock layers
proc add_trunk_buffer {name x y input} {
    set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $output setSigType CLOCK
    place_buffer $name $::env(PUBLISHER_CLOCK_ROOT_BUFFER) $x $y $input $output
    route_net_on_layers $::env(PUBLISHER_CLOCK_LAYERS) [$output getName]
    return $output
}

# Build the trunk up the spine, a buffer at the port and then one every trunk step
set trunk_length [expr {$centre_y - $trunk_start}]
set steps [expr {max(1, int(ceil($trunk_length / $::env(PUBLISHER_CLOCK_TRUNK_STEP))))}]
set input $clock_net
for {set step 0} {$step < $steps} {incr step} {
    set input [add_trunk_buffer "clock_trunk_$step" $spine_x [expr {$trunk_start + $trunk_length * $step / $steps}] $input]
}
set centre_net [add_trunk_buffer clock_centre $spine_x $centre_y $input]
puts [format "clock: trunk of %d buffers from %.1f to %.1f um at x %.1f um" [expr {$steps + 1}] $trunk_start $centre_y $spine_x]

# Split the centre into the core branch and the shard branch, which feeds a south and a north branch and each
# of these two shards
# The shard branch starts with a chain of its own, which waits for core groups that cannot be reached sooner.
set core_net [add_trunk_buffer clock_core $spine_x $centre_y $centre_net]
set shard_branch [odb::dbNet_create $block clock_shards_net]
$shard_branch setSigType CLOCK
route_net_on_layers $::env(PUBLISHER_CLOCK_LAYERS) clock_shards_net
set centre_point [list $spine_x $centre_y]
lassign $::env(PUBLISHER_CLOCK_DELAY_CELLS) low_cell high_cell
build_delay_chain clock_shards_delay $centre_net $shard_branch 0 $centre_point $centre_point \
    $low_cell $::env(PUBLISHER_CLOCK_ROOT_BUFFER) $::env(PUBLISHER_CLOCK_REPEATER_STEP) $::env(PUBLISHER_CLOCK_LAYERS)
set gap $::env(PUBLISHER_CLOCK_PIN_GAP)
set shard_nets {}
foreach side {south north} {
    set side_pins {}
    foreach shard $shards iterm $clock_pins point $pin_points {
        if {($side eq "south") == ([lindex $point 1] < $centre_y)} {
            lappend side_pins [list $shard $iterm $point]
        }
    }
    set side_y [expr {([lindex $side_pins 0 2 1] + [lindex $side_pins 1 2 1]) / 2.0}]
    set side_net [add_trunk_buffer "clock_$side" $spine_x $side_y $shard_branch]
    foreach entry $side_pins {
        lassign $entry shard iterm point
        lassign $point x y
        set x [expr {$x < $spine_x ? $x + $gap : $x - $gap}]
        set pin_net [add_trunk_buffer "clock_[$shard getName]" $x $y $side_net]
        $iterm disconnect
        $iterm connect $pin_net
        dict set shard_nets [$shard getName] [list $pin_net [list $x $y] $iterm]
    }
}

# Move each group's sinks onto a tap net behind a chain of repeaters from its branch
set repeater_cell $::env(PUBLISHER_CLOCK_TAP_BUFFER)
set repeater_step $::env(PUBLISHER_CLOCK_REPEATER_STEP)
set clock_nets [list $ring_clock_net]
dict for {name group} $groups {
    if {[dict get $group branch] eq "centre"} {
        set source $core_net
        set from $centre_point
    } else {
        lassign [dict get $shard_nets [dict get $group branch]] source from
    }
    set tap [odb::dbNet_create $block "clock_${name}_tap"]
    $tap setSigType CLOCK
    foreach iterm [dict get $group sinks] {
        $iterm disconnect
        $iterm connect $tap
    }
    build_delay_chain "clock_${name}_delay" $source $tap 0 $from [dict get $group end] $low_cell $repeater_cell \
        $repeater_step $::env(PUBLISHER_CLOCK_LAYERS)
    dict set groups $name mix {0 0}
    dict set groups $name source $source
    dict set groups $name from $from
    dict set groups $name tap $tap
    if {[llength [dict get $group sinks]] > 1} {
        lappend clock_nets $tap
    }
    lappend clock_nets {*}[dict get $group trees]
}
global_connect
detailed_placement

# Build the trees below the taps, the gates' outputs and the ring clock
clock_tree_synthesis -clk_nets [lmap net $clock_nets { $net getName }] \
    -buf_list $::env(PUBLISHER_CLOCK_BUFFERS) -root_buf $::env(PUBLISHER_CLOCK_TAP_BUFFER) \
    -max_skew $::env(PUBLISHER_CLOCK_MAX_SKEW) -max_slew $::env(PUBLISHER_CLOCK_MAX_SLEW) \
    -apply_ndr none -no_gate_clones
detailed_placement

# Route clock wires at double spacing on the upper layers
set layer_range [string map {- :} $::env(PUBLISHER_CLOCK_LAYERS)]
create_ndr -name clock_double -spacing [list $layer_range *2]
assign_ndr -ndr clock_double -all_clocks

# Report the arrival at each shard pin, each group and the targets that follow from them
# A shard's registers are reached at its pin's arrival plus its insertion delay.
proc measure_groups {} {
    global groups shard_nets shard_latency centre_aim
    estimate_parasitics -placement
    set shard_means {}
    dict for {shard entry} $shard_nets {
        set arrival [mean_arrival [list [lindex $entry 2]]]
        dict set shard_means $shard [expr {$arrival + $shard_latency}]
        puts [format "clock: %-10s pin %6.1f ps, registers %6.1f ps" $shard $arrival [dict get $shard_means $shard]]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $shard_means]] / [dict size $shard_means]}]
    set errors {}
    dict for {name group} $groups {
        set branch [dict get $group branch]
        set base [expr {$branch eq "centre" ? $mean + $centre_aim : [dict get $shard_means $branch]}]
        set target [expr {$base + [dict get $group offset]}]
        set arrival [mean_arrival [dict get $group measure]]
        lassign [arrival_range [dict get $group measure]] early late
        dict set errors $name [expr {$target - $arrival}]
        puts [format "clock: %-12s %-8s %4d sinks, %2d delays, mean %6.1f ps (%6.1f to %6.1f), target %6.1f ps" \
            $name $branch [llength [dict get $group measure]] [chain_delays "clock_${name}_delay"] \
            $arrival $early $late $target]
    }
    return $errors
}

# Aim the centre branch's groups later than their targets by the drift of their chains once routed
# The tree stage estimates the wires of the long repeater chains from the centre slower than extraction times them,
# so these groups arrived 6 to 10 ps early on the routed layout while the shard branch's stayed on target. The
# clock reports judge every group against its own target.
set centre_aim $::env(PUBLISHER_CLOCK_CENTRE_AIM)

# Give each group's error against its target at FF, from a session of its own
# A session reads one corner, so the tree is written out and the clock report reads it back with the fast views.
proc measure_fast {} {
    global results flow
    write_db $results/3_cts_tune.odb
    set slow_libs $::env(MACRO_LIBS)
    set ::env(MACRO_LIBS) $::env(MACRO_FAST_LIBS)
    set ::env(VIEW_CORNER) fast
    set ::env(CLOCK_GROUPS_STAGE) 3_cts_tune
    run_stage_session $flow/publisher/clock_groups.tcl $results/3_cts_tune_fast.log
    set ::env(MACRO_LIBS) $slow_libs
    unset ::env(VIEW_CORNER) ::env(CLOCK_GROUPS_STAGE)
    set errors {}
    set channel [open $results/clock_groups_3_cts_tune_fast.rpt]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 7 && [string is double -strict [lindex $line 6]]} {
            set aim [expr {[lindex $line 1] eq "centre" ? $::centre_aim : 0.0}]
            dict set errors [lindex $line 0] [expr {$aim - [lindex $line 6]}]
        }
    }
    close $channel
    dict for {name error} $errors {
        puts [format "clock: %-12s at FF %+6.1f ps off its target" $name [expr {-$error}]]
    }
    return $errors
}

# Give the mean SS delay of each delay cell in the chains, or its default where none stands
proc delay_steps {} {
    global groups block
    set delays {}
    foreach cell $::env(PUBLISHER_CLOCK_DELAY_CELLS) {
        dict set delays $cell {}
    }
    dict for {name group} $groups {
        for {set index 1} {[set inst [$block findInst "clock_${name}_delay_wait_$index"]] ne "NULL"} {incr index} {
            set cell [[$inst getMaster] getName]
            if {![dict exists $delays $cell]} continue
            set delay [expr {[mean_arrival [list [$inst findITerm Y]]] - [mean_arrival [list [$inst findITerm A]]]}]
            dict lappend delays $cell $delay
        }
    }
    set steps {}
    foreach {cell values} $delays step $::env(PUBLISHER_CLOCK_DELAY_STEPS) {
        if {[llength $values]} {
            set step [expr {max(5.0, [tcl::mathop::+ {*}$values] / [llength $values])}]
        }
        lappend steps $step
    }
    return $steps
}

# List the delay cells of a mix, the cells that shrink more first
proc mix_cells {mix} {
    lassign $::env(PUBLISHER_CLOCK_DELAY_CELLS) low_cell high_cell
    lassign $mix highs lows
    concat [lrepeat $highs $high_cell] [lrepeat $lows $low_cell]
}

# Rebuild a group's chain with a mix of delay cells
proc build_group_chain {name mix} {
    global groups repeater_cell repeater_step
    dict set groups $name mix $mix
    set group [dict get $groups $name]
    build_delay_chain "clock_${name}_delay" [dict get $group source] [dict get $group tap] \
        [tcl::mathop::+ {*}$mix] [dict get $group from] [dict get $group end] [mix_cells $mix] $repeater_cell \
        $repeater_step $::env(PUBLISHER_CLOCK_LAYERS)
}

# Tune each chain to its target at SS and at FF, then trim it at SS
# The offsets hold at both corners while the delays shrink from SS to FF, so a launch chain must shrink less than
# the shard's tree and a capture chain more. Each chain mixes two delay cells, one that shrinks less than the
# shard's tree and one that shrinks more. Each round solves both errors for the SS delay to add in each cell,
# priced by its SS delay in the chains and its ratio from the settings. A core group that is late at SS with no
# delay buffers delays the shard branch, and with it every other target. A chain that comes back to a mix it has
# had keeps the best so far. A group still off its SS target then tries one slow-shrinking delay buffer more or
# less and every size of its last delay buffer and of its tap driver, and keeps the nearest.
proc tune_chains {} {
    global groups block centre_net shard_branch centre_point repeater_cell repeater_step
    set tolerance $::env(PUBLISHER_CLOCK_TOLERANCE)
    set fast_tolerance $::env(PUBLISHER_CLOCK_FAST_TOLERANCE)
    lassign $::env(PUBLISHER_CLOCK_DELAY_CELLS) low_cell high_cell
    lassign $::env(PUBLISHER_CLOCK_DELAY_RATIOS) low_ratio high_ratio
    set default_step $::env(PUBLISHER_CLOCK_DELAY_STEP)
    set tried {}
    set settled {}
    for {set round 1} {$round <= $::env(PUBLISHER_CLOCK_TUNE_ROUNDS)} {incr round} {
        set errors [measure_groups]
        set fast_errors [measure_fast]
        set late 0.0
        dict for {name error} $errors {
            if {[dict get $groups $name branch] eq "centre" && [chain_delays "clock_${name}_delay"] == 0} {
                set late [expr {max($late, -$error)}]
            }
        }
        if {$late > $tolerance} {
            set delays [expr {[chain_delays clock_shards_delay] + max(1, int(round($late / $default_step)))}]
            build_delay_chain clock_shards_delay $centre_net $shard_branch $delays $centre_point $centre_point \
                $low_cell $::env(PUBLISHER_CLOCK_ROOT_BUFFER) $repeater_step $::env(PUBLISHER_CLOCK_LAYERS)
            puts [format "clock: shard branch delayed by %d buffers for a core group %.1f ps late" $delays $late]
            set tried {}
            set settled {}
            global_connect
            detailed_placement
            assign_ndr -ndr clock_double -all_clocks
            continue
        }
        lassign [delay_steps] low_step high_step
        set changed 0
        dict for {name error} $errors {
            set fast_error [dict get $fast_errors $name]
            set miss [expr {max(abs($error) / $tolerance, abs($fast_error) / $fast_tolerance)}]
            if {$miss <= 1.0 || $name in $settled} continue
            set mix [dict get $groups $name mix]
            lassign $mix highs lows
            dict set tried $name $mix $miss
            set high_delay [expr {($fast_error - $error / $low_ratio) / (1.0 / $high_ratio - 1.0 / $low_ratio)}]
            set new_highs [expr {max(0, $highs + int(round($high_delay / $high_step)))}]
            set low_delay [expr {$error - ($new_highs - $highs) * $high_step}]
            set new_lows [expr {max(0, $lows + int(round($low_delay / $low_step)))}]
            set new_mix [list $new_highs $new_lows]
            if {[dict exists $tried $name $new_mix]} {
                set new_mix [lindex [lsort -real -index 1 [lmap {tried_mix tried_miss} [dict get $tried $name] {
                    list $tried_mix $tried_miss
                }]] 0 0]
                lappend settled $name
            }
            if {$new_mix eq $mix} continue
            puts [format "clock: %-12s from %d and %d to %d and %d delay buffers of %s and %s" $name {*}$mix \
                {*}$new_mix $high_cell $low_cell]
            build_group_chain $name $new_mix
            set changed 1
        }
        if {!$changed} break
        global_connect
        detailed_placement
        assign_ndr -ndr clock_double -all_clocks
    }

    # Trim at SS, and weigh the FF error that a trim leaves by the ratio of the cells that shrink less
    # Legalizing the trimmed chains moves their cells, so trim again what it leaves off its target.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set errors [measure_groups]
        set trimmed 0
        dict for {name error} $errors {
            if {abs($error) <= $tolerance} continue
            incr trimmed
            set group [dict get $groups $name]
            set measure [dict get $group measure]
            set arrival [mean_arrival $measure]
            set target [expr {$arrival + $error}]
            set fast_error [dict get $fast_errors $name]
            set chain "clock_${name}_delay"
            lassign [dict get $group mix] highs lows
            set mixes [list [list $highs $lows]]
            if {$error > 0} {
                lappend mixes [list $highs [expr {$lows + 1}]]
            } elseif {$lows} {
                lappend mixes [list $highs [expr {$lows - 1}]]
            }
            set best {}
            foreach mix $mixes {
                if {$mix ne [dict get $groups $name mix]} {
                    build_group_chain $name $mix
                    estimate_parasitics -placement
                }
                set count [tcl::mathop::+ {*}$mix]
                set driver [chain_driver $chain]
                set last [lindex [mix_cells $mix] end]
                set waits [expr {$count ? [lsort -unique [concat $last $::env(PUBLISHER_CLOCK_TRIM_CELLS)]] : [list {}]}]
                foreach wait_cell $waits {
                    if {$count} {
                        [$block findInst "${chain}_wait_$count"] swapMaster [[ord::get_db] findMaster $wait_cell]
                    }
                    foreach cell $::env(PUBLISHER_CLOCK_TRIM_CELLS) {
                        $driver swapMaster [[ord::get_db] findMaster $cell]
                        set shift [expr {[mean_arrival $measure] - $arrival}]
                        set slow_miss [expr {abs($error - $shift)}]
                        set fast_miss [expr {abs($fast_error - $shift / $low_ratio)}]
                        set miss [expr {max($slow_miss / $tolerance, $fast_miss / $fast_tolerance)}]
                        if {![llength $best] || $miss < [lindex $best 3]} {
                            set best [list $mix $wait_cell $cell $miss $slow_miss $shift]
                        }
                    }
                }
            }
            lassign $best mix wait_cell cell miss slow_miss shift
            dict set fast_errors $name [expr {$fast_error - $shift / $low_ratio}]
            if {$mix ne [dict get $groups $name mix]} {
                build_group_chain $name $mix
            }
            set count [tcl::mathop::+ {*}$mix]
            if {$count} {
                [$block findInst "${chain}_wait_$count"] swapMaster [[ord::get_db] findMaster $wait_cell]
            }
            [chain_driver $chain] swapMaster [[ord::get_db] findMaster $cell]
            puts [format "clock: %-12s trimmed to %d delays, the last %s, driver %s, %.1f ps off" $name $count \
                $wait_cell $cell $slow_miss]
        }
        if {!$trimmed} break
        global_connect
        detailed_placement
        assign_ndr -ndr clock_double -all_clocks
    }
    measure_groups
    measure_fast
}
tune_chains

# Keep the clock networks as they stand through the repairs
puts "clock: [hold_clock_network [list $clock_net $ring_clock_net]] clock cells held"

# Time the built tree with the budgets taken from the mean register arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Repair setup, then hold within the hold buffer budget, and legalize
# Hold repair alone may use the delay cells, which the weak sizes' bar keeps from every other repair.
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $results/3_cts_hold_before.rpt
repair_timing -setup -skip_pin_swap -setup_margin $::env(PUBLISHER_SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(PUBLISHER_HOLD_CELLS)]
repair_timing -hold -skip_pin_swap -hold_margin $::env(PUBLISHER_HOLD_MARGIN) \
    -max_buffer_percent $::env(PUBLISHER_HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(PUBLISHER_HOLD_CELLS)]
detailed_placement

# Tune the chains again to the resized registers, and repair the hold checks that this leaves short
# Repair sizes the registers and the leaves' loads change, which moves the groups by up to 20 ps.
hold_clock_network [list $clock_net $ring_clock_net] 0
tune_chains
puts "clock: [hold_clock_network [list $clock_net $ring_clock_net]] clock cells held again"
unset_dont_use [get_lib_cells $::env(PUBLISHER_HOLD_CELLS)]
repair_hold_misses $::env(PUBLISHER_HOLD_MARGIN) -skip_pin_swap \
    -max_buffer_percent $::env(PUBLISHER_HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(PUBLISHER_HOLD_CELLS)]
detailed_placement
check_placement -verbose
check_supplies
report_utilization

# Report the tree and the timing
report_clock_groups shard $shard_latency $results/3_cts_clock.rpt
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $results/3_cts_timing.rpt
report_worst_slack -min -digits 1 >> $results/3_cts_timing.rpt
report_tns -digits 1 >> $results/3_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $results/3_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $results/3_cts_timing.rpt

# Save the tree
file delete $results/3_cts_tune.odb
write_db $results/3_cts.odb
write_def $results/3_cts.def
puts "cts: wrote $results/3_cts.odb"
