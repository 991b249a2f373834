# Clock arrival of each tree group against its target, at one corner a session
# This report reads the final layout with the libraries and the shard view of one corner, so that a group that
# drifts from its target at another corner shows. The tree stage runs it on its own layout at FF while it tunes the
# chains (CLOCK_GROUPS_STAGE), and the wires of that layout are estimated as the tree stage estimates them.

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/checks.tcl
source $flow/common/clock_tree.tcl

set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SS_LIBS typical TT_LIBS fast FF_LIBS} $corner]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set stage [expr {[info exists ::env(CLOCK_GROUPS_STAGE)] ? $::env(CLOCK_GROUPS_STAGE) : "final"}]
read_db $results/$stage.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_TCL)

# Estimate the tree stage's layout as that stage does, and extract a routed one
if {[string match 3_cts* $stage]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    extract_for_timing $::env(EXTRACTION_RULES)
}

# Read the groups' branches and offsets that the tree was built with
set groups {}
set channel [open $results/3_cts_groups.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name branch offset
    dict set groups $name [list $branch $offset]
}
close $channel
if {![dict size $groups]} {
    error "clock groups: $results/3_cts_groups.tsv lists no group"
}

# A shard's registers are reached at its pin's late arrival plus the insertion delay of this corner's view
set block [ord::get_db_block]
set latency [view_clock_latency shard $::env(PUBLISHER_SHARD_PIN_SLEW)]
if {$latency <= 0} {
    error "clock groups: the shard's $corner view gives no clock latency"
}
set shard_means {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "shard"} continue
    dict set shard_means [$inst getName] [expr {[mean_arrival [list [$inst findITerm clk]]] + $latency}]
}
set centre [expr {[tcl::mathop::+ {*}[dict values $shard_means]] / [dict size $shard_means]}]

set report [expr {$stage eq "final" ? "clock_groups_$corner.rpt" : "clock_groups_${stage}_$corner.rpt"}]
set out [open $results/$report w]
puts $out [format "Clock groups at the %s corner, late arrivals in ps; shard insertion %.1f ps from its %s view" \
    $corner $latency $corner]
puts $out [format "%-14s %-9s %6s %6s %8s %8s %7s" group branch sinks offset arrival target error]
dict for {shard mean} $shard_means {
    puts $out [format "%-14s %-9s %6s %6s %8.1f %8s %7s" $shard shard - - $mean - -]
}
set worst 0.0
dict for {name entry} $groups {
    lassign $entry branch offset
    set tap [$block findNet "clock_${name}_tap"]
    if {$tap eq "NULL"} {
        error "clock groups: no tap net for $name"
    }
    set sinks [clock_sinks_below $tap]
    if {![llength $sinks]} {
        error "clock groups: no sinks below clock_${name}_tap"
    }
    set base [expr {$branch eq "centre" ? $centre : [dict get $shard_means $branch]}]
    set target [expr {$base + $offset}]
    set arrival [mean_arrival $sinks]
    set error [expr {$arrival - $target}]
    set worst [expr {max($worst, abs($error))}]
    puts $out [format "%-14s %-9s %6d %6.1f %8.1f %8.1f %+7.1f" $name $branch [llength $sinks] $offset $arrival \
        $target $error]
}
puts $out [format "Largest error %.1f ps" $worst]
close $out
puts "clock groups: wrote $results/$report, largest error [format %.1f $worst] ps at $corner"
