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

# Repair slew and load with scan_en free, setup in functional mode, then hold in both modes
# The routes of the changed nets are opened and routed again at the end, so that the rest stays as it was.
# Under case analysis the scan_en tree has no slew, yet sign-off holds it to the Liberty limits.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints $::env(SDC)
    extract_for_timing $rules
    if {$mode eq "func"} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
    repair_hold_misses $::env(SHARD_ECO_HOLD_MARGIN) \
        -max_buffer_percent $::env(SHARD_HOLD_BUFFER_PERCENT)
}
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results/6_eco_drc.rpt -verbose 1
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
