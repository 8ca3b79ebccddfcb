# Clock arrival at the register that a mode's port budgets count from

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The SDC's output loads are timed only once the parasitics are read after
# them.
read_spef $::env(RESULTS_DIR)/6_final.spef

# reference pin, early and late arrival of the clock's rising edge
set reference [lindex [at_mean_arrival clk] end]
set handle [open $::env(VIEW_REFERENCE) w]
puts $handle [list [get_full_name $reference] \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
close $handle
