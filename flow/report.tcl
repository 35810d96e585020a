# Reports and checks shared by the stages

proc stage_report {name} {
  set file [file join $::env(REPORT_DIR) $name.rpt]
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
