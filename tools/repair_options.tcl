# Options of laypnr's timing repair after the tree and at global routing

# Without -hold_missed_only the repair also pads the ends that already meet
# the hold margin narrowly. On the layout of run 17 the repair at global
# routing inserted 1,035 hold buffers for 101 ends under the margin, and 833
# of the 972 functional chains that the layout ended with held by 12 ps
# without their buffers. The post-route ECO has taken the option since
# release 1.0 (eco_options.tcl).
set ::env(HOLD_REPAIR_ARGS) [list -hold_missed_only]
