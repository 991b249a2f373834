# Parasitics of one level for flat timing

set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(PARASITICS_DEF)
set spef $::env(PARASITICS_SPEF)
set source_kind $::env(PARASITICS_SOURCE)
if {![file readable $def]} {
    error "parasitics: cannot read $def"
}

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARASITICS_LEFS)]} {
    foreach lef $::env(PARASITICS_LEFS) {
        read_lef $lef
    }
}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def

# Extract routed wires, or estimate them from the placement before routing
if {$source_kind eq "routed"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} elseif {$source_kind eq "placed"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
} else {
    error "parasitics: PARASITICS_SOURCE must be routed or placed, not '$source_kind'"
}
if {![file exists $spef] || [file size $spef] == 0} {
    error "parasitics: no parasitics written from $def"
}
puts "parasitics: wrote $spef from the $source_kind layout $def"
