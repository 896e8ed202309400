# Functional ECO on the routed top: the changed cones from flow/eco/cone.py are brought into
# the released database by register and port name, what goes dead is swept, the new cells are
# placed beside their pins with every other cell held, and only the touched nets are repaired
# and routed again.

package require json
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
source [file join [file dirname [info script]] route.tcl]

# BEFORE
# The start's cells and each net's pins, so that what changed can be counted
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set start_nets [$net getName] [eco_net_pins $net]
  }
}

# Global routing follows every edit from here on, so that only the changed nets get new guides.
global_route -start_incremental

set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

# NAMES
# Yosys and the database escape brackets differently in flattened names.
proc eco_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_leaf_net { source } {
  if { [dict exists $source const] } {
    eco_fail "constant sources are not handled: $source"
  }
  if { [dict exists $source port] } {
    set bterm [$::block findBTerm "[dict get $source port]\[[dict get $source bit]\]"]
    if { $bterm == "NULL" } {
      set bterm [$::block findBTerm [dict get $source port]]
    }
    if { $bterm == "NULL" } {
      eco_fail "no port [dict get $source port] bit [dict get $source bit]"
    }
    return [$bterm getNet]
  }
  set inst [eco_inst [dict get $source instance]]
  if { $inst == "NULL" } {
    eco_fail "no instance [dict get $source instance] in the database"
  }
  set iterm [$inst findITerm [dict get $source pin]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    eco_fail "[dict get $source instance] has no net on [dict get $source pin]"
  }
  return [$iterm getNet]
}

# The function of a master, without its drive and threshold voltage
proc eco_function { master } {
  regsub {x[0-9a-z]+_ASAP7_75t_[A-Z]+$} [$master getName] {} function
  return $function
}

# PATCH
# A new cell whose inputs are already on nets of the database is matched against the cells
# that those nets feed, so that logic the released netlist already has is used, not copied.
# Buffers that repair added are looked through: a net and the nets that buffers drive from
# it carry one signal.
proc eco_is_buffer { inst } {
  set function [eco_function [$inst getMaster]]
  return [expr { [string match BUF* $function] || [string match HB* $function] }]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc eco_root_net { net } {
  while { 1 } {
    set driver [eco_driver $net]
    if { $driver == "" || ![eco_is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The cells that a signal feeds, through buffers
proc eco_tree_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [eco_is_buffer $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}
set nets [dict create]
set new_insts {}
set reused {}
set pending [dict get $patch cells]
set number 0
while { [llength $pending] > 0 } {
  set waiting {}
  foreach cell $pending {
    set pins [dict get $cell pins]
    set inputs [dict create]
    set output_pin ""
    set ready 1
    set master [$db findMaster [dict get $cell type]]
    if { $master == "NULL" } {
      eco_fail "no master [dict get $cell type]"
    }
    dict for {pin source} $pins {
      set mterm [$master findMTerm $pin]
      if { $mterm == "NULL" } {
        eco_fail "[dict get $cell type] has no pin $pin"
      }
      if { [$mterm getIoType] == "OUTPUT" } {
        set output_pin $pin
        set output_net [dict get $source net]
      } elseif { [dict exists $source net] } {
        if { ![dict exists $nets [dict get $source net]] } {
          set ready 0
        } else {
          dict set inputs $pin [dict get $nets [dict get $source net]]
        }
      } else {
        dict set inputs $pin [eco_leaf_net $source]
      }
    }
    if { !$ready } {
      lappend waiting $cell
      continue
    }

    set match ""
    set first [eco_root_net [lindex [dict values $inputs] 0]]
    foreach candidate [eco_tree_loads $first] {
      if { [eco_function [$candidate getMaster]] != [eco_function $master] } {
        continue
      }
      set same 1
      dict for {pin net} $inputs {
        set candidate_iterm [$candidate findITerm $pin]
        if { $candidate_iterm == "NULL" || [$candidate_iterm getNet] == "NULL"
             || [eco_root_net [$candidate_iterm getNet]] != [eco_root_net $net] } {
          set same 0
        }
      }
      set candidate_output [$candidate findITerm $output_pin]
      if { $same && $candidate_output != "NULL" && [$candidate_output getNet] != "NULL" } {
        set match $candidate
        break
      }
    }
    if { $match != "" } {
      dict set nets $output_net [[$match findITerm $output_pin] getNet]
      lappend reused "[$match getName] for [dict get $cell name]"
      continue
    }

    while { [$block findInst eco_$number] != "NULL" } {
      incr number
    }
    set inst [odb::dbInst_create $block $master eco_$number]
    set net [odb::dbNet_create $block eco_net_$number]
    incr number
    [$inst findITerm $output_pin] connect $net
    dict for {pin input} $inputs {
      [$inst findITerm $pin] connect $input
    }
    dict set nets $output_net $net
    lappend new_insts $inst
  }
  if { [llength $waiting] == [llength $pending] } {
    eco_fail "the patch's cells form a loop or read nets that nothing drives"
  }
  set pending $waiting
}
puts "eco: [llength $new_insts] cells created, [llength $reused] matched in the database"
foreach line $reused {
  puts "eco: reused $line"
}

# POINTS
# Each changed point takes its new source. An output port keeps the chain of buffers in front
# of it, and the first buffer of the chain moves to the new net. Where the old net branches,
# its other loads keep the old logic.
set moved {}
set lost_nets {}
foreach entry [dict get $patch points] {
  set point [dict get $entry point]
  set source [dict get $entry source]
  if { [dict exists $source net] } {
    set net [dict get $nets [dict get $source net]]
  } else {
    set net [eco_leaf_net $source]
  }

  if { [dict exists $point port] } {
    set bterm [$block findBTerm "[dict get $point port]\[[dict get $point bit]\]"]
    if { $bterm == "NULL" } {
      set bterm [$block findBTerm [dict get $point port]]
    }
    if { $bterm == "NULL" } {
      eco_fail "no port for $point"
    }
    set sink ""
    set current [$bterm getNet]
    while { 1 } {
      set driver [eco_driver $current]
      if { $driver == "" || ![eco_is_buffer [$driver getInst]] } {
        break
      }
      if { [llength [$current getITerms]] + [llength [$current getBTerms]] != 2 } {
        break
      }
      set sink [[$driver getInst] findITerm A]
      set current [$sink getNet]
    }
    if { $sink == "" } {
      eco_fail "the port of $point has no buffer in front of it"
    }
  } else {
    set inst [eco_inst [dict get $point instance]]
    if { $inst == "NULL" } {
      eco_fail "no instance for $point"
    }
    set sink [$inst findITerm [dict get $point pin]]
  }
  if { [$sink getNet] == $net } {
    continue
  }
  lappend moved "[[$sink getInst] getName]/[[$sink getMTerm] getName] [[$sink getNet] getName] -> [$net getName]"
  lappend lost_nets [$sink getNet]
  $sink disconnect
  $sink connect $net
}
puts "eco: [llength $moved] points moved to their new sources"

# SWEEP
# Cells that lost their last load through the change, back towards the registers
proc eco_dead { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" || [$inst isDoNotTouch] } {
    return 0
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set empty_nets 0
set candidates $lost_nets
while { [llength $candidates] > 0 } {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set driver [eco_driver $net]
  if { $driver != "" && [eco_dead [$driver getInst]] } {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend candidates [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
puts "eco: [llength $removed] dead cells and $empty_nets empty nets removed"

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, then is legalised with
# every other cell locked. The fillers where the new cells go are taken out and put back.
proc eco_pin_mean { inst all_nets } {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    # A net with many loads says little about where this cell belongs.
    if { !$all_nets && [llength [$net getITerms]] > 8 && ![$iterm isOutputSignal] } {
      continue
    }
    set boxes {}
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst && [[$other getInst] isPlaced] } {
        lappend boxes [[$other getInst] getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

# Cells beside placed ones go first, so that a buffer between new cells follows them. A cell
# with no placed neighbour on its smaller nets goes to the mean of all its nets.
proc eco_place_new { insts } {
  set waiting {}
  foreach inst $insts {
    if { ![$inst isPlaced] } {
      lappend waiting $inst
    }
  }
  set all_nets 0
  while { [llength $waiting] > 0 } {
    set left {}
    foreach inst $waiting {
      set place [eco_pin_mean $inst $all_nets]
      if { $place == "" } {
        lappend left $inst
        continue
      }
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
    if { [llength $left] == [llength $waiting] } {
      if { $all_nets } {
        eco_fail "[$inst getName] has no placed neighbour"
      }
      set all_nets 1
    }
    set waiting $left
  }
}

# The cells that are not the start's, in creation order
proc eco_added { } {
  set added {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::start_insts [$inst getName]] } {
      lappend added $inst
    }
  }
  return $added
}

eco_place_new $new_insts

# REPAIR
# Slew, load and fanout of the touched nets only: every other net and cell is don't-touch
# for this step.
set touched_nets {}
foreach inst [eco_added] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched_nets $net] < 0 } {
      lappend touched_nets $net
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] && [lsearch -exact $touched_nets $net] < 0 } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] && [dict exists $start_insts [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
estimate_parasitics -placement
repair_design -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
eco_place_new [eco_added]

# LEGALISATION
# Each new cell takes the run of filler cells nearest to its start that is wide enough, and
# only those fillers are removed. The rest of the gap is filled again at the end.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set row_fillers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    set box [$inst getBBox]
    dict lappend row_fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
dict for {y fillers} $row_fillers {
  dict set row_fillers $y [lsort -integer -index 0 $fillers]
}

proc eco_place_on_fillers { inst } {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set want [expr { $x - $width / 2 }]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set best ""
  set best_cost ""
  dict for {row_y fillers} $::row_fillers {
    if { abs($row_y - $y) > 40 * $row_height } {
      continue
    }
    set start ""
    set end ""
    foreach filler [concat $fillers [list {-1 -1 {}}]] {
      lassign $filler x0 x1
      if { $start != "" && $x0 == $end } {
        set end $x1
        continue
      }
      if { $start != "" && $end - $start >= $width } {
        set position [expr { min(max($want, $start), $end - $width) }]
        set position [expr { $start + (($position - $start) / $::site_width) * $::site_width }]
        set cost [expr { abs($position - $want) + abs($row_y - $y) }]
        if { $best_cost == "" || $cost < $best_cost } {
          set best_cost $cost
          set best [list $row_y $position]
        }
      }
      set start $x0
      set end $x1
    }
  }
  if { $best == "" } {
    eco_fail "no room near [$inst getName]"
  }
  lassign $best row_y position
  set kept {}
  set removed {}
  foreach filler [dict get $::row_fillers $row_y] {
    lassign $filler x0 x1 name
    if { $x1 > $position && $x0 < $position + $width } {
      odb::dbInst_destroy [$::block findInst $name]
      lappend removed $name
    } else {
      lappend kept $filler
    }
  }
  dict set ::row_fillers $row_y $kept
  $inst setOrient [[dict get $::rows $row_y] getOrient]
  $inst setLocation $position $row_y
  $inst setPlacementStatus PLACED
  return $removed
}

set added [eco_added]
set fillers_removed {}
foreach inst $added {
  if { ![[$inst getMaster] isFiller] } {
    lappend fillers_removed {*}[eco_place_on_fillers $inst]
  }
}
puts "eco: [llength $fillers_removed] fillers taken out for [llength $added] new cells"

# A check: with every other cell locked, the detailed placer must leave the new cells where
# they are.
set locked {}
foreach inst [$block getInsts] {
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

# ROUTING
# Nets whose pins changed lose their wires and are routed again, globally then in detail.
# Every other net is held: its wire is copied into special wires for the detailed route, so
# that the router keeps it as it is and routes only the changed nets, and the copies are
# removed afterwards. The held nets' global-route guides are dropped. A plain detailed route on the whole database rerouted every region and
# took over 30 minutes on the partition for a change of 25 cells.
set rerouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] != [eco_net_pins $net] } {
    lappend rerouted $name
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Nets whose wires lie on a new cell's pins are not held, so that the router may move them
# out of the pins' way. They keep their wires and guides. Held, one of them had left a short
# on M2 that no later round removed. A new cell's pins are on M1 and are reached over V1 and
# M2, so the wire and via shapes on M1, V1, M2 and V2 count that touch a pin's box widened by
# ECO_FREE_MARGIN um (default 0). ECO_FREE_AREA = cells takes the whole cell's box instead,
# ECO_FREE_LEVEL the highest routing level that counts (default 2). Clock nets are always
# held, so that no clock wire moves. On this top: every net free whose pins lay within 2 um
# of a new cell freed 819 nets, of which the router changed 50; the nets with shapes up to M3
# within 0.1 um of a new cell's box freed 104, and the router changed 14.
set dbu [$block getDbUnitsPerMicron]
set margin [expr { round([expr { [info exists ::env(ECO_FREE_MARGIN)] ? $::env(ECO_FREE_MARGIN) : 0 }] * $dbu) }]
set free_area pins
if { [info exists ::env(ECO_FREE_AREA)] } {
  set free_area $::env(ECO_FREE_AREA)
}
set free_level [expr { [info exists ::env(ECO_FREE_LEVEL)] ? $::env(ECO_FREE_LEVEL) : 2 }]
set reach [expr { 2 * $dbu }]
set near_boxes {}
set reach_boxes {}
foreach inst [eco_added] {
  set box [$inst getBBox]
  lappend reach_boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
    [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  if { $free_area == "cells" } {
    set boxes [list $box]
  } else {
    set boxes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend boxes [$iterm getBBox]
      }
    }
  }
  foreach box $boxes {
    lappend near_boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
puts "eco: free nets are those with shapes up to routing level $free_level on the new cells' $free_area, widened by [expr { double($margin) / $dbu }] um"
proc eco_overlaps { boxes x0 y0 x1 y1 } {
  foreach near $boxes {
    lassign $near a0 b0 a1 b1
    if { $x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1 } {
      return 1
    }
  }
  return 0
}
# The routing level of a shape's layer, or of a via's bottom layer
proc eco_shape_level { shape } {
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via == "NULL" } {
      set via [$shape getVia]
    }
    return [[$via getBottomLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}
proc eco_near { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  # The box of a net's pins, widened by 2 um, is a first sieve for that of its wire.
  set box [$net getTermBBox]
  if { ![eco_overlaps $::reach_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set level [eco_shape_level $shape]
      if { $level >= 1 && $level <= $::free_level && \
        [eco_overlaps $::near_boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
        return 1
      }
    }
  }
  return 0
}

set held {}
set held_wires [dict create]
set held_guides [dict create]
set near_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [lsearch -exact $rerouted [$net getName]] < 0 } {
    if { [$net getSigType] != "CLOCK" && [eco_near $net] } {
      lappend near_nets [$net getName]
    } elseif { [eco_hold $net] } {
      lappend held $net
    }
  }
}
eco_write_list nets_free.txt $near_nets
puts "eco: [llength $near_nets] nets on the new cells left free (nets_free.txt)"
puts "eco: [llength $held] nets held as they are for the detailed route"

# The first detailed route, with every net held but the changed and the free ones. What the
# router leaves against the held nets is found and mended afterwards, each in a session of
# its own (flow/eco/repair.tcl).
eco_route
eco_release_held
set antenna_nets [check_antennas -report_file $report_dir/antennas.log]
if { $antenna_nets > 0 } {
  eco_fail "$antenna_nets nets break the antenna rules ($report_dir/antennas.log)"
}
# The area that the repair step checks: the pins of every net routed here, 2 um wider
set check_margin [expr { 2 * $dbu }]
set check_box {}
foreach name [concat $rerouted $near_nets] {
  set box [[$block findNet $name] getTermBBox]
  if { $check_box == {} } {
    set check_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $check_box x0 y0 x1 y1
  set check_box [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
    [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
}
lassign $check_box x0 y0 x1 y1
eco_write_list check_box.txt [list "[expr { $x0 - $check_margin }] [expr { $y0 - $check_margin }]\
 [expr { $x1 + $check_margin }] [expr { $y1 + $check_margin }]"]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# COUNTS
set added {}
set resized {}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_insts $name] } {
    if { ![[$inst getMaster] isFiller] } {
      lappend added "$name [[$inst getMaster] getName]"
    }
    continue
  }
  lassign [dict get $start_insts $name] master location orient
  if { $master != [[$inst getMaster] getName] } {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
    lappend moved_cells $name
  }
}
set fillers_added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] && ![dict exists $start_insts [$inst getName]] } {
    incr fillers_added
  }
}
set start_removed {}
foreach name [dict keys $start_insts] {
  if { [$block findInst $name] == "NULL" } {
    lappend start_removed $name
  }
}
eco_write_list cells_added.txt $added
eco_write_list cells_removed.txt $start_removed
eco_write_list cells_resized.txt $resized
eco_write_list cells_moved.txt $moved_cells
eco_write_list nets_rerouted.txt $rerouted
eco_write_list points_moved.txt $moved
eco_write_list cells_swept.txt $removed
puts "eco: cells added [llength $added] (fillers [expr { $fillers_added }] more), removed [llength $start_removed]\
 ([llength $removed] swept, [llength $fillers_removed] fillers), resized [llength $resized],\
 moved [llength $moved_cells], nets routed again [llength $rerouted], antenna violations $antenna_nets"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
