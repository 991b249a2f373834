# Publisher fill, final views and GDS

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/corners.tcl

# Read the repaired layout
read_views {ss SS_LIBS}
read_db $results/5_eco.odb

# Fill every gap in the rows
filler_placement $::env(PUBLISHER_FILL_CELLS)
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

# Stream the GDS with the cells' and the shard's layouts, the gap-fill SRAMs as black boxes
# The shard's own layout carries its cells and SRAMs, so its GDS goes in with the cell layouts. The LEF paths are
# made absolute, because the reader counts them from the DEF's folder.
set platform $::env(PLATFORM_DIR)
set lefs [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { file normalize $lef }]
set black_boxes {}
foreach lef $::env(MACRO_LEFS) {
    set name [file rootname [file tail $lef]]
    if {[string match fakeram* $name]} {
        lappend black_boxes $name
    }
}
exec $::env(GDS_PYTHON) $flow/common/merge_gds.py --def $results/final.def --top publisher \
    --tech $platform/KLayout/asap7.lyt --lef {*}$lefs \
    --gds {*}$::env(CELL_GDS) {*}$::env(MACRO_GDS) --black-box {*}$black_boxes --out $results/final.gds \
    >@ stdout 2>@ stderr
puts "finish: wrote $results/final.gds"
