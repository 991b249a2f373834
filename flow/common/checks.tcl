# Stage checks

# Load the router's hooks
source $::env(LAYOUT_HOOKS)

# Read an SDC in which every object query must match
# Each pattern of get_ports, get_pins, get_cells, get_nets, get_clocks and get_lib_cells is tried on its own while
# the file is read, because the timer only warns about a pattern that matches nothing and drops the constraint.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
            if {"-quiet" ni $options && "-of_objects" ni $options && [llength $args]} {
                foreach pattern $patterns {
                    if {![llength [::strict_QUERY -quiet {*}$options $pattern]]} {
                        error "constraint matches nothing: QUERY $pattern"
                    }
                }
            }
            uplevel 1 [list ::strict_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
    puts "checks: $sdc read, every query matched"
}

# Fail on unconstrained endpoints and unclocked registers
# Before the chains are stitched, the open scan inputs of the flops may be let through by naming their pin.
proc check_constraints {report {open_pin ""}} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set channel [open $report]
    set warnings 0
    set faults 0
    set open 0
    set spares 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
            incr warnings
        } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
            if {[string match spare_* $pin]} {
                incr spares
            } elseif {$open_pin ne "" && [string match "*/$open_pin" $pin]} {
                incr open
            } else {
                incr faults
                if {$faults <= 10} {
                    puts "checks: $kind: $pin"
                }
            }
        }
    }
    close $channel
    if {$faults || ($warnings && !$open && !$spares)} {
        error "checks: $faults unconstrained endpoints or unclocked registers, see $report"
    }
    if {$open} {
        puts "checks: every endpoint constrained and every register clocked but $open open $open_pin pins"
    } else {
        puts "checks: every endpoint constrained, every register clocked"
    }
    if {$spares} {
        puts "checks: $spares spare pins let through"
    }
}

# Fail on a macro outside the core, off the grid, overlapping another or not fixed
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "checks: macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "checks: macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "checks: macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "checks: macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $box]
    }
    puts "checks: [llength $boxes] macros fixed, inside the core, on the grid, apart"
}

# Fail on a supply pin of any instance that is not on its net, or on a broken grid
proc check_supplies {args} {
    global_connect
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        error "checks: $open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "checks: every supply pin connected, grid of VDD and VSS whole"
}
