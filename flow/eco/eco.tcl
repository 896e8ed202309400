package require json
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
source [file join [file dirname [info script]] route.tcl]

# BEFORE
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

set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

# NAMES
# Yosys and the database escape brackets differently in flattened names.
proc eco_plain { name } {
  return [string map {\\ ""} $name]
}

proc eco_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_bterm { port bit } {
  set bterm [$::block findBTerm "$port\[$bit\]"]
  if { $bterm == "NULL" } {
    set bterm [$::block findBTerm $port]
  }
  return $bterm
}

# The database net of a released net, by its driver
proc eco_leaf_net { source } {
  if { [dict exists $source port] } {
    set bterm [eco_bterm [dict get $source port] [dict get $source bit]]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      eco_fail "no port [dict get $source port] bit [dict get $source bit]"
    }
    return [$bterm getNet]
  }
  set inst [eco_inst [dict get $source instance]]
  if { $inst == "NULL" } {
    eco_fail "[dict get $source instance], which drives [dict get $source net] in the released synthesis,\
 is not in the database"
  }
  set iterm [$inst findITerm [dict get $source pin]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    eco_fail "[dict get $source instance] has no net on [dict get $source pin]"
  }
  return [$iterm getNet]
}

proc eco_is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match HB* $name] }]
}

proc eco_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The places of a net's pins
proc eco_net_places { net } {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [eco_centre [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend places [eco_centre [$bterm getBBox]]
  }
  return $places
}

# MOVED LOADS
# The loads of a released net that move to the new logic, as database pins. Repair put
# buffer trees on many nets: a buffer moves with its whole subtree, and one whose subtree
# holds both loads that move and loads that stay stops the ECO.
proc eco_subtree { net } {
  set leaves {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [eco_is_buffer $inst] } {
      lappend leaves {*}[eco_subtree [[$inst findITerm Y] getNet]]
    } else {
      lappend leaves [eco_plain "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend leaves [eco_plain [$bterm getName]]
  }
  return $leaves
}

set moves {}
foreach move [dict get $patch moves] {
  set from_net [eco_leaf_net [dict get $move from]]
  set wanted {}
  foreach load [dict get $move loads] {
    if { [dict exists $load port] } {
      lappend wanted [eco_plain "[dict get $load port]\[[dict get $load bit]\]"]
    } else {
      lappend wanted [eco_plain "[dict get $load instance]/[dict get $load pin]"]
    }
  }
  set pins {}
  set found {}
  foreach iterm [$from_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [eco_is_buffer $inst] } {
      set leaves [eco_subtree [[$inst findITerm Y] getNet]]
    } else {
      set leaves [list [eco_plain "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
    set moving 0
    foreach leaf $leaves {
      if { [lsearch -exact $wanted $leaf] >= 0 } {
        incr moving
        lappend found $leaf
      }
    }
    if { [dict get $move every_load] || $moving == [llength $leaves] } {
      lappend pins $iterm
    } elseif { $moving > 0 } {
      eco_fail "[$inst getName] on [$from_net getName] feeds $moving loads that move and\
 [expr { [llength $leaves] - $moving }] that stay; splitting a buffer tree is not supported"
    }
  }
  foreach bterm [$from_net getBTerms] {
    if { [dict get $move every_load] || [lsearch -exact $wanted [eco_plain [$bterm getName]]] >= 0 } {
      lappend pins $bterm
      lappend found [eco_plain [$bterm getName]]
    }
  }
  if { ![dict get $move every_load] } {
    foreach leaf $wanted {
      if { [lsearch -exact $found $leaf] < 0 } {
        eco_fail "the load $leaf of [$from_net getName] is not reached in the database"
      }
    }
  }
  if { [llength $pins] == 0 } {
    eco_fail "no load of [$from_net getName] to move"
  }
  lappend moves [list $move $from_net $pins]
}

# SPARES
# A spare is free while its output is open and every input is on its cluster's tie net.
set free [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare[0-9]+)_(.+)$} [$inst getName] -> cluster kind] || $kind == "tielo" } {
    continue
  }
  set tie [$block findNet ${cluster}_tie]
  set open 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
        set open 0
      }
    } elseif { [$iterm getNet] != $tie } {
      set open 0
    }
  }
  if { $open } {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "eco: [llength $insts] free spares of $kind"
}

# A function can also take a spare of another kind with inputs left on the tie net, which
# is logic 0: AO21 with B tied is an AND2, NOR2 with B tied an inverter. Each entry is the
# spare kind and its pins for the function's pins.
set alternatives {
  INV {INVx2 {A A} NOR2x1 {A A}}
  AND2 {AND2x2 {A A B B} AO21x1 {A A1 B A2}}
  OR2 {OR2x2 {A A B B}}
  NAND2 {NAND2x1 {A A B B}}
  NOR2 {NOR2x1 {A A B B}}
  XOR2 {XOR2x1 {A A B B}}
  AO21 {AO21x1 {A1 A1 A2 A2 B B}}
  OA21 {OA21x2 {A1 A1 A2 A2 B B}}
  AO22 {AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2}}
}

# PLACES
# Each gate's connections: a released net (any of its pins may take the new branch), the
# moved loads, or another gate of the patch.
set gates [dict get $patch gates]
set gate_count [llength $gates]
set producer [dict create]
for { set index 0 } { $index < $gate_count } { incr index } {
  dict set producer [dict get [lindex $gates $index] pins Y gate_net] $index
}
set fixed [dict create]
set links [dict create]
for { set index 0 } { $index < $gate_count } { incr index } {
  dict set fixed $index {}
  dict set links $index {}
}
for { set index 0 } { $index < $gate_count } { incr index } {
  dict for {pin source} [dict get [lindex $gates $index] pins] {
    if { $pin == "Y" } {
      continue
    }
    if { [dict exists $source gate_net] } {
      set other [dict get $producer [dict get $source gate_net]]
      dict lappend links $index $other
      dict lappend links $other $index
    } else {
      dict lappend fixed $index [eco_net_places [eco_leaf_net $source]]
    }
  }
}
foreach entry $moves {
  lassign $entry move from_net pins
  set to [dict get $move to]
  set places {}
  foreach pin $pins {
    lappend places [eco_centre [$pin getBBox]]
  }
  if { [dict exists $to gate_net] } {
    set index [dict get $producer [dict get $to gate_net]]
    foreach place $places {
      dict lappend fixed $index [list $place]
    }
  }
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Distance from a place to the nearest of a group of places (the pins of one net)
proc eco_reach { place group } {
  set best ""
  foreach other $group {
    set distance [eco_distance $place $other]
    if { $best == "" || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

proc eco_fixed_cost { index place } {
  set cost 0
  foreach group [dict get $::fixed $index] {
    incr cost [eco_reach $place $group]
  }
  return $cost
}

# A gate without a released neighbour aims at the mean of its linked gates' targets.
set targets [dict create]
for { set round 0 } { $round <= $gate_count } { incr round } {
  for { set index 0 } { $index < $gate_count } { incr index } {
    if { [dict exists $targets $index] } {
      continue
    }
    set places {}
    foreach group [dict get $fixed $index] {
      lappend places {*}$group
    }
    if { [llength $places] == 0 } {
      foreach other [dict get $links $index] {
        if { [dict exists $targets $other] } {
          lappend places [dict get $targets $other]
        }
      }
    }
    if { [llength $places] > 0 } {
      set x 0
      set y 0
      foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
      }
      dict set targets $index [list [expr { $x / [llength $places] }] [expr { $y / [llength $places] }]]
    }
  }
}

# CANDIDATES
set candidate_count [expr { [info exists ::env(ECO_CANDIDATES)] ? $::env(ECO_CANDIDATES) : 6 }]
set candidates [dict create]
for { set index 0 } { $index < $gate_count } { incr index } {
  set gate [lindex $gates $index]
  set function [dict get $gate function]
  if { ![dict exists $alternatives $function] } {
    eco_fail "no spare kind serves a [dict get $gate function]"
  }
  if { ![dict exists $targets $index] } {
    eco_fail "gate $index of the patch has no connection to the released logic"
  }
  set ranked {}
  foreach {kind pin_map} [dict get $alternatives $function] {
    if { ![dict exists $free $kind] } {
      continue
    }
    foreach inst [dict get $free $kind] {
      set place [eco_centre [$inst getBBox]]
      set cost [expr { [eco_fixed_cost $index $place] + [eco_distance $place [dict get $targets $index]] }]
      lappend ranked [list $cost $inst $pin_map]
    }
  }
  if { [llength $ranked] == 0 } {
    eco_fail "no free spare for a $function"
  }
  dict set candidates $index [lrange [lsort -integer -index 0 $ranked] 0 [expr { $candidate_count - 1 }]]
}

# CHOICE
# The spares are chosen together, for the least total distance from each spare to the pins
# it joins, by trying every combination of each gate's nearest candidates.
proc eco_total { choice } {
  set total 0
  set used {}
  foreach index [lsort -integer [dict keys $choice]] {
    set inst [lindex [dict get $choice $index] 1]
    if { [lsearch -exact $used $inst] >= 0 } {
      return ""
    }
    lappend used $inst
    set place [eco_centre [$inst getBBox]]
    incr total [eco_fixed_cost $index $place]
    foreach other [dict get $::links $index] {
      if { $other > $index && [dict exists $choice $other] } {
        incr total [eco_distance $place [eco_centre [[lindex [dict get $choice $other] 1] getBBox]]]
      }
    }
  }
  return $total
}

proc eco_search { index choice } {
  if { $index == $::gate_count } {
    set total [eco_total $choice]
    if { $total != "" && ($::best_total == "" || $total < $::best_total) } {
      set ::best_total $total
      set ::best_choice $choice
    }
    return
  }
  foreach candidate [dict get $::candidates $index] {
    dict set choice $index $candidate
    eco_search [expr { $index + 1 }] $choice
  }
}

set combinations 1
for { set index 0 } { $index < $gate_count } { incr index } {
  set combinations [expr { $combinations * [llength [dict get $candidates $index]] }]
}
set best_total ""
set best_choice [dict create]
if { $combinations <= 100000 } {
  eco_search 0 [dict create]
} else {
  # Too many to try: each gate in turn takes its best candidate given those before it.
  for { set index 0 } { $index < $gate_count } { incr index } {
    set best ""
    foreach candidate [dict get $candidates $index] {
      set trial $best_choice
      dict set trial $index $candidate
      set total [eco_total $trial]
      if { $total != "" && ($best == "" || $total < $best) } {
        set best $total
        set best_candidate $candidate
      }
    }
    if { $best == "" } {
      eco_fail "too few free spares near gate $index"
    }
    dict set best_choice $index $best_candidate
  }
  set best_total [eco_total $best_choice]
}
if { $best_total == "" } {
  eco_fail "too few free spares for the patch"
}

# REWIRING
# Spares, tie nets and loads may be dont_touch, which stops every connection change; each
# is cleared for its own change and set again after it.
proc eco_reconnect { term net } {
  set restore {}
  if { [string match *dbITerm* $term] } {
    set inst [$term getInst]
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend restore $inst
    }
  }
  foreach other [list [$term getNet] $net] {
    if { $other != "NULL" && [$other isDoNotTouch] } {
      $other setDoNotTouch 0
      lappend restore $other
    }
  }
  $term disconnect
  $term connect $net
  foreach object $restore {
    $object setDoNotTouch 1
  }
}

set new_nets [dict create]
set number 0
for { set index 0 } { $index < $gate_count } { incr index } {
  while { [$block findNet eco_net_$number] != "NULL" } {
    incr number
  }
  set net [odb::dbNet_create $block eco_net_$number]
  $net setSigType SIGNAL
  dict set new_nets [dict get [lindex $gates $index] pins Y gate_net] $net
}

set spares_used {}
for { set index 0 } { $index < $gate_count } { incr index } {
  set gate [lindex $gates $index]
  lassign [dict get $best_choice $index] cost inst pin_map
  set place [eco_centre [$inst getBBox]]
  set reach 0
  dict for {pin source} [dict get $gate pins] {
    set spare_pin [expr { $pin == "Y" ? "Y" : [dict get $pin_map $pin] }]
    set iterm [$inst findITerm $spare_pin]
    if { $iterm == "NULL" } {
      eco_fail "[$inst getName] has no pin $spare_pin"
    }
    if { [dict exists $source gate_net] } {
      set net [dict get $new_nets [dict get $source gate_net]]
      if { $pin != "Y" } {
        set other [lindex [dict get $best_choice [dict get $producer [dict get $source gate_net]]] 1]
        set reach [expr { max($reach, [eco_distance $place [eco_centre [$other getBBox]]]) }]
      }
    } else {
      set net [eco_leaf_net $source]
      set reach [expr { max($reach, [eco_reach $place [eco_net_places $net]]) }]
    }
    eco_reconnect $iterm $net
  }
  foreach group [dict get $fixed $index] {
    set reach [expr { max($reach, [eco_reach $place $group]) }]
  }
  lappend spares_used "[$inst getName] [[$inst getMaster] getName] for [dict get $gate from]\
 ([dict get $gate function]), [format %.1f [expr { double($reach) / $dbu }]] um to the farthest pin it joins"
}

set moved {}
foreach entry $moves {
  lassign $entry move from_net pins
  set to [dict get $move to]
  if { [dict exists $to gate_net] } {
    set net [dict get $new_nets [dict get $to gate_net]]
  } else {
    set net [eco_leaf_net $to]
  }
  foreach pin $pins {
    set name [expr { [string match *dbITerm* $pin] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
      : [$pin getName] }]
    lappend moved "$name [$from_net getName] -> [$net getName]"
    eco_reconnect $pin $net
  }
}
foreach line $spares_used {
  puts "eco: spare $line"
}
foreach line $moved {
  puts "eco: moved $line"
}

# CHECKS
foreach net [dict values $new_nets] {
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  if { $drivers != 1 || [llength [$net getITerms]] < 2 } {
    eco_fail "[$net getName] has $drivers drivers and [llength [$net getITerms]] pins"
  }
}

# ROUTING
# Only the nets whose pins changed are routed again. Their old wires are noted first, so
# that the layers which the ECO changes can be told.
set rerouted {}
set old_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] != [eco_net_pins $net] } {
    lappend rerouted $name
    foreach layer [eco_wire_layers $net] {
      if { [lsearch -exact $old_layers $layer] < 0 } {
        lappend old_layers $layer
      }
    }
  }
}
eco_write_list nets_rerouted.txt $rerouted
puts "eco: [llength $rerouted] nets to route again: [lsort $rerouted]"
puts "eco: their old wires lie on [lsort $old_layers]"

set layers [list $::env(ECO_BOTTOM_LAYER) $::env(ECO_TOP_LAYER)]
set stream [open $report_dir/layers.txt w]
puts $stream [join $layers "\n"]
close $stream
set violations [eco_route_nets $rerouted]
if { $violations != 0 } {
  puts "eco: no route between [join $layers { and }]"
  exit 3
}
eco_release_held

set new_layers {}
foreach name $rerouted {
  foreach layer [eco_wire_layers [$block findNet $name]] {
    if { [lsearch -exact $new_layers $layer] < 0 } {
      lappend new_layers $layer
    }
  }
}
puts "eco: the new wires lie on [lsort $new_layers]"

set antenna_nets [check_antennas -report_file $report_dir/antennas.log]
if { $antenna_nets > 0 } {
  eco_fail "$antenna_nets nets break the antenna rules ($report_dir/antennas.log); a metal-only ECO can add no diode"
}

# The area that the repair step checks: the pins of every net routed here, 2 um wider
set check_margin [expr { 2 * $dbu }]
set check_box {}
foreach name $rerouted {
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

# COUNTS
# The base layers must be the start's: the same cells, masters and places, fill included.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_insts $name] } {
    lappend changed_cells "added $name"
  } elseif { [dict get $start_insts $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    lappend changed_cells "changed $name"
  }
}
foreach name [dict keys $start_insts] {
  if { [$block findInst $name] == "NULL" } {
    lappend changed_cells "removed $name"
  }
}
if { [llength $changed_cells] > 0 } {
  eco_fail "the base layers changed: [lrange $changed_cells 0 9]"
}
set through {}
foreach entry $moves {
  foreach pin [lindex $entry 2] {
    lappend through [expr { [string match *dbITerm* $pin] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
      : [$pin getName] }]
  }
}
eco_write_list paths_through.txt $through
eco_write_list spares_used.txt $spares_used
eco_write_list points_moved.txt $moved
puts "eco: cells added 0, removed 0, moved 0, resized 0; [llength $spares_used] spares used,\
 [llength $moved] loads moved, [llength $rerouted] nets routed again between [join $layers { and }],\
 antenna violations $antenna_nets"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
