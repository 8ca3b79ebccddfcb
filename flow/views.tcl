# Liberty model of one corner (the session's only one), and the abstract LEF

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
