# Publisher abstract, timing views and parasitics

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $results}]
source $flow/common/checks.tcl

# Refuse constraints that drive the ports in every case
# A driver on the clock port would be counted into every arc of the view.
set channel [open $::env(SDC)]
set constraints [read $channel]
close $channel
if {![string match *SDC_TIMING_VIEW* $constraints]} {
    error "views: $::env(SDC) drives the ports in every case; it must leave them undriven under SDC_TIMING_VIEW"
}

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
set ::env(SDC_TIMING_VIEW) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)

# Write the timing view from the extracted wires
extract_for_timing $::env(EXTRACTION_RULES)
write_timing_model -library_name publisher_$corner -cell_name publisher $views/publisher_$corner.lib
puts "views: wrote $views/publisher_$corner.lib"

# Write the parasitics of the corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $views/publisher_$corner.spef
puts "views: wrote $views/publisher_$corner.spef"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/publisher.lef
    puts "views: wrote $views/publisher.lef"
}
