# Shard fill and final views

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/corners.tcl

# Read the repaired layout
read_views {ss SS_LIBS}
read_db $results/6_eco.odb

# Fill every gap in the rows
filler_placement $::env(SHARD_FILL_CELLS)
check_placement -verbose
check_supplies
check_macros

# Check the wires and the rules once more
check_routed_wires $results/final_drc.rpt

# Save the final database, DEF and netlist
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
puts "finish: wrote $results/final.odb"

# Stream the GDS with the cells' layouts, the SRAMs as black boxes
set platform $::env(PLATFORM_DIR)
set black_boxes [lsort -unique [lmap lef $::env(MACRO_LEFS) { file rootname [file tail $lef] }]]
exec $::env(GDS_PYTHON) $flow/common/merge_gds.py --def $results/final.def --top shard \
    --tech $platform/KLayout/asap7.lyt --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
    --gds {*}$::env(CELL_GDS) --black-box {*}$black_boxes --out $results/final.gds >@ stdout 2>@ stderr

# Write the parasitics after the database, since extraction drops the router's patches
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $results/final.spef
puts "finish: wrote $results/final.gds and $results/final.spef"
