# Liberty model of one corner (the session's only one), and the abstract LEF

# The model of one mode, written with that mode's SDC. The timer picks a
# cell's state-dependent arc from the case analysis, so the model written
# in func read 1.6 ps more hold at m_out_tready than the netlist does in
# shift (run 20). The make rule writes a model in each mode and keeps, arc
# by arc, the larger setup and hold constraint of the two
# (flow/merge_models.py). Their check arcs hold the SDC's derates. Their
# delay arcs leave them out, and the top puts them on the cell as the
# hand-off SDC does.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model lumps each input's net into its pin capacitance. The top then
# times its driver into the whole net, and the arcs count the net's wire
# delay once more. Data and clock arrive late in the model, so the FF model
# read 2.3 ps more hold than the netlist at s_ana_tlast, whose first cell is
# 55 um from its pin, and 0.1 ps more at outputs through the clock's 16 um
# net. The early wire delay of every input net is set to zero, so that hold
# arcs, and the early clock of setup arcs and clock-to-output, err short.
foreach port [all_inputs] {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  if {[llength $loads]} {
    set_assigned_delay -net -min -from $port -to $loads 0
  }
}

set corner [lindex $::env(CORNERS) 0]
set names {slow ss fast ff}
set name $::env(DESIGN_NAME)_[dict get $names $corner]
write_timing_model -corner $corner -library_name $name $::env(VIEW_DIR)/$name.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
