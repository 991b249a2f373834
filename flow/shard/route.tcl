# Shard routing

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/corners.tcl
source $flow/common/clock.tcl

# Read the clock tree with the slow and fast corners
read_views {ss SS_LIBS ff FF_LIBS}
read_db $results/3_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SHARD_MIN_LAYER)-$::env(SHARD_MAX_LAYER) -clock $::env(SHARD_CLOCK_LAYERS)

# Route globally and report congestion
set_global_routing_layer_adjustment $::env(SHARD_MIN_LAYER)-$::env(SHARD_MAX_LAYER) $::env(SHARD_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $results/4_congestion.rpt -verbose

# Time the global routes
estimate_parasitics -global_routing
report_clock_arrivals clk
report_stage_timing $results/4_global_route_unrepaired_timing.rpt

# Repair on the global routes: slew and load with scan_en free, setup, then hold in both modes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints $::env(SDC)
repair_timing -setup -setup_margin $::env(SHARD_SETUP_MARGIN) -skip_pin_swap
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints $::env(SDC)
    estimate_parasitics -global_routing
    repair_hold_misses $::env(SHARD_HOLD_MARGIN) \
        -max_buffer_percent $::env(SHARD_HOLD_BUFFER_PERCENT)
}
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
detailed_placement
global_route -end_incremental -congestion_report_file $results/4_congestion_repaired.rpt
check_placement -verbose

# Report the repaired global routes
estimate_parasitics -global_routing
report_utilization
report_clock_arrivals clk
report_stage_timing $results/4_global_route_timing.rpt
write_db $results/4_global_route.odb
write_def $results/4_global_route.def
puts "route: wrote $results/4_global_route.odb"

# Route in detail
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1
check_supplies
check_macros

# Save the routed layout before extraction, which drops the router's patches
write_db $results/5_route.odb
write_def $results/5_route.def
puts "route: wrote $results/5_route.odb"

# Time the routed wires
extract_for_timing $::env(EXTRACTION_RULES)
report_clock_arrivals clk
report_stage_timing $results/5_route_timing.rpt
