# SPARE CELLS
# Clusters of spare gates on a grid of SPARE_PITCH um over the core, four to a tile
# where the control logic (SPARE_CONTROL) holds at least SPARE_CONTROL_SHARE of the
# tile's cell area after global placement. Clusters are then added where a row site is
# still further than SPARE_REACH from every cluster. Each cluster sits on one row
# segment, its inputs on one TIELO, the flop's clock included, its outputs open.

proc spare_setting { name default } {
  if { [info exists ::env($name)] && [string trim $::env($name)] != "" } {
    return [string trim $::env($name)]
  }
  return $default
}

proc spare_is_control { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc spare_overlaps { x0 x1 spans } {
  foreach span $spans {
    if { $x0 < [lindex $span 1] && [lindex $span 0] < $x1 } {
      return 1
    }
  }
  return 0
}

# The free row position nearest a point, within a box: {row x}, or {} if none
proc spare_segment { rows fixed width box centre_x centre_y } {
  lassign $box x0 y0 x1 y1
  set nearby {}
  foreach fixed_box $fixed {
    lassign $fixed_box fx0 fy0 fx1 fy1
    if { $fx0 < $x1 && $x0 < $fx1 && $fy0 < $y1 && $y0 < $fy1 } {
      lappend nearby $fixed_box
    }
  }

  set best {}
  set best_cost 1e30
  foreach row $rows {
    set row_box [$row getBBox]
    set ry [$row_box yMin]
    if { $ry < $y0 || $ry >= $y1 } {
      continue
    }
    set lx [expr { max([$row_box xMin], $x0) }]
    set hx [expr { min([$row_box xMax], $x1) }]
    if { $hx - $lx < $width } {
      continue
    }
    set row_y [expr { $ry + [$row_box dy] / 2.0 }]
    if { abs($row_y - $centre_y) > $best_cost } {
      continue
    }
    set spans {}
    foreach fixed_box $nearby {
      lassign $fixed_box fx0 fy0 fx1 fy1
      if { $fy0 < $ry + [$row_box dy] && $ry < $fy1 } {
        lappend spans [list $fx0 $fx1]
      }
    }
    set site_w [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set start [expr { $origin + int(round(($centre_x - $width / 2.0 - $origin) / $site_w)) * $site_w }]
    for { set step 0 } { $step * $site_w < $x1 - $x0 } { incr step } {
      set found 0
      foreach sign {1 -1} {
        set x [expr { $start + $sign * $step * $site_w }]
        if { $x < $lx || $x + $width > $hx || [spare_overlaps $x [expr { $x + $width }] $spans] } {
          continue
        }
        set cost [expr { abs($x + $width / 2.0 - $centre_x) + abs($row_y - $centre_y) }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $row $x]
        }
        set found 1
      }
      if { $found } {
        break
      }
    }
  }
  return $best
}

proc spares_insert { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr { round([spare_setting SPARE_PITCH 22] * $dbu) }]
  set share [spare_setting SPARE_CONTROL_SHARE 0.3]
  set control [spare_setting SPARE_CONTROL ""]
  set kinds [spare_setting SPARE_KINDS {
    INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L
    OR2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L AO22x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

  set masters {}
  set width [$tie_master getWidth]
  foreach kind $kinds {
    set master [$db findMaster $kind]
    if { $master == "NULL" } {
      error "spares: no master $kind"
    }
    lappend masters $master
    incr width [$master getWidth]
  }

  # A kind's cell lies up to half a cluster from the cluster's centre, and legalization
  # may shift the cluster by a site or two, so clusters are spaced to a tighter reach.
  set reach [expr { [spare_setting SPARE_REACH 24] * $dbu - $width / 2.0 - $dbu }]

  # Tiles
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set columns [expr { int(ceil(double([$core dx]) / $pitch)) }]
  set tile_rows [expr { int(ceil(double([$core dy]) / $pitch)) }]
  set tile_w [expr { [$core dx] / $columns }]
  set tile_h [expr { [$core dy] / $tile_rows }]

  # Control share of each tile, and the fixed cells
  array set control_area {}
  array set cell_area {}
  set fixed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isPad] } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst isFixed] } {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set column [expr { (([$box xMin] + [$box xMax]) / 2 - $core_x0) / $tile_w }]
    set row [expr { (([$box yMin] + [$box yMax]) / 2 - $core_y0) / $tile_h }]
    set key "$column,$row"
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { ![info exists cell_area($key)] } {
      set cell_area($key) 0.0
      set control_area($key) 0.0
    }
    set cell_area($key) [expr { $cell_area($key) + $area }]
    if { [spare_is_control [$inst getName] $control] } {
      set control_area($key) [expr { $control_area($key) + $area }]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Grid places
  set places {}
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $tile_rows } { incr row } {
      set key "$column,$row"
      set split 1
      if { [info exists cell_area($key)] && $cell_area($key) > 0
           && $control_area($key) / $cell_area($key) >= $share } {
        set split 2
      }
      set sub_w [expr { $tile_w / $split }]
      set sub_h [expr { $tile_h / $split }]
      for { set i 0 } { $i < $split } { incr i } {
        for { set j 0 } { $j < $split } { incr j } {
          set x0 [expr { $core_x0 + $column * $tile_w + $i * $sub_w }]
          set y0 [expr { $core_y0 + $row * $tile_h + $j * $sub_h }]
          lappend places [list [list $x0 $y0 [expr { $x0 + $sub_w }] [expr { $y0 + $sub_h }]] $split]
        }
      }
    }
  }

  set rows [$block getRows]
  set chosen {}
  set dense 0
  foreach place $places {
    lassign $place box split
    lassign $box x0 y0 x1 y1

    # Centroid of the place's rows
    set length_sum 0.0
    set weighted_x 0.0
    set weighted_y 0.0
    foreach row $rows {
      set row_box [$row getBBox]
      set ry [$row_box yMin]
      if { $ry < $y0 || $ry >= $y1 } {
        continue
      }
      set lx [expr { max([$row_box xMin], $x0) }]
      set hx [expr { min([$row_box xMax], $x1) }]
      if { $hx - $lx < $width } {
        continue
      }
      set length [expr { double($hx - $lx) }]
      set length_sum [expr { $length_sum + $length }]
      set weighted_x [expr { $weighted_x + $length * ($lx + $hx) / 2.0 }]
      set weighted_y [expr { $weighted_y + $length * ($ry + [$row_box dy] / 2.0) }]
    }
    if { $length_sum == 0 } {
      continue
    }
    set best [spare_segment $rows $fixed $width $box \
      [expr { $weighted_x / $length_sum }] [expr { $weighted_y / $length_sum }]]
    if { $best == {} } {
      continue
    }
    lassign $best row x
    set y [[$row getBBox] yMin]
    lappend chosen $best
    lappend fixed [list $x $y [expr { $x + $width }] [expr { $y + [[$row getBBox] dy] }]]
    if { $split > 1 } {
      incr dense
    }
  }

  # Reach: row sites sampled every um against the cluster centres
  set points {}
  set distances {}
  foreach row $rows {
    set row_box [$row getBBox]
    set row_y [expr { [$row_box yMin] + [$row_box dy] / 2.0 }]
    for { set x [expr { [$row_box xMin] + $dbu / 2 }] } { $x < [$row_box xMax] } { incr x $dbu } {
      lappend points [list $x $row_y]
      lappend distances 1e30
    }
  }
  set added 0
  set pending $chosen
  while { 1 } {
    foreach place $pending {
      lassign $place row x
      set centre_x [expr { $x + $width / 2.0 }]
      set centre_y [expr { [[$row getBBox] yMin] + [[$row getBBox] dy] / 2.0 }]
      set index 0
      foreach point $points distance $distances {
        set d [expr { abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) }]
        if { $d < $distance } {
          lset distances $index $d
        }
        incr index
      }
    }
    set worst 0
    set worst_index -1
    set index 0
    foreach distance $distances {
      if { $distance > $worst } {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if { $worst <= $reach } {
      break
    }
    if { $added >= 100 } {
      error "spares: a site is still [expr { $worst / $dbu }] um from every cluster after 100 added"
    }
    lassign [lindex $points $worst_index] point_x point_y
    set half [expr { $pitch / 2 }]
    set box [list [expr { $point_x - $half }] [expr { $point_y - $half }] \
      [expr { $point_x + $half }] [expr { $point_y + $half }]]
    set best [spare_segment $rows $fixed $width $box $point_x $point_y]
    if { $best == {} } {
      error "spares: no free row segment near ([expr { $point_x / $dbu }], [expr { $point_y / $dbu }])"
    }
    lassign $best row x
    set y [[$row getBBox] yMin]
    lappend chosen $best
    lappend fixed [list $x $y [expr { $x + $width }] [expr { $y + [[$row getBBox] dy] }]]
    set pending [list $best]
    incr added
  }

  # Clusters
  set untouched {}
  set tie_nets {}
  set cluster 0
  foreach place $chosen {
    lassign $place row x
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set name "spare$cluster"
    set tie [odb::dbNet_create $block "${name}_tie"]
    $tie setSigType SIGNAL
    set inst [odb::dbInst_create $block $tie_master "${name}_tielo"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach mterm [$tie_master getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" } {
        [$inst findITerm [$mterm getName]] connect $tie
      }
    }
    lappend untouched $inst
    incr x [$tie_master getWidth]

    foreach master $masters {
      set kind [regsub {_ASAP7_75t_[LRS]+$} [$master getName] ""]
      set inst [odb::dbInst_create $block $master "${name}_$kind"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
          continue
        }
        [$inst findITerm [$mterm getName]] connect $tie
      }
      lappend untouched $inst
    }
    lappend tie_nets $tie
    incr cluster
  }

  # Global connections skip dont_touch cells
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts "spares: $cluster clusters of [expr { [llength $kinds] + 1 }] cells ($dense in control tiles,\
    $added added for reach), tiles [expr { $tile_w / double($dbu) }] x [expr { $tile_h / double($dbu) }] um,\
    cluster width [expr { $width / double($dbu) }] um, every row site within\
    [format %.2f [expr { $worst / $dbu }]] um of a cluster centre"
}
