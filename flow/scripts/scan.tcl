proc scan_excluded { name } {
  if { ![info exists ::env(SCAN_EXCLUDE)] } {
    return 0
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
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

proc scan_stitch { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)

  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]] } {
      lappend flops $inst
    }
  }
  if { [llength $flops] < $chains } {
    error "scan: [llength $flops] scan flops for $chains chains"
  }

  # Chains take equal shares of the flops from west to east.
  set sorted {}
  foreach inst $flops {
    lappend sorted [list [lindex [scan_flop_point $inst] 0] $inst]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set share [expr { double([llength $sorted]) / $chains }]

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { int(round($chain * $share)) }]
    set last [expr { int(round(($chain + 1) * $share)) - 1 }]
    set members {}
    foreach entry [lrange $sorted $first $last] {
      lappend members [lindex $entry 1]
    }
    set order [scan_order $members [expr { 5 * $dbu }]]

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
