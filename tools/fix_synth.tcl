# gatesyn script: the logic of a metal fix, mapped onto the spare cells' types alone; tools/flow.mk runs it

set platform $env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# spare types only
set_dont_use *
unset_dont_use $env(FIX_CELLS)
set_port_buffer -none

read_rtl -top $env(FIX_TOP) -parameter NUM_SEGMENTS=$env(NUM_SEGMENTS) $env(FIX_LOGIC)
link_design $env(FIX_TOP)
synthesize -effort high -goal area
write_netlist -noattr $env(FIX_NETLIST)
report_cell_usage > $env(FIX_NETLIST).cells
