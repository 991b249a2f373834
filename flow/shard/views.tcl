# Shard timing view for the top

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/libraries.tcl

# Read the placement and the constraints without the clock port's driver
# A driver on the clock port would be counted into every arc of the view.
read_db $results/2_place.odb
set ::env(SDC_TIMING_VIEW) 1
read_constraints $::env(SDC)
source $::env(RC_TCL)

# Write the slow view from estimated wires
estimate_parasitics -placement
write_timing_model -library_name shard_slow -cell_name shard $results/shard_slow.lib
puts "views: wrote $results/shard_slow.lib"
