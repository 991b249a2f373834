# Shard port budgets rebuilt from flat timing

source [file dirname [info script]]/flat_design.tcl

set report_dir [flat_setting FLAT_REPORT_DIR]
file mkdir $report_dir
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "budgets: run one corner a session (FLAT_CORNERS), so that every property belongs to it"
}
set report $report_dir/port_budgets_${flat_mode}_$corner.rpt
set shard_sdc [flat_input BUDGET_SHARD_SDC]
set tolerance [flat_setting BUDGET_TOLERANCE_PS]

# Record the shard's budgets by running its SDC against recording commands
# Each port pattern gets {input|output max|min} delays in ps, and the clock its period and uncertainties; every
# other SDC command is accepted and ignored.
proc read_budgets {sdc mode} {
    set recorder [interp create]
    $recorder eval [list set ::env(SIGNOFF_MODE) $mode]
    $recorder eval {
        set budgets {}
        set clock {}
        foreach command {set_propagated_clock set_case_analysis set_timing_derate set_load set_driving_cell source} {
            proc $command args {}
        }
        proc create_clock args {
            dict set ::clock period [lindex $args [expr {[lsearch $args -period] + 1}]]
        }
        proc set_clock_uncertainty args {
            dict set ::clock [string range [lindex $args 0] 1 end] [lindex $args 1]
        }
        proc get_ports {patterns} { return $patterns }
        proc get_clocks {patterns} { return $patterns }
        proc get_lib_cells {patterns} { return $patterns }
        proc all_clocks {} { return clk }
        proc all_inputs {} { return * }
        proc all_outputs {} { return * }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc record {direction arguments} {
            set side [expr {"-min" in $arguments ? "min" : "max"}]
            set values [lsearch -all -inline -regexp $arguments {^-?[0-9.]+$}]
            if {[llength $values] != 1 || "-clock" ni $arguments} {
                error "budgets: unparsed delay '$arguments'"
            }
            foreach pattern [lindex $arguments end] {
                dict set ::budgets $pattern $direction $side [lindex $values 0]
            }
        }
        proc set_input_delay args { record input $args }
        proc set_output_delay args { record output $args }
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    $recorder eval $text
    set budgets [$recorder eval {set budgets}]
    set clock [$recorder eval {set clock}]
    interp delete $recorder
    foreach key {period setup hold} {
        if {![dict exists $clock $key] || ![string is double -strict [dict get $clock $key]]} {
            error "budgets: no clock $key found in $sdc"
        }
    }
    list $budgets $clock
}

# Find the budget of one shard port; a later constraint on a port replaces an earlier one, as in the SDC
proc budget_of {budgets port direction side} {
    set found ""
    dict for {pattern sides} $budgets {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port] && [dict exists $sides $direction $side]} {
            set found [dict get $sides $direction $side]
        }
    }
    if {$found eq ""} {
        error "budgets: the shard's constraints give no $side $direction delay for $port"
    }
    return $found
}

# Read the budgets, and the period and uncertainties that the shard's own timing applies at every port
lassign [read_budgets $shard_sdc $flat_mode] budgets clock
set period [dict get $clock period]
set setup_uncertainty [dict get $clock setup]
set hold_uncertainty [dict get $clock hold]
puts "budgets: [dict size $budgets] port groups in $shard_sdc, mode $flat_mode, period $period ps,\
    uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold"
worst_slack -max

# Find the mean clock arrival at each shard instance's registers, midway between early and late
# Macros and clock gates are no registers of the tree, as in the shard's own timing. Before the tree is built
# every register is clocked at the ideal edge, so the mean is zero.
foreach instance $shard_instances {
    if {!$::clock_tree_built} {
        set mean($instance) 0.0
        continue
    }
    set times {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $instance/* $name]} continue
        set master [get_property [$pin instance] ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "budgets: no clock arrival at $name"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    set mean($instance) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "budgets: %s mean register clock %.1f ps over %d registers" $instance $mean($instance) [llength $times]]
}

# Tell whether a port carries a timed signal inside the shard: an input with a load, an output with a driver
# that is not a tie cell
proc timed_inside {instance port direction} {
    set net [get_nets -quiet $instance/$port]
    if {![llength $net]} {
        error "budgets: no net $instance/$port inside the shard"
    }
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    foreach leaf [get_pins -quiet -of_objects $net -filter "direction == $wanted"] {
        if {![string match TIE* [get_property [$leaf instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

# Rebuild each port's delays from the flat arrival and required times
# Input: the flat arrival at the shard pin, counted from the shard's mean clock. Output: the delay that gives the
# flat required time in the shard's own check (setup: period less uncertainty, hold: plus uncertainty).
set failures {}
set worst {}
set untimed {}
set constant {}
set groups {}
foreach instance $shard_instances {
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]

        # Skip the clock and the scan enable, which the mode holds constant
        if {$port in {clk scan_en}} continue
        set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
        foreach side {max min} {
            set budget [budget_of $budgets $port $direction $side]

            # Collect the port in its group (event_data[*] and so on), whose row takes the worst port of each side
            # The shard's side has the rest of the period for setup, and the hold uncertainty less the budget for hold.
            set allowance [expr {$side eq "max" ? $period - $setup_uncertainty - $budget : $hold_uncertainty - $budget}]
            set group [regsub {\[[0-9]+\]$} $port {[*]}]
            set group_key [list $instance $group $direction $side]
            if {![dict exists $groups $group_key]} {
                dict set groups $group_key [dict create ports 0 budget $budget allowance $allowance top {} shard {}]
            }
            if {[dict get $groups $group_key budget] != $budget} {
                error "budgets: the ports of $instance/$group have different $side $direction budgets"
            }
            set property [expr {$direction eq "input" ? "arrival_$side" : "required_$side"}]
            set time [get_property $pin $property]

            # Skip a port that a tie cell holds constant (shard_index), whose times are infinite
            if {[string is double -strict $time] && abs($time) > 1e30} {
                dict set constant $instance/$port 1
                continue
            }
            if {![string is double -strict $time]} {
                if {![timed_inside $instance $port $direction]} {
                    dict set untimed $instance/$port 1
                    continue
                }
                lappend failures "$instance/$port has no $property"
                continue
            }
            if {$direction eq "input"} {
                set rebuilt [expr {$time - $mean($instance)}]
            } elseif {$side eq "max"} {
                set rebuilt [expr {$period + $mean($instance) - $setup_uncertainty - $time}]
            } else {
                set rebuilt [expr {$mean($instance) + $hold_uncertainty - $time}]
            }

            # A max delay may not exceed its budget, a min delay may not fall below it
            set margin [expr {$side eq "max" ? $budget - $rebuilt : $rebuilt - $budget}]
            set key "$instance $direction $side"
            if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $margin $port $rebuilt $budget]
            }
            if {$margin < -$tolerance} {
                lappend failures [format "%s/%s %s %s %.1f ps against a budget of %s ps" \
                    $instance $port $direction $side $rebuilt $budget]
            }

            # Find the shard's own side of the path from the other end's time at the pin
            # An input with no capture inside has no shard side.
            set other [get_property $pin [expr {$direction eq "input" ? "required_$side" : "arrival_$side"}]]
            set inside ""
            if {[string is double -strict $other] && abs($other) < 1e30} {
                if {$direction eq "output"} {
                    set inside [expr {$other - $mean($instance)}]
                } elseif {$side eq "max"} {
                    set inside [expr {$period + $mean($instance) - $setup_uncertainty - $other}]
                } else {
                    set inside [expr {$mean($instance) + $hold_uncertainty - $other}]
                }
            }
            set inside_margin [expr {$inside eq "" ? "" : ($side eq "max" ? $allowance - $inside : $inside - $allowance)}]

            # Keep the worst port of each side for the group
            set entry [dict get $groups $group_key]
            dict incr entry ports
            if {![llength [dict get $entry top]] || $margin < [lindex [dict get $entry top] 1]} {
                dict set entry top [list $rebuilt $margin $port]
            }
            if {$inside ne "" && (![llength [dict get $entry shard]] || $inside_margin < [lindex [dict get $entry shard] 1])} {
                dict set entry shard [list $inside $inside_margin $port]
            }
            dict set groups $group_key $entry
        }
    }
}

# Write the worst port of each instance, direction and side
set out [open $report w]
puts $out "Shard port budgets rebuilt from flat timing, mode $flat_mode, corner [string toupper $corner] (ps)"
puts $out "Budgets from $shard_sdc; delays count from each instance's mean register clock, midway between early and late"
foreach instance $shard_instances {
    puts $out [format "  %s mean register clock %.1f ps" $instance $mean($instance)]
}
puts $out [format "\n%-9s %-6s %-4s %-24s %9s %8s %8s" Instance Dir Side "Worst port" Rebuilt Budget Margin]
dict for {key entry} $worst {
    lassign $key instance direction side
    lassign $entry margin port rebuilt budget
    puts $out [format "%-9s %-6s %-4s %-24s %9.1f %8s %8.1f" $instance $direction $side $port $rebuilt $budget $margin]
}
puts $out "\nPorts without a load or driver inside the shard, so without a budget: [dict size $untimed]"
foreach name [dict keys $untimed] {
    puts $out "  $name"
}
puts $out "\nPorts held constant at the top: [dict size $constant]"
foreach name [dict keys $constant] {
    puts $out "  $name"
}
puts $out "\nPorts outside their budget: [llength $failures]"
foreach failure $failures {
    puts $out "  $failure"
}
close $out
puts "budgets: [dict size $untimed] ports without a load or driver inside their shard,\
    [dict size $constant] held constant at the top"
puts "budgets: wrote $report"

# Write each port group's worst port of either side as a table, for the hand-off
set table $report_dir/port_budgets_${flat_mode}_$corner.tsv
set out [open $table w]
puts $out [join {instance group direction check mode corner ports budget_ps top_ps top_margin_ps top_port \
    shard_allowance_ps shard_ps shard_margin_ps shard_port mean_clock_ps} "\t"]
dict for {key entry} $groups {
    lassign $key instance group direction side
    set row [list $instance $group $direction [dict get {max setup min hold} $side] $flat_mode $corner \
        [dict get $entry ports] [dict get $entry budget]]
    foreach part {top shard} {
        if {$part eq "shard"} {
            lappend row [format %.1f [dict get $entry allowance]]
        }
        if {[llength [dict get $entry $part]]} {
            lassign [dict get $entry $part] time margin port
            lappend row [format %.1f $time] [format %.1f $margin] $port
        } else {
            lappend row - - -
        }
    }
    lappend row [format %.1f $mean($instance)]
    puts $out [join $row "\t"]
}
close $out
puts "budgets: wrote $table"

# Give the verdict
set least [tcl::mathfunc::min {*}[lmap entry [dict values $worst] { lindex $entry 0 }]]
set figure [format "mode %s %s, least margin %.1f ps over %d instances" $flat_mode [string toupper $corner] $least \
    [llength $shard_instances]]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] {
        puts "budgets: violation: $failure"
    }
    puts "FAIL port budgets: $figure, [llength $failures] port sides outside their budget"
    exit 1
}
puts "PASS port budgets: $figure"
