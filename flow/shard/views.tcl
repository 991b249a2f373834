# Shard abstract and timing views for the top

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $results}]
source $flow/common/checks.tcl
source $flow/common/corners.tcl

# Read the final layout with one corner only
# With several corners loaded, every view would take the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SS_LIBS typical TT_LIBS fast FF_LIBS} $corner]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $results/final.odb

# Read the functional constraints without the port drivers
# A driver on the clock port would be counted into every arc of the view.
set ::env(SDC_TIMING_VIEW) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)

# Write the timing view from the extracted wires
extract_for_timing $::env(EXTRACTION_RULES)
write_timing_model -library_name shard_$corner -cell_name shard $views/shard_$corner.lib
puts "views: wrote $views/shard_$corner.lib"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/shard.lef
    puts "views: wrote $views/shard.lef"
}
