# One line a corner, which stage.py prints with the stage's figures
proc report_corner_slack { } {
  foreach corner $::env(CORNERS) {
    puts [format "slack: %s setup %.2f ps (tns %.2f) hold %.2f ps (tns %.2f)" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
