# Synthesis of one level with gatesyn

# Read the arguments: -top NAME -out DIR -sdc FILE [-blackbox MODULE] [-view LIB] [-threads N] [-slvt_price K]
#     [-late_derate K] FILES..
array set arg {-blackbox {} -view {} -threads 8 -slvt_price 0.04 -late_derate 1.10}
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv key value]
    if {![info exists arg($key)] && $key ni {-top -out -sdc}} {
        error "synth.tcl: unknown option $key"
    }
    set arg($key) $value
}
foreach key {-top -out -sdc} {
    if {![info exists arg($key)]} { error "synth.tcl: $key is required" }
}
set sources $argv
if {![llength $sources]} { error "synth.tcl: no source files" }
set out $arg(-out)
file mkdir $out

# Remove the results of an earlier run, so that a failed run leaves none behind
file delete -force $out/synth.v $out/summary.txt $out/timing.txt $out/stages
puts "synth: $arg(-top) from [llength $sources] files into $out"

set_thread_count $arg(-threads)

# Read the SS libraries, LVT first so that it sets the units, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}
if {$arg(-view) ne ""} {
    puts "synth: hardened block view $arg(-view)"
    read_liberty $arg(-view)
}

# Bar the platform's weak sizes, scan flops and clock gates that layout inserts itself
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Bar flops and latches that have no scan twin, and flops outside the first threshold
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL by name and polarity, so that sign-off's register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Weigh the leakiest threshold against the SLVT share
set_layout_estimate -figures [list leak_price $arg(-slvt_price)]

# Read the design
if {$arg(-blackbox) ne ""} {
    read_rtl -top $arg(-top) -blackbox $arg(-blackbox) {*}$sources
} else {
    read_rtl -top $arg(-top) {*}$sources
}
link_design $arg(-top)

# Keep the instantiated clock gates, including those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the constraints in functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $arg(-sdc)

# Derate cells 5% beyond the SDC while building, as room for what placement and the clock tree lose
set_timing_derate -late $arg(-late_derate) -cell_delay

# Synthesize
synthesize -stages $out/stages

# Write one flat module, the cells of a kept module named by its path, so that layout can find them
write_netlist -flat -paths $out/synth.v
puts "synth: wrote $out/synth.v"

# Report cells, area and timing, with the SDC's own late derate of 5% on cells
set_timing_derate -late 1.05 -cell_delay
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_check_types > $out/checks.txt
write_register_record $out/registers.tsv

# Count the cells by kind
set counts [dict create cells 0 macros 0 blocks 0 buffers 0 ties 0 flops 0 clock_gates 0 slvt 0 lvt 0 rvt 0]
set cell_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[string match fakeram* $ref]} {
        dict incr counts macros
        continue
    }
    if {![string match *_ASAP7_75t_* $ref]} {
        dict incr counts blocks
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {[string match TIE* $ref]} { dict incr counts ties }
    if {[regexp {^(DFF|SDF)} $ref]} { dict incr counts flops }
    if {[string match ICG* $ref]} { dict incr counts clock_gates }
    switch -glob -- $ref {
        *_75t_SL { dict incr counts slvt }
        *_75t_L { dict incr counts lvt }
        *_75t_R { dict incr counts rvt }
    }
}
set logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set slvt_share [expr {[dict get $counts cells] ? 100.0 * [dict get $counts slvt] / [dict get $counts cells] : 0.0}]
set slack [worst_slack -max]

# Write the summary
set summary [open $out/summary.txt w]
puts $summary "top $arg(-top)"
dict for {key value} $counts { puts $summary "$key $value" }
puts $summary "logic_cells $logic_cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_share_pct %.1f" $slvt_share]
puts $summary [format "setup_slack_ps %.1f" $slack]
close $summary
puts "synth: [dict get $counts cells] cells, $logic_cells logic cells, [format %.1f $slvt_share]% SLVT, worst setup slack [format %.1f $slack] ps"
