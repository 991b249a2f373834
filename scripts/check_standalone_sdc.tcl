# Standalone constraints read back without the sign-off Tcl

source [file dirname [info script]]/level_design.tcl

set sdc [level_input LEVEL_SDC]
set record [level_input STANDALONE_RECORD]
set failures {}

# Refuse a file that needs more than SDC: another file or a procedure of the sign-off Tcl
set channel [open $sdc]
set commands [regsub -all -line {^\s*#.*$} [read $channel] ""]
close $channel
foreach pattern {{^\s*source\M.*$} {^.*at_mean_arrival.*$} {^.*mean_clock_arrival.*$}} {
    foreach line [regexp -all -line -inline -- $pattern $commands] {
        lappend failures "$sdc needs more than SDC: '[string trim $line]'"
    }
}
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
    lappend failures "the session knows the sign-off procedures before the file is read"
}

# Time the level on the written file alone
read_sdc $sdc
read_level_parasitics
set figures [level_figures]
set channel [open $record]
set expected [string trim [read $channel]]
close $channel
foreach {source values} [list original $expected written $figures] {
    puts [format "standalone sdc: %-8s setup %s ps (total %s), hold %s ps (total %s), %d port slacks" $source \
        [dict get $values setup] [dict get $values setup_total] [dict get $values hold] [dict get $values hold_total] \
        [expr {[dict size $values] - 4}]]
}
dict for {name value} $expected {
    if {![dict exists $figures $name] || [dict get $figures $name] ne $value} {
        lappend failures "$name [expr {[dict exists $figures $name] ? [dict get $figures $name] : {missing}}] ps\
            against $value ps with the original"
    }
}

# Give the verdict
set figure "$level $level_mode at $corner, setup [dict get $figures setup] ps, hold [dict get $figures hold] ps"
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] {
        puts "standalone sdc: violation: $failure"
    }
    puts "FAIL standalone sdc: $figure, [llength $failures] differences from the original"
    exit 1
}
puts "PASS standalone sdc: $figure, as the original"
