# Clock tree procedures

# List the clock nets that reach no register or macro clock pin
proc clock_trunk_nets {} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        if {!$sinks && ![llength [$net getBTerms]]} {
            lappend trunk $net
        }
    }
    return $trunk
}

# Report the spread of the register clock arrivals about their mean, and the lead of each macro clock pin
# Arrivals are the late ones of the slow corner, derates included.
proc report_clock_arrivals {pin {window 15.0}} {
    set arrivals {}
    foreach register [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $register]
        if {[string match *u_macro* $name] || [string match spare_* $name]} continue
        lappend arrivals [get_property $register arrival_max_rise]
    }
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set outside 0
    foreach arrival $arrivals {
        if {abs($arrival - $mean) > $window} {
            incr outside
        }
    }
    puts [format "clock: %d registers from %.1f to %.1f ps, mean %.1f ps, %d more than %.0f ps from it" $count \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $outside $window]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
        puts [format "clock: %s clock at %.1f ps, leading the registers by %.1f ps" [$inst getName] $arrival \
            [expr {$mean - $arrival}]]
    }
}

# Upsize the buffer that drives each macro clock pin alone, so that the macro clock leads the registers
# The tree builder balances a macro clock pin like a register's and gives it a buffer of its own. A stronger
# buffer there moves the macro's clock ahead by a few picoseconds, which the macro's long hold time needs.
proc lead_macro_clocks {pin buffer} {
    set db [ord::get_db]
    set master [$db findMaster $buffer]
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm $pin] getNet]
        if {[llength [$net getITerms]] != 2} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] swapMaster $master
                incr sized
            }
        }
    }
    puts "clock: $sized macro clock buffers sized to $buffer"
}
