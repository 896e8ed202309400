# The router's own check (drt::check_drc) over the ECO's area, in a session of its own on
# the database as written, with every net ordinary. Guides are removed first, as the check
# otherwise reads only the nets that have guides (a held route's session drops the held
# nets' guides). Writes ECO_CHECK_REPORT and prints the number of markers and of
# those to repair (eco_to_repair in route.tcl).
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT_DIR)
source [file join [file dirname [info script]] route.tcl]
foreach net [$block getNets] {
  $net clearGuides
}
set stream [open $::env(ECO_CHECK_BOX)]
set box [string trim [read $stream]]
close $stream
if { [llength $box] != 4 } {
  puts "eco-check: error: no box in $::env(ECO_CHECK_BOX)"
  exit 1
}
file delete -force $::env(ECO_CHECK_REPORT)
drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check
set category [$block findMarkerCategory eco_check]
if { $category == "NULL" } {
  puts "eco-check: error: check_drc wrote no marker category"
  exit 1
}
set markers [eco_markers $::env(ECO_CHECK_REPORT)]
if { [llength $markers] != [$category getMarkerCount] } {
  puts "eco-check: error: [llength $markers] markers read of [$category getMarkerCount]"
  exit 1
}
set repair [eco_to_repair $markers [eco_routed_nets] [eco_baseline]]
foreach marker $repair {
  puts "eco-check: to repair: [lindex $marker 0] on [lindex $marker 1] between [lindex $marker 6]"
}
puts "eco-check: [llength $markers] markers over [lmap v $box { expr { $v / double([$block getDbUnitsPerMicron]) } }] um, [llength $repair] to repair"
