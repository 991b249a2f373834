# One level's final layout at one corner

# Read a required environment setting
proc level_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "level: $name is not set"
    }
    return $::env($name)
}

# Read a required input file
proc level_input {name} {
    set path [level_setting $name]
    if {![file readable $path]} {
        error "level: $name names $path, which cannot be read"
    }
    return $path
}

set level [level_setting LEVEL]
set corner [level_setting LEVEL_CORNER]
set level_mode [level_setting LEVEL_MODE]
set layout [level_input LEVEL_LAYOUT]
set spef [level_input LEVEL_SPEF]

# Read the views of the corner only, so that each constraint and figure belongs to it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env([dict get {slow SS_LIBS typical TT_LIBS fast FF_LIBS} $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $layout
puts "level: $level at $corner from $layout"

# Read the parasitics once the constraints have set the port loads, which a load set later would miss
proc read_level_parasitics {} {
    read_spef $::spef
    puts "level: parasitics from $::spef"
}

# Give the worst and total negative slack of setup and hold, then the setup and hold slack at every port, in ps
proc level_figures {} {
    set figures {}
    foreach {check side} {setup max hold min} {
        dict set figures $check [format %.3f [worst_slack -$side]]
        dict set figures ${check}_total [format %.3f [total_negative_slack -$side]]
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        foreach {check side} {setup max hold min} {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e30} {
                set slack [format %.3f $slack]
            }
            dict set figures "[get_full_name $port] $check" $slack
        }
    }
    return $figures
}
