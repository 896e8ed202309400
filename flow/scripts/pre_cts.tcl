# CLOCK WIRES
# The tree is routed on M4 to M6 and mostly on M5, at 19 ohm/um. The platform's estimate
# for clock wires is 51 ohm/um, which would make the tree builder buffer far too often.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAM clock pins on a macro tree of their own, which clocks them well
# ahead of the flops. They are taken off the clock net here, and post_cts.tcl hangs each of
# them on the nearest leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if { $pin == "NULL" || ![get_property $pin is_register_clock] } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
