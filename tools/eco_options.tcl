# Options of laypnr's timing repair, sourced by the post-route ECO

# Without -hold_missed_only the repair also pads the ends that meet the
# margin narrowly: on the run-9 layout it inserted 1,627 buffers for a 12 ps
# margin, against 156 with it.
set ::env(ECO_HOLD_ARGS) [list -hold_missed_only]
