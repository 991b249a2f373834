# Functional ECO of the routed top

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/corners.tcl
source $flow/common/scan_swap.tcl

# Read the frozen routed top at the slow corner
read_views {ss SS_LIBS}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PUBLISHER_MIN_LAYER)-$::env(PUBLISHER_MAX_LAYER) \
    -clock $::env(PUBLISHER_MIN_LAYER)-$::env(PUBLISHER_MAX_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Record every start cell with its master and placement, for the later stages' locks and the footprint
set channel [open $results/start_cells.tsv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[$inst getPlacementStatus]"
}
close $channel

# Take out the fill and start the incremental route before any edit
remove_fillers
global_route -start_incremental

# Read the changed and new registers and their cones from the patched synthesis
set eco_registers {}
set eco_cells {}
source $::env(ECO_CONES_TCL)
puts "patch: [llength $eco_registers] registers and [llength $eco_cells] cone cells from the patched synthesis"

# Name the database net that stands for a leaf of the patched netlist
# A port stands for the output of its input buffer, which is what the frozen logic reads.
proc leaf_net {kind name} {
    set block [ord::get_db_block]
    switch -- $kind {
        register - block {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "patch: no instance for the leaf $name"
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                error "patch: no pin for the leaf $name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_leaf_[$inst getId]_[[$iterm getMTerm] getName]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "patch: no port $name"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        default {
            error "patch: leaf $name of kind $kind is not handled"
        }
    }
}

# Find the net of a cone net by its name in the patched synthesis, making it once
proc cone_net {name} {
    global cone_nets
    if {![info exists cone_nets($name)]} {
        set cone_nets($name) [odb::dbNet_create [ord::get_db_block] "eco_net[regsub -all {\W} $name _]"]
    }
    return $cone_nets($name)
}

# Create each new register as its scan twin, with its output net
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name kind cell data output
    if {$kind ne "new"} continue
    set twin [scan_twin $cell]
    if {$twin eq ""} {
        error "patch: the new register $name has no scan twin ($cell)"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    [$inst findITerm [lindex $output 0]] connect [cone_net [lindex $output 1]]
    lappend new_registers $inst
    puts "patch: new register $name as $twin"
}

# Create the cone cells and their output nets, then connect their inputs
set created {}
foreach entry $eco_cells {
    lassign $entry name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "patch: no master $cell"
    }
    set inst [odb::dbInst_create $block $master "eco[regsub -all {\W} $name _]"]
    lappend created $inst
    foreach pair $pins {
        lassign $pair pin kind net
        set iterm [$inst findITerm $pin]
        if {$kind eq "net"} {
            $iterm connect [cone_net $net]
        } elseif {[$iterm isOutputSignal]} {
            error "patch: output $pin of $name is a leaf"
        } else {
            $iterm connect [leaf_net $kind $net]
        }
    }
}

# Move each changed register's data pin onto its new cone, and remember the old nets
set old_nets {}
foreach entry $eco_registers {
    lassign $entry name kind cell data output
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no register $name in the database"
    }
    set pin [$inst findITerm D]
    if {$kind eq "changed"} {
        lappend old_nets [$pin getNet]
        $pin disconnect
    }
    lassign $data source net
    $pin connect [expr {$source eq "net" ? [cone_net $net] : [leaf_net $source $net]}]
}

# Sweep the logic that no longer drives anything, from the old data nets back
# Only combinational cells go: registers, clock gates, macros and blocks stay whatever they drive.
proc sweep_dead {nets} {
    set removed {}
    set destroyed {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads]} continue
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        dict set destroyed $net 1
        odb::dbNet_destroy $net
        foreach driver $drivers {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|fakeram)} [$master getName]]} continue
            set live 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set live 1
                }
            }
            if {$live} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                    $iterm disconnect
                    if {[$input getSigType] eq "SIGNAL"} {
                        lappend nets $input
                    }
                }
            }
            lappend removed [list [$inst getName] [$master getName]]
            odb::dbInst_destroy $inst
        }
    }
    return $removed
}
set removed [sweep_dead [lsort -unique $old_nets]]
set channel [open $results/removed_cells.tsv w]
foreach entry $removed {
    puts $channel [join $entry \t]
}
close $channel
puts "patch: [llength $removed] cells of the old cones removed"

# Clock, scan enable and chain place of each new register, from its nearest ungated register of the same module
# That register's leaf net belongs to the clock group that a full run would give the new one, so the new register
# joins its chain right after it and the chain stays ordered by clock group.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc connected_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [pin_centre $other] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Place the cone cells where they connect, twice so that cells fed only by new cells follow
set placed_new {}
foreach round {1 2} {
    foreach inst [concat $new_registers $created] {
        set centre [connected_centre $inst]
        if {![llength $centre]} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed_new $inst 1
    }
}
foreach inst [concat $new_registers $created] {
    if {![dict exists $placed_new $inst]} {
        error "patch: [$inst getName] connects to nothing placed"
    }
}

foreach inst $new_registers {
    set module [lindex [split [$inst getName] .] 0]
    lassign [pin_centre [$inst findITerm D]] x y
    set best ""
    foreach other [$block getInsts] {
        if {$other in $new_registers || ![regexp {^SDF} [[$other getMaster] getName]]} continue
        if {![string match "$module.*" [$other getName]]} continue
        set clock [[$other findITerm CLK] getNet]
        set gated 0
        foreach iterm [$clock getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {$gated} continue
        lassign [pin_centre [$other findITerm CLK]] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no ungated register of $module for [$inst getName]"
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]

    # Join the chain after that register: its output's scan load moves to the new register's output
    set chain_net [[$best findITerm QN] getNet]
    set next ""
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    set out_port ""
    foreach bterm [$chain_net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            set out_port $bterm
        }
    }
    [$inst findITerm SI] connect $chain_net
    set own [[$inst findITerm QN] getNet]
    if {$next ne ""} {
        $next disconnect
        $next connect $own
        set follower [[$next getInst] getName]
    } elseif {$out_port ne ""} {
        $out_port disconnect
        $out_port connect $own
        set follower [$out_port getName]
    } else {
        error "patch: [$best getName] is on no chain"
    }
    puts "patch: [$inst getName] clocked by [[[$best findITerm CLK] getNet] getName], in the chain after        [$best getName] and ahead of $follower"
}

# Connect the supplies of the new cells
global_connect

# Place only the new cells: every start cell is locked around legalization
set status {}
foreach inst [$block getInsts] {
    if {[dict exists $placed_new $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst was} $status {
    $inst setPlacementStatus $was
}
check_placement -verbose
set displacement 0
foreach inst [dict keys $placed_new] {
    puts "patch: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {
        format %.2f [expr {double($value) / $units}] }]"
}

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $results/4_patch_drc.rpt -bottom_routing_layer $::env(PUBLISHER_MIN_LAYER)     -top_routing_layer $::env(PUBLISHER_MAX_LAYER) -droute_time_limit $::env(PUBLISHER_ROUTE_TIME_LIMIT) -verbose 1
set channel [open $results/4_patch_drc.rpt]
puts "patch: [regexp -all -line {^violation type} [read $channel]] router violations, [check_wiring] wiring faults"
close $channel
check_supplies

# Save the patched layout under the routed stage's name, which the repair on extracted wires reads
write_db $results/4_route.odb
write_def $results/4_route.def
write_verilog $results/4_route.v
puts "patch: wrote $results/4_route.odb"
