# Global route: slack, cells and overflow

set ::env(STAGE_SUMMARY) $::env(REPORTS_DIR)/5_grt_summary.txt
source $::env(FLOW_DIR)/stage_report.tcl

# The detailed route starts only without overflow, after repair too.
set overflow 0
foreach congestion [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  set file [open $congestion]
  set overflow [expr {$overflow + [regexp -all {violation type} [read $file]]}]
  close $file
}
set report [open $::env(STAGE_SUMMARY) a]
puts $report "\noverflow           $overflow gcell edges over capacity"
close $report
if {$overflow > 0} {
  error "Global routing leaves $overflow gcell edges over capacity; see the congestion reports."
}
