# The tree balanced again at global route
#
# post_cts.tcl balances the port registers on placement estimates of the clock wires, which
# understate long clock nets. The specification's port skew, like the port budgets of the
# SDC, counts from the mean arrival of all registers. In the fourth build, post_cts.tcl (then
# judging against the port registers' own mean) read its port registers at most 36.9 ps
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

# An edit is routed globally before the parasitics are estimated again.
proc grt_edit_begin { } {
  global_route -start_incremental
}
# An incremental route that ends with congestion (GRT-0116) is replaced by a fresh global
# route of the whole design, which may move any net. On the clock-gated top of release 2.0
# the seventh trial's incremental route ended so after six trials, each routed and undone,
# while the fresh route before them had ended without overflow (runs/power_top_4.rst). A
# fresh route that ends with congestion stops the step.
set ::grt_fresh_routes 0
proc grt_edit_end { } {
  if { [catch { global_route -end_incremental } message] } {
    if { ![string match *GRT-0116* $message] } {
      error $message
    }
    incr ::grt_fresh_routes
    puts "grt: the incremental route ended with congestion (GRT-0116); fresh global route $::grt_fresh_routes"
    global_route -congestion_report_file \
      $::env(REPORTS_DIR)/congestion_clock_edits_$::grt_fresh_routes.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  estimate_parasitics -global_routing
}

# A fresh global route first. After the flow's repairs and their incremental routes, the
# first incremental route of a clock edit here read the band's west end 141.8 ps from the
# registers' mean where the next route of the same net read 41 ps, and two builds of the
# clock-gated top stopped in these edits with congestion (GRT-0116; runs/power_top_2.rst,
# power_top_3.rst). From a fresh global route the same edits read 62.0 and 57.1 ps, and each
# edit undone read within 1.1 ps of the state before it.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_edits.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set port_pins [clock_port_pins]
if { [llength $port_pins] < 200 } {
  error "grt: only [llength $port_pins] port registers found"
}
set spread [lindex [clock_port_measure $port_pins $::env(RXFE_PORT_LATE)] 0]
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
    set new_spread [lindex [clock_port_measure $port_pins $::env(RXFE_PORT_LATE)] 0]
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

# PORT REGISTER LEAVES
# Leaves whose port registers lie more than RXFE_PORT_LATE ps from the registers' mean are
# fed from a level higher (late) or delayed (early), each edit routed globally and judged
# (clock_port_balance in clock_procs.tcl). On the fourth build's global route, the cut above
# left the west end 57.4 ps after the mean; raising the buffer that feeds its far leaves put
# 190 um of wire on its new parent and made it 65.3 ps, but the tree there drops from level 2
# to level 3 through a buffer 35 um away and back, which raising the level-3 buffer skips.
# On the clock-gated top the middle of the band came 41 to 49 ps early and its west end up to
# 72 ps late (runs/power_top_2.rst), so both kinds of edit are needed.
set ::clock_port_delay_count [grt_last_number clock_port_delay_]
clock_port_balance $port_pins $::env(RXFE_PORT_LATE) 1 grt_edit_begin grt_edit_end grt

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
puts [format "grt: port registers at most %.1f ps from the registers' mean after repair" \
  [lindex [clock_port_measure $port_pins $::env(RXFE_PORT_LATE)] 0]]

# SECOND BALANCE
# The repairs' legalisation can end in a fresh global route, which moves every clock wire.
# On the first top with spares that took the port registers from 37.7 to 60.0 ps after the
# balance above (runs/rxfe_spares_top.rst), so the balance runs once more on the final route.
clock_port_balance $port_pins $::env(RXFE_PORT_LATE) 1 grt_edit_begin grt_edit_end grt
grt_edit_begin
detailed_placement
grt_edit_end
check_placement -verbose
puts [format "grt: port registers at most %.1f ps from the registers' mean at the end" \
  [lindex [clock_port_measure $port_pins $::env(RXFE_PORT_LATE)] 0]]
puts "grt: $::grt_fresh_routes incremental routes replaced by a fresh global route"
report_check_types -max_slew -max_capacitance -violators -digits 3

# The guides that detailed routing reads follow the edits.
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. scripts post_global_route.tcl]
