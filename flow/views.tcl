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

# The rst_n bound is a set_max_delay -ignore_clock_latency, which a Liberty
# setup arc cannot carry, and the model's arc counts the clock latency at the
# synchronizer instead, about 220 ps more slack than the netlist has at SS
# (run 26). The arc is measured here on the bound itself, at each clock and
# data transition of the model's tables: data delay from the pin plus what the
# bound takes at the first stage, which is its setup time and no uncertainty.
# flow/merge_models.py puts it in place of the written arc.
if {[info exists ::env(VIEW_BOUND_ARC)]} {
  set port [get_ports rst_n]
  set period $::env(FUNC_PERIOD_PS)
  set transitions {0 5 10 20 40 80 160 320}
  set handle [open $::env(VIEW_BOUND_ARC) w]
  puts $handle "# rst_n setup arc on its bound, corner $corner, ps"
  puts $handle "clock $transitions"
  puts $handle "data $transitions"
  foreach edge {rise fall} {
    foreach clock_transition $transitions {
      set_input_transition $clock_transition [get_ports clk]
      set row {}
      foreach data_transition $transitions {
        set_input_transition $data_transition $port
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay max] 0]
        if {$path eq ""} {
          error "rst_n: no $edge path on its bound"
        }
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        set end [get_property [lindex $points end] arrival]
        set required [get_property [lindex $points end] required]
        set setup [expr {$period - $required}]
        # A flop's setup time may be a little negative; the clock latency
        # would be some -200 ps.
        if {$setup < -50 || $setup > 100} {
          error "rst_n: the bound takes $setup ps at the first stage, not a setup time"
        }
        lappend row [format %.3f [expr {$end - $start + $setup}]]
      }
      puts $handle "$edge $row"
    }
  }
  close $handle
}
