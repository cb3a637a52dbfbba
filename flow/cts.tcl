# Ulva-TKA clock tree completion

# Time the ports from the mean clock arrival of the built tree. The flow has
# dropped SDC_FILE by now, so the settings pass the path under their own name.
set ::clock_tree_built 1
source $::env(ULVA_FLOW_SDC)

# Repair setup and hold on the tree, then legalize the new cells
estimate_parasitics -placement
repair_timing_helper
align_sorter_pairs
pad_sorter_cells
detailed_placement
check_placement -verbose

# Report timing and the tree
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/4_cts_timing.rpt
report_tns -max -digits 1 >> $reports/4_cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_timing.rpt
report_tns -min -digits 1 >> $reports/4_cts_timing.rpt
report_clock_skew -digits 1 >> $reports/4_cts_timing.rpt
report_clock_skew -hold -digits 1 >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/4_cts_paths.rpt
