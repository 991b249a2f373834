# Shard timing ECO on the routed layout

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/corners.tcl
source $flow/common/clock.tcl

# Read the routed layout with the slow and fast corners
read_views {ss SS_LIBS ff FF_LIBS}
read_db $results/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SHARD_MIN_LAYER)-$::env(SHARD_MAX_LAYER) -clock $::env(SHARD_CLOCK_LAYERS)

# Time the extracted wires in both modes
# Extraction follows every reading of the constraints, since a later port load is timed wrongly until then.
set rules $::env(EXTRACTION_RULES)
extract_for_timing $rules
report_stage_timing $results/6_eco_before_func.rpt
set ::env(SIGNOFF_MODE) shift
read_constraints $::env(SDC)
extract_for_timing $rules
report_stage_timing $results/6_eco_before_shift.rpt

# Route the nets that a repair has changed, and leave the rest as they are
# Extraction reads a changed net as its bare pins until it is routed again, which hides its load from the next
# repair.
proc route_repairs {report} {
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
}

# Repair slew and load with scan_en free, then setup in functional mode
# Under case analysis the scan_en tree has no slew, yet sign-off holds it to the Liberty limits.
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
extract_for_timing $rules
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -skip_pin_swap
route_repairs $results/6_eco_drc.rpt

# Speed up the paths still short of the margin on their routed wires
extract_for_timing $rules
speed_up_critical_paths ss $::env(SHARD_SPEEDUP_MARGIN) 3

# Repair hold in both modes, each on the wires that the other left
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints $::env(SDC)
    extract_for_timing $rules
    global_route -start_incremental
    repair_hold_misses $::env(SHARD_ECO_HOLD_MARGIN) \
        -max_buffer_percent $::env(SHARD_HOLD_BUFFER_PERCENT)
    route_repairs $results/6_eco_drc.rpt
}

# Speed up again the paths that the hold passes left short of the margin, where hold allows it
# A hold buffer at a register's input, in shift mode above all, lies on that register's long paths too.
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
extract_for_timing $rules
speed_up_critical_paths ss $::env(SHARD_SPEEDUP_MARGIN) 3 [expr {$::env(SHARD_ECO_HOLD_MARGIN) + 10}]
check_supplies
check_macros

# Save the repaired layout before extraction
write_db $results/6_eco.odb
write_def $results/6_eco.def
puts "eco: wrote $results/6_eco.odb"

# Time the repaired layout in both modes, and check the limits with scan_en free
extract_for_timing $rules
report_utilization
report_clock_arrivals clk
report_stage_timing $results/6_eco_timing_func.rpt
set ::env(SIGNOFF_MODE) shift
read_constraints $::env(SDC)
extract_for_timing $rules
report_stage_timing $results/6_eco_timing_shift.rpt
unset_case_analysis [get_ports scan_en]
extract_for_timing $rules
report_check_types -max_slew -max_capacitance -violators
