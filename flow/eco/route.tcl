# Procedures of the ECO's detailed route, shared by flow/eco/eco.tcl and flow/eco/repair.tcl.
# They read ::block, ::report_dir, ::held (the held nets), ::held_wires and ::held_guides.

proc eco_fail { message } {
  puts "eco: error: $message"
  exit 1
}

proc eco_write_list { name items } {
  set stream [open [file join $::report_dir $name] w]
  foreach item [lsort $items] {
    puts $stream $item
  }
  close $stream
}

# A net held for the detailed route: its wire as special wires, which the router keeps as
# obstacles. Min-area patches (RECT items of the wire) are not copied: the wire path
# iterator does not return them.
proc eco_hold { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net setSpecial
  # The router reads a special net's guides as unconnected, and writes its own wire over
  # each net's, so the guides are kept aside and the wire itself is detached until the
  # route is done. A net without guides that is routed later comes out open.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide getLayer] \
      [$guide getViaLayer] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set ::held_guides [$net getName] $guides
  $net clearGuides
  $wire detach
  dict set ::held_wires [$net getName] $wire
  return 1
}

# The nets that the router's report names, and the number of violations in it
proc eco_violations { report } {
  set stream [open $report]
  set count 0
  set nets {}
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
    foreach word [regexp -all -inline {net:\S+} $line] {
      lappend nets [string range $word 4 end]
    }
  }
  close $stream
  return [list $count [lsort -unique $nets]]
}

# A violation that 16 iterations leave has not gone away in 64 either.
proc eco_detailed_route { iterations } {
  detailed_route -output_drc $::report_dir/route_drc.rpt -droute_end_iter $iterations -verbose 1
}
# The held nets become ordinary again, each with its own wire
proc eco_release_held { } {
  foreach net $::held {
    $net destroySWires
    $net clearSpecial
    if { [$net getWire] != "NULL" } {
      eco_fail "the router wrote a wire on the held net [$net getName]"
    }
    [dict get $::held_wires [$net getName]] attach $net
    foreach guide [dict get $::held_guides [$net getName]] {
      lassign $guide x0 y0 x1 y1 layer via_layer congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
}
# Each net of ::held held again
proc eco_hold_again { } {
  set ::held_wires [dict create]
  set ::held_guides [dict create]
  foreach net $::held {
    if { ![eco_hold $net] } {
      eco_fail "the held net [$net getName] lost its wire"
    }
  }
}
# The router stopped with signal 11 while writing access points back over those of the
# released route, so they are removed first and written afresh.
proc eco_route { } {
  foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  eco_detailed_route 16
  lassign [eco_violations $::report_dir/route_drc.rpt] violations named
  if { $violations > 0 } {
    puts "eco: $violations violations after 16 iterations, on: $named"
    eco_detailed_route 64
    lassign [eco_violations $::report_dir/route_drc.rpt] violations named
    if { $violations > 0 } {
      eco_fail "$violations routing violations left, on: $named (route_drc.rpt)"
    }
  }
}
# Each marker of a check_drc report: type, layer, box in database units and the nets
proc eco_markers { report } {
  set dbu [$::block getDbUnitsPerMicron]
  set markers {}
  set stream [open $report]
  set type ""
  set nets {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set nets {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set nets {}
      foreach word [regexp -all -inline {net:\S+} $sources] {
        lappend nets [string range $word 4 end]
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $type $layer [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
        [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] $nets]
    } elseif { [string trim $line] != "" && ![string match "*srcs*" $line] } {
      eco_fail "unread line in $report: $line"
    }
  }
  close $stream
  return $markers
}

# The nets that the ECO routed: changed, free and repaired ones, by the stage's lists
proc eco_routed_nets { } {
  set routed [dict create]
  foreach list {nets_rerouted.txt nets_free.txt nets_repaired.txt} {
    if { [file exists $::report_dir/$list] } {
      set stream [open $::report_dir/$list]
      foreach name [split [string trim [read $stream]] "\n"] {
        if { $name != "" } {
          dict set routed $name 1
        }
      }
      close $stream
    }
  }
  return $routed
}

# The markers to repair: those between two or more nets of which one at least was routed by
# the ECO, and which the same check of the released database (baseline) does not give. Over
# the ECO's area that check of the released database gives 95 markers where sign-off's own
# check passes, 80 of them within one net (end-of-line keep-out and metal spacing): markers
# of one net and the released database's are not repaired; they are counted.
proc eco_to_repair { markers routed baseline } {
  set repair {}
  foreach marker $markers {
    set nets [lsort -unique [lindex $marker 6]]
    if { [llength $nets] < 2 || [lsearch -exact $baseline $marker] >= 0 } {
      continue
    }
    foreach name $nets {
      if { [dict exists $routed $name] } {
        lappend repair $marker
        break
      }
    }
  }
  return $repair
}

# The markers of the released database's check, if ECO_CHECK_BASELINE names its report
proc eco_baseline { } {
  if { ![info exists ::env(ECO_CHECK_BASELINE)] } {
    return {}
  }
  if { ![file exists $::env(ECO_CHECK_BASELINE)] } {
    eco_fail "no baseline report $::env(ECO_CHECK_BASELINE)"
  }
  return [eco_markers $::env(ECO_CHECK_BASELINE)]
}
