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

proc eco_read_list { name } {
  set path [file join $::report_dir $name]
  if { ![file exists $path] } {
    return {}
  }
  set stream [open $path]
  set items [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $items ""]
}

# The layer of a wire shape, or a via's cut layer
proc eco_shape_layer { shape } {
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via == "NULL" } {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getType] == "CUT" } {
        return [$layer getName]
      }
    }
    return "V[[$via getBottomLayer] getRoutingLevel]"
  }
  return [[$shape getTechLayer] getName]
}

# The layers and cut layers of a net's wire
proc eco_wire_layers { net } {
  set layers {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $layers
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set layer [eco_shape_layer [$path_shape cget -shape]]
      if { [lsearch -exact $layers $layer] < 0 } {
        lappend layers $layer
      }
    }
  }
  return $layers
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

# LAYERS
# The ECO routes between ECO_BOTTOM_LAYER and the top layer that eco.tcl settled on, which
# it writes to layers.txt for the repair rounds.
proc eco_layers { } {
  set layers [eco_read_list layers.txt]
  if { [llength $layers] == 2 } {
    return $layers
  }
  return [list $::env(ECO_BOTTOM_LAYER) $::env(ECO_TOP_LAYER)]
}

proc eco_detailed_route { iterations } {
  lassign [eco_layers] bottom top
  set_routing_layers -signal $bottom-$top
  detailed_route -output_drc $::report_dir/route_drc.rpt -droute_end_iter $iterations -verbose 1
}

# Nets without a wire that are not to be routed (unread input ports, open outputs) are made
# special for the route as well. Left ordinary, five unread APB inputs got a stub each from
# the router and counted as rerouted.
proc eco_hold_idle { names } {
  set ::idle {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] == "NULL"
         && [lsearch -exact $names [$net getName]] < 0 } {
      $net setSpecial
      $net clearGuides
      lappend ::idle $net
    }
  }
}

proc eco_release_idle { } {
  foreach net $::idle {
    $net clearSpecial
    if { [$net getWire] != "NULL" } {
      eco_fail "the router wrote a wire on [$net getName], which it was not to route"
    }
  }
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

# The router stopped with signal 11 while writing access points back over those of the
# released route, so they are removed first and written afresh. The route stops before the
# router's first stubborn-tile iteration (the ninth), which took 23 GB and 13 minutes on this
# top for a route between M2 and M3; what the first eight leave goes to the next top layer.
# Returns the violations left.
proc eco_route { } {
  foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set iterations [expr { [info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 8 }]
  eco_detailed_route $iterations
  lassign [eco_violations $::report_dir/route_drc.rpt] violations named
  if { $violations > 0 } {
    puts "eco: $violations routing violations after $iterations iterations, on: $named (route_drc.rpt)"
  }
  return $violations
}

# The named nets lose their wires and are routed again between the ECO's layers, with every
# other net held. The global route sees only them, as the held nets are special by then.
# Returns the detailed route's violations, or -1 if the global route found no room.
proc eco_route_nets { names } {
  set ::held {}
  set ::held_wires [dict create]
  set ::held_guides [dict create]
  foreach name $names {
    set net [$::block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  foreach net [$::block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [lsearch -exact $names [$net getName]] < 0 } {
      if { [eco_hold $net] } {
        lappend ::held $net
      }
    }
  }
  eco_hold_idle $names
  puts "eco: [llength $names] nets to route, [llength $::held] nets held as they are"
  # The global router checks every pin against its top layer, and the partitions' pins are
  # on M5, so it keeps the flow's layers and the layers above the ECO's get no capacity.
  lassign [eco_layers] bottom top
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set flow_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set_routing_layers -signal $bottom-[expr { max($top_level, $flow_top) == $top_level ? $top : $::env(MAX_ROUTING_LAYER) }]
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $top_level && [$layer getRoutingLevel] <= $flow_top } {
      set_global_routing_layer_adjustment [$layer getName] 1.0
    }
  }
  if { [catch { global_route -congestion_report_file $::report_dir/congestion.rpt } message] } {
    puts "eco: the global route between $bottom and $top failed: $message"
    return -1
  }
  eco_widen_guides $names
  set violations [eco_route]
  eco_flow_layers
  eco_release_idle
  return $violations
}

# set_routing_layers is kept in the database, and a database left at the ECO's layers stops
# the router's own check in a later session (DRT-0415 on the first routed net), so the
# flow's layers are set again after each route.
proc eco_flow_layers { } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The global router does not see the vias of special wires, so it led a long net up a
# column of the grid's M2 to M5 via stacks on M3, with one gcell (0.57 um) to move in, and
# the detailed router left 46 shorts there. Each guide of the routed nets above M1 is
# widened by ECO_GUIDE_WIDEN um (default 2) on every side.
proc eco_widen_guides { names } {
  set widen [expr { round([expr { [info exists ::env(ECO_GUIDE_WIDEN)] ? $::env(ECO_GUIDE_WIDEN) : 2 }] \
    * [$::block getDbUnitsPerMicron]) }]
  set die [$::block getDieArea]
  foreach name $names {
    set net [$::block findNet $name]
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getBox] [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide box layer via_layer congested jumper connected
      set margin [expr { [$layer getRoutingLevel] > 1 ? $widen : 0 }]
      set rect [odb::new_Rect [expr { max([$die xMin], [$box xMin] - $margin) }] \
        [expr { max([$die yMin], [$box yMin] - $margin) }] [expr { min([$die xMax], [$box xMax] + $margin) }] \
        [expr { min([$die yMax], [$box yMax] + $margin) }]]
      set created [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $connected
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

# The nets that the ECO routed: changed and repaired ones, by the stage's lists
proc eco_routed_nets { } {
  set routed [dict create]
  foreach list {nets_rerouted.txt nets_repaired.txt} {
    foreach name [eco_read_list $list] {
      dict set routed $name 1
    }
  }
  return $routed
}

# The markers to repair: those between two or more nets of which one at least was routed by
# the ECO, and which the same check of the released database (baseline) does not give.
# Release 1.1's check of its released database gave 95 markers over the ECO's area where
# sign-off's own check passed, 80 of them within one net: markers of one net and the
# released database's are counted, not repaired.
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
