# Ulva-TKA final report

# Report timing on the extracted parasitics
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/6_final_timing.rpt
report_tns -max -digits 1 >> $reports/6_final_timing.rpt
report_worst_slack -min -digits 1 >> $reports/6_final_timing.rpt
report_tns -min -digits 1 >> $reports/6_final_timing.rpt
report_clock_skew -digits 1 >> $reports/6_final_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/6_final_paths.rpt
report_design_area >> $reports/6_final_timing.rpt
