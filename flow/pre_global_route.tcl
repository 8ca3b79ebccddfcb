# Global routing capacity by layer, and the margin and options of the repair after it

set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)

# The stock script's repair after global routing takes the same hold
# options as the repair after the tree.
source $::env(REPAIR_OPTIONS_TCL)
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The cell layers keep a quarter of their tracks back for the detailed
# router. Nets between the two channels of the background SRAMs cross the
# abutting pair on M6, where the grid's M5-to-M8 via stacks under each M8
# strap leave one or two tracks a gcell. Any share held back there rounds
# those to none, so M6 keeps nothing back and M5 and M7 little.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.10

# The router writes a congestion report only where overflow remains, so
# reports of an earlier run are removed first.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
