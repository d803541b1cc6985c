# REPORTS
set ::report_stage 3_5_place_dp
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
