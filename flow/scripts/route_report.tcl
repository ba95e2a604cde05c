# ==============================================================================
# route_report.tcl
# Setup and hold summary at both corners
# ==============================================================================

proc report_corner_timing { stage } {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_tns -max -digits 1 > $report
  report_tns -min -digits 1 >> $report
  foreach corner {slow fast} {
    set stream [open $report a]
    puts $stream "$corner corner"
    close $stream
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1 >> $report
  }
  report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
  utl::info FLW 980 "$stage: [exec head -2 $report | tr {\n} { }] slew [sta::max_slew_violation_count],\
    capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] violations"
}
