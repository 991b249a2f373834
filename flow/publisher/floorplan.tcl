# Publisher floorplan

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/scan_swap.tcl
source $flow/common/libraries.tcl

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design publisher
read_constraints $::env(SDC)

# Find the shards and the gap-fill macros
set shards [instances_of shard]
set buffers [instances_of fakeram7_256x256]
if {$shards ne {u_shard0 u_shard1 u_shard2 u_shard3} || [llength $buffers] != 2} {
    error "floorplan: expected u_shard0 to u_shard3 and 2 gap-fill macros, found $shards and $buffers"
}
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set shard_width [expr {[[$db findMaster shard] getWidth] / double($units)}]
set shard_height [expr {[[$db findMaster shard] getHeight] / double($units)}]
set buffer_width [expr {[[$db findMaster fakeram7_256x256] getWidth] / double($units)}]
set buffer_height [expr {[[$db findMaster fakeram7_256x256] getHeight] / double($units)}]

# Derive the outline from the shard
# Two shards and the channel set the height, and the die is a 4:3 rectangle. What the shards and the spine
# leave of the width is the east column, which holds the egress logic and the gap-fill macros.
set margin $::env(PUBLISHER_CORE_MARGIN)
set channel $::env(PUBLISHER_CHANNEL)
set spine $::env(PUBLISHER_SPINE_WIDTH)
set halo $::env(PUBLISHER_MACRO_HALO)
set core_height [expr {2 * $shard_height + $channel}]
set core_width [expr {4.0 / 3.0 * ($core_height + 2 * $margin) - 2 * $margin}]

# Snap the core to whole sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(floor($core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set east_column [expr {$core_width - 2 * $shard_width - $spine}]
puts [format "floorplan: shard %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
    $shard_width $shard_height $core_width $core_height $rows $sites]
puts [format "floorplan: spine %.1f um, east column %.1f um, logic beside the gap-fill macros %.1f um" \
    $spine $east_column [expr {$east_column - $buffer_width - $halo}]]
if {$east_column < $buffer_width + 2 * $halo} {
    error "floorplan: the east column of $east_column um cannot hold the gap-fill macros"
}

# Make the die, rows and tracks
initialize_floorplan -site $::env(SITE) -rows $rows -sites $sites -core_space $margin
source $::env(TRACKS_TCL)
set core [[ord::get_db_block] getCoreArea]
set left [expr {[$core xMin] / double($units)}]
set bottom [expr {[$core yMin] / double($units)}]
set right [expr {[$core xMax] / double($units)}]
set top [expr {[$core yMax] / double($units)}]

# Place the shards around the spine, every port edge facing it
# The west copies face east as drawn (R0 below, MX above) and the east copies are mirrored to face west
# (MY below, R180 above).
set east_x [expr {$left + $shard_width + $spine}]
set upper_y [expr {$top - $shard_height}]
place_macro_on_tracks u_shard0 $left $bottom R0
place_macro_on_tracks u_shard1 $left $upper_y MX
place_macro_on_tracks u_shard2 $east_x $bottom MY
place_macro_on_tracks u_shard3 $east_x $upper_y R180

# Place the gap-fill macros on the east edge, above and below the egress pins, pins facing the logic
set buffer_x [expr {$right - $buffer_width}]
place_macro_on_tracks [lindex $buffers 0] $buffer_x $bottom R0
place_macro_on_tracks [lindex $buffers 1] $buffer_x [expr {$top - $buffer_height}] R0
check_macros

# Cut the rows around the macros and place taps
tapcell -distance $::env(PUBLISHER_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# Place the ports from the released pin plan where the settings name one, or derive them
if {$::env(PUBLISHER_PIN_PLAN) ne ""} {
    source $::env(PUBLISHER_PIN_PLAN)
} else {
    # Put ingest on the west edge at the channel, egress and gap requests on the east edge between the macros
    # The ingest bus reaches the spine through the channel between the west shards, the only way below M7, and
    # takes M4 and M6 there, so it is not kept as one ordered group, which would need a single layer.
    set channel_low [expr {$bottom + $shard_height}]
    set channel_high [expr {$upper_y}]
    set_io_pin_constraint -region [format "left:%.2f-%.2f" $channel_low $channel_high] \
        -pin_names [concat ingest_valid ingest_ready [bus ingest_data 256]]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" \
        [expr {$bottom + $buffer_height + $halo}] [expr {$top - $buffer_height - $halo}]] -group -order \
        -pin_names [concat egress_valid egress_ready egress_replay [bus egress_data 256] gap_valid gap_ready [bus gap_data 64]]

    # Put the ring, clocks, resets and scan at the south end of the spine, clk at its middle
    set spine_left [expr {$left + $shard_width + 2 * $halo}]
    set spine_right [expr {$east_x - 2 * $halo}]
    set spine_middle [expr {($spine_left + $spine_right) / 2}]
    place_pin -pin_name clk -layer M5 -location [list $spine_middle 0] -force_to_die_boundary
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $spine_left [expr {$spine_middle - 1}]] -group -order \
        -pin_names [concat ring_clk ring_rst_n ring_req_valid ring_req_ready ring_req_write [bus ring_req_addr 16] \
            [bus ring_req_wdata 32] ring_rsp_valid ring_rsp_ready [bus ring_rsp_rdata 32] ring_rsp_error]
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$spine_middle + 1}] $spine_right] -group -order \
        -pin_names [concat rst_n scan_en [bus scan_in 21] [bus scan_out 21]]
    place_pins -hor_layers "M4 M6" -ver_layers "M5 M7" -min_distance 1 -min_distance_in_tracks
}

# Swap the flops to scan flops
swap_scan_flops scan_en

# Build the power grid: rails on M1 and M2, straps up to M9, pins on M9
source $flow/publisher/pdn.tcl
pdngen
check_supplies -floorplanning

# Check the constraints on the swapped netlist
check_constraints $results/1_floorplan_setup.rpt SI
report_utilization

# Save the floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts "floorplan: wrote $results/1_floorplan.odb"
