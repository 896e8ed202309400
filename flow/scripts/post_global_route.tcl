# SLACK AT EACH CORNER
source [file join [file dirname [info script]] corner_slack.tcl]
report_corner_slack
