# One round of the ECO's route repair, in a session of its own. The router does not hold
# its own wires to every rule against the held nets' special wires: on this top its first
# clean route left 12 corner-spacing violations on M2 and M3 between new or free nets and
# held ones, most at its own min-area patches, which a check with every net ordinary finds
# (flow/eco/check.tcl). For each marker of that check, the net that was routed (not held)
# loses its wire, and the held net gets a keep-out box over the marker, 0.003 um wider each
# way, as a special wire of its own, kept for every later round; every other net is held,
# and the route runs again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
source [file join [file dirname [info script]] route.tcl]

set routed [eco_routed_nets]
set markers [eco_to_repair [eco_markers $::env(ECO_CHECK_REPORT)] $routed [eco_baseline]]
set keepout_file $report_dir/keepouts.txt
set keepouts {}
if { [file exists $keepout_file] } {
  set stream [open $keepout_file]
  set keepouts [split [string trim [read $stream]] "\n"]
  close $stream
}
# Between two routed nets, the one that the last round routed is routed again and the other
# gets the keep-out box, so that each round moves only the nets that its own route placed.
set last {}
if { [file exists $report_dir/nets_repaired_last.txt] } {
  set stream [open $report_dir/nets_repaired_last.txt]
  set last [split [string trim [read $stream]] "\n"]
  close $stream
}
set unroute {}
set margin_box [expr { round(0.003 * $dbu) }]
foreach marker $markers {
  lassign $marker type layer mx0 my0 mx1 my1 nets
  set routed_side {}
  set held_side {}
  set newest {}
  foreach name $nets {
    if { [lsearch -exact $last $name] >= 0 } {
      lappend newest $name
    }
  }
  foreach name $nets {
    if { ([llength $newest] > 0 && [lsearch -exact $newest $name] >= 0) \
      || ([llength $newest] == 0 && [dict exists $routed $name]) } {
      lappend routed_side $name
    } else {
      lappend held_side $name
    }
  }
  puts "eco-repair: $type on $layer at [expr { $mx0 / double($dbu) }] [expr { $my0 / double($dbu) }]: held {$held_side}, routed {$routed_side}"
  if { [llength $routed_side] == 0 } {
    eco_fail "a $type marker names no net of the ECO's route: $nets"
  }
  foreach name $routed_side {
    if { [lsearch -exact $unroute $name] < 0 } {
      lappend unroute $name
    }
  }
  foreach name $held_side {
    if { [[$block findNet $name] getSigType] in {POWER GROUND} } {
      continue
    }
    lappend keepouts [list $name $layer [expr { $mx0 - $margin_box }] [expr { $my0 - $margin_box }] \
      [expr { $mx1 + $margin_box }] [expr { $my1 + $margin_box }]]
  }
}
set stream [open $keepout_file w]
puts $stream [join $keepouts "\n"]
close $stream

set held {}
set held_wires [dict create]
set held_guides [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [lsearch -exact $unroute [$net getName]] >= 0 } {
    odb::dbWire_destroy [$net getWire]
  } elseif { [eco_hold $net] } {
    lappend held $net
  }
}
foreach keepout $keepouts {
  lassign $keepout name layer kx0 ky0 kx1 ky1
  set net [$block findNet $name]
  if { $net == "NULL" || ![$net isSpecial] } {
    eco_fail "keep-out for $name, which is not held"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1 NONE
}
eco_hold_idle $unroute
puts "eco-repair: [llength $unroute] nets routed again ([join $unroute { }]), [llength $keepouts] keep-out boxes, [llength $held] nets held"
set violations [eco_route]
eco_flow_layers
eco_release_idle
if { $violations > 0 } {
  eco_fail "the repair route left $violations violations"
}
eco_release_held
set antenna_nets [check_antennas -report_file $report_dir/antennas_repair.log]
if { $antenna_nets > 0 } {
  eco_fail "$antenna_nets nets break the antenna rules ($report_dir/antennas_repair.log)"
}
set repaired {}
if { [file exists $report_dir/nets_repaired.txt] } {
  set stream [open $report_dir/nets_repaired.txt]
  set repaired [split [string trim [read $stream]] "\n"]
  close $stream
}
eco_write_list nets_repaired.txt [lsort -unique [concat $repaired $unroute]]
eco_write_list nets_repaired_last.txt $unroute
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
