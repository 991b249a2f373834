# Flat publisher for timing across both levels

# Read a required environment setting
proc flat_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat: $name is not set"
    }
    return $::env($name)
}

# Read a required input file
proc flat_input {name} {
    set path [flat_setting $name]
    if {![file readable $path]} {
        error "flat: $name names $path, which cannot be read"
    }
    return $path
}

set platform [flat_setting FLOW_HOME]/platforms/asap7
set sdc [flat_input FLAT_SDC]
set flat_mode [flat_setting FLAT_MODE]
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {ss ff}}]

# Take either one flat netlist with its one SPEF, or the netlists of both levels with the SPEF of each level and
# corner, or else a Tcl file that reads those SPEFs
set flat_netlist [expr {[info exists ::env(FLAT_NETLIST)] ? [flat_input FLAT_NETLIST] : ""}]
set parasitics_tcl [expr {[info exists ::env(FLAT_PARASITICS_TCL)] ? [flat_input FLAT_PARASITICS_TCL] : ""}]
if {$flat_netlist ne ""} {
    set flat_spef [flat_input FLAT_SPEF]
    set netlists "flat netlist $flat_netlist"
    set parasitics [lmap corner $corners { list $corner $flat_spef }]
} else {
    set top_netlist [flat_input FLAT_TOP_NETLIST]
    set shard_netlist [flat_input FLAT_SHARD_NETLIST]
    set netlists "top netlist $top_netlist, shard netlist $shard_netlist"
    if {$parasitics_tcl eq ""} {
        set parasitics {}
        foreach corner $corners {
            set top_spef($corner) [flat_input FLAT_TOP_SPEF_[string toupper $corner]]
            set shard_spef($corner) [flat_input FLAT_SHARD_SPEF_[string toupper $corner]]
            lappend parasitics [list $corner "$top_spef($corner), $shard_spef($corner) on each shard"]
        }
    } else {
        set parasitics [lmap corner $corners { list $corner "as $parasitics_tcl reads them" }]
    }
}

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Read each corner; the macros have a typical view only, which the SDC derates twice as much
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            # Take the earliest release where the kit holds two, as the platform's own lists do
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]]
            if {![llength $found]} {
                error "flat: no $group $vt library at [string toupper $corner]"
            }
            read_liberty -corner $corner [lindex $found 0]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Link a flat netlist as it is, whose shard copies show only in the names of their instances
if {$flat_netlist ne ""} {
    read_verilog $flat_netlist
    link_design publisher
    set shard_instances {}
    puts "flat: publisher from the flat netlist $flat_netlist"
} else {
    # Link the top over the shard's own netlist, keeping the hierarchy for the boundary pins
    read_verilog $top_netlist
    read_verilog $shard_netlist
    link_design publisher -hier

    # Find the shard instances; the router uniquifies the copies of a module (shard, shard_u_shard1, ...)
    set shard_instances {}
    foreach cell [get_cells -filter "is_hierarchical == 1" *] {
        if {[regexp {^shard(_.*)?$} [get_property $cell ref_name]]} {
            lappend shard_instances [get_full_name $cell]
        }
    }
    set shard_instances [lsort $shard_instances]
    if {[llength $shard_instances] != 4} {
        error "flat: expected four shard instances, found [llength $shard_instances]"
    }
    puts "flat: publisher with [join $shard_instances {, }], [llength [get_cells -hierarchical *]] instances"
}
puts "flat: [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]] leaf instances"

# Read the constraints of the mode
# Clocks are propagated once the tree is built; a placed database is timed with ideal clocks.
set ::env(SIGNOFF_MODE) $flat_mode
set ::clock_tree_built [expr {[info exists ::env(FLAT_CLOCK_TREE)] ? $::env(FLAT_CLOCK_TREE) : 1}]
read_sdc $sdc
puts "flat: constraints $sdc in mode $flat_mode, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Read the parasitics of each level and corner
proc read_flat_parasitics {} {
    global flat_netlist flat_spef corners parasitics_tcl top_spef shard_spef shard_instances
    if {$flat_netlist ne ""} {
        foreach corner $corners {
            read_spef -corner $corner $flat_spef
        }
        puts "flat: parasitics at [join [string toupper $corners] {, }] from $flat_spef"
    } elseif {$parasitics_tcl ne ""} {
        uplevel #0 [list source $parasitics_tcl]
        puts "flat: parasitics at [join [string toupper $corners] {, }] as $parasitics_tcl reads them"
    } else {
        foreach corner $corners {
            read_spef -corner $corner $top_spef($corner)
            foreach instance $shard_instances {
                read_spef -corner $corner -path $instance $shard_spef($corner)
            }
            puts "flat: parasitics at [string toupper $corner] from $top_spef($corner) and $shard_spef($corner)"
        }
    }
}
read_flat_parasitics

# Check the register that the top's constraints name for the mean clock arrival at the top's own registers
# The port budgets count from it in the top's analysis and here alike. It must arrive within the spread that the
# constraints widen the budgets by, from the mean of the top's registers, midway between early and late, at every
# corner loaded. Registers that drive a clock
# (clock gates) and macros are no sinks of the tree.
proc check_reference_register {clock register shard_pattern tolerance} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp $shard_pattern $name]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set drives_clock 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} continue
        foreach corner $::corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "flat: unparsed arrival of $name at $corner: [string range $text 0 200]"
            }
            dict set arrivals $corner $name [expr {($early + $late) / 2.0}]
        }
    }
    if {![dict size $arrivals]} {
        error "flat: no register of the top on $clock"
    }
    set reference "[string map {\\ {}} $register]/CLK"
    set worst 0.0
    dict for {corner pins} $arrivals {
        if {![dict exists $pins $reference]} {
            error "flat: the reference register $reference of $clock is no register of the top"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        set gap [expr {[dict get $pins $reference] - $mean}]
        set worst [expr {max($worst, abs($gap))}]
        puts [format "flat: %s at %s, mean arrival %.1f ps over %d registers of the top, reference %s %+.1f ps" \
            $clock [string toupper $corner] $mean [dict size $pins] $reference $gap]
    }
    set gaps {}
    foreach name [dict keys [dict get $arrivals [lindex $::corners 0]]] {
        set gap 0.0
        dict for {corner pins} $arrivals {
            set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
            set gap [expr {max($gap, abs([dict get $pins $name] - $mean))}]
        }
        lappend gaps [list $gap $name]
    }
    foreach entry [lrange [lsort -real -index 0 $gaps] 0 4] {
        puts [format "flat: %s register %s lies %.1f ps from the mean at most" $clock [lindex $entry 1] [lindex $entry 0]]
    }
    if {$worst > $tolerance} {
        error [format "flat: the reference register of %s lies %.1f ps from the top's mean, over the %.1f ps allowed" \
            $clock $worst $tolerance]
    }
}

# Check the reference registers once the tree is built, where the port budgets are timed
# The clock report times no port and skips it.
if {$::clock_tree_built && ![info exists ::flat_skip_reference]} {
    dict for {clock register} $::port_reference_registers {
        check_reference_register $clock $register {^u_shard[0-9]+/} $::port_reference_spread
    }
}
