# Publisher timing repair on extracted wires

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/corners.tcl
source $flow/common/clock_tree.tcl

# Read the routed layout at the slow and the fast corner, the shards by their view of each corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner ff $lib
}
read_db $results/4_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PUBLISHER_MIN_LAYER)-$::env(PUBLISHER_MAX_LAYER) \
    -clock $::env(PUBLISHER_MIN_LAYER)-$::env(PUBLISHER_MAX_LAYER)

# Time the extracted wires in both modes
# Extraction follows every reading of the constraints, since a later port load is timed wrongly until then.
set rules $::env(EXTRACTION_RULES)
extract_for_timing $rules
report_stage_timing $results/5_eco_before_func.rpt
set ::env(SIGNOFF_MODE) shift
read_constraints $::env(SDC)
extract_for_timing $rules
report_stage_timing $results/5_eco_before_shift.rpt

# Route the nets that a repair has changed, and leave the rest as they are
# Extraction reads a changed net as its bare pins until it is routed again, which hides its load from the next
# repair. On such readings the shift-mode hold pass padded 341 ends that met hold.
proc route_repairs {report} {
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $report -droute_time_limit $::env(PUBLISHER_ROUTE_TIME_LIMIT) -verbose 1
}

# Give each clock group's branch and its errors against its target at SS and FF on the routed wires, in ps
# Each corner is read in a session of its own by the clock report, which writes its late arrivals and errors.
proc routed_group_errors {} {
    global results flow
    write_db $results/4_trim.odb
    set errors {}
    set slow_libs $::env(MACRO_LIBS)
    set ::env(CLOCK_GROUPS_STAGE) 4_trim
    foreach corner {slow fast} {
        set ::env(VIEW_CORNER) $corner
        set ::env(MACRO_LIBS) [expr {$corner eq "fast" ? $::env(MACRO_FAST_LIBS) : $slow_libs}]
        run_stage_session $flow/publisher/clock_groups.tcl $results/4_trim_$corner.log
        set channel [open $results/clock_groups_4_trim_$corner.rpt]
        while {[gets $channel line] >= 0} {
            if {[llength $line] == 7 && [string is double -strict [lindex $line 6]]} {
                dict set errors [lindex $line 0] branch [lindex $line 1]
                dict set errors [lindex $line 0] $corner [lindex $line 6]
            }
        }
        close $channel
    }
    set ::env(MACRO_LIBS) $slow_libs
    unset ::env(VIEW_CORNER) ::env(CLOCK_GROUPS_STAGE)
    file delete $results/4_trim.odb
    return $errors
}

# Give a held clock cell another master, and hold it again
proc swap_held_cell {inst cell} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $cell]
    $inst setDoNotTouch $held
}

# Give a pin's late rising arrival at the slow corner, in ps
proc pin_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Take the last delay buffer out of a chain: its input net drives what it drove, and its output net goes
proc remove_last_delay {chain count} {
    set block [ord::get_db_block]
    set inst [$block findInst "${chain}_wait_$count"]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set held [$input isDoNotTouch]
    $inst setDoNotTouch 0
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach load $loads {
        set load_held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $input
        [$load getInst] setDoNotTouch $load_held
    }
    odb::dbNet_destroy $output
    $input setDoNotTouch $held
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
}

# Trim the clock groups that routing moved off their targets
# The tree stage tunes the chains on placement estimates, and the routed wires move some groups by up to 13 ps. A
# group off its tolerance at either corner takes the size of its tap driver and of its last delay buffer among the
# trim cells that brings both corners nearest, its FF shift taken as its SS shift over the trim cells' ratio.
proc trim_routed_groups {errors} {
    set block [ord::get_db_block]
    set ratio [lindex $::env(PUBLISHER_CLOCK_DELAY_RATIOS) 0]
    set trimmed 0
    dict for {name error} $errors {
        set boundary [expr {[dict get $error branch] ne "centre"}]
        set slow_tolerance [expr {$boundary ? $::env(PUBLISHER_CLOCK_ROUTED_BOUNDARY_TOLERANCE) \
            : $::env(PUBLISHER_CLOCK_ROUTED_TOLERANCE)}]
        set fast_tolerance $::env(PUBLISHER_CLOCK_ROUTED_TOLERANCE)
        set slow_error [dict get $error slow]
        set fast_error [dict get $error fast]
        if {abs($slow_error) <= $slow_tolerance && abs($fast_error) <= $fast_tolerance} continue
        set chain "clock_${name}_delay"
        set driver [chain_driver $chain]
        set measure [clock_sinks_below [[$driver findITerm Y] getNet]]
        set arrival [mean_arrival $measure]
        set count [chain_delays $chain]
        set last [expr {$count ? [$block findInst "${chain}_wait_$count"] : ""}]
        set best {}
        foreach wait_cell [expr {$count ? $::env(PUBLISHER_CLOCK_TRIM_CELLS) : [list {}]}] {
            if {$count} {
                swap_held_cell $last $wait_cell
            }
            foreach cell $::env(PUBLISHER_CLOCK_TRIM_CELLS) {
                swap_held_cell $driver $cell
                set shift [expr {[mean_arrival $measure] - $arrival}]
                set miss [expr {max(abs($slow_error + $shift) / $slow_tolerance, \
                    abs($fast_error + $shift / $ratio) / $fast_tolerance)}]
                if {![llength $best] || $miss < [lindex $best 2]} {
                    set best [list $wait_cell $cell $miss $shift]
                }
            }
        }
        lassign $best wait_cell cell miss shift
        if {$count} {
            swap_held_cell $last $wait_cell
        }
        swap_held_cell $driver $cell

        # A group that no size brings within both tolerances, and that is late, loses its last delay buffer
        # The sizes move a group by a few ps only; one delay buffer moves it by its whole delay (about 14 ps at SS
        # and 9 at FF), which release 1.3's gate_2 needed at +6.7 ps at SS and +12.1 at FF.
        set removed 0
        if {$count > 1 && $miss > 1.0 && $slow_error + $shift > 0 && $fast_error + $shift / $ratio > 0} {
            set wait_delay [expr {[pin_arrival [$last findITerm Y]] - [pin_arrival [$last findITerm A]]}]
            set removed_shift [expr {$shift - $wait_delay}]
            set removed_miss [expr {max(abs($slow_error + $removed_shift) / $slow_tolerance, \
                abs($fast_error + $removed_shift / $ratio) / $fast_tolerance)}]
            if {$removed_miss < $miss} {
                remove_last_delay $chain $count
                set shift $removed_shift
                set removed 1
            }
        }
        puts [format "clock trim: %-12s %+5.1f ps at SS and %+5.1f ps at FF, shifted %+5.1f ps by %s and %s" \
            $name $slow_error $fast_error $shift \
            [expr {$removed ? "removing delay buffer $count" : $count ? $wait_cell : "no delay buffer"}] $cell]
        incr trimmed
    }
    return $trimmed
}

# Trim the clock groups on the routed wires, and route the trimmed nets again
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
for {set pass 1} {$pass <= 3} {incr pass} {
    extract_for_timing $rules
    global_route -start_incremental
    set trimmed [trim_routed_groups [routed_group_errors]]
    puts "clock trim: pass $pass, $trimmed groups trimmed"
    route_repairs $results/5_eco_drc.rpt
    if {!$trimmed} break
}

# Repair slew, load and setup in functional mode
# Lift the case analysis on scan_en while slew is repaired. Repair passes over constant nets, and sign-off holds
# scan_en's tree to the slew limit too.
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
extract_for_timing $rules
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(PUBLISHER_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(PUBLISHER_ECO_SETUP_MARGIN) -skip_pin_swap
route_repairs $results/5_eco_drc.rpt

# Speed up the paths still short of the margin on their routed wires
extract_for_timing $rules
speed_up_critical_paths ss $::env(PUBLISHER_SPEEDUP_MARGIN) 3

# Repair hold in both modes, each on the wires that the other left
# Hold repair alone may use the delay cells, which the weak sizes' bar keeps from every other repair, and only in
# functional mode. Hold repair also sizes cells where setup allows it, and in shift mode, with its 10 ns period,
# it put delay cells in place of port and repair buffers on paths that have 60 ps to spare in functional mode.
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints $::env(SDC)
    extract_for_timing $rules
    global_route -start_incremental
    if {$mode eq "func"} {
        unset_dont_use [get_lib_cells $::env(PUBLISHER_HOLD_CELLS)]
    }
    repair_hold_misses $::env(PUBLISHER_ECO_HOLD_MARGIN) -setup_margin $::env(PUBLISHER_HOLD_SETUP_GUARD) \
        -max_buffer_percent $::env(PUBLISHER_HOLD_BUFFER_PERCENT)
    set_dont_use [get_lib_cells $::env(PUBLISHER_HOLD_CELLS)]
    route_repairs $results/5_eco_drc.rpt
}

# Speed up again the paths that the hold passes left short of the margin, where hold allows it
# A hold buffer at a register's input, in shift mode above all, lies on that register's long paths too.
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
extract_for_timing $rules
speed_up_critical_paths ss $::env(PUBLISHER_SPEEDUP_MARGIN) 3 [expr {$::env(PUBLISHER_ECO_HOLD_MARGIN) + 10}]
set channel [open $results/5_eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $channel]] router violations, [check_wiring] wiring faults"
close $channel
check_supplies
check_macros

# Save the repaired layout before extraction, which drops the router's patches
write_db $results/5_eco.odb
write_def $results/5_eco.def
puts "eco: wrote $results/5_eco.odb"

# Report the clock arrivals and the timing on the extracted wires
extract_for_timing $rules
report_utilization
report_clock_groups shard [view_clock_latency shard $::env(PUBLISHER_SHARD_PIN_SLEW)] $results/5_eco_clock.rpt
report_boundary_timing shard $results/5_eco_boundary.rpt
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints $::env(SDC)
    extract_for_timing $rules
    report_stage_timing $results/5_eco_timing_$mode.rpt
    puts "eco: $mode mode"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
