# Flat netlist of the publisher

set top_netlist $::env(FLAT_TOP_NETLIST)
set shard_netlist $::env(FLAT_SHARD_NETLIST)
set out $::env(FLAT_NETLIST_OUT)
foreach path [list $top_netlist $shard_netlist] {
    if {![file readable $path]} {
        error "flat netlist: cannot read $path"
    }
}

# Read the cells and macros, physical-only cells included, at one corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Link the top without hierarchy, which names every shard instance after its path (u_shard0/...)
read_verilog $top_netlist
read_verilog $shard_netlist
link_design publisher
puts "flat netlist: [llength [get_cells *]] instances from $top_netlist over $shard_netlist"

# Write it with the hierarchy separator in escaped names
file mkdir [file dirname $out]
write_verilog $out
puts "flat netlist: wrote $out"
