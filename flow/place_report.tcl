# ------------------------------------------------------------------------------
# place_report.tcl
# Timing and area at detailed placement
# ------------------------------------------------------------------------------

# The stock metrics are skipped because they took longer than the placement.
# This report keeps what the stage is judged on: slack per group at the slow
# and fast corners with estimated parasitics and ideal clocks.

set report $::env(REPORTS_DIR)/3_place_timing.rpt

report_tns                                        >  $report
report_wns                                        >> $report
report_worst_slack -max                           >> $report
report_worst_slack -min                           >> $report
report_design_area
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1                                       >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators   >> $report
