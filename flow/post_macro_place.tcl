# Pins from the pin plan, then the output stage's fence over its pins
source $::env(FLOW_DIR)/place_pins.tcl
source $::env(FLOW_DIR)/output_region.tcl
