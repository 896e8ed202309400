# Port budgets count from the mean arrival of the built tree, so the SDC is read again
# before timing repair. The ideal-clock delays go first, because an input delay with a
# reference pin would be added beside them.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
log_cmd read_sdc $::env(RXFE_SDC_FILE)
log_cmd estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_tns
report_wns
