# Hold and setup of the routed top on its extracted wires, in a session of its own
#
# Started by post_detail_route.tcl on a copy of the routed database: extraction drops the
# router's patches from the wires in the session that runs it (sign-off read 16,687 M2
# minimum-area and 7,113 corner-spacing violations on a top whose route step had extracted in
# its own session), so the route step's own session never extracts. Writes to
# RXFE_HOLD_REPORT one line a figure and one line an endpoint under RXFE_ROUTE_HOLD_TARGET ps of
# hold at the fast corner: its instance and pin as odb names, its hold and its setup slack.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RXFE_HOLD_ODB) $::env(RXFE_HOLD_SDC)
if { [llength $::env(CORNERS)] != 2 } {
  error "route-hold: CORNERS must name the slow and the fast corner"
}
lassign $::env(CORNERS) slow fast
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(RXFE_HOLD_REPORT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set out [open $::env(RXFE_HOLD_REPORT) w]
puts $out [format "hold %.3f" [sta::worst_slack -min -corner $fast]]
puts $out [format "setup %.3f" [sta::worst_slack -max -corner $slow]]
# The ends of one search are read before the next search, which frees them (reading them
# after a setup search stopped the session with SIGSEGV in sta::Properties::getProperty).
set misses {}
foreach end [find_timing_paths -path_delay min -corner $fast -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $::env(RXFE_ROUTE_HOLD_TARGET) -sort_by_slack] {
  lappend misses [list [get_property $end endpoint] [get_property $end slack]]
}
foreach miss $misses {
  lassign $miss pin hold
  set setup_ends [find_timing_paths -path_delay max -corner $slow -to $pin -group_path_count 1 \
                    -endpoint_path_count 1]
  set setup [expr { [llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : 1e9 }]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    # a port: no data pin of a cell to buffer
    puts $out [list port [get_full_name $pin] - $hold $setup]
  } else {
    puts $out [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $hold $setup]
  }
}
close $out
puts "route-hold: [file tail $::env(RXFE_HOLD_REPORT)] written"
