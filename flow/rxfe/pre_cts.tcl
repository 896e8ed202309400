# M5 clock wires, and the SRAM clock pins off the tree
source [file join [file dirname [info script]] .. scripts pre_cts.tcl]

# PARTITION CLOCK PINS
# The partitions stay off the tree as well, and post_cts.tcl gives them a feed of their own
# instead of a leaf. The tree builder would otherwise put them on one macro tree with the
# SRAMs.
set ::partition_clock_pins {}
set sram_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root
  if { [[[[ord::get_db_block] findInst $inst_name] getMaster] getName] == "rxfe_trib" } {
    lappend ::partition_clock_pins $entry
  } else {
    lappend sram_pins $entry
  }
}
set ::macro_clock_pins $sram_pins
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "rxfe_trib" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net != "NULL" } {
    lappend ::partition_clock_pins [list [$inst getName] clk [$net getName]]
    $iterm disconnect
  }
}
if { [llength $::partition_clock_pins] != 4 } {
  error "cts: [llength $::partition_clock_pins] partition clock pins taken off the tree, expected 4"
}
puts "cts: [llength $::partition_clock_pins] partition clock pins and [llength $::macro_clock_pins] SRAM clock pins off the tree"
