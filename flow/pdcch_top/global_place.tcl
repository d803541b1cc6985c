# SCAN CHAINS
source $::env(PROJECT_DIR)/flow/pdcch_top/scan_stitch.tcl
estimate_parasitics -placement

# REPORTS
set ::report_stage 3_3_place_gp
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
