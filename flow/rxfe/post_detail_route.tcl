# Hold repair on the routed top
#
# Detailed routing moves hold at the fast corner by more than the global-route estimate
# shows. On the clock-gated top of release 2.0 the repairs at global route left +9.35 ps of
# hold, and the routed top read -0.54 ps: the Gram-Schmidt pending coefficients, captured on
# their gated branch 66 ps after the estimator's registers launch them, lost 9.9 ps in
# detailed routing, where release 1.1 lost 6.3 (runs/power_top_4.rst). A wider hold margin at
# global route (18 ps) added 509 hold buffers and still left +12.14 ps there, held back by the
# setup margin. So the last hold misses are mended here, on the routed wires' parasitics:
# every endpoint under RXFE_ROUTE_HOLD_TARGET ps of hold at the fast corner gets a buffer in
# front of its data pin, if its setup slack at the slow corner stays above
# RXFE_ROUTE_SETUP_GUARD ps with the buffer's delay, and only the nets whose pins changed are
# routed again. The step stops the flow if a miss of hold (under 0 ps) is left.
#
# The timing is read by route_hold_check.tcl in a session of its own, on a copy of the
# database written here: extraction drops the router's patches from the wires of the session
# that runs it, and this session writes the routed database.
#
# It runs in detail_route.tcl after the detailed route and its antenna repair, before the
# fill. Sourced inside a procedure: shared names are global.

set ::hold_block [ord::get_db_block]
set ::hold_target $::env(RXFE_ROUTE_HOLD_TARGET)
set ::hold_guard $::env(RXFE_ROUTE_SETUP_GUARD)
set ::hold_cell $::env(RXFE_ROUTE_HOLD_CELL)

# The routed timing, from a session of its own: {hold setup misses}, each miss
# {kind instance pin hold setup}
proc hold_read { tag } {
  set odb 5_2_route_hold_$tag.odb
  set report $::env(RESULTS_DIR)/5_2_route_hold_$tag.txt
  write_db $::env(RESULTS_DIR)/$odb
  file delete $report
  set log $::env(LOG_DIR)/5_2_route_hold_$tag.log
  if { [catch { exec env RXFE_HOLD_ODB=$odb RXFE_HOLD_SDC=5_1_grt.sdc RXFE_HOLD_REPORT=$report \
                  $::hold_openroad -no_splash -exit -threads $::env(NUM_CORES) \
                  [file join [file dirname $::hold_script] route_hold_check.tcl] > $log 2>@1 } message] } {
    error "route-hold: the timing session failed ($message); see $log"
  }
  if { ![file exists $report] } {
    error "route-hold: the timing session wrote no $report; see $log"
  }
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set hold ""
  set setup ""
  set misses {}
  foreach line $lines {
    switch [lindex $line 0] {
      hold { set hold [lindex $line 1] }
      setup { set setup [lindex $line 1] }
      pin - port { lappend misses $line }
      default { error "route-hold: unread line in $report: $line" }
    }
  }
  if { $hold == "" || $setup == "" } {
    error "route-hold: $report gives no worst hold or setup"
  }
  file delete $::env(RESULTS_DIR)/$odb
  return [list $hold $setup $misses]
}
set ::hold_script [info script]
set ::hold_openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]

lassign [hold_read before] hold setup misses
puts [format "route-hold: after the detailed route, hold %.2f ps at FF, setup %.2f ps at SS; %d endpoints under %s ps" \
  $hold $setup [llength $misses] $::hold_target]

# The buffer's delay at the slow corner, as the setup that an endpoint gives up for it: the
# platform's BUFx2 in RVT took about 12 ps at the fast corner and 25 ps at the slow one.
set ::hold_setup_cost 30.0
set start_insts [dict create]
foreach inst [$::hold_block getInsts] {
  dict set start_insts [$inst getName] 1
}
set buffered 0
set refused 0
# New names follow the highest route_hold number in the database.
set number 0
foreach inst [$::hold_block getInsts] {
  if { [regexp {^route_hold_(\d+)$} [$inst getName] -> last] } {
    set number [expr { max($number, $last) }]
  }
}
if { [llength $misses] } {
  global_route -start_incremental
  foreach miss $misses {
    lassign $miss kind inst_name pin_name slack setup_slack
    set name "$inst_name/$pin_name"
    if { $kind == "port" || $setup_slack - $::hold_setup_cost < $::hold_guard } {
      incr refused
      puts [format "route-hold: %s at %.2f ps left: %s, setup %.2f ps" $name $slack $kind $setup_slack]
      continue
    }
    set inst [$::hold_block findInst $inst_name]
    if { $inst == "NULL" } {
      error "route-hold: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "route-hold: no net on $name"
    }
    # By odb: the resizer's insert_buffer stopped in the detailed placer's state here
    # (SIGFPE in dpl::Opendp::pointOffMacro).
    lassign [$iterm getAvgXY] found x y
    incr buffered
    incr number
    set buffer [odb::dbInst_create $::hold_block [[ord::get_db] findMaster $::hold_cell] route_hold_$number]
    if { $buffer == "NULL" } {
      error "route-hold: route_hold_$number could not be made"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$iterm getNet]
    set output [odb::dbNet_create $::hold_block route_hold_net_$number]
    $iterm disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts [format "route-hold: %s at %.2f ps (setup %.2f ps): route_hold_%d" $name $slack $setup_slack $number]
  }

  # Only the new buffers move: every other cell is locked while they are legalised.
  set locked {}
  foreach inst [$::hold_block getInsts] {
    if { [dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # The nets whose pins changed lose their wires and are routed again.
  foreach inst [$::hold_block getInsts] {
    if { [dict exists $start_insts [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  lassign [hold_read after] hold setup misses
}
puts [format "route-hold: %d buffers, %d endpoints left; hold %.2f ps at FF, setup %.2f ps at SS" \
  $buffered $refused $hold $setup]
if { $hold < 0 } {
  error "route-hold: hold misses are left at FF"
}
