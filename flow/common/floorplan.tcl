# Floorplan procedures

# Sum the standard-cell area of the netlist, each flop counted as its scan twin
proc scan_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}
}

# List the instances of a master, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# List the bits of a bus, lowest first
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place a macro with its lower left corner at x y, moved onto the M4 tracks and fixed
# The pins of a mirrored macro fall between tracks, so the macro is shifted down by the remainder of its first
# pin's centre against the track pitch, or up to the next track where down would leave the core.
proc place_macro_on_tracks {name x y orient} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set first [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $first}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift [expr {($centre - $first) % $pitch}]
    lassign [$inst getLocation] x_units y_units
    set y_units [expr {$y_units - $shift}]
    if {$shift && $y_units < [[$block getCoreArea] yMin]} {
        incr y_units $pitch
    }
    $inst setLocation $x_units $y_units
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-28s %-5s at %8.3f %8.3f to %8.3f %8.3f" $name $orient \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Report standard-cell area over the area of the rows
# Taps and endcaps are physical cells and count as room taken from the rows, not as cell area.
proc report_utilization {} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    set cells 0.0
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set scale [expr {double($units) * $units}]
    set rows [expr {$rows / $scale}]
    set cells [expr {$cells / $scale}]
    set taps [expr {$taps / $scale}]
    set utilization [expr {$cells / ($rows - $taps)}]
    puts [format "utilization: %.1f um2 of cells in %.1f um2 of rows less %.1f um2 of taps, %.1f%%" \
        $cells $rows $taps [expr {100 * $utilization}]]
    return $utilization
}

# Place a port's one shape on a layer, as a box in microns, where a pin plan puts it
proc place_pin_box {name layer box status} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: the pin plan names $name, which is no port"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set units [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $units)} }] x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
}
