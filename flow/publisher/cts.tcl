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
# A clock gate joins a shard's group when every register behind it belongs to that group.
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
build_delay_chain clock_shards_delay $centre_net $shard_branch 0 $centre_point $centre_point \
    $::env(PUBLISHER_CLOCK_DELAY_CELL) $::env(PUBLISHER_CLOCK_ROOT_BUFFER) $::env(PUBLISHER_CLOCK_REPEATER_STEP) \
    $::env(PUBLISHER_CLOCK_LAYERS)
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
set delay_cell $::env(PUBLISHER_CLOCK_DELAY_CELL)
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
    build_delay_chain "clock_${name}_delay" $source $tap 0 $from [dict get $group end] $delay_cell $repeater_cell \
        $repeater_step $::env(PUBLISHER_CLOCK_LAYERS)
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
    global groups shard_nets shard_latency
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
        set base [expr {$branch eq "centre" ? $mean : [dict get $shard_means $branch]}]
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

# Add or remove delay buffers in each chain until its group meets its target, then trim it
# A core group that is late with no delay buffers delays the shard branch, and with it every other target. A delay
# buffer is priced from the chain itself once it holds two or more. A chain that comes back to a length it has
# had keeps the best of its lengths so far. A group still off its target tries one delay buffer more or less and
# every size of its last delay buffer and of its tap driver, and keeps the nearest.
proc tune_chains {} {
    global groups block centre_net shard_branch centre_point delay_cell repeater_cell repeater_step
    set tolerance $::env(PUBLISHER_CLOCK_TOLERANCE)
    set default_step $::env(PUBLISHER_CLOCK_DELAY_STEP)
    set tried {}
    set settled {}
    for {set round 1} {$round <= $::env(PUBLISHER_CLOCK_TUNE_ROUNDS)} {incr round} {
        set errors [measure_groups]
        set late 0.0
        dict for {name error} $errors {
            if {[dict get $groups $name branch] eq "centre" && [chain_delays "clock_${name}_delay"] == 0} {
                set late [expr {max($late, -$error)}]
            }
        }
        if {$late > $tolerance} {
            set delays [expr {[chain_delays clock_shards_delay] + max(1, int(round($late / $default_step)))}]
            build_delay_chain clock_shards_delay $centre_net $shard_branch $delays $centre_point $centre_point \
                $delay_cell $::env(PUBLISHER_CLOCK_ROOT_BUFFER) $repeater_step $::env(PUBLISHER_CLOCK_LAYERS)
            puts [format "clock: shard branch delayed by %d buffers for a core group %.1f ps late" $delays $late]
            set tried {}
            set settled {}
            global_connect
            detailed_placement
            assign_ndr -ndr clock_double -all_clocks
            continue
        }
        set changed 0
        dict for {name error} $errors {
            if {abs($error) <= $tolerance || $name in $settled} continue
            set group [dict get $groups $name]
            set chain "clock_${name}_delay"
            set delays [chain_delays $chain]
            dict set tried $name $delays $error
            set step $default_step
            if {$delays >= 2} {
                set head [[$block findInst "${chain}_wait_1"] findITerm A]
                set after [[$block findInst "${chain}_1"] findITerm A]
                set step [expr {max(5.0, ([mean_arrival [list $after]] - [mean_arrival [list $head]]) / $delays)}]
            }
            set new_delays [expr {max(0, $delays + int(round($error / $step)))}]
            if {[dict exists $tried $name $new_delays]} {
                set best [lindex [lsort -real -index 1 [lmap {count miss} [dict get $tried $name] {
                    list $count [expr {abs($miss)}]
                }]] 0 0]
                lappend settled $name
                set new_delays $best
            }
            if {$new_delays == $delays} continue
            build_delay_chain $chain [dict get $group source] [dict get $group tap] $new_delays \
                [dict get $group from] [dict get $group end] $delay_cell $repeater_cell $repeater_step \
                $::env(PUBLISHER_CLOCK_LAYERS)
            set changed 1
        }
        if {!$changed} break
        global_connect
        detailed_placement
        assign_ndr -ndr clock_double -all_clocks
    }

    set errors [measure_groups]
    dict for {name error} $errors {
        if {abs($error) <= $tolerance} continue
        set group [dict get $groups $name]
        set measure [dict get $group measure]
        set target [expr {[mean_arrival $measure] + $error}]
        set chain "clock_${name}_delay"
        set delays [chain_delays $chain]
        set counts [list $delays [expr {$error > 0 ? $delays + 1 : max(0, $delays - 1)}]]
        set best {}
        foreach count [lsort -unique $counts] {
            if {$count != [chain_delays $chain]} {
                build_delay_chain $chain [dict get $group source] [dict get $group tap] $count \
                    [dict get $group from] [dict get $group end] $delay_cell $repeater_cell $repeater_step \
                    $::env(PUBLISHER_CLOCK_LAYERS)
                estimate_parasitics -placement
            }
            set driver [chain_driver $chain]
            set waits [expr {$count ? $::env(PUBLISHER_CLOCK_TRIM_CELLS) : [list $delay_cell]}]
            foreach wait_cell $waits {
                if {$count} {
                    [$block findInst "${chain}_wait_$count"] swapMaster [[ord::get_db] findMaster $wait_cell]
                }
                foreach cell $::env(PUBLISHER_CLOCK_TRIM_CELLS) {
                    $driver swapMaster [[ord::get_db] findMaster $cell]
                    set miss [expr {abs($target - [mean_arrival $measure])}]
                    if {![llength $best] || $miss < [lindex $best 3]} {
                        set best [list $count $wait_cell $cell $miss]
                    }
                }
            }
        }
        lassign $best count wait_cell cell miss
        if {$count != [chain_delays $chain]} {
            build_delay_chain $chain [dict get $group source] [dict get $group tap] $count \
                [dict get $group from] [dict get $group end] $delay_cell $repeater_cell $repeater_step \
                $::env(PUBLISHER_CLOCK_LAYERS)
        }
        if {$count} {
            [$block findInst "${chain}_wait_$count"] swapMaster [[ord::get_db] findMaster $wait_cell]
        }
        [chain_driver $chain] swapMaster [[ord::get_db] findMaster $cell]
        puts [format "clock: %-12s trimmed to %d delays, the last %s, driver %s, %.1f ps off" $name $count \
            $wait_cell $cell $miss]
    }
    global_connect
    detailed_placement
    assign_ndr -ndr clock_double -all_clocks
    measure_groups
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

# Record each group's branch and offset, from which the clock report of each corner finds its target
set channel [open $results/3_cts_groups.tsv w]
puts $channel "group\tbranch\toffset_ps"
dict for {name group} $groups {
    puts $channel "$name\t[dict get $group branch]\t[dict get $group offset]"
}
close $channel

# Save the tree
write_db $results/3_cts.odb
write_def $results/3_cts.def
puts "cts: wrote $results/3_cts.odb"
