# Shard partition constraints

# Select the mode
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
    error "shard.sdc: unknown mode '$timing_mode', expected func or shift"
}

# Core clock
# The functional period is the speed grade's, set by the flow and by each sign-off configuration.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "shard.sdc: CORE_PERIOD_PS must give the core clock's functional period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
set clk_period [dict get [list func $core_period shift 10000] $timing_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan enable for the mode
if {$timing_mode eq "func"} {
    # Functional mode: scan enable is held low, so scan multiplexers select data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: scan enable is held high, so every chain shifts and every clock gate stays open
    set_case_analysis 1 [get_ports scan_en]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros twice as much, since their Liberty view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Load the ports
set_load 5 [all_outputs]

# Drive the ports, except when timing views are written, which would count the drivers into every arc
if {![info exists ::env(SDC_TIMING_VIEW)] || !$::env(SDC_TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the shard's registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Boundary ports, all registered on both sides
# The top's launch registers toward a shard are clocked 20 to 32 ps late and its capture registers about 20 ps
# early. Each side of the boundary takes a register (about 60 ps at SS) and the wire with its buffer (up to
# 170 ps), so 250 ps is kept outside the shard toward the top. The inputs get 300 ps, since the late launch and
# the hold padding that the top adds for FF take up to 100 ps at SS, and each input is registered at the port,
# so the shard needs little of the period there. Hold counts only 20 ps of late launch at the inputs and takes
# no credit for the early capture at the outputs.
set boundary_inputs [get_ports {rst_n event_valid event_data[*] publish_taken ring_in_valid ring_in_data[*] shard_index[*]}]
set boundary_outputs [get_ports {event_credit publish_valid publish_data[*] publish_delta ring_out_valid ring_out_data[*]}]
set_input_delay {*}$core_clock -max 300 $boundary_inputs
set_input_delay {*}$core_clock -min 20 $boundary_inputs
set_output_delay {*}$core_clock -max 250 $boundary_outputs
set_output_delay {*}$core_clock -min 0 $boundary_outputs

# Scan ports
# The top's scan ports hold no minimum delay from the top registers' mean clock, which runs about 11 ps ahead of
# the shard registers' mean, since the capture registers lead by 20 ps. A scan input may therefore reach the shard
# before its registers' clock, and the shard takes up to 30 ps of that.
if {$timing_mode eq "shift"} {
    # The tester's 3 ns at the top plus up to 500 ps of wire between the top's scan ports and the shard
    set_input_delay {*}$core_clock -max 3500 [get_ports {scan_in[*]}]
    set_input_delay {*}$core_clock -min -30 [get_ports {scan_in[*]}]
    set_output_delay {*}$core_clock -max 3500 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
} else {
    # Scan data moves only in shift mode, so in functional mode a chain end carries nothing that is captured. Its
    # path runs between a scan port of the top, which keeps a fifth of the 1.0 GHz period outside the top, and the
    # end flop, through the spine's wire and buffers, which flat timing puts at 300 ps at most. That 550 ps lies
    # outside the shard in both speed grades, with no minimum delay, as at the top's scan ports.
    set_input_delay {*}$core_clock -max 550 [get_ports {scan_in[*]}]
    set_input_delay {*}$core_clock -min -30 [get_ports {scan_in[*]}]
    set_output_delay {*}$core_clock -max 550 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
}
