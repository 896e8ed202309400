# PARASITICS AT EACH CORNER
# The report above reads the extracted SPEF once, and the fast corner's hold then differs
# from sign-off's by a few picoseconds. It is read again for each corner here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SLACK AT EACH CORNER
source [file join [file dirname [info script]] corner_slack.tcl]
report_corner_slack
report_clock_skew
