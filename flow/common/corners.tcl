# Timing corners

# Read the physical views and the libraries of the named corners, macros in each
# corners: pairs of corner name and settings variable that lists its libraries, such as {ss SS_LIBS ff FF_LIBS}
proc read_views {corners} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners {*}[dict keys $corners]
    dict for {corner variable} $corners {
        foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
    puts "corners: read [dict keys $corners]"
}

# Report the worst setup and hold slack of each corner, to the log and to a report
proc report_stage_timing {report} {
    set channel [open $report w]
    foreach corner [sta::corners] {
        set name [$corner name]
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $delay -corner $name -group_path_count 1]
            if {[llength $paths]} {
                set slack [get_property [lindex $paths 0] slack]
                set line [format "timing: %s %s worst slack %.1f ps" $name $check $slack]
            } else {
                set line "timing: $name $check has no path"
            }
            puts $line
            puts $channel $line
        }
    }
    foreach delay {max min} {
        set tns [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
        set line [format "timing: all corners %s tns %.1f ps" [dict get {max setup min hold} $delay] $tns]
        puts $line
        puts $channel $line
    }
    close $channel
    foreach delay {max min} {
        report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
            -digits 1 >> $report
    }
}

# Give the least hold slack through a cell's outputs, over every corner
proc cell_hold_slack {inst} {
    set least 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# Swap the cells of every path under the setup margin to their SLVT twins, the launch register too
# The twins share the footprint, pins and wiring of the cells they replace, so placement and routes stay. Only the
# paths that need the speed get it, which keeps the SLVT share and its leakage low. Hold buffers keep their speed.
# With a hold guard, a cell whose output has less hold slack than the guard at any corner keeps its speed, since
# a faster cell there would take hold slack from the short paths that share it.
proc speed_up_critical_paths {corner margin rounds {hold_guard ""}} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]
        set count 0
        foreach path $paths {
            set points [get_property $path points]
            foreach point [lrange $points 0 end-1] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [[sta::sta_to_db_pin $pin] getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
                if {[regexp {^hold} [$inst getName]] || [string match HB* $master]} continue
                if {$hold_guard ne "" && [cell_hold_slack $inst] < $hold_guard} continue
                set twin [[ord::get_db] findMaster "${base}_ASAP7_75t_SL"]
                if {$twin eq "NULL" || [$inst isDoNotTouch]} continue
                $inst swapMaster $twin
                incr count
            }
        }
        puts [format "speed-up: round %d, %d paths under %.1f ps at %s, %d cells swapped to SLVT" $round \
            [llength $paths] $margin $corner $count]
        incr swapped $count
        if {!$count} break
    }
    return $swapped
}
