proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

# A leaf is free when the path up to the clock port passes no clock gate.
proc clock_leaf_is_free { net root } {
  while { 1 } {
    if { [$net getName] == $root } {
      return 1
    }
    set driver [clock_net_driver $net]
    if { $driver == "" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
}

proc clock_leaf_has_flops { net } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm getIoType] == "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]] } {
      return 1
    }
  }
  return 0
}

# SRAM CLOCK PINS
# Each pin that pre_cts.tcl took off joins the free leaf whose buffer is nearest, so the
# SRAM is clocked with the flops that register its output.
if { [info exists ::macro_clock_pins] && [llength $::macro_clock_pins] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach buffer [$block getInsts] {
      if { ![string match clkbuf* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]] } {
        continue
      }
      set net [[$buffer findITerm Y] getNet]
      if { $net == "NULL" || ![clock_leaf_has_flops $net] || ![clock_leaf_is_free $net $root] } {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == "" } {
      error "cts: no free leaf of $root for $inst_name/$pin_name"
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$best getName] \
      [expr { double($best_distance) / $dbu }]]
  }
}

# CONSTRAINTS
# Port budgets count from the mean arrival of the built tree, so the SDC is read again
# before timing repair. The ideal-clock delays go first, because an input delay with a
# reference pin would be added beside them.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
log_cmd read_sdc $::env(RXFE_SDC_FILE)
log_cmd estimate_parasitics -placement

# REPAIR
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_tns
report_wns
source [file join [file dirname [info script]] corner_slack.tcl]
report_corner_slack
