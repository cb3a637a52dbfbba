# Ulva-TKA global route report

# Report timing on the global routes, after their repair
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/5_grt_timing.rpt
report_tns -max -digits 1 >> $reports/5_grt_timing.rpt
report_worst_slack -min -digits 1 >> $reports/5_grt_timing.rpt
report_tns -min -digits 1 >> $reports/5_grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/5_grt_paths.rpt
