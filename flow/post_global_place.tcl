# After global placement: scan chains, spare cells

source $::env(FLOW_DIR)/scan_stitch.tcl

source $::env(FLOW_DIR)/spares.tcl
