# Final timing on the extracted parasitics, read for each corner, then
# cells, slack and clock arrival

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::env(STAGE_SUMMARY) $::env(REPORTS_DIR)/6_final_summary.txt
source $::env(FLOW_DIR)/stage_report.tcl

set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/6_clock.txt
source $::env(FLOW_DIR)/clock_report.tcl
