# The tree balanced again at global route
#
# post_cts.tcl balances the port registers on placement estimates of the clock wires, which
# understate long clock nets, and against the port registers' own mean arrival. The
# specification's port skew, like the port budgets of the SDC, counts from the mean arrival
# of all registers. In the fourth build, post_cts.tcl read its port registers at most 36.9 ps
# from their own mean, and sign-off read them up to 78.7 ps from the mean of all registers
# (limit 47.1 ps): one buffer (wire999, added by the tree builder's net repair, so not among
# the nets that post_cts.tcl cuts) fed 16 leaves over 77 um at the band's west end, and its far
# leaves came 127 ps after it, against 97 ps estimated. Estimated from the global route, each
# leaf's arrival relative to the others was within 2 ps of the routed one
# (runs/rxfe_build_5.rst). So the port registers are judged here against the mean of all
# registers on global-route estimates, each edit routed globally before it is judged, and
# timing, slew and load are repaired once more afterwards.

source [file join [file dirname [info script]] clock_procs.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set ::clock_feed_cell BUFx12_ASAP7_75t_L
# The highest number that post_cts.tcl gave a buffer of the kind, so that new names are free
proc grt_last_number { prefix } {
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^${prefix}(\\d+)\$" [$inst getName] -> number] } {
      set last [expr { max($last, $number) }]
    }
  }
  return $last
}
set ::clock_split_count [grt_last_number clock_split_]

# The clock buffer that drives a net, or empty
proc clock_net_source { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        return $inst
      }
    }
  }
  return ""
}

proc clock_net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# The farthest that a port register is from the mean clock arrival of all registers, in ps,
# at either corner
proc grt_port_skew { pins } {
  sta::worst_slack_cmd max
  set skew 0.0
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if { [dict exists $arrival clk $corner] } {
        set skew [expr { max($skew, abs(1e12 * [dict get $arrival clk $corner] - $mean)) }]
      }
    }
  }
  return $skew
}

# Each leaf's port registers' mean offset from the mean clock arrival of all registers, at
# the slow corner, largest first
proc grt_port_leaf_offsets { pins } {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set leaves [dict create]
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $arrival clk slow] } {
      continue
    }
    set offset [expr { 1e12 * [dict get $arrival clk slow] - $mean }]
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        dict lappend leaves [[$driver getInst] getName] $offset
      }
    }
  }
  set offsets {}
  dict for {leaf values} $leaves {
    lappend offsets [list $leaf [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
  }
  return [lsort -real -decreasing -index 1 $offsets]
}

# An edit is routed globally before the parasitics are estimated again.
proc grt_edit_begin { } {
  global_route -start_incremental
}
proc grt_edit_end { } {
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set port_pins [clock_port_pins]
if { [llength $port_pins] < 200 } {
  error "grt: only [llength $port_pins] port registers found"
}
set spread [grt_port_skew $port_pins]
puts [format "grt: %d port registers, at most %.1f ps from the registers' mean" [llength $port_pins] $spread]

# LONG CLOCK NETS
# Every buffer of the tree, whatever made it, is tried as in post_cts.tcl: a net of buffers
# longer than RXFE_CLOCK_SPAN is cut in two where that brings the port registers closer to
# the registers' mean by 1 ps. New buffers are tried in the next pass, up to three passes.
proc grt_tree_buffers { } {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" } {
      continue
    }
    lappend buffers $inst
  }
  return $buffers
}
set split_count 0
set tried {}
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set kept 0
  foreach inst [grt_tree_buffers] {
    if { [lsearch -exact $tried [$inst getName]] >= 0 } {
      continue
    }
    lappend tried [$inst getName]
    set plan [clock_split_plan $inst $::env(RXFE_CLOCK_SPAN)]
    if { ![llength $plan] || [lindex $plan 0] != "buffer" } {
      continue
    }
    lassign $plan kind far x y span load_count
    grt_edit_begin
    set buffer [clock_split_apply $inst $plan]
    grt_edit_end
    set new_spread [grt_port_skew $port_pins]
    if { $new_spread < $spread - 1.0 } {
      set verdict [format "kept, port registers at most %.1f ps from the registers' mean" $new_spread]
      set spread $new_spread
      incr split_count
      incr kept
    } else {
      grt_edit_begin
      clock_split_undo $inst $plan $buffer
      grt_edit_end
      set verdict [format "undone, port registers would be %.1f ps from the registers' mean" $new_spread]
    }
    puts [format "grt: %s spans %.1f um; %d of its %d buffers to clock_split_%d: %s" [$inst getName] $span \
      [llength $far] $load_count $::clock_split_count $verdict]
  }
  if { $kept == 0 } {
    break
  }
}
puts [format "grt: %d long clock nets split; port registers at most %.1f ps from the registers' mean" $split_count $spread]

# PORT REGISTER LEAVES
# The leaves are taken from the farthest from the mean, while their port registers are more
# than RXFE_PORT_LATE ps from it. For a late leaf, the nearest buffer above it that has not
# been tried is fed from one level higher in the tree (the buffer passed over must keep other
# loads). On the fourth build's global route, the cut above left the west end 57.4 ps after
# the mean; raising the buffer that feeds its far leaves put 190 um of wire on its new
# parent and made it 65.3 ps, but the tree there drops from level 2 to level 3 through a
# buffer 35 um away and back, which raising the level-3 buffer skips. An early
# leaf gets a delay buffer at its input, as in post_cts.tcl, if it is within 5 ps of the
# farthest, since nothing else moves the skew. Each edit is kept where the skew falls by
# 0.5 ps.
set raised 0
set delayed 0
set leaf_delays [grt_last_number clock_port_delay_]
set tried {}
while { 1 } {
  set edit ""
  foreach entry [lsort -real -decreasing -index 2 [lmap entry [grt_port_leaf_offsets $port_pins] \
    { list {*}$entry [expr { abs([lindex $entry 1]) }] }]] {
    lassign $entry leaf offset distance
    if { $distance <= $::env(RXFE_PORT_LATE) } {
      break
    }
    if { $offset > 0 } {
      # The nearest buffer above the leaf that is untried and can be raised
      set feed [clock_net_source [[[$block findInst $leaf] findITerm A] getNet]]
      set chosen ""
      for { set level 0 } { $feed != "" && $level < 12 } { incr level } {
        set over [clock_net_source [[$feed findITerm A] getNet]]
        if { $over == "" } {
          break
        }
        if { [lsearch -exact $tried [$feed getName]] < 0
             && [clock_net_loads [[$over findITerm Y] getNet]] >= 2 } {
          set chosen $feed
          break
        }
        set feed $over
      }
      if { $chosen == "" } {
        continue
      }
      lappend tried [$feed getName]
      set edit raise
      break
    } elseif { $distance > $spread - 5.0 && [lsearch -exact $tried $leaf] < 0 } {
      lappend tried $leaf
      set edit delay
      break
    }
  }
  if { $edit == "raise" } {
    set input [$feed findITerm A]
    set parent [$input getNet]
    grt_edit_begin
    $input disconnect
    $input connect [[$over findITerm A] getNet]
    grt_edit_end
    set new_spread [grt_port_skew $port_pins]
    set what [format "%s fed past %s" [$feed getName] [$over getName]]
    if { $new_spread < $spread - 0.5 } {
      incr raised
    } else {
      grt_edit_begin
      $input disconnect
      $input connect $parent
      grt_edit_end
    }
  } elseif { $edit == "delay" } {
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    set parent [$input getNet]
    lassign [$inst getLocation] x y
    set name clock_port_delay_[incr leaf_delays]
    grt_edit_begin
    set net [clock_feed_buffer $name $x $y $parent]
    $input disconnect
    $input connect $net
    grt_edit_end
    set new_spread [grt_port_skew $port_pins]
    set what "$leaf delayed"
    if { $new_spread < $spread - 0.5 } {
      incr delayed
    } else {
      grt_edit_begin
      $input disconnect
      $input connect $parent
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
      grt_edit_end
      incr leaf_delays -1
    }
  } else {
    break
  }
  if { $new_spread < $spread - 0.5 } {
    puts [format "grt: %s, port registers at most %.1f ps from the registers' mean" $what $new_spread]
    set spread $new_spread
  } else {
    puts [format "grt: %s undone, port registers would be %.1f ps from the registers' mean" $what $new_spread]
  }
}
puts [format "grt: %d feed buffers raised, %d leaves delayed; port registers at most %.1f ps from the registers' mean" \
  $raised $delayed $spread]

# SRAM CLOCK PINS
# post_cts.tcl hangs each SRAM clock pin on the nearest free leaf. Its 25 fF on a leaf of 30
# flops gave the fourth build 66.3 ps of clock slew at the typical corner on that leaf
# (limit 60 ps). Each SRAM clock pin gets a buffer of its own beside it, fed from the leaf
# buffer's input, so that the SRAM stays at the depth of the flops that register its output.
set sram_buffers 0
grt_edit_begin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fakeram* [$master getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  set leaf ""
  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      set leaf [$driver getInst]
    }
  }
  if { $leaf == "" || ![string match BUF* [[$leaf getMaster] getName]] } {
    error "grt: [$inst getName]/clk is not driven by a clock buffer"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set net [clock_feed_buffer sram_clock_[incr sram_buffers] $pin_x $pin_y [[$leaf findITerm A] getNet]]
  $iterm disconnect
  $iterm connect $net
  puts "grt: [$inst getName]/clk moved from [$leaf getName] to a buffer of its own"
}
grt_edit_end

# LEGAL PLACEMENT, CONSTRAINTS AND REPAIR
# The new buffers are legalised. Port budgets count from the mean arrival of the tree, so the
# SDC is read again, as after the tree. Timing is repaired for the moved clocks, and then
# slew and load: in the fourth build, one pin ended 23 ps over the 320 ps limit after the
# flow's timing repair at this stage, which follows its repair of slew.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
grt_edit_begin
detailed_placement
grt_edit_end
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
log_cmd read_sdc $::env(RXFE_SDC_FILE)
set_propagated_clock [all_clocks]
# As in the flow's own repair at this stage, each repair runs outside an incremental route,
# and the legalisation after it is routed incrementally. After the undone trials above, whose
# buffers and nets were destroyed, repair_timing stopped with EST-0104 (inconsistent
# parasitics state) until the parasitics were estimated from the placement once and then
# from the global route again.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
grt_edit_begin
detailed_placement
grt_edit_end
repair_design_helper
grt_edit_begin
detailed_placement
grt_edit_end
check_placement -verbose
puts [format "grt: port registers at most %.1f ps from the registers' mean after repair" [grt_port_skew $port_pins]]
report_check_types -max_slew -max_capacitance -violators -digits 3

# The guides that detailed routing reads follow the edits.
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. scripts post_global_route.tcl]
