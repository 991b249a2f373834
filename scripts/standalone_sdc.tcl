# Standalone constraints of one level, mode and corner

source [file dirname [info script]]/level_design.tcl

set source_sdc [level_input LEVEL_SDC]
set out [level_setting STANDALONE_SDC]
set record [level_setting STANDALONE_RECORD]

# Read the level's own constraints as sign-off reads them, with the clock tree built
set ::env(SIGNOFF_MODE) $level_mode
set ::clock_tree_built 1
read_sdc $source_sdc
read_level_parasitics
set figures [level_figures]
puts "standalone sdc: $source_sdc in mode $level_mode, setup [dict get $figures setup] ps,\
    hold [dict get $figures hold] ps, [expr {[dict size $figures] - 4}] port slacks"

# Find the mean clock arrival at the level's registers, which the port budgets count from
set means {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    lappend means [format "%s %.1f ps" $name [mean_clock_arrival $name]]
}

# Write the constraints out with numbers, each port delay against the register nearest that mean
file mkdir [file dirname $out]
set written $out.written
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set channel [open $out w]
puts $channel "# Written by scripts/standalone_sdc.tcl from $source_sdc, mode $level_mode, on $layout at $corner"
puts $channel "# Mean clock arrival at the registers: [join $means {, }]"
puts -nonewline $channel $text
close $channel
puts "standalone sdc: wrote $out"

# Keep the figures for the check that reads the file back
set channel [open $record w]
puts $channel $figures
close $channel
