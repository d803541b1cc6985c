# REPORTS
# Parasitics are the global routes' until extraction in the final report.
set ::report_stage 5_2_route
estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
