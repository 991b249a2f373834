# Publisher placement

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/floorplan.tcl
source $flow/common/scan_swap.tcl
source $flow/common/scan_stitch.tcl
source $flow/common/clock_tree.tcl
source $flow/common/spares.tcl
source $flow/common/libraries.tcl

# Read the floorplan and constraints
read_db $results/1_floorplan.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PUBLISHER_MIN_LAYER)-$::env(PUBLISHER_MAX_LAYER)

set block [ord::get_db_block]
set shards [lmap name [instances_of shard] { $block findInst $name }]
set core [$block getCoreArea]

# Find the spine between the west and the east shards, and the channel between each upper and lower shard
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_left [$core xMin]
set spine_right [$core xMax]
set channels {}
foreach lower $shards {
    set low_box [$lower getBBox]
    if {[$low_box xMax] <= $middle_x} {
        set spine_left [expr {max($spine_left, [$low_box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$low_box xMin])}]
    }
    foreach upper $shards {
        set high_box [$upper getBBox]
        if {[$low_box xMin] != [$high_box xMin] || [$low_box yMax] >= [$high_box yMin]} continue
        set side [expr {[$low_box xMax] <= $middle_x ? "west" : "east"}]
        dict set channels $side [list [$low_box xMin] [$low_box yMax] [$low_box xMax] [$high_box yMin]]
    }
}
if {[dict size $channels] != 2 || $spine_left >= $spine_right} {
    error "place: expected a spine and a west and an east channel, found [dict keys $channels]"
}

# Keep logic out of the channels, which carry wires and their repeaters only
# Horizontal wires pass the shards only in the channels, since the shards block M1 to M6 and M7 runs
# vertically. Cells placed there crowd them out.
dict for {side box} $channels {
    set channel [odb::dbBlockage_create $block {*}$box]
    $channel setSoft
    puts "place: $side channel kept free of logic"
}

# Keep the slot selection in the east half of the spine, level with the channels
# Placed elsewhere, the four shard beats cross the east channel instead of the one selected beat. The placer
# keeps other cells out of the box, so it stays clear of the boundary registers at the spine's east side and of
# the clock tree's centre in the spine's middle, where the delay chains start.
set inset [to_units $::env(PUBLISHER_SELECT_INSET)]
set reach [to_units $::env(PUBLISHER_SELECT_REACH)]
set select_box [list [expr {($spine_left + $spine_right) / 2 + $inset}] \
    [expr {[lindex [dict get $channels east] 1] - $reach}] [expr {$spine_right - $inset}] \
    [expr {[lindex [dict get $channels east] 3] + $reach}]]
set select_region [odb::dbRegion_create $block slot_select]
odb::dbBox_create $select_region {*}$select_box
$select_region setRegionType INCLUSIVE
set select_cells 0
foreach inst [$block getInsts] {
    if {[string match u_tdma.u_slot_select.* [$inst getName]]} {
        $select_region addInst $inst
        incr select_cells
    }
}
if {!$select_cells} {
    error "place: no cells of the slot selection found"
}
puts [format "place: %d cells of the slot selection kept in x %.1f to %.1f um, y %.1f to %.1f um" $select_cells \
    {*}[lmap index {0 2 1 3} { to_microns [lindex $select_box $index] }]]

# Place the cells around the open scan inputs
set density $::env(PUBLISHER_PLACE_DENSITY)
global_placement -timing_driven -density $density

# Draw each shard's boundary registers to the shard pin they serve, and the gates in front of them after
# Global placement leaves them beside the logic that they feed, up to 180 um from the shard. Their clock tree
# hangs on the shard's branch, so they must stand by its port edge. The data paths have most of the period to
# spare.
set gap $::env(PUBLISHER_CLOCK_PIN_GAP)
set spine_x [expr {($spine_left + $spine_right) / 2}]
set boundary {}
set role_of {}
set launch_pins {}
foreach shard $shards {
    set edge [boundary_registers $shard clk]
    foreach role {launch capture} {
        foreach register [dict get $edge $role] {
            dict set role_of $register [list [$shard getName] $role]
        }
    }
    foreach register [dict get $edge launch] {
        lappend launch_pins [dict get $edge pins $register]
    }
    foreach register [concat [dict get $edge launch] [dict get $edge capture]] {
        lassign [pin_centre [dict get $edge pins $register]] x y
        set x [expr {[to_units $x] < $spine_x ? $x + $gap : $x - $gap}]
        $register setLocation [to_units $x] [to_units $y]
        $register setPlacementStatus FIRM
        lappend boundary $register
    }
    puts "place: [$shard getName] [llength [dict get $edge launch]] launch and\
        [llength [dict get $edge capture]] capture registers at its pins"
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers [gated_registers $inst]
    if {![llength $registers] || [lindex $registers 0] ni $boundary} continue
    set xs [lmap register $registers { lindex [pin_centre [$register findITerm CLK]] 0 }]
    set ys [lmap register $registers { lindex [pin_centre [$register findITerm CLK]] 1 }]
    $inst setLocation [to_units [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [to_units [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Give each scan flop the clock group that the tree will build for it, with the group's planned offset
# A shift path runs from one flop's output straight into the next flop's scan input, so a step to a group that the
# tree clocks later needs hold padding of about that step. Each chain therefore takes the launch registers toward
# the shards first, then the core groups, then the capture registers from the shards; a clock gate's registers
# form one group, and the ungated registers one group for each role and shard.
set offset_of [dict create launch $::env(PUBLISHER_LAUNCH_OFFSET) capture [expr {-$::env(PUBLISHER_CAPTURE_OFFSET)}] \
    core 0]
set group_of {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set role [expr {[dict exists $role_of $inst] ? [dict get $role_of $inst] : {core core}}]
    set driver ""
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set driver [[$iterm getInst] getName]
        }
    }
    set name [expr {$driver ne "" ? "gate $driver" : "registers $role"}]
    dict set group_of $inst [list [dict get $offset_of [lindex $role 1]] $name]
}
puts "place: [llength [lsort -unique [dict values $group_of]]] clock groups among [dict size $group_of] scan flops"

# Stitch the core chains and the ring clock chain by clock group and location, and place the rest again around them
set chains $::env(PUBLISHER_SCAN_CHAINS)
stitch_scan_chains [list [list clk 0 $chains] [list ring_clk $chains 1]] {rst_n ring_rst_n} 3.0 scan_in scan_out \
    $group_of
global_placement -incremental -timing_driven -density $density
foreach register $boundary {
    $register setPlacementStatus PLACED
}

# Add the spare clusters over the logic, to be legalized with it
insert_spares -mix $::env(SPARE_MIX) -tie $::env(SPARE_TIE) -pitch $::env(PUBLISHER_SPARE_PITCH) \
    -reach $::env(SPARE_REACH) -halo $::env(PUBLISHER_MACRO_HALO)

# Repair slew, load and fanout, scan_en's tree among them, then setup, and legalize
# Setup repair keeps the logic and its pin order, so that the equivalence check of this netlist stays short.
estimate_parasitics -placement
repair_design_case_ports
repair_timing -setup -skip_pin_swap

# Take setup repair's buffers off the nets from the launch registers into the shards
# Each launch register stands at the shard pin that it feeds, hold across the boundary is closed by clock arrival,
# and setup has most of the period to spare there, so a buffer that repair puts on such a net serves no path and
# only spends the top's share of the shard's input budget. Release 1.3's placement put three in series on u_shard1's
# publish_taken, 95 ps of the 300 ps at SS. A chain of single-load buffers that repair added is removed; the tree
# stage's hold repair pads any such net again if hold needs it.
set repair_buffers {}
foreach pin $launch_pins {
    set net [$pin getNet]
    while {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$driver eq "" || [$driver getSourceType] ne "TIMING" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend repair_buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}
puts "place: [llength $repair_buffers] repair buffers on the nets from the launch registers into the shards:\
    [lrange $repair_buffers 0 9]"
if {[llength $repair_buffers]} {
    remove_buffers {*}$repair_buffers
}
detailed_placement
check_placement -verbose

# Check macros, supplies and constraints on the placed netlist
check_macros
check_supplies
check_constraints $results/2_place_setup.rpt
report_utilization

# Count the nets across the middle of each channel, by the placed pins of each net
set report [open $results/2_place_channels.rpt w]
dict for {side box} $channels {
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set xs [lmap iterm [$net getITerms] { to_units [lindex [pin_centre $iterm] 0] }]
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found bterm_x
            if {$found} {
                lappend xs $bterm_x
            }
        }
        if {[llength $xs] > 1 && [tcl::mathfunc::min {*}$xs] < $x && [tcl::mathfunc::max {*}$xs] > $x} {
            incr crossing
        }
    }
    puts $report "$side channel: $crossing nets across"
    puts "place: $crossing nets across the $side channel"
}
close $report

# Report setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $results/2_place_timing.rpt
report_tns -digits 1 >> $results/2_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $results/2_place_timing.rpt

# Save the placement and its netlist
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
puts "place: wrote $results/2_place.odb"
