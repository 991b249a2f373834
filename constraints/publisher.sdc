# Publisher top-level constraints

# Select the mode
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
    error "publisher.sdc: unknown mode '$timing_mode', expected func or shift"
}

# Core clock
# The functional period is the speed grade's, set by the flow and by each sign-off configuration.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "publisher.sdc: CORE_PERIOD_PS must give the core clock's functional period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
set clk_period [dict get [list func $core_period shift 10000] $timing_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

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

# Drive and load the ports
# Timing views are written without the driver, so that the clock port's buffer is not counted into every arc
if {![info exists ::env(SDC_TIMING_VIEW)] || !$::env(SDC_TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from one register of the top, which arrives near the mean clock arrival of the top's own registers
# The top's own analysis and flat timing of both levels read the same register. Flat timing's own mean would count the
# shards' registers too, and the output hold checks' pessimism removal depends on which register is chosen. The
# register lies within 5 ps of that mean at every corner, which flat timing checks, so every budget is widened by
# 5 ps on both sides and stays no easier than the specification's against the mean.
set ::port_reference_registers [dict create \
    clk {u_steer.shard_send\[2\]$_DFF_P_} \
    ring_clk {u_ring_controller.ring_rsp_rdata\[28\]$_DFFE_PP_}]
set ::port_reference_spread 5
source /opt/signoff/sdc.tcl
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set core_clock [list -clock clk -reference_pin [get_pins "[dict get $::port_reference_registers clk]/CLK"]]
    set ring_clock [list -clock ring_clk -reference_pin [get_pins "[dict get $::port_reference_registers ring_clk]/CLK"]]
} else {
    set core_clock [at_mean_arrival clk]
    set ring_clock [at_mean_arrival ring_clk]
}

# Set a late and an early delay outside the block, each widened by the reference register's spread
proc port_budget {direction clock late early ports} {
    set_${direction}_delay {*}$clock -max [expr {$late + $::port_reference_spread}] $ports
    set_${direction}_delay {*}$clock -min [expr {$early - $::port_reference_spread}] $ports
}

set ingest_inputs [get_ports {ingest_valid ingest_data[*]}]
set egress_outputs [get_ports {egress_valid egress_data[*] egress_replay}]
set gap_inputs [get_ports {gap_valid gap_data[*]}]
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*] ring_rsp_ready}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set ring_scan_input [get_ports {scan_in[4]}]
set ring_scan_output [get_ports {scan_out[4]}]

# Interface outputs on the core clock hold 35 ps past the mean clock arrival. Scan outputs are driven from the
# shards' chain ends, whose own budget holds them.
set core_output_hold -35

if {$timing_mode eq "func"} {
    # Ingest interface
    port_budget input $core_clock 450 0 $ingest_inputs
    port_budget output $core_clock 450 $core_output_hold [get_ports ingest_ready]

    # Egress interface
    port_budget input $core_clock 400 0 [get_ports egress_ready]
    port_budget output $core_clock 400 $core_output_hold $egress_outputs

    # Gap request interface
    port_budget input $core_clock 500 0 $gap_inputs
    port_budget output $core_clock 500 $core_output_hold [get_ports gap_ready]

    # Register ring interface
    port_budget input $ring_clock 5000 0 $ring_inputs
    port_budget output $ring_clock 5000 0 $ring_outputs

    # Scan data moves only in shift mode. In functional mode the chain ends keep a fifth of their clock's
    # period, which leaves room for the wire inside the shard's own 250 ps at its scan pins.
    set scan_budget [expr {0.2 * $core_period}]
    port_budget input $core_clock $scan_budget 0 $core_scan_inputs
    port_budget output $core_clock $scan_budget 0 $core_scan_outputs
    port_budget input $ring_clock 2000 0 $ring_scan_input
    port_budget output $ring_clock 2000 0 $ring_scan_output
} else {
    # Tester budget on the core clock
    set core_inputs [concat $ingest_inputs [get_ports egress_ready] $gap_inputs $core_scan_inputs]
    set core_outputs [concat [get_ports ingest_ready] $egress_outputs [get_ports gap_ready]]
    port_budget input $core_clock 3000 0 $core_inputs
    port_budget output $core_clock 3000 $core_output_hold $core_outputs
    port_budget output $core_clock 3000 0 $core_scan_outputs

    # Tester budget on the ring clock, ring chain included
    port_budget input $ring_clock 3000 0 [concat $ring_inputs $ring_scan_input]
    port_budget output $ring_clock 3000 0 [concat $ring_outputs $ring_scan_output]
}

# Clock domain crossings, both ways through synchronizers or held data
# The ring and core clocks are asynchronous. A clock group would remove every check, so each direction
# keeps the specification's bound of one core period and drops only its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning; the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring clock into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the bound above stays
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous reset inputs
# Each reset reaches only two-stage synchronizers in both domains, so it is bounded like a crossing
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A raw reset has no hold relation to either clock; the bound above stays
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# Give each raw reset an arrival on its own clock, so that its synchronizers' first stages are timed
# against the bound above and not left unconstrained
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
