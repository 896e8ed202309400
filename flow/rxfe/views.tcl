set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# LIBRARIES
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The port driver is dropped because write_timing_model would otherwise add
# its delay to every arc of the view, and the top then reads hold too well.
set sdc_in [open $::env(VIEW_SDC) r]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $out_dir/$corner.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_copy

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [string index [file tail $::env(VIEW_ODB)] 0]
if { [info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib
if { $::env(VIEW_LEF) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
