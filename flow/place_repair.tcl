# Repair after placement: the cells it may not choose, and setup alone

source $::env(FLOW_DIR)/dont_use.tcl

# The clocks are ideal until the tree is built, so hold is repaired only
# after it (post_cts.tcl). Mended here, the SRAM inputs took 224 of the
# 1,025 functional hold buffers of run 17 for a hold that the SRAMs' early
# clock gives them anyway.
if {[info commands ::stock_repair_timing] eq ""} {
  rename ::repair_timing ::stock_repair_timing
  proc ::repair_timing {args} {
    ::stock_repair_timing -setup {*}$args
  }
}
