# SCAN CHAINS
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/3_3_place_gp.slack.txt
report_tns >> $reports/3_3_place_gp.slack.txt
report_worst_slack -min >> $reports/3_3_place_gp.slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/3_3_place_gp.paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_3_place_gp.hold.txt
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
