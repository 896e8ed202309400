# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# BUMP ALIGNMENT
# Bumps stand on a 50 um array from the die origin, centres at 25 + 50 i. The M8 and M9
# straps of each net repeat every 5 um, VDD centred at 2.5 and VSS at 0 um past a multiple
# of 5, so that every 16 um pad covers three straps of each net. Strap offsets count from
# the core's corner to the strap's centre line. At a 10 um pitch with 1.6 um straps, the
# east end of the band, 60 um from its nearest VDD bump, dropped 1.98% against the top's
# 1.9%: the straps are now 1.5 um wide at half the pitch (1.9 times the metal), with the
# 1.0 um spacing that the deck asks between wide M8 and M9 edges (M8.S.8, M9.S.8).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set upper_width 1.5
set upper_pitch 5.0
proc bump_offset { centre origin pitch } {
  set offset [expr { fmod($centre - $origin, $pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $pitch }]
  }
  return [format %.3f $offset]
}
set m8_offset [bump_offset 2.5 $core_y $upper_pitch]
set m9_offset [bump_offset 2.5 $core_x $upper_pitch]

# CORE GRID
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width $upper_width -spacing [expr { 0.5 * $upper_pitch - $upper_width }] \
  -pitch $upper_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid {core} -layer {M9} -width $upper_width -spacing [expr { 0.5 * $upper_pitch - $upper_width }] \
  -pitch $upper_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, against 45 nm in the rule deck.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
# V8 arrays at the default pitch break the GDS wire check.
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# PARTITIONS
# Their supply pins are M6 straps, which the M7 straps cross. The abstract leaves the
# partition's margin open, so the halo keeps the rows' M5 and M6 straps out of it. The
# halo is narrower at the south edge, or the band's top row loses the vias on its rail.
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {rxfe_trib} \
  -halo {0.5 0.2 0.5 0.5}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078}

# HISTORY SRAMS
# Supply pins on M4, reached by the M5 straps above them. North and south the halo stays
# inside the rows' halo, so the row next to an SRAM keeps its strap.
define_pdn_grid -name {srams} -voltage_domains {CORE} -macro -cells {fakeram_256x64} \
  -halo {2.0 0.3 2.0 0.3}
add_pdn_connect -grid {srams} -layers {M4 M5}
