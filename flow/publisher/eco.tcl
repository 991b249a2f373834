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
        repair_timing -setup -setup_margin $::env(PUBLISHER_SETUP_MARGIN) -skip_pin_swap
    }
    repair_hold_misses $::env(PUBLISHER_ECO_HOLD_MARGIN) -setup_margin $::env(PUBLISHER_HOLD_SETUP_GUARD) \
        -max_buffer_percent $::env(PUBLISHER_HOLD_BUFFER_PERCENT)
}

# Pad the core clock's interface outputs against the later reference of flat timing
# Hold repair would spend the buffer budget elsewhere first, so each short output gets buffers of its own in front
# of its port, named as hold buffers, until it holds by the repair's margin past the guarded reference.
set ::env(SIGNOFF_MODE) func
set ::output_hold_guard $::env(PUBLISHER_OUTPUT_HOLD_GUARD)
read_constraints $::env(SDC)
extract_for_timing $rules
set margin $::env(PUBLISHER_ECO_HOLD_MARGIN)
set padded {}
foreach port [get_ports -filter "direction == output" {ingest_ready egress_* gap_ready}] {
    set name [get_full_name $port]
    for {set count 0} {[get_property $port slack_min] < $margin} {incr count} {
        if {$count == $::env(PUBLISHER_OUTPUT_HOLD_BUFFERS)} {
            error "eco: $name holds by [format %.1f [get_property $port slack_min]] ps after $count buffers"
        }
        insert_buffer -buffer_cell $::env(PUBLISHER_OUTPUT_HOLD_CELL) -net [get_nets -of_objects $port] \
            -buffer_name hold_output -net_name hold_output
    }
    if {$count} {
        lappend padded [format "%s: %d buffers, hold slack %.1f ps" $name $count [get_property $port slack_min]]
    }
}
puts "eco: [llength $padded] core outputs padded against the guarded reference"
foreach line $padded {
    puts "eco:   $line"
}
unset ::output_hold_guard
read_constraints $::env(SDC)
detailed_placement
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
