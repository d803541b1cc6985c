# REPORTS
set ::report_stage 5_1_grt
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
