set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set out_dir $::env(FLAT_OUT)
set path_count 10

proc stop {message} {
  puts "flat-timing: $message"
  exit 1
}

# Any error below, from a read, the link or a report, ends the session with status 1.
if { [catch {

# INPUTS
if { $mode ni {func shift} } {
  stop "mode $mode is neither func nor shift"
}
if { $corner ni {SS FF} } {
  stop "corner $corner is neither SS nor FF"
}
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF)]
foreach file $inputs {
  if { ![file isfile $file] || [file size $file] == 0 } {
    stop "$file is missing or empty"
  }
}
proc spef_design {file} {
  set spef [open $file r]
  set head [read $spef 2000]
  close $spef
  set design ""
  regexp {\*DESIGN\s+"([^"]*)"} $head -> design
  return $design
}
foreach {file design} [list $::env(FLAT_TOP_SPEF) $top $::env(FLAT_PARTITION_SPEF) $partition] {
  if { [spef_design $file] ne $design } {
    stop "$file is not a SPEF of $design"
  }
}
# The kit's Liberty must all be of the one corner, as the session holds a single corner.
foreach lib $::env(FLAT_LIBS) {
  set name [file tail $lib]
  if { [string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name] } {
    stop "$lib is not of corner $corner"
  }
}
file mkdir $out_dir

# LIBRARIES
# The kit's ICG conditions its CLK to GCLK arc on (ENA) + (!ENA * SE). sta turns that arc
# off once SE is held at 1, as in shift mode, and every gated register then launches
# nothing. A Liberty with that condition is read from a copy without it.
suppress_msg 1212
set condition {when : "(ENA) + (!ENA * SE)";}
foreach lib $::env(FLAT_LIBS) {
  set in [open $lib r]
  if { [file extension $lib] eq ".gz" } {
    zlib push gunzip $in
  }
  set text [read $in]
  close $in
  if { [string first $condition $text] >= 0 } {
    set lib $out_dir/[regsub {[.]gz$} [file tail $lib] {}]
    set out [open $lib w]
    puts -nonewline $out [string map [list $condition ""] $text]
    close $out
  }
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if { ![link_design $top] } {
  stop "$top did not link"
}
set missing {}
foreach cell [get_cells -hierarchical *] {
  if { ![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "" } {
    lappend missing [get_full_name $cell]
  }
}
if { [llength $missing] } {
  stop "[llength $missing] instances have no Liberty cell, first [lindex $missing 0]"
}

set blocks [get_cells -filter "ref_name == $partition" *]
if { ![llength $blocks] } {
  stop "$top has no instance of $partition"
}
foreach block $blocks {
  if { ![get_property $block is_hierarchical] } {
    stop "[get_full_name $block] is linked to a Liberty cell, not to the netlist of $partition"
  }
}
set block_names [lsort [lmap block $blocks { get_full_name $block }]]
puts "flat-timing: $top with [llength $block_names] $partition ([join $block_names {, }]),\
  [llength [get_cells -hierarchical *]] cells"

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach block $block_names {
  read_spef -path $block $::env(FLAT_PARTITION_SPEF)
}

# BOUNDARY NETS
# sta keeps the top's part of a net that crosses into a partition apart from the partition's
# part, and then times the loads beyond the port with no wire at all. Each such net is
# written out again whole, the top's part joined at the port node to the part inside every
# instance it reaches, and read last. The top's port nets go in too, so that reading this
# file again after the SDC also serves its port loads. Coupling is grounded, as read_spef
# does by default.
proc spef_nets {file instances} {
  set spef [open $file r]
  set units {}
  set nets {}
  set state header
  while { [gets $spef line] >= 0 } {
    if { $state eq "skip" } {
      if { [string match {[*]END*} $line] } {
        set state between
      }
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if { ![llength $fields] } {
      continue
    }
    set key [lindex $fields 0]
    if { $state eq "map" && [regexp {^[*](\d+)$} $key -> id] } {
      set names($id) [lindex $fields 1]
      continue
    }
    set fields [lmap field $fields {
      if { [regexp {^[*](\d+)(.*)$} $field -> id rest] && [info exists names($id)] } {
        set field $names($id)$rest
      }
      set field
    }]
    switch -glob -- $key {
      {[*]T_UNIT} - {[*]C_UNIT} - {[*]R_UNIT} {
        dict set units $key [lrange $fields 1 end]
      }
      {[*]NAME_MAP} {
        set state map
      }
      {[*]D_NET} {
        set net [lindex $fields 1]
        set conns {}
        set caps {}
        set resistors {}
        set keep 0
        set state conn
      }
      {[*]CONN} {}
      {[*]CAP} {
        set state [expr { $keep ? "cap" : "skip" }]
      }
      {[*]RES} {
        set state res
      }
      {[*]END} {
        dict set nets $net [list $conns $caps $resistors]
        set state between
      }
      default {
        switch $state {
          conn {
            lappend conns $fields
            set pin [lindex $fields 1]
            if { $key eq "*P" || [string range $pin 0 [string last : $pin]-1] in $instances } {
              set keep 1
            }
          }
          cap {
            lappend caps [lrange $fields 1 end]
          }
          res {
            lappend resistors [lrange $fields 1 end]
          }
        }
      }
    }
  }
  close $spef
  return [list $units $nets]
}

lassign [spef_nets $::env(FLAT_TOP_SPEF) $block_names] top_units top_nets
lassign [spef_nets $::env(FLAT_PARTITION_SPEF) {}] partition_units partition_nets
foreach unit {*T_UNIT *C_UNIT *R_UNIT} {
  if { ![dict exists $top_units $unit] || [dict get $top_units $unit] ne [dict get $partition_units $unit] } {
    stop "the two SPEFs differ in $unit"
  }
}
set port_nets {}
dict for {net parts} $partition_nets {
  foreach conn [lindex $parts 0] {
    if { [lindex $conn 0] eq "*P" } {
      dict set port_nets [lindex $conn 1] $net
    }
  }
}

proc internal {node net} {
  set prefix $net:
  return [expr { [string equal -length [string length $prefix] $prefix $node]
    && [string is digit -strict [string range $node [string length $prefix] end]] }]
}

proc add_cap {caps_name node value} {
  upvar $caps_name caps
  if { [dict exists $caps $node] } {
    set value [expr { $value + [dict get $caps $node] }]
  }
  dict set caps $node $value
}

set joined $out_dir/boundary.spef
set spef [open $joined w]
puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$top\"\n*DATE \"[clock format [clock seconds]]\"\n*VENDOR \"\""
puts $spef "*PROGRAM \"flat_timing.tcl\"\n*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $spef "*DIVIDER |\n*DELIMITER :\n*BUS_DELIMITER \[\]"
dict for {unit value} $top_units {
  puts $spef "$unit [join $value]"
}
puts $spef "*L_UNIT 1 HENRY"
set joined_count 0
dict for {net parts} $top_nets {
  lassign $parts conns caps resistors
  set pins [lmap conn $conns { lindex $conn 1 }]
  set node_caps {}
  foreach cap $caps {
    set own [lindex $cap 0]
    if { [llength $cap] == 3 && ![internal $own $net] && $own ni $pins } {
      set own [lindex $cap 1]
    }
    add_cap node_caps $own [lindex $cap end]
  }
  set offset 0
  foreach conn $conns {
    set pin [lindex $conn 1]
    set split [string last : $pin]
    set block [string range $pin 0 $split-1]
    set port [string range $pin $split+1 end]
    if { $block ni $block_names || ![dict exists $port_nets $port] } {
      continue
    }
    set inner [dict get $port_nets $port]
    lassign [dict get $partition_nets $inner] inner_conns inner_caps inner_resistors
    set inner_pins [lmap inner_conn $inner_conns { lindex $inner_conn 1 }]
    incr offset 1000000
    set rename [dict create $port $block:$port]
    foreach inner_conn $inner_conns {
      if { [lindex $inner_conn 0] eq "*I" } {
        dict set rename [lindex $inner_conn 1] $block|[lindex $inner_conn 1]
        lappend conns [lreplace $inner_conn 1 1 $block|[lindex $inner_conn 1]]
      }
    }
    foreach cap $inner_caps {
      set own [lindex $cap 0]
      if { [llength $cap] == 3 && ![internal $own $inner] && $own ni $inner_pins } {
        set own [lindex $cap 1]
      }
      if { [internal $own $inner] } {
        set own $net:[expr { $offset + [string range $own [string length $inner:] end] }]
      } else {
        set own [dict get $rename $own]
      }
      add_cap node_caps $own [lindex $cap end]
    }
    foreach resistor $inner_resistors {
      lassign $resistor from to ohms
      set ends {}
      foreach node [list $from $to] {
        if { [internal $node $inner] } {
          lappend ends $net:[expr { $offset + [string range $node [string length $inner:] end] }]
        } else {
          lappend ends [dict get $rename $node]
        }
      }
      lappend resistors [list {*}$ends $ohms]
    }
  }
  if { $offset } {
    incr joined_count
  }
  set total 0.0
  dict for {node value} $node_caps {
    set total [expr { $total + $value }]
  }
  puts $spef "\n*D_NET $net [format %.9g $total]\n*CONN"
  foreach conn $conns {
    puts $spef [join $conn]
  }
  puts $spef "*CAP"
  set index 0
  dict for {node value} $node_caps {
    puts $spef "[incr index] $node [format %.9g $value]"
  }
  puts $spef "*RES"
  set index 0
  foreach resistor $resistors {
    puts $spef "[incr index] [join $resistor]"
  }
  puts $spef "*END"
}
close $spef
puts "flat-timing: $joined_count nets cross into [llength $block_names] partition instances"
read_spef $joined

# CONSTRAINTS
# The SDC sets its port loads after the SPEF has been read, and those loads are timed
# wrongly until the port nets are annotated again.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
read_spef $joined

# ANNOTATION
# A driver that reaches no load (the tree's dummy loads, unused APB address and protection
# bits) is the only kind allowed to go without parasitics.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $out_dir/annotation.rpt w]
puts $report $annotation
close $report
set unannotated 0
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section] } {
    if { $section eq "partially unannotated" && $count > 0 } {
      stop "$count drivers are partly annotated (see $out_dir/annotation.rpt)"
    }
    continue
  }
  if { $section eq "unannotated" && [regexp {^ (\S+)$} $line -> name] } {
    set driver [get_pins -quiet $name]
    if { $driver eq "" } {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if { $net in {"" NULL} } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] } {
      incr unannotated
    }
  }
}
if { $unannotated } {
  stop "$unannotated drivers with loads have no parasitics (see $out_dir/annotation.rpt)"
}

# A scan input left unconstrained is a scan path that goes untimed.
sta::with_output_to_variable setup_check { check_setup -verbose }
set report [open $out_dir/check_setup.rpt w]
puts $report $setup_check
close $report
set untimed [regexp -all -line {^\s+\S+/SI$} $setup_check]
if { $untimed } {
  stop "$untimed scan inputs are unconstrained (see $out_dir/check_setup.rpt)"
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [list [format "flat-timing: %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]]
# Port budgets count from the mean over every register of the clock, the partitions' own
# included, where the top's sign-off run takes the top's registers alone.
foreach clock {clk pclk} {
  lappend summary [format "flat-timing: mean arrival of %s %.1f ps" $clock [mean_clock_arrival $clock]]
}

report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out_dir/hold.rpt

# PARTITION BOUNDARY
# Worst path and total negative slack through the inputs and through the outputs of each
# instance, setup and hold.
proc boundary {side pins} {
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if { ![llength $ends] } {
    return {}
  }
  set tns 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
    }
  }
  set worst [lindex $ends 0]
  return [list [get_property $worst slack] $tns [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

set boundary_pins {}
lappend summary [format "%-10s %-9s %-5s %9s %11s  %s" instance direction check "wns ps" "tns ps" "worst path"]
foreach block $block_names {
  foreach direction {input output} {
    set pins [get_pins -of_objects [get_cells $block] -filter "direction == $direction"]
    lappend boundary_pins {*}$pins
    foreach {side check} {max setup min hold} {
      set found [boundary $side $pins]
      if { ![llength $found] } {
        lappend summary [format "%-10s %-9s %-5s %9s %11s  %s" $block $direction $check - - "no path"]
        continue
      }
      lassign $found slack tns from to
      lappend summary [format "%-10s %-9s %-5s %9.1f %11.1f  %s -> %s" $block $direction $check $slack $tns $from $to]
    }
  }
}
report_checks -path_delay max -through $boundary_pins -group_path_count $path_count -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $out_dir/boundary_setup.rpt
report_checks -path_delay min -through $boundary_pins -group_path_count $path_count -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $out_dir/boundary_hold.rpt

# RESULT
set result [open $out_dir/summary.txt w]
foreach line $summary {
  puts $line
  puts $result $line
}
close $result
if { $setup_wns < 0 || $hold_wns < 0 } {
  stop "$mode $corner fails with negative slack (reports in $out_dir)"
}
puts "flat-timing: $mode $corner passes (reports in $out_dir)"

} error] } {
  stop "error: $error"
}
exit 0
