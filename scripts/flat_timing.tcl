# Flat setup and hold across both levels

source [file dirname [info script]]/flat_design.tcl

set report_dir [flat_setting FLAT_REPORT_DIR]
file mkdir $report_dir
set report $report_dir/flat_timing_$flat_mode.rpt
set failures {}

# Check that every driven net of both levels has parasitics
# A driver whose net has no load (an unused adder output, say) needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
    if {[string match "Found * partially*" $line]} break
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        lappend failures "unparsed annotation line '$name'"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
puts "flat: [llength $missing] loaded nets without parasitics"
if {[llength $missing]} {
    lappend failures "[llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
}

# Find the worst path of a search as {slack startpoint endpoint}, or nothing where no path is found
proc worst_path {args} {
    with_output_to_variable text {report_checks {*}$args -group_path_count 1 -format json}
    if {![regexp {"checks": \[} $text]} {
        error "flat: unparsed path report: [string range $text 0 200]"
    }
    if {![regexp {"startpoint": "([^"]*)"} $text -> from]} {
        return {}
    }
    if {![regexp {"endpoint": "([^"]*)"} $text -> to] || ![regexp {"slack": ([-+0-9.eE]+)} $text -> slack]} {
        error "flat: unparsed path report: [string range $text 0 200]"
    }
    list [expr {$slack * 1e12}] $from $to
}

# Sum setup and hold at each corner
set summary {}
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set worst [worst_slack -$side -corner $corner]
        set total [total_negative_slack -$side -corner $corner]
        set line [format "%-6s %-3s %-5s WNS %8.1f ps  TNS %10.1f ps" $flat_mode [string toupper $corner] $check $worst $total]
        lappend summary $line
        puts "flat: $line"
        if {$worst < 0} {
            lappend failures [format "%s %s %s WNS %.1f ps" $flat_mode [string toupper $corner] $check $worst]
        }
    }
}

# Find the worst paths inside each shard and across its boundary
# Paths into a shard pass its input pins, paths out of it its output pins.
set boundary {}
foreach instance $shard_instances {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    if {![llength $inputs] || ![llength $outputs]} {
        error "flat: no boundary pins found on $instance"
    }
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            foreach {where search} [list ending [list -to [get_cells $instance/*]] \
                                         into [list -through $inputs] out [list -through $outputs]] {
                set path [worst_path -path_delay $side -corner $corner {*}$search]
                if {![llength $path]} {
                    lappend failures "no $check path $where $instance at [string toupper $corner]"
                    continue
                }
                lassign $path slack from to
                lappend boundary [format "%-9s %-6s %-3s %-5s %8.1f  %s -> %s" \
                    $instance $where [string toupper $corner] $check $slack $from $to]
                if {$slack < 0} {
                    lappend failures [format "%s %s %s %s %.1f ps" $instance $where [string toupper $corner] $check $slack]
                }
            }
        }
    }
    puts "flat: $instance checked, paths ending in it and crossing its boundary"
}

# Write the report with the worst paths of each corner
set out [open $report w]
puts $out "Flat timing of publisher[expr {[llength $shard_instances] ? " over [join $shard_instances {, }]" : ""}], mode $flat_mode"
puts $out [string totitle $netlists 0 0]
foreach entry $parasitics {
    puts $out "Parasitics [string toupper [lindex $entry 0]]: [lindex $entry 1]"
}
puts $out "\nMode   Cor Check   Worst slack     Total negative slack"
puts $out [join $summary "\n"]
puts $out "\nInstance  Paths  Cor Check    Slack  Startpoint -> endpoint (ps)"
puts $out [join $boundary "\n"]
puts $out "\nLoaded nets without parasitics: [llength $missing]"
foreach name [lrange $missing 0 19] {
    puts $out "  $name"
}
close $out
foreach corner $corners {
    foreach side {max min} {
        report_checks -path_delay $side -corner $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
    }
}
foreach instance $shard_instances {
    foreach direction {input output} {
        set pins [get_pins -filter "direction == $direction" $instance/*]
        foreach corner $corners {
            foreach side {max min} {
                report_checks -path_delay $side -corner $corner -through $pins -format full_clock_expanded -digits 1 \
                    >> $report
            }
        }
    }
}
puts "flat: wrote $report"

# Give the verdict
set worst_setup [tcl::mathfunc::min {*}[lmap corner $corners { worst_slack -max -corner $corner }]]
set worst_hold [tcl::mathfunc::min {*}[lmap corner $corners { worst_slack -min -corner $corner }]]
set figure [format "mode %s, worst setup %.1f ps, worst hold %.1f ps" $flat_mode $worst_setup $worst_hold]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "flat: violation: $failure"
    }
    puts "FAIL flat timing: $figure, [llength $failures] failures"
    exit 1
}
puts "PASS flat timing: $figure"
