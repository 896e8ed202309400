source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) [file dirname $::env(PATHS_ODB)]
load_design [file tail $::env(PATHS_ODB)] 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set stream [open $::env(PATHS_THROUGH)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set pins {}
foreach name $names {
  set pin [get_pins -quiet [lindex $name 0]]
  if { $pin == "" } {
    puts "paths: error: no pin [lindex $name 0]"
    exit 1
  }
  lappend pins $pin
}

puts "paths: setup, slow corner"
report_checks -through $pins -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
puts "paths: hold, fast corner"
report_checks -through $pins -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
foreach check {max min} corner {slow fast} {
  set path [lindex [find_timing_paths -through $pins -path_delay $check -corner $corner] 0]
  puts [format "paths: %s %s through %s to %s slack %.1f ps (design %.1f ps)" $corner $check [join $names { }] \
    [get_full_name [$path pin]] [expr { 1e12 * [$path slack] }] [expr { 1e12 * [sta::worst_slack_cmd $check] }]]
}
