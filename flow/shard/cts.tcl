# Shard clock tree

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/corners.tcl
source $flow/common/clock.tcl

# Read the placement with the slow and fast corners
read_views {ss SS_LIBS ff FF_LIBS}
read_db $results/2_place.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

# Estimate clock wires on the trunk layer
# The platform prices every clock wire at the resistance of the lower layers, about 2.7 times that of M5,
# which makes the tree builder insert far more levels than the routed tree needs.
set_wire_rc -clock -layer $::env(SHARD_CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SHARD_MIN_LAYER)-$::env(SHARD_MAX_LAYER) -clock $::env(SHARD_CLOCK_LAYERS)

# Build the register tree, the SRAM clock pins among its sinks
# The tree builder balances each SRAM clock pin against the registers and drives it from a buffer of its own,
# so no separate macro tree arises.
clock_tree_synthesis -buf_list $::env(SHARD_CLOCK_BUFFERS) -root_buf $::env(SHARD_CLOCK_ROOT_BUFFER) \
    -max_skew $::env(SHARD_CLOCK_MAX_SKEW) -max_slew $::env(SHARD_CLOCK_MAX_SLEW) -apply_ndr none
lead_macro_clocks clk $::env(SHARD_CLOCK_ROOT_BUFFER)

# Give every clock net double spacing on the clock layers
create_ndr -name clock_double -spacing $::env(SHARD_CLOCK_SPACING)
assign_ndr -ndr clock_double -all_clocks
puts "clock: [llength [clock_trunk_nets]] trunk nets and their leaves on rule clock_double"

# Time the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_arrivals clk

# Buffer every port, since sign-off wants a buffer between each switching port and the logic
buffer_ports

# Repair slew and load with scan_en free, then setup
# Under case analysis the scan_en tree has no slew, yet sign-off holds it to the Liberty limits.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints $::env(SDC)
repair_timing -setup -setup_margin $::env(SHARD_SETUP_MARGIN) -skip_pin_swap

# Repair hold at both corners in functional mode, then in shift mode
# Only the ends that miss the margin are padded, and the buffers are capped. Shift mode adds the scan inputs,
# whose early budget there is zero.
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints $::env(SDC)
    estimate_parasitics -placement
    repair_hold_misses $::env(SHARD_HOLD_MARGIN) \
        -max_buffer_percent $::env(SHARD_HOLD_BUFFER_PERCENT)
}
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
detailed_placement
check_placement -verbose

# Check macros, supplies and constraints
check_macros
check_supplies
check_constraints $results/3_cts_setup.rpt
report_utilization

# Report the tree and the timing
estimate_parasitics -placement
report_clock_arrivals clk
report_clock_skew -digits 1
report_stage_timing $results/3_cts_timing.rpt

# Save the tree
write_db $results/3_cts.odb
write_def $results/3_cts.def
puts "cts: wrote $results/3_cts.odb"
