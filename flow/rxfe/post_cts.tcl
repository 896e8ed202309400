source [file join [file dirname [info script]] clock_procs.tcl]

# STRAY REGISTERS
# The tree builder can leave a register on a branch net among the buffers that it drives,
# where one came out at 166 ps of clock slew against the 60 ps limit. Such a register moves
# to the nearest leaf buffer of that branch.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set buffers 0
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match clkbuf* [$inst getName]] && [string match BUF* [$master getName]] } {
      incr buffers
      if { [clock_leaf [[$inst findITerm Y] getNet]] } {
        lappend leaves $inst
      }
    } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      lappend registers $iterm
    }
  }
  if { $buffers < 2 || [llength $leaves] == 0 } {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "cts: %s moved from %s to %s" [[$iterm getInst] getName] [$net getName] [$best getName]]
  }
}

# LONG CLOCK NETS
# A net of the tree whose driver and loads span more than RXFE_CLOCK_SPAN um (half the
# perimeter of their box), all registers or all buffers, with at least two loads if registers
# and six if buffers, can be cut in two across its longer side: the half farther from the
# driver moves to a new buffer at its centre, driven from the driver's own input, so that it
# stays at the same depth.
# - A leaf of registers is always cut. The first routed top read 70 ps of clock slew at TT
#   against the 60 ps limit on a leaf of 13 register-bank flops strung along the 5 um wide
#   west strip.
# - A net of buffers is cut only where that brings the farthest port register closer to the
#   mean arrival of all registers, at the worse corner, by at least 1 ps; otherwise the cut
#   is undone. Sign-off's port skew and the port budgets count from that mean; release 1.1
#   judged here against the port registers' own mean, 9 to 16 ps away from it. A trial tree
#   fed the east end of the band from one buffer driving 12 leaf buffers over 85 um, whose
#   leaves came up to 130 ps after it and clocked lane 3's output registers 56 ps after the
#   port registers' mean, against the 47 ps limit. Cutting it brought them to 35 ps; but a
#   cut at the west end put its new buffer 35 um from the rest of its parent's loads and made
#   lane 0's registers 9 ps later, which is why each cut is judged.

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_feed_cell BUFx12_ASAP7_75t_L
set ::clock_split_count 0
set port_pins [clock_port_pins]
if { [llength $port_pins] < 200 } {
  error "cts: only [llength $port_pins] port registers found"
}
set spread [lindex [clock_port_measure $port_pins $::env(RXFE_PORT_EARLY)] 0]
puts [format "cts: %d port registers, at most %.1f ps from the registers' mean" [llength $port_pins] $spread]
set split_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set plan [clock_split_plan $inst $::env(RXFE_CLOCK_SPAN)]
  if { ![llength $plan] } {
    continue
  }
  lassign $plan kind far x y span load_count
  set buffer [clock_split_apply $inst $plan]
  set verdict "kept"
  if { $kind == "buffer" } {
    estimate_parasitics -placement
    set new_spread [lindex [clock_port_measure $port_pins $::env(RXFE_PORT_EARLY)] 0]
    if { $new_spread < $spread - 1.0 } {
      set verdict [format "kept, port registers at most %.1f ps from the registers' mean" $new_spread]
      set spread $new_spread
    } else {
      clock_split_undo $inst $plan $buffer
      estimate_parasitics -placement
      set verdict [format "undone, port registers would be %.1f ps from the registers' mean" $new_spread]
      set buffer ""
    }
  }
  if { $buffer != "" } {
    incr split_count
  }
  puts [format "cts: %s spans %.1f um; %d of its %d %ss to %s: %s" [$inst getName] $span [llength $far] \
    $load_count $kind clock_split_$::clock_split_count $verdict]
}
estimate_parasitics -placement
puts [format "cts: %d long clock nets split; port registers at most %.1f ps from the registers' mean" \
  $split_count [lindex [clock_port_measure $port_pins $::env(RXFE_PORT_EARLY)] 0]]

# PARTITION CLOCK FEED
# The partitions' clock pins were taken off before the tree (pre_cts.tcl). A root buffer at
# the clock pin feeds a buffer beside each partition's pin. The band's registers must be
# clocked with the partitions' own registers, at the partition pin's arrival plus the view's
# clock-pin latency, so delay buffers go in at the root of whichever side is early.
set ::clock_feed_cell BUFx12_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set root [lindex [lindex $::partition_clock_pins 0] 2]
set root_net [$block findNet $root]
set port [$block findBTerm $root]
if { $root_net == "NULL" || $port == "NULL" } {
  error "cts: no clock port $root"
}
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set feed_net [clock_feed_buffer partition_clock_root $port_x [expr { $core_y + round(1.0 * $dbu) }] $root_net]
set partition_pins {}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set net [clock_feed_buffer partition_clock_[lindex [split $inst_name /] end] $pin_x \
    [expr { $pin_y - round(2.0 * $dbu) }] $feed_net]
  $iterm connect $net
  lappend partition_pins [sta::find_pin $inst_name/$pin_name]
}

# mean_clock_arrival comes with the SDC, which is read again only after this step.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latency [partition_latency]

# Each step delays the early side by one buffer, until the two are within half a step. The
# register tree's delay goes between the clock pin and the tree's root buffer.
set step_count 0
while { 1 } {
  set register_arrival [mean_clock_arrival clk slow]
  set pin_arrival [clock_mean_arrival $partition_pins]
  set offset [expr { $pin_arrival + $latency - $register_arrival }]
  puts [format "cts: registers at %.1f ps, partition pins at %.1f ps and their registers at %.1f ps" \
    $register_arrival $pin_arrival [expr { $pin_arrival + $latency }]]
  if { abs($offset) < 5.0 } {
    break
  }
  if { $step_count > 0 && ($offset * $last_offset <= 0 || abs($offset) < 0.5 * abs($last_offset - $offset)) } {
    break
  }
  if { $step_count >= 40 } {
    error "cts: the registers and the partitions are still [format %.1f $offset] ps apart"
  }
  set last_offset $offset
  incr step_count
  set y [expr { $core_y + round(2.0 * $dbu) }]
  if { $offset > 0 } {
    clock_delay_buffer clock_delay_$step_count $port_x $y $root_net partition_clock_root
  } else {
    set feed_net [clock_delay_buffer partition_clock_delay_$step_count $port_x $y $feed_net]
  }
  estimate_parasitics -placement
}
puts "cts: $step_count delay buffers between the clock pin and the later side"

# CLOCK GATE BRANCHES
# The tree builder balances the branches behind the three clock gates only coarsely against
# the main tree. Each gate gets delay buffers at its clock input while its registers are
# early by more than half a buffer (about 20 ps) against the mean.
set gate_buffers 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated [clock_sinks_below [[$gate findITerm GCLK] getNet]]
  if { [llength $gated] == 0 } {
    continue
  }
  set step_count 0
  while { 1 } {
    set offset [expr { [mean_clock_arrival clk slow] - [clock_mean_arrival $gated] }]
    puts [format "cts: %d registers behind %s are %.1f ps early" [llength $gated] [$gate getName] $offset]
    if { $offset < 10.0 } {
      break
    }
    if { $step_count >= 20 } {
      error "cts: the registers behind [$gate getName] are still [format %.1f $offset] ps early"
    }
    incr step_count
    set iterm [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set net [clock_feed_buffer clock_gate_delay_[incr gate_buffers] $x $y [$iterm getNet]]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
  }
}

# PORT REGISTER LEAVES
# After the tree and the balancing above, a leaf whose port registers lie more than
# RXFE_PORT_EARLY ps before the registers' mean gets a delay buffer at its input
# (clock_port_balance in clock_procs.tcl, judged on placement estimates). Late leaves are left
# to the global-route step, since placement estimates understate the long clock nets that
# make them late. Release 1.1 balanced here against the port registers' own mean, which the
# global-route step then had to correct; on the clock-gated top it could not, and the middle
# of the band stayed 41 to 49 ps early (runs/power_top_2.rst).
set port_pins [clock_port_pins]
set ::clock_port_delay_count 0
clock_port_balance $port_pins $::env(RXFE_PORT_EARLY) 0 list {estimate_parasitics -placement} cts

# SRAM CLOCK PINS, CONSTRAINTS AND REPAIR
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
