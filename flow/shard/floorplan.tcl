# Shard floorplan

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/scan_swap.tcl
source $flow/common/libraries.tcl

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design shard
read_constraints $::env(SDC)

# Find the macros
set banks [instances_of fakeram_256x128]
set tables [instances_of fakeram_256x64]
if {[llength $banks] != 4 || [llength $tables] != 2} {
    error "floorplan: expected 4 order banks and 2 level tables, found [llength $banks] and [llength $tables]"
}
set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($units)}]
set bank_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($units)}]
set table_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($units)}]
set table_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($units)}]

# Derive the core width from the macro columns
# From west to east: a bank pair facing its strip, a second pair facing its strip, the level tables stacked and
# facing the port region. Back faces abut and the macros stand flush with the north and west core edges.
set halo $::env(SHARD_MACRO_HALO)
set strip $::env(SHARD_STRIP_WIDTH)
set port_region $::env(SHARD_PORT_REGION)
set core_width [expr {4 * $bank_width + $table_width + 2 * $strip + $port_region}]

# Derive the core height from the cell area at the target utilization
# Each of the five columns blocks its width and one halo on its pin side, down to a halo below the macros.
set cell_area [scan_cell_area]
set utilization $::env(SHARD_UTILIZATION)
set blocked [expr {(4 * $bank_width + $table_width + 5 * $halo) * ($bank_height + $halo)}]
set core_height [expr {($cell_area / $utilization + $blocked) / $core_width}]

# Snap the core to whole sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
puts [format "floorplan: %.1f um2 of cells with scan flops, %.1f um2 blocked by macros and halos, %d rows at %.0f%%" \
    $cell_area $blocked $rows [expr {100 * $utilization}]]

# Keep the rows of the released outline where the settings pin them
# A row more makes the top, which two shards and the channel set, larger than its die-area goal.
if {$::env(SHARD_CORE_ROWS) ne ""} {
    set rows $::env(SHARD_CORE_ROWS)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites, aspect %.2f" \
    $core_width $core_height $rows $sites [expr {$core_width / $core_height}]]

# Make the die, rows and tracks
set margin $::env(SHARD_CORE_MARGIN)
initialize_floorplan -site $::env(SITE) -rows $rows -sites $sites -core_space $margin
source $::env(TRACKS_TCL)
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set die [[ord::get_db_block] getDieArea]
set die_right [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]

# Place the bank pairs facing their strips
set x $core_left
set y [expr {$core_top - $bank_height}]
foreach {west east} $banks {
    place_macro_on_tracks $west $x $y MY
    set x [expr {$x + $bank_width + $strip}]
    place_macro_on_tracks $east $x $y R0
    set x [expr {$x + $bank_width}]
}

# Stack the level tables facing the port region, a halo apart
# Abutted tables put the lowest pin of the upper table 48 nm from the M4 obstruction of the lower one, under the
# 72 nm that M4 needs beside wide metal.
set y [expr {$core_top - $table_height}]
foreach table [lreverse $tables] {
    place_macro_on_tracks $table $x $y MY
    set y [expr {$y - $table_height - $halo}]
}
check_macros

# Cut the rows around the macros and place taps
tapcell -distance $::env(SHARD_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# Group the ports by interface along the east edge, the clock at its middle
# A pin plan from a released layout, where the settings name one, keeps every port where that release had it.
set layer $::env(SHARD_PIN_LAYER)
if {$::env(SHARD_PIN_PLAN) ne ""} {
    source $::env(SHARD_PIN_PLAN)
} else {
    proc span {low high} {
        upvar #0 die_height height
        format "right:%.2f-%.2f" [expr {$low * $height}] [expr {$high * $height}]
    }
    place_pin -pin_name clk -layer $layer -location [list $die_right [expr {$die_height / 2}]] -force_to_die_boundary
    set_io_pin_constraint -region [span 0.54 0.97] -group -order \
        -pin_names [concat event_valid [bus event_data 256] event_credit]
    set_io_pin_constraint -region [span 0.44 0.53] -group -order \
        -pin_names [concat rst_n scan_en [bus scan_in 4] [bus scan_out 4] [bus shard_index 2]]
    set_io_pin_constraint -region [span 0.08 0.43] -group -order \
        -pin_names [concat publish_valid publish_delta [bus publish_data 256] publish_taken]
    set_io_pin_constraint -region [span 0.01 0.07] -group -order \
        -pin_names [concat ring_in_valid [bus ring_in_data 16] ring_out_valid [bus ring_out_data 16]]
    place_pins -hor_layers $layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# Swap the flops to scan flops
swap_scan_flops scan_en

# Build the power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
source $flow/shard/pdn.tcl
pdngen

# Shorten the M4 landings of the cuts onto the SRAM supply pins to 40 nm
# The grid sizes each landing to the pin's full height of 96 nm, an even multiple of the M4 width that the kit's
# rule M4.W.3 forbids wherever the pin itself is not drawn, as in the top's check of this block's GDS. The kit's
# own generated 40 nm landing is legal alone and inside the pin.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set landing [expr {round(0.040 * $units)}]
set landings {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} continue
            set params [$via getViaParams]
            if {[[$params getBottomLayer] getName] ne "M4" || [$params getNumCutRows] != 1} continue
            set height [expr {[$params getYCutSize] + 2 * [$params getYBottomEnclosure]}]
            if {$height <= $landing || $height % (2 * $m4_width) != 0} continue
            lappend landings [list $swire $box $via]
        }
    }
}
set shortened {}
foreach item $landings {
    lassign $item swire box via
    set name "[$via getName]_landing"
    if {[set short [$block findVia $name]] eq "NULL"} {
        set params [$via getViaParams]
        $params setYBottomEnclosure [expr {($landing - [$params getYCutSize]) / 2}]
        set short [odb::dbVia_create $block $name]
        $short setViaGenerateRule [$via getViaGenerateRule]
        $short setViaParams $params
    }
    lassign [$box getViaXY] x y
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $short $x $y $shape
    dict incr shortened $name
}
puts "floorplan: [llength $landings] SRAM supply pin landings shortened to 40 nm ([dict keys $shortened])"
check_supplies -floorplanning

# Check the constraints on the swapped netlist
check_constraints $results/1_floorplan_setup.rpt SI
report_utilization

# Save the floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
puts "floorplan: wrote $results/1_floorplan.odb"
