# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STANDARD CELL GRID
# Pins on M6, which the top reaches from M7.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.08}

# The FIR fills the south part of the core and draws most of the current, so M6 straps
# stand at half the pitch there.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr { double([$core yMax] - [$core yMin]) / $dbu }]
set fir_straps [expr { int(0.35 * $core_height / 2.16) }]
set upper_offset [expr { 0.54 + $fir_straps * 2.16 }]
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.16} -offset {0.54} \
  -number_of_straps $fir_straps
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {4.32} -offset $upper_offset

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# MACROS
# The fakerams have their supply pins on M4, which the M5 straps above them reach.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {macros} -layers {M4 M5}

# The preset table is only 6 um tall, so two M6 straps cross it, and at the core's M5 pitch
# its drop was 0.54% of the supply. Its own M5 straps at a quarter of that pitch, which
# replace the core's over it, cut the drop to about half.
define_pdn_grid -name {preset} -voltage_domains {CORE} -macro -cells {fakeram7_64x28} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {preset} -layer {M5} -width {0.12} -spacing {0.072} -pitch {0.54} -offset {0.27}
add_pdn_connect -grid {preset} -layers {M4 M5}
add_pdn_connect -grid {preset} -layers {M5 M6}
