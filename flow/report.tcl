# Stage reports

# Write the worst paths of a stage and print its slack at both corners
proc report_stage {stage reports} {
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/${stage}_ends.rpt
  report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end >> $reports/${stage}_ends.rpt
  puts [format "Timing: %s, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_design_area
  report_cell_usage > $reports/${stage}_cells.rpt
}
