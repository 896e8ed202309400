set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set out_dir $::env(CHECK_OUT)
set label "$design $mode $corner"

proc stop {message} {
  puts "handoff-sdc-check: $::label FAIL: $message"
  exit 1
}

# Any error below, from a read, the link or a report, ends the session with status 1.
if { [catch {

# INPUTS
if { $corner ni {SS FF} } {
  stop "corner $corner is neither SS nor FF"
}
set endpoints_file $::env(CHECK_RUN)/timing/$mode/$corner/sta.tsv
set report_file $::env(CHECK_RUN)/report.json
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc $report_file $endpoints_file] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    stop "$file is missing or empty"
  }
}
foreach lib $::env(CHECK_LIBS) {
  set name [file tail $lib]
  if { [string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name] } {
    stop "$lib is not of corner $corner"
  }
}
file mkdir $out_dir

# SIGN-OFF FIGURES
# Setup is judged at SS and hold at FF, each against the run's figure for this mode and
# corner. The limit is 2% of the period that the run reports for the main mode.
set check [expr { $corner eq "SS" ? "setup" : "hold" }]
set side [expr { $check eq "setup" ? "max" : "min" }]
set in [open $report_file r]
set report [read $in]
close $in
proc figure {report name} {
  set found [regexp -all -inline "\"$name\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $report]
  if { [llength $found] != 2 } {
    stop "the sign-off report has [expr { [llength $found] / 2 }] figures $name"
  }
  return [expr { [lindex $found 1] * 1e-9 }]
}
set signoff_slack [figure $report ${check}_slack_${mode}_${corner}_ns]
set limit [expr { 0.02 * [figure $report period_ns] }]

# The run's worst slack at each endpoint, and where that path starts
set in [open $endpoints_file r]
set signoff_ends {}
set signoff_starts {}
while { [gets $in line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side } {
    continue
  }
  lassign $fields - - - - value end start
  set value [expr { $value * 1e-9 }]
  if { ![dict exists $signoff_ends $end] || $value < [dict get $signoff_ends $end] } {
    dict set signoff_ends $end $value
    dict set signoff_starts $end $start
  }
}
close $in
if { ![dict size $signoff_ends] } {
  stop "$endpoints_file lists no $check slack"
}

# LIBRARIES
# As in sign-off, the kit's ICG is read from a copy without the condition on its CLK to
# GCLK arc. The timer would otherwise turn that arc off once scan_en is held at 1.
suppress_msg 1212
set condition {when : "(ENA) + (!ENA * SE)";}
foreach lib $::env(CHECK_LIBS) {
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

# NETLIST
read_verilog $::env(CHECK_NETLIST)
if { ![link_design $design] } {
  stop "$design did not link"
}

# CONSTRAINTS
# The SDC must read with no message at all, so every line of its log is kept.
set sdc_log $out_dir/read_sdc.log
sta::redirect_file_begin $sdc_log
set failed [catch { read_sdc $sdc } message]
sta::redirect_file_end
set in [open $sdc_log r]
set messages [split [string trim [read $in]] "\n"]
close $in
if { $failed } {
  lappend messages [expr { [regexp -nocase {error} $message] ? $message : "Error: $message" }]
}
set bad [lsearch -all -inline -regexp $messages {(?i)warning|error}]
if { [llength $bad] } {
  puts [join $bad "\n"]
  stop "[llength $bad] warnings or errors while reading $sdc"
}

# PARASITICS
read_spef $::env(CHECK_SPEF)

# SLACK
# The checks that sign-off adds to the default ones
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set slack [sta::time_ui_sta [worst_slack -$side]]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/$check.rpt
set difference [expr { $slack - $signoff_slack }]
set summary [format "worst %s slack %.1f ps, sign-off %.1f ps, difference %+.1f ps (limit %.1f ps)" $check \
  [expr { $slack * 1e12 }] [expr { $signoff_slack * 1e12 }] [expr { $difference * 1e12 }] [expr { $limit * 1e12 }]]
if { abs($difference) > $limit } {
  stop $summary
}

# ENDPOINTS
# The worst slack hides the port budgets, which are 100 ps or more from it at SS. Each
# endpoint is therefore compared with the run as well, and the boundary (the endpoints
# whose worst path in the run starts or ends at a port) is reported apart.
set ends {}
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
  set name [sta::get_full_name [$end pin]]
  set value [$end slack]
  if { ![dict exists $ends $name] || $value < [dict get $ends $name] } {
    dict set ends $name $value
  }
}
set missing {}
set off {}
set largest 0.0
set boundary_count 0
set boundary_worst ""
dict for {name value} $signoff_ends {
  if { ![dict exists $ends $name] } {
    lappend missing $name
    continue
  }
  set own [dict get $ends $name]
  set gap [expr { abs($own - $value) }]
  set largest [expr { max($largest, $gap) }]
  if { $gap > $limit } {
    lappend off [format "%s %.1f ps (sign-off %.1f ps)" $name [expr { $own * 1e12 }] [expr { $value * 1e12 }]]
  }
  set start [dict get $signoff_starts $name]
  if { [llength [get_ports -quiet $name]] || [llength [get_ports -quiet $start]] } {
    incr boundary_count
    if { $boundary_worst eq "" || $own < [lindex $boundary_worst 0] } {
      set boundary_worst [list $own $value $name]
    }
  }
}
if { [llength $missing] } {
  stop "[llength $missing] endpoints of the sign-off run are not timed, first [lindex $missing 0]"
}
if { [llength $off] } {
  puts [join [lrange $off 0 9] "\n"]
  stop "[llength $off] of [dict size $signoff_ends] endpoints differ from sign-off by more than [format %.1f [expr { $limit * 1e12 }]] ps"
}
if { !$boundary_count } {
  stop "no endpoint of the run is on a port path"
}
lassign $boundary_worst own value name
puts "handoff-sdc-check: $label pass: $summary"
puts [format "handoff-sdc-check: $label pass: %d endpoints within %.1f ps of sign-off; boundary worst %.1f ps\
  (sign-off %.1f ps) over %d endpoints, at %s; SDC read without messages" [dict size $signoff_ends] \
  [expr { $largest * 1e12 }] [expr { $own * 1e12 }] [expr { $value * 1e12 }] $boundary_count $name]

} message] } {
  stop $message
}
