# Paths through the changed points, at the slow corner for setup and the fast one for hold,
# on a routed database and its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) [file dirname $::env(PATHS_ODB)]
load_design [file tail $::env(PATHS_ODB)] 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ports [get_ports $::env(PATHS_PORTS)]
puts "paths: setup, slow corner"
report_checks -to $ports -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout}
puts "paths: hold, fast corner"
report_checks -to $ports -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout}
foreach check {max min} corner {slow fast} {
  set path [lindex [find_timing_paths -to $ports -path_delay $check -corner $corner] 0]
  puts [format "paths: %s %s to %s slack %.1f ps (design %.1f ps)" $corner $check [get_full_name [$path pin]] \
    [expr { 1e12 * [$path slack] }] [expr { 1e12 * [sta::worst_slack_cmd $check] }]]
}
