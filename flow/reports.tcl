proc report_slack {reports stage} {
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
      -digits 1 > $reports/${stage}_slack_$corner.rpt
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
  }
  report_wns -digits 1 > $reports/${stage}_wns.rpt
  report_tns -digits 1 >> $reports/${stage}_wns.rpt
  report_wns -min -digits 1 >> $reports/${stage}_wns.rpt
  report_tns -min -digits 1 >> $reports/${stage}_wns.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
}

proc annotate_parasitics {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
