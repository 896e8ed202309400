# Procedures of the top's clock tree steps, shared by post_cts.tcl (after the tree) and
# post_global_route.tcl (at global route).

proc clock_feed_buffer { name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_feed_cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A buffer between a net and its loads, but for the instance named keep. It returns the
# buffer's output net.
proc clock_delay_buffer { name x y net { keep "" } } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] != $keep } {
      lappend loads $iterm
    }
  }
  set output [clock_feed_buffer $name $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Register clock pins reached from a net through buffers
proc clock_sinks_below { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match BUF* [$master getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { [$master isSequential] && ![$master isBlock] } {
        lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# A leaf net drives registers and no clock buffer.
proc clock_leaf { net } {
  if { $net == "NULL" } {
    return 0
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [string match BUF* [$master getName]] } {
      return 0
    }
    if { [$master isSequential] && ![$master isBlock] } {
      incr registers
    }
  }
  return [expr { $registers > 0 }]
}

proc clock_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set total [expr { $total + 1e12 * $arrival }]
  }
  return [expr { $total / [llength $pins] }]
}

# The view's clock-pin latency at the slow corner, midway between its first and last register
proc partition_latency { } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [string match *rxfe_trib* [file tail $lib]] } {
      set stream [open $lib r]
      set text [read $stream]
      close $stream
      set times {}
      foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)} $kind]
        if { ![regexp $pattern $text -> time] } {
          error "cts: $lib gives no $kind clock tree path"
        }
        lappend times $time
      }
      return [expr { 0.5 * ([lindex $times 0] + [lindex $times 1]) }]
    }
  }
  error "cts: no slow view of rxfe_trib in SLOW_LIB_FILES"
}

# {kind far x y span}, or empty where the net is not to be cut
# With macros set, a macro clock pin counts as a register.
proc clock_split_plan { driver max_span { macros 0 } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[$driver findITerm Y] getNet]
  if { $net == "NULL" } {
    return {}
  }
  set loads {}
  set kind ""
  lassign [$driver getLocation] driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    # The tree builder's dummy loads stay on the net. One on a 104 um leaf of the clock-gated
    # top's Gram-Schmidt coefficients kept that leaf from being cut, and sign-off read 85.9
    # ps of clock slew on it at TT (limit 60; runs/power_top_3.rst).
    if { [string match clkload* [[$iterm getInst] getName]] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [string match BUF* [$master getName]] } {
      set load_kind buffer
    } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      set load_kind register
    } elseif { $macros && [$master isBlock] } {
      set load_kind register
    } else {
      return {}
    }
    if { $kind != "" && $load_kind != $kind } {
      return {}
    }
    set kind $load_kind
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  # A leaf of registers is cut from two loads on. The spare build's coefficient leaf of five
  # registers and a dummy load spanned 60 um, and sign-off read 71.2 ps of clock slew at TT.
  if { [llength $loads] < ($kind == "register" ? 2 : 6) } {
    return {}
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set span [expr { double($width + $height) / $dbu }]
  if { $span <= $max_span } {
    return {}
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set ordered [lsort -integer -index $axis $loads]
  set half [expr { [llength $ordered] / 2 }]
  if { $kind == "register" } {
    # A leaf is cut where the larger of its two halves spans least, nearest the middle among
    # equals: that is the middle where the registers are spread evenly, and the gap where
    # they lie in groups (five of the coefficient leaf's six registers lay within 3 um, the
    # sixth 100 um away).
    set best_span ""
    for { set cut 1 } { $cut < [llength $ordered] } { incr cut } {
      set worst 0
      foreach group [list [lrange $ordered 0 [expr { $cut - 1 }]] [lrange $ordered $cut end]] {
        set group_xs [lmap load $group { lindex $load 1 }]
        set group_ys [lmap load $group { lindex $load 2 }]
        set group_span [expr { [tcl::mathfunc::max {*}$group_xs] - [tcl::mathfunc::min {*}$group_xs]
                               + [tcl::mathfunc::max {*}$group_ys] - [tcl::mathfunc::min {*}$group_ys] }]
        set worst [expr { max($worst, $group_span) }]
      }
      if { $best_span == "" || $worst < $best_span
           || ($worst == $best_span && abs($cut - $half) < abs($best_cut - $half)) } {
        set best_span $worst
        set best_cut $cut
      }
    }
    set half $best_cut
  }
  set low [lrange $ordered 0 [expr { $half - 1 }]]
  set high [lrange $ordered $half end]
  set driver_at [expr { $axis == 1 ? $driver_x : $driver_y }]
  set low_mean 0.0
  foreach load $low { set low_mean [expr { $low_mean + [lindex $load $axis] }] }
  set high_mean 0.0
  foreach load $high { set high_mean [expr { $high_mean + [lindex $load $axis] }] }
  set low_mean [expr { $low_mean / [llength $low] }]
  set high_mean [expr { $high_mean / [llength $high] }]
  set far [expr { abs($high_mean - $driver_at) > abs($low_mean - $driver_at) ? $high : $low }]
  set x 0.0
  set y 0.0
  foreach load $far {
    set x [expr { $x + [lindex $load 1] }]
    set y [expr { $y + [lindex $load 2] }]
  }
  set far_iterms {}
  foreach load $far {
    lappend far_iterms [lindex $load 0]
  }
  return [list $kind $far_iterms [expr { round($x / [llength $far]) }] [expr { round($y / [llength $far]) }] \
    $span [llength $loads]]
}

# The new buffer
proc clock_split_apply { driver plan } {
  lassign $plan kind far x y
  set name clock_split_[incr ::clock_split_count]
  set output [clock_feed_buffer $name $x $y [[$driver findITerm A] getNet]]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  return [[ord::get_db_block] findInst $name]
}

proc clock_split_undo { driver plan buffer } {
  set net [[$driver findITerm Y] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [lindex $plan 1] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Clock pins of the registers that take an input port or drive an output port, through
# buffers and inverters only
proc clock_port_walk_in { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match BUF* [$master getName]] || [string match INV* [$master getName]] } {
      if { $depth < 8 } {
        lappend found {*}[clock_port_walk_in [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
      }
    } elseif { [$master isSequential] && ![$master isBlock] } {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc clock_port_walk_out { net depth } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "OUTPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match BUF* [$master getName]] || [string match INV* [$master getName]] } {
      if { $depth < 8 } {
        return [clock_port_walk_out [[$inst findITerm A] getNet] [expr { $depth + 1 }]]
      }
    } elseif { [$master isSequential] && ![$master isBlock] } {
      return [$inst getName]
    }
  }
  return ""
}

proc clock_port_pins { } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [string match in_* [$bterm getName]] } {
      lappend names {*}[clock_port_walk_in $net 0]
    } elseif { [string match out_* [$bterm getName]] } {
      lappend names [clock_port_walk_out $net 0]
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    if { $name != "" } {
      lappend pins [sta::find_pin $name/CLK]
    }
  }
  return $pins
}

# PORT REGISTERS AGAINST THE REGISTERS' MEAN
# Sign-off's port skew and the port budgets of the SDC count from the mean clock arrival of
# all registers, so the port register leaves are balanced against that mean at both steps.
# The mean comes from /opt/signoff/sdc.tcl, which the caller sources.

# {farthest excess}: how far the farthest port register lies from the registers' mean at
# either corner, and the sum over port registers of how far beyond limit each lies at the
# slow corner, in ps
proc clock_port_measure { pins limit } {
  sta::worst_slack_cmd max
  set farthest 0.0
  set excess 0.0
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if { ![dict exists $arrival clk $corner] } {
        continue
      }
      set distance [expr { abs(1e12 * [dict get $arrival clk $corner] - $mean) }]
      set farthest [expr { max($farthest, $distance) }]
      if { $corner == "slow" } {
        set excess [expr { $excess + max(0.0, $distance - $limit) }]
      }
    }
  }
  return [list $farthest $excess]
}

# Each leaf's port registers' mean offset from the registers' mean at the slow corner, as
# {leaf offset}, farthest first
proc clock_port_leaves_from_mean { pins } {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set leaves [dict create]
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $arrival clk slow] } {
      continue
    }
    set offset [expr { 1e12 * [dict get $arrival clk slow] - $mean }]
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        dict lappend leaves [[$driver getInst] getName] $offset
      }
    }
  }
  set offsets {}
  dict for {leaf values} $leaves {
    set offset [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    lappend offsets [list $leaf $offset [expr { abs($offset) }]]
  }
  return [lsort -real -decreasing -index 2 $offsets]
}

# The clock buffer that drives a net, or empty
proc clock_net_source { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        return $inst
      }
    }
  }
  return ""
}

proc clock_net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Leaves whose port registers lie more than limit ps from the registers' mean are edited,
# farthest first. An early leaf gets a delay buffer at its input (at most two, one at a
# time). A late leaf, where raise is set, has the nearest untried buffer above it fed from
# one level higher (the buffer passed over must keep other loads). Each edit is judged by
# the farthest port register and by the port registers' excess beyond the limit: it is kept
# where the farthest comes 0.5 ps closer, or stays within 0.5 ps while the excess falls by
# 5 ps, and undone otherwise. Judging by the farthest alone left the clock-gated top's early
# leaves undelayed: eight leaves lay within 3 ps of the farthest, and no single delay moved
# it (runs/power_top_2.rst). begin and end are the commands around an edit (an incremental
# global route at global route, a parasitics estimate after the tree).
proc clock_port_balance { pins limit raise begin end tag } {
  set block [ord::get_db_block]
  lassign [clock_port_measure $pins $limit] farthest excess
  puts [format "%s: port registers at most %.1f ps from the registers' mean, %.0f ps beyond %s ps" \
    $tag $farthest $excess $limit]
  set raised 0
  set delayed 0
  set tried {}
  set delays [dict create]
  while { 1 } {
    set edit ""
    foreach entry [clock_port_leaves_from_mean $pins] {
      lassign $entry leaf offset distance
      if { $distance <= $limit } {
        break
      }
      if { $offset > 0 } {
        if { !$raise } {
          continue
        }
        set feed [clock_net_source [[[$block findInst $leaf] findITerm A] getNet]]
        set chosen ""
        for { set level 0 } { $feed != "" && $level < 12 } { incr level } {
          set over [clock_net_source [[$feed findITerm A] getNet]]
          if { $over == "" } {
            break
          }
          if { [lsearch -exact $tried [$feed getName]] < 0
               && [clock_net_loads [[$over findITerm Y] getNet]] >= 2 } {
            set chosen $feed
            break
          }
          set feed $over
        }
        if { $chosen == "" } {
          continue
        }
        lappend tried [$feed getName]
        set edit raise
        break
      } elseif { ![dict exists $delays $leaf] || [dict get $delays $leaf] < 2 } {
        dict incr delays $leaf
        set edit delay
        break
      }
    }
    if { $edit == "raise" } {
      set input [$feed findITerm A]
      set parent [$input getNet]
      {*}$begin
      $input disconnect
      $input connect [[$over findITerm A] getNet]
      {*}$end
      set what [format "%s fed past %s" [$feed getName] [$over getName]]
    } elseif { $edit == "delay" } {
      set inst [$block findInst $leaf]
      set input [$inst findITerm A]
      set parent [$input getNet]
      lassign [$inst getLocation] x y
      set name clock_port_delay_[incr ::clock_port_delay_count]
      {*}$begin
      set net [clock_feed_buffer $name $x $y $parent]
      $input disconnect
      $input connect $net
      {*}$end
      set what [format "%s (%.1f ps) delayed" $leaf $offset]
    } else {
      break
    }
    lassign [clock_port_measure $pins $limit] new_farthest new_excess
    if { $new_farthest < $farthest - 0.5 || ($new_farthest < $farthest + 0.5 && $new_excess < $excess - 5.0) } {
      puts [format "%s: %s, port registers at most %.1f ps from the registers' mean, %.0f ps beyond" \
        $tag $what $new_farthest $new_excess]
      set farthest $new_farthest
      set excess $new_excess
      if { $edit == "raise" } {
        incr raised
      } else {
        incr delayed
      }
    } else {
      puts [format "%s: %s undone, port registers would be %.1f ps from the registers' mean, %.0f ps beyond" \
        $tag $what $new_farthest $new_excess]
      {*}$begin
      $input disconnect
      $input connect $parent
      if { $edit == "delay" } {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
        incr ::clock_port_delay_count -1
        # An undone delay is not tried again on the same leaf.
        dict set delays $leaf 2
      }
      {*}$end
    }
  }
  puts [format "%s: %d feed buffers raised, %d leaf delays; port registers at most %.1f ps from the registers' mean, %.0f ps beyond %s ps" \
    $tag $raised $delayed $farthest $excess $limit]
}
