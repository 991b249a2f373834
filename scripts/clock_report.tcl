# Flat insertion delay and skew of the core clock

set ::flat_skip_reference 1
source [file dirname [info script]]/flat_design.tcl

set report_dir [flat_setting FLAT_REPORT_DIR]
file mkdir $report_dir
set report $report_dir/clock_report.rpt
set insertion_limit [flat_setting CLOCK_INSERTION_LIMIT_PS]
set skew_limit [flat_setting CLOCK_SKEW_LIMIT_PS]
if {!$::clock_tree_built} {
    error "clock: the clock report needs propagated clocks (FLAT_CLOCK_TREE=1)"
}

# Collect the sinks of clk: register and macro clock pins, clock gates left out
# Each sink is put in a group: its shard instance's registers, one macro, or the top's registers.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    if {[string match fakeram* $master]} {
        set group "macro $name"
    } elseif {[regexp {^(u_shard\d+)/} $name -> instance]} {
        set group "$instance registers"
    } else {
        set group "top registers"
    }
    lappend sinks [list $pin $group]
}
set macro_count [llength [lsearch -all -index 1 $sinks "macro *"]]
puts "clock: [llength $sinks] sinks of clk, $macro_count of them macro clock pins"
if {$macro_count != 26} {
    error "clock: expected the clock pins of 26 macros, found $macro_count"
}

# Read the late arrival of the rising edge at each sink and corner
set failures {}
set rows {}
set table {}
foreach corner $corners {
    set arrivals {}
    foreach sink $sinks {
        lassign $sink pin group
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock: no rising arrival of clk at [get_full_name $pin] at [string toupper $corner]"
        }
        dict lappend arrivals $group [list $late [get_full_name $pin]]
    }

    # Sum each group, then the whole tree
    set all {}
    dict for {group entries} $arrivals {
        set times [lmap entry $entries { lindex $entry 0 }]
        lappend all {*}$entries
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set table $group $corner [list [llength $times] $low $mean $high]
        lappend rows [format "%-3s %-48s %6d %8.1f %8.1f %8.1f %8.1f" [string toupper $corner] $group \
            [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    set sorted [lsort -real -index 0 $all]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set figures($corner) [list $latest $skew]
    set all_times [lmap entry $all { lindex $entry 0 }]
    dict set table "all sinks" $corner [list [llength $all] $earliest \
        [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}] $latest]
    lappend rows [format "%-3s %-48s %6d %8.1f %8s %8.1f %8.1f" [string toupper $corner] "all sinks" \
        [llength $all] $earliest "" $latest $skew]
    lappend rows "    earliest $earliest_pin, latest $latest_pin"
    puts [format "clock: %s insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
        [string toupper $corner] $latest $insertion_limit $skew $skew_limit]
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps at %s" [string toupper $corner] $latest $latest_pin]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps between %s and %s" [string toupper $corner] $skew $earliest_pin $latest_pin]
    }
}

# Write the flat report
set out [open $report w]
puts $out "Insertion delay of clk from the publisher's clock port, late arrival with the SDC's derates (ps)"
puts $out "Mode $flat_mode, clock tree of the $netlists"
puts $out [format "\n%-3s %-48s %6s %8s %8s %8s %8s" Cor Group Sinks Earliest Mean Latest Spread]
puts $out [join $rows "\n"]
close $out
puts "clock: wrote $report"

# Write one row a group, with every corner's figures, for the hand-off
set csv $report_dir/clock_report.csv
set out [open $csv w]
set header {kind name sinks}
foreach corner $corners {
    foreach figure {earliest mean latest} {
        lappend header ${corner}_${figure}_ps
    }
}
puts $out [join $header ,]
dict for {group by_corner} $table {
    if {$group eq "all sinks"} {
        set row {all clk}
    } elseif {[string match "macro *" $group]} {
        set row [list macro [lindex $group 1]]
    } else {
        set row [list registers [lindex $group 0]]
    }
    lappend row [lindex [dict get $by_corner [lindex $corners 0]] 0]
    foreach corner $corners {
        lassign [dict get $by_corner $corner] count low mean high
        lappend row [format %.1f $low] [format %.1f $mean] [format %.1f $high]
    }
    puts $out [join $row ,]
}
close $out
puts "clock: wrote $csv"

# Give the verdict on the slow corner's figures
lassign $figures(ss) insertion skew
set figure [format "SS insertion %.1f ps of %s, skew %.1f ps of %s" $insertion $insertion_limit $skew $skew_limit]
if {[llength $failures]} {
    foreach failure $failures {
        puts "clock: violation: $failure"
    }
    puts "FAIL clock report: $figure"
    exit 1
}
puts "PASS clock report: $figure"
