# Clock arrivals of the routed top's port registers on its extracted wires, in a session of
# its own
#
# Started by route_ports.tcl on a copy of the routed database, for the reason given in
# route_hold_check.tcl: extraction drops the router's patches from the wires of the session
# that runs it. Writes to RXFE_PORTS_REPORT the worst setup slack at the slow corner, the mean
# clock arrival of all registers at each corner, as {mean CORNER PS}, and one line for each
# register on a port path, as {register INSTANCE LEAF SLOW FAST SETUP}: the buffer that drives its clock pin, its clock arrival at each corner in
# ps from the registers' mean (the specification's port skew counts from that mean), and,
# where it lies more than RXFE_ROUTE_PORT_LIMIT ps from the mean at either corner, the worst
# setup slack at the slow corner of the paths that it launches ('-' otherwise).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RXFE_PORTS_ODB) $::env(RXFE_PORTS_SDC)
if { [llength $::env(CORNERS)] != 2 } {
  error "route-ports: CORNERS must name the slow and the fast corner"
}
lassign $::env(CORNERS) slow fast
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(RXFE_PORTS_REPORT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# The clock pins of the registers that an in_* port reaches or that reach an out_* port,
# through any logic. clock_port_pins in clock_procs.tcl, which the tree steps use, follows
# buffers and inverters only and finds 255 of these 292 registers on release 2.1's top: it
# misses the 34 pin_data registers, pin_valid (behind its reset gate), output_valid and the
# reset synchronizer's second stage. Sign-off counts 292.
proc port_register_pins { } {
  set names {}
  foreach pin [concat [get_fanout -from [get_ports in_*] -endpoints_only -flat] \
                 [get_fanin -to [get_ports out_*] -startpoints_only -flat]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst == "NULL" } {
      continue
    }
    set master [$inst getMaster]
    if { [$master isSequential] && ![$master isBlock] } {
      lappend names [$inst getName]
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [sta::find_pin $name/CLK]
    if { $pin == "" || $pin == "NULL" } {
      error "route-ports: $name has no clock pin CLK"
    }
    lappend pins $pin
  }
  return $pins
}
set port_pins [port_register_pins]
if { [llength $port_pins] < 200 } {
  error "route-ports: only [llength $port_pins] port registers found"
}

set out [open $::env(RXFE_PORTS_REPORT) w]
puts $out [format "setup %.3f" [sta::worst_slack -max -corner $slow]]
foreach corner $::env(CORNERS) {
  set mean($corner) [mean_clock_arrival clk $corner]
  puts $out [list mean $corner $mean($corner)]
}
foreach pin $port_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set leaf ""
  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      set leaf [[$driver getInst] getName]
    }
  }
  if { $leaf == "" } {
    error "route-ports: [$inst getName]/CLK has no driver"
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set offsets {}
  set distance 0.0
  foreach corner $::env(CORNERS) {
    if { ![dict exists $arrival clk $corner] } {
      error "route-ports: [$inst getName]/CLK has no clock arrival at $corner"
    }
    set offset [expr { 1e12 * [dict get $arrival clk $corner] - $mean($corner) }]
    lappend offsets $offset
    set distance [expr { max($distance, abs($offset)) }]
  }
  set setup -
  if { $distance > $::env(RXFE_ROUTE_PORT_LIMIT) } {
    set setup 1e9
    # Each search's ends are read before the next search, which frees them.
    foreach end [find_timing_paths -path_delay max -corner $slow -from $pin -group_path_count 1 \
                   -endpoint_path_count 1] {
      set setup [expr { min($setup, [get_property $end slack]) }]
    }
  }
  puts $out [list register [$inst getName] $leaf {*}$offsets $setup]
}
close $out
puts "route-ports: [file tail $::env(RXFE_PORTS_REPORT)] written, [llength $port_pins] port registers"
