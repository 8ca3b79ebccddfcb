# Timing repair after the tree, with port budgets taken from the built tree

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
