# Layout hooks for laypnr

# Steps that need laypnr's own options sit behind these procedures, so that the
# stage scripts keep to plain OpenROAD commands. Another router replaces this file.

# Extract parasitics and time on them at once
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Repair hold only at ends that miss, not at those already within the margin
proc repair_hold_misses {margin args} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}

# Check the routed wires against the rules and write the violations
proc check_routed_wires {report} {
    detailed_route -check_only -output_drc $report
}

# Keep one net to a range of routing layers
proc route_net_on_layers {layers net} {
    set_net_routing -layers $layers $net
}

# Repair slew, capacitance and fanout, also on nets behind ports held by case analysis
proc repair_design_case_ports {} {
    repair_design -case_ports
}

# Run a stage script in a session of its own, which inherits this session's environment, and wait for it
proc run_stage_session {script log} {
    exec laypnr -threads $::env(LAYOUT_THREADS) -exit $script >& $log
}
