# After the placement repair: spare islands for logic that it moved out of
# reach, then the placed design's report

# The repair legalizes what it changed, and a cell that finds no room near
# its place can land in an empty stretch of a channel, far from every
# island (an inverter 26 um from the nearest spare in one layout).
set ::spares_after_repair 1
source $::env(FLOW_DIR)/spares.tcl

source $::env(FLOW_DIR)/place_report.tcl
