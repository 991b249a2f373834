# Shard placement

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/scan_swap.tcl
source $flow/common/scan_stitch.tcl
source $flow/common/spares.tcl
source $flow/common/libraries.tcl

# Read the floorplan and constraints
read_db $results/1_floorplan.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SHARD_MIN_LAYER)-$::env(SHARD_MAX_LAYER)

# Place the cells around the open scan inputs
set density $::env(SHARD_PLACE_DENSITY)
global_placement -timing_driven -density $density

# Stitch four chains by location and place again around them
# The shard's reset arrives registered on clk, so no input of the shard feeds a synchronizer.
stitch_scan_chains [list [list clk 0 $::env(SHARD_SCAN_CHAINS)]] {} 3.0
global_placement -incremental -timing_driven -density $density

# Add the spare clusters over the logic, to be legalized with it
insert_spares -mix $::env(SPARE_MIX) -tie $::env(SPARE_TIE) -pitch $::env(SHARD_SPARE_PITCH) \
    -reach $::env(SPARE_REACH) -halo $::env(SHARD_MACRO_HALO)

# Repair slew, load and fanout, scan_en's tree among them, then setup, and legalize
# Setup repair keeps the logic and its pin order, so that the equivalence check of this netlist stays short.
estimate_parasitics -placement
repair_design_case_ports
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Check macros, supplies and constraints on the placed netlist
check_macros
check_supplies
check_constraints $results/2_place_setup.rpt
report_utilization

# Report setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $results/2_place_timing.rpt
report_tns -digits 1 >> $results/2_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $results/2_place_timing.rpt

# Save the placement, its netlist and the abstract for the top
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
write_abstract_lef -bloat_occupied_layers $results/shard.lef
puts "place: wrote $results/2_place.odb"
