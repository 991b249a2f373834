# Timing repair of the ECO'd top on extracted wires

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

# Keep the repair to the ECO's own cells and the nets that reach them
# The rest of the top passed sign-off in release 1.1. Its paths that now read within the repair margins on this
# extraction are left as they were, so that the change stays in the cones and their repair.
set start {}
set channel [open $results/start_cells.tsv]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name master
    dict set start $name $master
}
close $channel
set block [ord::get_db_block]
set frozen_cells {}
set eco_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [[$inst getMaster] getName]} {
        lappend frozen_cells $name
    } else {
        dict set eco_cells $inst 1
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $eco_cells [$iterm getInst]]} {
            set touched 1
            break
        }
    }
    if {!$touched} {
        lappend frozen_nets [$net getName]
    }
}
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_nets]
puts "eco: repair kept to [dict size $eco_cells] cells and [expr {[llength [$block getNets]] - [llength $frozen_nets]}]\
    nets, [llength $frozen_cells] start cells untouched"

# Repair slew, load and setup in functional mode, then hold in both modes, and route the changed nets again
global_route -start_incremental
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints $::env(SDC)
    extract_for_timing $rules
    if {$mode eq "func"} {
        # Lift the case analysis on scan_en while slew is repaired. Repair passes over constant nets, and sign-off
        # holds scan_en's tree to the slew limit too.
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin $::env(PUBLISHER_SLEW_MARGIN)
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -setup -setup_margin $::env(PUBLISHER_ECO_SETUP_MARGIN) -skip_pin_swap
    }
    # Hold repair alone may use the delay cells, which the weak sizes' bar keeps from every other repair, and only in
    # functional mode. Hold repair also sizes cells where setup allows it, and in shift mode, with its 10 ns period,
    # it put delay cells in place of port and repair buffers on paths that have 60 ps to spare in functional mode.
    if {$mode eq "func"} {
        unset_dont_use [get_lib_cells $::env(PUBLISHER_HOLD_CELLS)]
    }
    repair_hold_misses $::env(PUBLISHER_ECO_HOLD_MARGIN) -setup_margin $::env(PUBLISHER_HOLD_SETUP_GUARD) \
        -max_buffer_percent $::env(PUBLISHER_HOLD_BUFFER_PERCENT)
    set_dont_use [get_lib_cells $::env(PUBLISHER_HOLD_CELLS)]
}

# Place only new and resized cells: every other start cell is locked around legalization
set status {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set status $inst PLACED
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst was} $status {
    $inst setPlacementStatus $was
}
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results/5_eco_drc.rpt -droute_time_limit $::env(PUBLISHER_ROUTE_TIME_LIMIT) -verbose 1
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
