# Power of every instance of a database, by kind, for the power table and the estimates at
# global route (doc/power.rst). Run in openroad -no_init with:
#   POWER_ODB    the database
#   POWER_LIBS   the Liberty files of one corner (the kit's and the macros')
#   POWER_SDC    the SDC of the func mode
#   POWER_SPEF   parasitics; without it they are estimated from the global route in the database
#   POWER_PINS   activity of every cell pin and input port (pins.tsv of scripts/power_sim.py);
#                without it only leakage is meaningful. Fewer than 95% of the pins annotated
#                is an error, as in sign-off's power check.
#   POWER_OUT    the TSV written: instance, cell, kind, internal, switching, leakage, total (mW)
# The kinds: SRAM (macros), partitions (at the top), clock gates and clock tree buffers (cells reached from the clock
# ports through buffers, inverters and gates before the registers), registers, hold buffers
# (repair_timing's names that start with 'hold'), port buffers ('input'/'output' names), repair buffers (other
# buffers and inverters that synthesis did not name), tap and decap, and the remaining logic by
# unit (the first part of the hierarchical name; 'top' for names without one). A line
# 'power-report: ...' with the totals ends the log; a missing input is an error.
foreach name {POWER_ODB POWER_LIBS POWER_SDC POWER_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "power-report: $name is not set"
    exit 1
  }
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set block [ord::get_db_block]

if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) != "" } {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF"
} else {
  # The flow's own wire RC of the level, as at its global route
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::env(POWER_RC)] && $::env(POWER_RC) != "" } {
    source $::env(POWER_RC)
  }
  if { [catch { estimate_parasitics -global_routing } error] } {
    puts "power-report: no global route to estimate parasitics from: $error"
    exit 1
  }
  set parasitics "global route"
}
if { [info exists ::env(POWER_PINS)] && $::env(POWER_PINS) != "" } {
  set pin_of [dict create]
  foreach inst [get_cells *] {
    set base [string map {"\\" ""} [get_full_name $inst]]
    foreach pin [get_pins -of_objects $inst] {
      dict set pin_of "$base/[get_property $pin lib_pin_name]" $pin
    }
  }
  set clock [lindex [all_clocks] 0]
  set file [open $::env(POWER_PINS)]
  gets $file header
  if { $header != "instance\tport\tactivity\tduty" } {
    puts "power-report: $::env(POWER_PINS): unexpected header '$header'"
    exit 1
  }
  set annotated 0
  set other 0
  while { [gets $file line] >= 0 } {
    lassign [split $line "\t"] instance port activity duty
    if { $instance == "" } {
      set ports [get_ports -quiet $port]
      if { [llength $ports] == 1 && [get_property $ports direction] == "input" } {
        set_power_activity -input_ports $ports -activity $activity -duty $duty -clock $clock
        incr annotated
      } else {
        incr other
      }
    } elseif { [dict exists $pin_of "$instance/$port"] } {
      set_power_activity -pins [dict get $pin_of "$instance/$port"] -activity $activity -duty $duty -clock $clock
      incr annotated
    } else {
      # nets inside a cell's simulation model, which are not pins
      incr other
    }
  }
  close $file
  set pins [dict size $pin_of]
  set share [expr {100.0 * $annotated / max(1, $pins + [llength [all_inputs]])}]
  puts [format "power-report: activity set on %d pins and input ports of %d (%.1f%%), %d model nets left aside" \
    $annotated [expr {$pins + [llength [all_inputs]]}] $share $other]
  if { $share < 95.0 } {
    puts "power-report: fewer than 95% of the pins have activity"
    exit 1
  }
}

# The clock network: from each clock port through buffers, inverters and clock gates
set tree_cell {^(BUF|INV|CKINV|HB|ICG)}
set in_tree [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      lappend nets [$bterm getNet]
    }
  }
}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp $tree_cell $master] || [dict exists $in_tree [$inst getName]] } {
      continue
    }
    dict set in_tree [$inst getName] 1
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        lappend nets [$out getNet]
      }
    }
  }
}

proc kind_of { inst in_tree } {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if { [$master isBlock] } {
    if { $cell == "rxfe_trib" } { return "partitions" }
    return "SRAM"
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $cell] } { return "tap, filler and decap" }
  if { [dict exists $in_tree $name] } {
    if { [regexp {^ICG} $cell] } { return "clock gates" }
    return "clock tree buffers"
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell] } { return "registers" }
  set leaf [lindex [split $name "/."] end]
  if { [regexp {^(BUF|INV|HB)} $cell] } {
    if { [regexp {^hold} $leaf] } { return "hold buffers" }
    if { [regexp {^(input|output)[0-9]+$} $name] } { return "port buffers" }
    if { ![regexp {^_[0-9]+_$} $leaf] } { return "repair buffers" }
  }
  set parts [split [string map {"\\" ""} $name] "/."]
  if { [llength $parts] > 1 } { return "logic [lindex $parts 0]" }
  return "logic top"
}

set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tkind\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set totals [dict create 0 0.0 1 0.0 2 0.0 3 0.0]
set corner [sta::cmd_scene]
foreach inst [$block getInsts] {
  set kind [kind_of $inst $in_tree]
  set sta_inst [sta::find_instance [$inst getName]]
  if { $sta_inst == "NULL" } {
    puts "power-report: [$inst getName] is not in the timing graph"
    exit 1
  }
  lassign [sta::instance_power $sta_inst $corner] internal switching leakage total
  set values [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$kind\t[join [lmap v $values {format %.6g $v}] \t]"
  foreach index {0 1 2 3} {
    dict set totals $index [expr {[dict get $totals $index] + [lindex $values $index]}]
  }
}
close $out
report_power
puts [format "power-report: %s parasitics, internal %.4f mW, switching %.4f mW, leakage %.4f mW, total %.4f mW" \
  $parasitics [dict get $totals 0] [dict get $totals 1] [dict get $totals 2] [dict get $totals 3]]
