# REPORTS
# Parasitics are extracted by the final report.
set ::report_stage 6_final
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
report_clock_latency > $::env(REPORTS_DIR)/6_final.clock.txt
report_clock_skew >> $::env(REPORTS_DIR)/6_final.clock.txt
report_clock_skew -hold >> $::env(REPORTS_DIR)/6_final.clock.txt
