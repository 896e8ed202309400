# The tree balanced again at global route
#
# post_cts.tcl balances the port registers on placement estimates of the clock wires, which
# understate long clock nets. In the fourth build those estimates put the port registers at
# most 36.9 ps from their mean, and the routed top read 78.7 ps (limit 47.1 ps): one buffer
# (wire999, added by the tree builder's net repair, so not among the nets that post_cts.tcl
# cuts) fed 16 leaves over 77 um at the band's west end, and its far leaves came 127 ps after
# it, against 97 ps estimated. Estimated from the global route, the same tree read 71.7 ps on
# the port registers reached below, and each leaf's arrival relative to the others was within
# 2 ps of the routed one (runs/rxfe_build_5.rst). So the long clock nets and the early port
# register leaves are judged here again on global-route estimates, each edit routed globally
# before it is judged, and timing, slew and load are repaired once more afterwards.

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
set spread [clock_port_spread $port_pins]
puts [format "grt: %d port registers, at most %.1f ps from their mean" [llength $port_pins] $spread]

# LONG CLOCK NETS
# Every buffer of the tree, whatever made it, is tried as in post_cts.tcl: a net of buffers
# longer than RXFE_CLOCK_SPAN is cut in two where that brings the port registers closer to
# their mean by 1 ps. New buffers are tried in the next pass, up to three passes.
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
    set new_spread [clock_port_spread $port_pins]
    if { $new_spread < $spread - 1.0 } {
      set verdict [format "kept, port registers at most %.1f ps from their mean" $new_spread]
      set spread $new_spread
      incr split_count
      incr kept
    } else {
      grt_edit_begin
      clock_split_undo $inst $plan $buffer
      grt_edit_end
      set verdict [format "undone, port registers would be %.1f ps from their mean" $new_spread]
    }
    puts [format "grt: %s spans %.1f um; %d of its %d buffers to clock_split_%d: %s" [$inst getName] $span \
      [llength $far] $load_count $::clock_split_count $verdict]
  }
  if { $kept == 0 } {
    break
  }
}
puts [format "grt: %d long clock nets split; port registers at most %.1f ps from their mean" $split_count $spread]

# LATE PORT REGISTER LEAVES
# Cutting the west end's long net left its far leaves on a new buffer 130 um from the buffer
# that feeds it, and their port registers still 46 ps after the mean. Where a leaf's port
# registers are late by more than RXFE_PORT_LATE ps, the buffer that feeds the leaf is fed
# from one level higher in the tree, kept where the port registers come closer to their mean
# by 1 ps. The buffer passed over must keep other loads.
set raised 0
set tried {}
while { 1 } {
  set candidate ""
  foreach entry [lreverse [clock_port_leaf_offsets $port_pins]] {
    lassign $entry leaf offset
    if { $offset <= $::env(RXFE_PORT_LATE) } {
      break
    }
    set feed [clock_net_source [[[$block findInst $leaf] findITerm A] getNet]]
    if { $feed == "" || [lsearch -exact $tried [$feed getName]] >= 0 } {
      continue
    }
    lappend tried [$feed getName]
    set over [clock_net_source [[$feed findITerm A] getNet]]
    if { $over == "" || [clock_net_loads [[$over findITerm Y] getNet]] < 2 } {
      continue
    }
    set candidate $feed
    break
  }
  if { $candidate == "" } {
    break
  }
  set input [$candidate findITerm A]
  set parent [$input getNet]
  grt_edit_begin
  $input disconnect
  $input connect [[$over findITerm A] getNet]
  grt_edit_end
  set new_spread [clock_port_spread $port_pins]
  if { $new_spread < $spread - 1.0 } {
    puts [format "grt: %s fed past %s, port registers at most %.1f ps from their mean" \
      [$candidate getName] [$over getName] $new_spread]
    set spread $new_spread
    incr raised
  } else {
    grt_edit_begin
    $input disconnect
    $input connect $parent
    grt_edit_end
    puts [format "grt: %s fed past %s undone, port registers would be %.1f ps from their mean" \
      [$candidate getName] [$over getName] $new_spread]
  }
}
puts [format "grt: %d buffers fed from a level higher; port registers at most %.1f ps from their mean" \
  $raised $spread]

# PORT REGISTER LEAVES
# As in post_cts.tcl: a leaf whose port registers are early by more than RXFE_PORT_EARLY ps
# gets a delay buffer at its input, kept where the port registers come closer to their mean
# by 0.5 ps.
set leaf_delays [grt_last_number clock_port_delay_]
set added 0
set tried {}
while { 1 } {
  set candidate ""
  foreach entry [clock_port_leaf_offsets $port_pins] {
    lassign $entry leaf offset
    if { $offset < -$::env(RXFE_PORT_EARLY) && [lsearch -exact $tried $leaf] < 0 } {
      set candidate $leaf
      break
    }
  }
  if { $candidate == "" } {
    break
  }
  lappend tried $candidate
  set inst [$block findInst $candidate]
  set input [$inst findITerm A]
  set parent [$input getNet]
  lassign [$inst getLocation] x y
  set name clock_port_delay_[incr leaf_delays]
  grt_edit_begin
  set net [clock_feed_buffer $name $x $y $parent]
  $input disconnect
  $input connect $net
  grt_edit_end
  set new_spread [clock_port_spread $port_pins]
  if { $new_spread < $spread - 0.5 } {
    puts [format "grt: %s delayed, port registers at most %.1f ps from their mean" $candidate $new_spread]
    set spread $new_spread
    incr added
  } else {
    grt_edit_begin
    $input disconnect
    $input connect $parent
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    grt_edit_end
    incr leaf_delays -1
  }
}
puts [format "grt: %d port register leaves delayed; port registers at most %.1f ps from their mean" \
  $added $spread]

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
estimate_parasitics -global_routing
grt_edit_begin
repair_timing_helper
detailed_placement
grt_edit_end
grt_edit_begin
repair_design_helper
detailed_placement
grt_edit_end
check_placement -verbose
puts [format "grt: port registers at most %.1f ps from their mean after repair" [clock_port_spread $port_pins]]
report_check_types -max_slew -max_capacitance -violators -digits 3

# The guides that detailed routing reads follow the edits.
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. scripts post_global_route.tcl]
