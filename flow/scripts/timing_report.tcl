# ==============================================================================
# timing_report.tcl
# Setup summary and worst paths at the slow corner
# ==============================================================================

proc report_slow_timing { stage } {
  set report $::env(REPORTS_DIR)/${stage}_slow.rpt
  estimate_parasitics -placement

  report_wns -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    -digits 1 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1 >> $report

  utl::info FLW 960 "$stage at the slow corner: [exec head -2 $report | tr {\n} { }]"
}
