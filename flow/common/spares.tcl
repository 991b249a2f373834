# Spare cells

# Convert microns to database units
proc spare_units {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# List the boxes that hold no logic of the level: macros grown by the halo and placement blockages
proc spare_blocked {halo} {
    set block [ord::get_db_block]
    set halo [spare_units $halo]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# List the boxes of the regions, which hold logic but no spares
# The legalizer keeps every cell that is not a member out of a region.
proc spare_regions {} {
    set boxes {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Tell whether a box lies in the core, clear of every keep-out and accepted by the filter
# A box of zero size stands for a point, which must lie strictly outside the keep-outs.
proc spare_box_clear {core keepouts filter box} {
    lassign $box x0 y0 x1 y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        return 0
    }
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            return 0
        }
        if {$x0 == $x1 && $y0 == $y1 && $x0 > $kx0 && $x0 < $kx1 && $y0 > $ky0 && $y0 < $ky1} {
            return 0
        }
    }
    if {[llength $filter] && ![{*}$filter $box]} {
        return 0
    }
    return 1
}

# Tell whether an instance is a cell of the function: a standard cell that is not physical and not a spare
proc spare_is_function {inst prefix} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return 0
    }
    if {[regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]} {
        return 0
    }
    expr {![string match "${prefix}_*" [$inst getName]]}
}

# Find the cluster sites over the logic area of the level
# cells: centres {x y} of the function cells in the logic area. A grid point of the given pitch over each box gets
# a site when at least min_cells of these lie within half a pitch; the site is the one among them nearest the point
# whose cluster box is clear. Sites closer than half a pitch to a busier one are dropped. Sites are then added
# where function cells lie farther than reach from every site, each one where it reaches the most of them.
# footprint: command prefix that gives the cluster box around a point, clear: command prefix that judges a box.
proc spare_sites {cells boxes pitch reach min_cells footprint clear} {
    set bucket [expr {max(1, $reach / 2)}]
    set grid {}
    foreach cell $cells {
        lassign $cell x y
        dict lappend grid "[expr {$x / $bucket}] [expr {$y / $bucket}]" $cell
    }

    # Gather the cells within a radius of a point
    set within {{grid bucket x y radius} {
        set found {}
        set span [expr {$radius / $bucket + 1}]
        set bx [expr {$x / $bucket}]
        set by [expr {$y / $bucket}]
        set limit [expr {double($radius) * $radius}]
        for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
            for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
                if {![dict exists $grid "$i $j"]} continue
                foreach cell [dict get $grid "$i $j"] {
                    lassign $cell cx cy
                    if {($cx - $x) * double($cx - $x) + ($cy - $y) * double($cy - $y) <= $limit} {
                        lappend found $cell
                    }
                }
            }
        }
        return $found
    }}

    # Sort points by their distance to a point, nearest first
    set by_distance {{points x y} {
        set keyed [lmap point $points {
            lassign $point px py
            list [expr {($px - $x) * double($px - $x) + ($py - $y) * double($py - $y)}] $point
        }]
        lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }
    }}

    # Find a clear cluster centre at a point or nudged from it by up to one and a half cluster sizes
    set probe [{*}$footprint 0 0]
    set step_x [expr {([lindex $probe 2] - [lindex $probe 0]) / 2}]
    set step_y [expr {([lindex $probe 3] - [lindex $probe 1]) / 2}]
    set nudges {}
    foreach i {0 -1 1 -2 2 -3 3} {
        foreach j {0 -1 1 -2 2 -3 3} {
            lappend nudges [list [expr {hypot($i * $step_x, $j * $step_y)}] [expr {$i * $step_x}] [expr {$j * $step_y}]]
        }
    }
    set nudges [lmap nudge [lsort -real -index 0 $nudges] { lrange $nudge 1 2 }]
    set settle {{footprint clear nudges x y} {
        foreach nudge $nudges {
            lassign $nudge dx dy
            if {[{*}$clear [{*}$footprint [expr {$x + $dx}] [expr {$y + $dy}]]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
        return {}
    }}

    # Propose a site at each grid point with enough cells around it
    set radius [expr {$pitch / 2}]
    set proposed {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set columns [expr {max(1, round(($x1 - $x0) / double($pitch)))}]
        set rows [expr {max(1, round(($y1 - $y0) / double($pitch)))}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set gx [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
                set gy [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
                set near [apply $within $grid $bucket $gx $gy $radius]
                if {[llength $near] < $min_cells} continue
                foreach point [apply $by_distance $near $gx $gy] {
                    set point [apply $settle $footprint $clear $nudges {*}$point]
                    if {[llength $point]} {
                        lappend proposed [list [llength $near] $point]
                        break
                    }
                }
            }
        }
    }

    # Keep the busier of two sites closer than half a pitch
    set sites {}
    foreach entry [lsort -integer -decreasing -index 0 $proposed] {
        lassign [lindex $entry 1] x y
        set apart 1
        foreach site $sites {
            lassign $site sx sy
            if {hypot($sx - $x, $sy - $y) < $radius} {
                set apart 0
                break
            }
        }
        if {$apart} {
            lappend sites [list $x $y]
        }
    }
    set grid_sites [llength $sites]

    # Add sites for the cells beyond reach, the farthest cell first
    # Candidates are the cells within reach of it, one for each square of a sixteenth of the reach.
    set lattice [expr {$bucket / 8 + 1}]
    set far {}
    foreach cell $cells {
        lassign $cell x y
        set nearest Inf
        foreach site $sites {
            lassign $site sx sy
            set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
        }
        if {$nearest > $reach} {
            lappend far [list $nearest $cell]
        }
    }
    while {[llength $far]} {
        lassign [lindex [lsort -real -decreasing -index 0 $far] 0 1] fx fy
        set best {}
        set best_count 0
        set tried {}
        foreach candidate [apply $within $grid $bucket $fx $fy $reach] {
            lassign $candidate cx cy
            set key "[expr {$cx / $lattice}] [expr {$cy / $lattice}]"
            if {[dict exists $tried $key]} continue
            dict set tried $key 1
            set candidate [apply $settle $footprint $clear $nudges $cx $cy]
            if {![llength $candidate]} continue
            lassign $candidate cx cy
            set count 0
            foreach entry $far {
                lassign [lindex $entry 1] x y
                if {hypot($cx - $x, $cy - $y) <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        if {![llength $best]} {
            error "spares: no clear cluster site within reach of the function cell at\
                [expr {$fx / 1000.0}] [expr {$fy / 1000.0}] um"
        }
        lappend sites $best
        lassign $best sx sy
        set far [lmap entry $far {
            lassign [lindex $entry 1] x y
            if {hypot($sx - $x, $sy - $y) <= $reach} continue
            set entry
        }]
    }
    puts "spares: [llength $sites] cluster sites, $grid_sites on the grid and\
        [expr {[llength $sites] - $grid_sites}] added for reach"
    return $sites
}

# Give the two-row box of a cluster around a point, on the rows and the site grid
proc spare_cluster_box {width row_height site core x y} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    set rows [expr {round(($y - $row_height - $core_y0) / double($row_height))}]
    set rows [expr {max(0, min($rows, ($core_y1 - $core_y0) / $row_height - 2))}]
    set lower [expr {$core_y0 + $rows * $row_height}]
    set sites [expr {round(($x - $width / 2 - $core_x0) / double($site))}]
    set sites [expr {max(0, min($sites, ($core_x1 - $core_x0 - $width) / $site))}]
    set left [expr {$core_x0 + $sites * $site}]
    list $left $lower [expr {$left + $width}] [expr {$lower + 2 * $row_height}]
}

# Insert clusters of spare cells over the logic area of the level, each with every type of the mix
# Options: -mix {MASTER:COUNT ...}, -tie MASTER, -pitch and -reach in um, -halo in um around macros,
# -min_cells, -boxes {{x0 y0 x1 y1} ...} in um to lay the grid over (the function cells' extent by default),
# -filter CMD (called with a box in database units, true where spares may stand) and -prefix.
# Every input of a cluster is tied to its one tie cell and every output is left open. Gates, ties and tie nets are
# held with dont_touch, flops are not: the tree builder stops on a dont_touch flop (ODB-0370). A spare flop's clock
# pin is on the tie net, so no clock tree reaches it. Insert after the scan chains are stitched, because the
# stitcher would chain the spare flops and its sweep of dead drivers removes inverters whose outputs are open.
proc insert_spares {args} {
    set options [dict merge {-halo 0 -min_cells 30 -boxes {} -filter {} -prefix spare} $args]
    foreach key {-mix -tie -pitch -reach} {
        if {![dict exists $options $key]} {
            error "spares: insert_spares needs $key"
        }
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set prefix [dict get $options -prefix]

    # Refuse a second insertion
    foreach inst [$block getInsts] {
        if {[string match "${prefix}_*" [$inst getName]]} {
            error "spares: the block already holds spares, such as [$inst getName]"
        }
    }

    # Resolve the mix and the tie cell
    set mix {}
    foreach entry [dict get $options -mix] {
        lassign [split $entry :] name count
        set master [$db findMaster $name]
        if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
            error "spares: bad mix entry $entry"
        }
        lappend mix $master $count
    }
    set tie [$db findMaster [dict get $options -tie]]
    if {$tie eq "NULL" || ![llength $mix]} {
        error "spares: no tie cell [dict get $options -tie] or an empty mix"
    }

    # Lay the cells of a cluster into two rows of about equal width
    set row_height [$tie getHeight]
    set row_widths {0 0}
    set slots {}
    set members [list $tie 1]
    foreach {master count} $mix {
        lappend members $master $count
    }
    set cells {}
    foreach {master count} $members {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list [$master getWidth] $master $index]
        }
    }
    foreach cell [lsort -integer -decreasing -index 0 $cells] {
        set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
        lappend slots [list $row [lindex $row_widths $row] {*}[lrange $cell 1 2]]
        lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 0]}]
    }
    set width [tcl::mathfunc::max {*}$row_widths]

    # Find the logic area: function cells clear of macros, blockages and regions
    set core_box [$block getCoreArea]
    set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
    set blocked [spare_blocked [dict get $options -halo]]
    set in_logic [list spare_box_clear $core $blocked [dict get $options -filter]]
    set clear [list spare_box_clear $core [concat $blocked [spare_regions]] [dict get $options -filter]]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set footprint [list spare_cluster_box $width $row_height $site $core]
    set function 0
    set logic {}
    foreach inst [$block getInsts] {
        if {![spare_is_function $inst $prefix]} continue
        incr function
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[{*}$in_logic [list $x $y $x $y]]} {
            lappend logic [list $x $y]
        }
    }
    if {![llength $logic]} {
        error "spares: no function cells in the logic area"
    }
    puts "spares: $function function cells, [llength $logic] of them in the logic area"

    # Lay the grid over the given boxes or the extent of the logic
    set boxes [lmap box [dict get $options -boxes] { lmap value $box { spare_units $value } }]
    if {![llength $boxes]} {
        set xs [lmap cell $logic { lindex $cell 0 }]
        set ys [lmap cell $logic { lindex $cell 1 }]
        set boxes [list [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
    }
    set sites [spare_sites $logic $boxes [spare_units [dict get $options -pitch]] \
        [spare_units [dict get $options -reach]] [dict get $options -min_cells] $footprint $clear]

    # Take each row's orientation from the rows of the block
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }

    # Create the clusters, numbered from the lower left
    set sites [lsort -integer -index 0 $sites]
    set sites [lsort -integer -index 1 $sites]
    set created {}
    set nets {}
    set cluster 0
    foreach site $sites {
        lassign [{*}$footprint {*}$site] left lower
        set net [odb::dbNet_create $block "${prefix}_${cluster}_low"]
        $net setSigType SIGNAL
        foreach slot [lsort -integer -index 1 [lsort -integer -index 0 $slots]] {
            lassign $slot row offset master index
            set type [regsub {_ASAP7_.*$} [$master getName] {}]
            set name [expr {$master eq $tie ? "${prefix}_${cluster}_tie" : "${prefix}_${cluster}_${type}_$index"}]
            set inst [odb::dbInst_create $block $master $name]
            set y [expr {$lower + $row * $row_height}]
            if {[dict exists $orients $y]} {
                $inst setOrient [dict get $orients $y]
            }
            $inst setLocation [expr {$left + $offset}] $y
            $inst setPlacementStatus PLACED

            # Tie every input low, from the tie cell's output
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {$master eq $tie ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            dict lappend created $master $inst
        }
        lappend nets $net
        incr cluster
    }

    # Connect the supplies, then hold the gates, ties and tie nets against repair
    global_connect
    dict for {master insts} $created {
        if {[regexp {^(SDF|DFF)} [$master getName]]} continue
        foreach inst $insts {
            $inst setDoNotTouch 1
        }
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }

    # Report each type and the total
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set total_cells 0
    set total_area 0.0
    foreach {master count} $members {
        set placed [llength [dict get $created $master]]
        set area [expr {$placed * double([$master getWidth]) * [$master getHeight] / $units / $units}]
        puts [format "spares: %-22s %2d per cluster %4d cells %7.2f um2" [$master getName] $count $placed $area]
        incr total_cells $placed
        set total_area [expr {$total_area + $area}]
    }
    puts [format "spares: %d clusters, %d cells, %.2f um2, %.2f%% of %d function cells" $cluster $total_cells \
        $total_area [expr {100.0 * $total_cells / $function}] $function]
    return $total_cells
}
