# Shard power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps over the core, pins on M6
set pitch $::env(SHARD_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SHARD_M5_WIDTH) -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $::env(SHARD_M6_WIDTH) -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 pins to the M5 straps above them
define_pdn_grid -name macros -macro -cells {fakeram_.*} -voltage_domains Core -halo $::env(SHARD_MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width $::env(SHARD_M5_WIDTH) -pitch $pitch -offset [expr {$pitch / 4}]
# One cut row keeps each via's M4 landing 40 nm tall. Two rows make it 96 nm, exactly the SRAM supply pin's height,
# which the kit's width rule M4.W.3 forbids wherever the pin is not drawn, as in the top's check of the shard GDS.
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros -layers {M5 M6}
