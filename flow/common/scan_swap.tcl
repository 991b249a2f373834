# Scan flop swap

# Name the scan flop that replaces a plain flop, or nothing for other cells
# Only the flops with an inverted output have a twin in the kit, with the same D to QN function.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Replace every flop by its scan twin and tie every scan enable to the scan_en port
# The platform's scan insertion crashes on this kit, so the swap is done in the database. Flops that keep their
# D, CLK and QN nets get SE on scan_en and SI left open until the chains are stitched after placement.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]

    # Refuse sequential cells without a scan twin
    set plain {}
    set swaps {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set twin [scan_twin $master]
        if {$twin ne ""} {
            lappend swaps $inst $twin
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend plain "[$inst getName] ($master)"
        }
    }
    if {[llength $plain]} {
        error "scan: [llength $plain] flops or latches have no scan twin, such as [lrange $plain 0 4]"
    }

    # Swap each flop, keeping its name and nets
    foreach {inst twin} $swaps {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
    }

    # Put the test enable of every clock gate on scan_en
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $enable} {
            $pin disconnect
            $pin connect $enable
            incr gates
        }
    }
    remove_dead_drivers

    puts "scan: [expr {[llength $swaps] / 2}] flops swapped to scan flops, $gates clock gates moved onto $enable_port"
}

# Remove ties, buffers and inverters whose outputs no longer reach anything, with their nets
# Port ties come with port buffers, so removal repeats until the whole dead cone is gone.
proc remove_dead_drivers {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            set outputs {}
            set used 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
                lappend outputs $net
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                    set used 1
                }
            }
            if {$used} continue
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}
