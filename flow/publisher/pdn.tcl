# Publisher power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps over the core, M8 and M9 at their widest for the supply, pins on M9
# The M6 to M7 and M8 to M9 cuts are spread wider than the default arrays, which break the kit's via spacing.
set pitch $::env(PUBLISHER_STRAP_PITCH)
set supply_pitch $::env(PUBLISHER_SUPPLY_PITCH)
set supply_width $::env(PUBLISHER_SUPPLY_WIDTH)
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch [expr {2 * $pitch}] -offset [expr {$pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $supply_width -pitch $supply_pitch -offset [expr {$supply_pitch / 8}]
add_pdn_stripe -grid core -layer M9 -width $supply_width -pitch $supply_pitch -offset [expr {$supply_pitch / 8}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the shards' M6 pins to M8 through M7 straps over them
# The straps stand symmetric about each shard's middle, where a feed column of two pairs takes the middle of
# every M6 pin, at which the drop analysis draws the pin's current.
set shard_width [expr {[[[ord::get_db] findMaster shard] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set middle [expr {$shard_width / 2}]
set feed_pitch $::env(PUBLISHER_FEED_PITCH)
set feed_pairs $::env(PUBLISHER_FEED_PAIRS)
define_pdn_grid -name shards -macro -cells {shard} -voltage_domains Core
add_pdn_stripe -grid shards -layer M7 -width 0.544 -pitch [expr {2 * $pitch}] \
    -offset [expr {fmod($middle + $pitch / 2, 2 * $pitch)}]
add_pdn_stripe -grid shards -layer M7 -width 0.544 -pitch $feed_pitch \
    -offset [expr {$middle - ($feed_pairs - 0.5) * $feed_pitch / 2}] -number_of_straps $feed_pairs
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid shards -layers {M7 M8}

# Join the gap-fill macros' M4 pins to the M5 straps above them
define_pdn_grid -name buffers -macro -cells {fakeram7_.*} -voltage_domains Core -halo $::env(PUBLISHER_MACRO_HALO)
add_pdn_stripe -grid buffers -layer M5 -width 0.216 -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
