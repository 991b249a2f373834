# Publisher routing

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/libraries.tcl

# Read the clock tree and the constraints of a built tree
read_db $results/3_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PUBLISHER_MIN_LAYER)-$::env(PUBLISHER_MAX_LAYER) \
    -clock $::env(PUBLISHER_MIN_LAYER)-$::env(PUBLISHER_MAX_LAYER)

# Route globally, and go on with overflow where the settings allow it so that detailed routing can show the faults
set congestion [expr {$::env(PUBLISHER_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_report_file $results/4_route_congestion.rpt -verbose {*}$congestion

# Route in detail
# Timing is repaired after routing, on extracted wires. On the global routes, which read setup 20 to 60 ps worse,
# repair added 14,000 buffers.
detailed_route -output_drc $results/4_route_drc.rpt -bottom_routing_layer $::env(PUBLISHER_MIN_LAYER) \
    -top_routing_layer $::env(PUBLISHER_MAX_LAYER) -droute_time_limit $::env(PUBLISHER_ROUTE_TIME_LIMIT) -verbose 1
set channel [open $results/4_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $violations router violations, [check_wiring] wiring faults"

# Report setup and hold on the global estimate of the routed netlist
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Save the routed design
write_db $results/4_route.odb
write_def $results/4_route.def
puts "route: wrote $results/4_route.odb"
