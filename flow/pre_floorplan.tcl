# Floorplan repair: no SLVT yet
source $::env(FLOW_DIR)/dont_use.tcl

# SLVT enters only by repair of paths that still fail after placement.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
