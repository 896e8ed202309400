proc scan_option { name default } {
  if { [info exists ::env($name)] && [string trim $::env($name)] != "" } {
    return $::env($name)
  }
  return $default
}

proc scan_matches { option name } {
  foreach pattern [scan_option $option ""] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_excluded { name } {
  return [scan_matches SCAN_EXCLUDE $name]
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    error "scan: net $name exists already"
  }
  return $net
}

proc scan_add_cell { block master_name name x y } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SWAP
proc scan_swap { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net $block scan_en]

  set flops {}
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
      if { [scan_excluded [$inst getName]] } {
        lappend kept [$inst getName]
      } else {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
      }
    } elseif { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name] } {
      if { ![scan_excluded [$inst getName]] } {
        error "scan: [$inst getName] ($master_name) has no scan twin"
      }
      lappend kept [$inst getName]
    }
  }

  # SDFH has two pins more than DFFHQN, so each flop is rebuilt under its own name.
  foreach entry $flops {
    lassign $entry inst twin_name
    set twin [$db findMaster $twin_name]
    if { $twin == "NULL" } {
      error "scan: $twin_name is not in the libraries"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  puts "scan: [llength $flops] flops swapped to SDFH, [llength $kept] kept off the chains"
}

# STITCH
# The clock port of a flop, traced back through buffers, inverters and clock gates
proc scan_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV)} $master_name] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: the clock of [$inst getName] reaches no port"
}

# A chain must not end on a flop that SCAN_NO_TAIL names (a synchronizer's first stage),
# so the last flop that may end it is moved to the end.
proc scan_keep_tail { order } {
  if { ![scan_matches SCAN_NO_TAIL [[lindex $order end] getName]] } {
    return $order
  }
  for { set index [expr { [llength $order] - 2 }] } { $index >= 0 } { incr index -1 } {
    set inst [lindex $order $index]
    if { ![scan_matches SCAN_NO_TAIL [$inst getName]] } {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: every flop of a chain is named in SCAN_NO_TAIL"
}

proc scan_flop_point { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order a chain as a serpentine up the west half of its region and back down the east half,
# so that it starts and ends near the south edge where its ports are.
proc scan_order { flops band } {
  set points {}
  foreach inst $flops {
    lappend points [concat [scan_flop_point $inst] [list $inst]]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr { [llength $points] / 2 }]
  set order {}
  foreach side [list [lrange $points 0 [expr { $half - 1 }]] [lrange $points $half end]] direction {up down} {
    set rows [dict create]
    foreach point $side {
      dict lappend rows [expr { [lindex $point 1] / $band }] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if { $direction == "down" } {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if { !$forward } {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend order [lindex $point 2]
      }
      set forward [expr { !$forward }]
    }
  }
  return $order
}

# With SCAN_GROUP_BY_CLOCK, the flops of each clock net (a clock gate's output or the clock
# itself) form one stretch of the chain, stretches from west to east. A chain that wanders
# between gated and free flops crosses branches of the tree that are tens of ps apart, and
# each such hop needs hold buffers in shift mode.
proc scan_order_by_clock { flops band } {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net group} $groups {
    set total 0
    foreach inst $group {
      incr total [lindex [scan_flop_point $inst] 0]
    }
    lappend keyed [list [expr { $total / [llength $group] }] $net]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[scan_order [dict get $groups [lindex $entry 1]] $band]
  }
  return $order
}

# Remove a constant driver and the port buffer or tie cell behind it.
proc scan_drop_driver { iterm } {
  set inst [$iterm getInst]
  if { ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] } {
    error "scan: [$inst getName] drives a scan output and is no tie or port buffer"
  }
  $iterm disconnect
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$other isOutputSignal] } {
      return
    }
  }
  set inputs {}
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [$other isInputSignal] } {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if { [$net getBTermCount] != 0 || [llength [$net getITerms]] != 1 } {
      continue
    }
    set source [lindex [$net getITerms] 0]
    if { [regexp {^(TIE|BUF|INV)} [[[$source getInst] getMaster] getName]] } {
      scan_drop_driver $source
      odb::dbNet_destroy $net
    }
  }
}

# SCAN_FIRST_CHAIN numbers the chains from a later port. SCAN_CLOCKS gives the clock port
# of each chain, and a chain then takes only flops of that clock.
proc scan_stitch { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)
  set first_port [scan_option SCAN_FIRST_CHAIN 0]
  set clocks [scan_option SCAN_CLOCKS ""]
  if { $clocks != "" && [llength $clocks] != $chains } {
    error "scan: SCAN_CLOCKS names [llength $clocks] clocks for $chains chains"
  }

  set flops [dict create]
  if { $clocks == "" } {
    dict set flops "" {}
  }
  foreach clock [lsort -unique $clocks] {
    dict set flops $clock {}
  }
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]] } {
      if { $clocks == "" } {
        dict lappend flops "" $inst
        continue
      }
      set clock [scan_clock_port $inst]
      if { ![dict exists $flops $clock] } {
        error "scan: [$inst getName] is clocked from $clock, which has no chain"
      }
      dict lappend flops $clock $inst
    }
  }

  # The chains of one clock take equal shares of its flops from west to east.
  set members_of [dict create]
  dict for {clock group} $flops {
    set indices {}
    for { set chain 0 } { $chain < $chains } { incr chain } {
      if { $clocks == "" || [lindex $clocks $chain] == $clock } {
        lappend indices $chain
      }
    }
    if { [llength $group] < [llength $indices] } {
      error "scan: [llength $group] scan flops for [llength $indices] chains"
    }
    set sorted {}
    foreach inst $group {
      lappend sorted [list [lindex [scan_flop_point $inst] 0] $inst]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set share [expr { double([llength $sorted]) / [llength $indices] }]
    for { set index 0 } { $index < [llength $indices] } { incr index } {
      set first [expr { int(round($index * $share)) }]
      set last [expr { int(round(($index + 1) * $share)) - 1 }]
      set members {}
      foreach entry [lrange $sorted $first $last] {
        lappend members [lindex $entry 1]
      }
      dict set members_of [lindex $indices $index] $members
    }
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  for { set index 0 } { $index < $chains } { incr index } {
    set chain [expr { $first_port + $index }]
    if { [scan_option SCAN_GROUP_BY_CLOCK 0] } {
      set order [scan_order_by_clock [dict get $members_of $index] [expr { 5 * $dbu }]]
    } else {
      set order [scan_order [dict get $members_of $index] [expr { 5 * $dbu }]]
    }
    set order [scan_keep_tail $order]

    # scan_in, through its own buffer where the port has none yet
    set in_net [scan_port_net $block "scan_in\[$chain\]"]
    set head [lindex $order 0]
    lassign [scan_flop_point $head] x y
    set buffer [scan_add_cell $block BUFx2_ASAP7_75t_L "scan_in_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $in_net
    set net [scan_new_net $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net

    puts $report "chain $chain length [llength $order]"
    set inversions 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [scan_new_net $block "[$inst getName]_scan_qn"]
        $output connect $net
      }
      # SDFH has only QN, so each stage inverts what it passes on.
      incr inversions
      puts $report "  [$inst getName] [expr { $inversions % 2 ? "inverting" : "true" }]"
    }

    # scan_out: drop the tie that held it and drive it from the last flop, inverted back
    # once more where the chain is odd so that the chain as a whole passes data unchanged.
    set out_net [scan_port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        scan_drop_driver $iterm
      }
    }
    set tail [lindex $order end]
    lassign [scan_flop_point $tail] x y
    set stage [expr { $inversions % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L" }]
    set driver [scan_add_cell $block $stage "scan_out_driver_$chain" $x $y]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $out_net
    puts $report "  end [expr { $inversions % 2 ? "inverted back" : "true" }] at scan_out\[$chain\]"
    puts "scan: chain $chain of [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
  close $report
}
