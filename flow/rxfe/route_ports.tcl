# Port registers on the routed top, then its hold repair
#
# The specification's port skew holds the registers on port paths within 5% of the period
# (47.1 ps) of the mean clock arrival of all registers, at every corner. The tree steps
# balance them on placement and global-route estimates (post_cts.tcl, post_global_route.tcl),
# which read some leaves later than the routed wires do: on the second build of release 2.1
# the global-route step left the port registers at most 38.9 ps from the mean, and sign-off
# read three registers of one leaf beside the clock entry 59.9 ps early
# (runs/rxfe_route_ports.rst). So they are read again here on the extracted wires, after the
# detailed route and its antenna repair.
#
# Where registers on a leaf lie more than RXFE_ROUTE_PORT_LIMIT ps early at either corner,
# those registers move from the leaf to a chain of clock buffers fed from it, as many buffers
# as bring the earliest nearest RXFE_ROUTE_PORT_AIM ps early, at RXFE_ROUTE_PORT_STEP ps a
# buffer: the Liberty delay of the platform's BUFx12 in LVT at the slow corner, at light load,
# is 25 to 28 ps. The other registers of the leaf keep their clock. A chain is shortened where
# a moved register would end more than RXFE_ROUTE_PORT_AIM ps late, or where the worst setup
# slack at the slow corner of the paths that the moved registers launch would fall under
# RXFE_ROUTE_SETUP_GUARD ps; a leaf where not one buffer fits is left and reported. Late
# registers are reported and not edited. Only the new buffers are placed, and only the nets
# whose pins changed are routed again. The hold repair that follows
# (post_detail_route.tcl) reads the timing afresh and mends the paths into the moved
# registers.
#
# The timing is read by route_ports_check.tcl in a session of its own, on a copy of the
# database written here. Sourced inside a procedure: shared names are global.

source [file join [file dirname [info script]] clock_procs.tcl]
set ::ports_block [ord::get_db_block]
set ::ports_script [info script]
set ::ports_openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]

# {setup registers}: the worst setup slack at the slow corner, and each port register as
# {instance leaf slow fast setup} (ps from the registers' mean; setup '-' within the limit)
proc ports_read { tag } {
  set odb 5_2_route_ports_$tag.odb
  set report $::env(RESULTS_DIR)/5_2_route_ports_$tag.txt
  write_db $::env(RESULTS_DIR)/$odb
  file delete $report
  set log $::env(LOG_DIR)/5_2_route_ports_$tag.log
  if { [catch { exec env RXFE_PORTS_ODB=$odb RXFE_PORTS_SDC=5_1_grt.sdc RXFE_PORTS_REPORT=$report \
                  $::ports_openroad -no_splash -exit -threads $::env(NUM_CORES) \
                  [file join [file dirname $::ports_script] route_ports_check.tcl] > $log 2>@1 } message] } {
    error "route-ports: the timing session failed ($message); see $log"
  }
  if { ![file exists $report] } {
    error "route-ports: the timing session wrote no $report; see $log"
  }
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set setup ""
  set means 0
  set registers {}
  foreach line $lines {
    switch [lindex $line 0] {
      setup { set setup [lindex $line 1] }
      mean { incr means }
      register {
        if { [llength $line] != 6 } {
          error "route-ports: unread line in $report: $line"
        }
        lappend registers [lrange $line 1 end]
      }
      default { error "route-ports: unread line in $report: $line" }
    }
  }
  if { $setup == "" || $means != [llength $::env(CORNERS)] || [llength $registers] < 200 } {
    error "route-ports: $report gives setup '$setup', $means mean arrivals and [llength $registers] port registers"
  }
  file delete $::env(RESULTS_DIR)/$odb
  return [list $setup $registers]
}

# The port registers' farthest distance from the registers' mean at either corner, and how
# many lie beyond the limit
proc ports_summary { registers } {
  set farthest 0.0
  set beyond 0
  foreach register $registers {
    lassign $register inst leaf slow fast
    set distance [expr { max(abs($slow), abs($fast)) }]
    set farthest [expr { max($farthest, $distance) }]
    if { $distance > $::env(RXFE_ROUTE_PORT_LIMIT) } {
      incr beyond
    }
  }
  return [format "%d port registers at most %.1f ps from the registers' mean, %d beyond %s ps" \
    [llength $registers] $farthest $beyond $::env(RXFE_ROUTE_PORT_LIMIT)]
}

# The detailed route of the edits. A detailed route on a routed top can stop with DRT-1231
# (a pin without an access point) on a net that was not touched; that net then loses its
# wires too and the route runs again, up to four times. The router's messages are kept in
# 5_2_route_ports_drt.log to find the pin.
proc ports_drt_run { } {
  detailed_route {*}$::all_args
}
proc ports_detailed_route { } {
  set log $::env(LOG_DIR)/5_2_route_ports_drt.log
  for { set round 1 } { 1 } { incr round } {
    if { ![catch { tee -file $log ports_drt_run } message] } {
      return
    }
    if { $round > 4 || ![string match *DRT-1231* $message] } {
      error "route-ports: detailed route failed ($message)"
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if { ![llength $pins] } {
      error "route-ports: DRT-1231 names no pin in $log"
    }
    foreach { match name } $pins {
      set slash [string last / $name]
      set inst [$::ports_block findInst [string range $name 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        error "route-ports: no instance for the pin $name of DRT-1231"
      }
      set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        error "route-ports: no net on the pin $name of DRT-1231"
      }
      set net [$iterm getNet]
      puts "route-ports: DRT-1231 on $name, round $round: [$net getName] is routed again"
      global_route -start_incremental
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      global_route -end_incremental
    }
  }
}

lassign [ports_read before] setup registers
puts [format "route-ports: after the detailed route, setup %.2f ps at SS; %s" $setup [ports_summary $registers]]

set ::clock_feed_cell BUFx12_ASAP7_75t_L
set ::ports_limit $::env(RXFE_ROUTE_PORT_LIMIT)
set ::ports_aim $::env(RXFE_ROUTE_PORT_AIM)
set ::ports_step $::env(RXFE_ROUTE_PORT_STEP)
set ::ports_guard $::env(RXFE_ROUTE_SETUP_GUARD)
# {leaf {{instance early setup} ...}} of the registers more than the limit early
set ::ports_early [dict create]
foreach register $registers {
  lassign $register inst leaf slow fast setup_from
  set early [expr { max(-$slow, -$fast) }]
  set late [expr { max($slow, $fast) }]
  if { $early > $::ports_limit } {
    dict lappend ::ports_early $leaf [list $inst $early $setup_from]
  } elseif { $late > $::ports_limit } {
    puts [format "route-ports: %s on %s lies %.1f ps late, left" $inst $leaf $late]
  }
}

set ::ports_start [dict create]
foreach inst [$::ports_block getInsts] {
  dict set ::ports_start [$inst getName] 1
}
set ::ports_chains 0
set ::ports_moved 0
set ::ports_number 0
dict for {leaf members} $::ports_early {
  set earliest 0.0
  set least 1e9
  set setup_from 1e9
  set x 0
  set y 0
  foreach member $members {
    lassign $member inst early setup
    set earliest [expr { max($earliest, $early) }]
    set least [expr { min($least, $early) }]
    set setup_from [expr { min($setup_from, $setup) }]
    lassign [[$::ports_block findInst $inst] getLocation] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set count [expr { max(1, round(($earliest - $::ports_aim) / $::ports_step)) }]
  while { $count > 0 && $least - $count * $::ports_step < -$::ports_aim } {
    incr count -1
  }
  while { $count > 0 && $setup_from - $count * $::ports_step < $::ports_guard } {
    incr count -1
  }
  if { $count == 0 } {
    puts [format "route-ports: %d registers on %s up to %.1f ps early, left: setup %.2f ps from them" \
      [llength $members] $leaf $earliest $setup_from]
    continue
  }
  if { $::ports_chains == 0 } {
    global_route -start_incremental
  }
  set x [expr { $x / [llength $members] }]
  set y [expr { $y / [llength $members] }]
  set net [[[$::ports_block findInst $leaf] findITerm Y] getNet]
  for { set i 0 } { $i < $count } { incr i } {
    set net [clock_feed_buffer route_port_clock_[incr ::ports_number] $x $y $net]
  }
  foreach member $members {
    set iterm [[$::ports_block findInst [lindex $member 0]] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  incr ::ports_chains
  incr ::ports_moved [llength $members]
  puts [format "route-ports: %d registers on %s up to %.1f ps early (setup %.2f ps from them) moved behind %d buffers" \
    [llength $members] $leaf $earliest $setup_from $count]
}

if { $::ports_chains } {
  # Only the new buffers move: every other cell is locked while they are legalised.
  set locked {}
  foreach inst [$::ports_block getInsts] {
    if { [dict exists $::ports_start [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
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
  foreach inst [$::ports_block getInsts] {
    if { [dict exists $::ports_start [$inst getName]] } {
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
  ports_detailed_route
  lassign [ports_read after] setup registers
}
puts [format "route-ports: %d registers moved behind %d chains; setup %.2f ps at SS; %s" \
  $::ports_moved $::ports_chains $setup [ports_summary $registers]]

source [file join [file dirname [info script]] post_detail_route.tcl]
