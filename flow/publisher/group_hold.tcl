# Hold shortfall between clock groups, at one corner a session
# For each pair of launching and capturing group, the ends whose hold slack lies under the repair's margin, their
# least slack and the padding that they lack in sum. Read on the routed layout before the repair on extracted wires,
# it shows where the clock offsets put the hold padding, and how much a step of a group's clock would add or save.

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/clock_tree.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(GROUP_HOLD_STAGE)
set margin [expr {[info exists ::env(GROUP_HOLD_MARGIN)] ? $::env(GROUP_HOLD_MARGIN) : $::env(PUBLISHER_ECO_HOLD_MARGIN)}]
set libraries [dict get {slow SS_LIBS typical TT_LIBS fast FF_LIBS} $corner]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $results/$stage.odb
set ::env(SIGNOFF_MODE) $::env(GROUP_HOLD_MODE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)
extract_for_timing $::env(EXTRACTION_RULES)

# Name each clock sink by the group whose tap feeds it
set block [ord::get_db_block]
set group_of {}
foreach net [$block getNets] {
    if {![regexp {^clock_(.*)_tap$} [$net getName] -> name]} continue
    foreach sink [clock_sinks_below $net] {
        dict set group_of [string map {\\ {}} [[$sink getInst] getName]] $name
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "shard"} {
        dict set group_of [string map {\\ {}} [$inst getName]] "shard"
    }
}
proc group_name {pin} {
    global group_of
    if {[get_property $pin is_port]} {
        return "port [get_full_name $pin]"
    }
    set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $group_of $inst]} {
        return [dict get $group_of $inst]
    }
    return "other"
}

# Sum the shortfall of each end under the margin, by the groups of its worst path
# Ends up to 25 ps past the margin are kept for the steps below.
set reach 25.0
set found [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin + $reach}]]
set ends {}
set paths {}
foreach path $found {
    set slack [get_property $path slack]
    lappend ends [list [group_name [get_property $path startpoint]] [group_name [get_property $path endpoint]] $slack]
    if {$slack < $margin} {
        lappend paths $path
    }
}
set pairs {}
foreach path $paths {
    set slack [get_property $path slack]
    set from [group_name [get_property $path startpoint]]
    set to [group_name [get_property $path endpoint]]
    regsub {^port (\w+).*} $from {port \1} from
    regsub {^port (\w+).*} $to {port \1} to
    set pin [get_property $path endpoint]
    set kind [expr {[get_property $pin is_port] ? "port" : [get_property $pin lib_pin_name]}]
    set key [list $from $to $kind]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list 0 $slack 0.0]
    }
    lassign [dict get $pairs $key] count least sum
    dict set pairs $key [list [incr count] [expr {min($least, $slack)}] [expr {$sum + $margin - $slack}]]
}

set out [open $results/group_hold_${stage}_$::env(GROUP_HOLD_MODE)_$corner.rpt w]
puts $out [format "Hold shortfall under %g ps between clock groups, %s mode, %s corner, %s" $margin \
    $::env(GROUP_HOLD_MODE) $corner $stage]
puts $out [format "%-22s %-22s %-5s %6s %8s %10s" launch capture pin ends least shortfall]
set rows [lsort -real -decreasing -index 3 [lmap {key value} $pairs { list {*}$key [lindex $value 2] {*}$value }]]
foreach row $rows {
    lassign $row from to kind sum count least
    puts $out [format "%-22s %-22s %-5s %6d %8.1f %10.1f" $from $to $kind $count $least $sum]
}
puts $out [format "Ends under the margin: %d" [llength $paths]]

# Padding that a step of one group's clock would add or save, from the worst path of each end
# A group clocked later by a step loses that much hold slack at the ends it captures from other groups and ports,
# and gains it at the ends it launches into; padding counts each end's shortfall under the margin.
puts $out "\nPadding in ps after a step of one group's clock, later by a positive step"
puts $out [format "%-14s %9s %9s %9s %9s %9s" group -20 -10 0 +10 +20]
set groups [lsort -unique [lmap end $ends { lindex $end 1 }]]
foreach group $groups {
    if {[string match "port *" $group] || $group in {other shard}} continue
    set row {}
    foreach step {-20 -10 0 10 20} {
        set padding 0.0
        foreach end $ends {
            lassign $end from to slack
            if {$to eq $group && $from ne $group} {
                set slack [expr {$slack - $step}]
            } elseif {$from eq $group && $to ne $group} {
                set slack [expr {$slack + $step}]
            }
            set padding [expr {$padding + max(0.0, $margin - $slack)}]
        }
        lappend row $padding
    }
    puts $out [format "%-14s %9.0f %9.0f %9.0f %9.0f %9.0f" $group {*}$row]
}

# Give each group's least hold slack at its registers' data and scan inputs, and how many lie within 20, 40 and 60 ps
# of the margin: a step of the group's clock later by that much would need padding at these ends.
puts $out "\nHold slack at each group's register inputs"
puts $out [format "%-14s %-4s %6s %8s %6s %6s %6s" group pin ends least "<+20" "<+40" "<+60"]
set slacks {}
dict for {inst name} $group_of {
    if {$name eq "shard"} continue
    foreach pin_name {D SI} {
        set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$pin_name"]
        if {![llength $pin]} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack > 1e6} continue
        dict lappend slacks [list $name $pin_name] $slack
    }
}
foreach key [lsort [dict keys $slacks]] {
    set values [dict get $slacks $key]
    set counts {}
    foreach step {20 40 60} {
        set count 0
        foreach value $values {
            if {$value < $margin + $step} {
                incr count
            }
        }
        lappend counts $count
    }
    puts $out [format "%-14s %-4s %6d %8.1f %6d %6d %6d" {*}$key [llength $values] [tcl::mathfunc::min {*}$values] {*}$counts]
}
close $out
puts "group hold: wrote $results/group_hold_${stage}_$::env(GROUP_HOLD_MODE)_$corner.rpt, [llength $paths] ends"
