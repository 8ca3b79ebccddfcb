# Liberty model of one corner (the session's only one), and the abstract LEF

# The models come from the functional SDC alone. One written in shift mode
# equals it but for the rst_n arc, which shift holds at 1, and for under
# 0.5 ps on the clock's fall: scan_en is held in both modes, and the scan
# flops' chain checks do not depend on it. The top times shift with these.
# Their delay arcs leave out the SDC's derates, which the top puts on the
# cell as the hand-off SDC does.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner [lindex $::env(CORNERS) 0]
set names {slow ss fast ff}
set name $::env(DESIGN_NAME)_[dict get $names $corner]
write_timing_model -corner $corner -library_name $name $::env(VIEW_DIR)/$name.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
