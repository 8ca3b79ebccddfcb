# gatesyn script for tauranga_dre; tools/flow.mk runs it and passes its settings in the environment

set top tauranga_dre
set out $env(SYNTH_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
set cell_libs $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# standard cells at SS
# SLVT is left out on purpose: it enters only by swaps on paths that still fail after placement.
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $cell_libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# SRAMs last, since the first library sets the units
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $cell_libs/$macro.lib
}

# wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells kept out
# The platform's own list, then every flop without a scan twin: the scan swap after the floorplan replaces
# DFFHQN by SDFH, and DFFHQx4, the low-active flops with Q and the set/reset flop have none. Latches have no
# twin either. RVT flops are barred as well, so that every register is LVT as the Vt plan asks; synthesis
# would otherwise pick the RVT twin wherever a path has slack.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* DFF*_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# registers as written
# Registers that are constant or equal from reset on are kept, so that every register of the RTL pairs with a
# flop in sign-off's structural check, and every flop stores the RTL's value rather than its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# design
set_reset_inputs rst_n
read_rtl -top $top -parameter NUM_SEGMENTS=$env(NUM_SEGMENTS) {*}$env(RTL_FILES)
link_design $top

# The clock gates are instantiated cells. One whose enable is constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers. A zero latency makes synthesis count them
# from the edge at the registers too, instead of adding its own estimate of the tree to every port path.
set_clock_latency 0 [get_clocks clk]

# build
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types > $out/design_rules.txt

# cell summary
# The estimate counts the buffers and wires that layout will add. The slack of report_checks takes wires by
# fan-out alone and no buffers on the wide nets, so it is far worse and only ranks paths.
set estimated_slack 1e30
set estimate [open $out/estimate.txt]
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]] {
  set estimated_slack [expr {min($estimated_slack, $slack)}]
}
close $estimate
set cells [get_cells *]
set macros [get_cells -filter "is_macro == true" *]
set flops [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set buffers [get_cells -filter "is_buffer == true || is_inverter == true" *]
set macro_area 0.0
foreach cell $macros {
  set macro_area [expr {$macro_area + [get_property $cell area]}]
}
set total_area 0.0
foreach cell $cells {
  set total_area [expr {$total_area + [get_property $cell area]}]
}
set summary [open $out/summary.txt w]
puts $summary "NUM_SEGMENTS         $env(NUM_SEGMENTS)"
puts $summary "standard cells       [expr {[llength $cells] - [llength $macros]}]"
puts $summary "flops                [llength $flops]"
puts $summary "clock gates          [llength $gates]"
puts $summary "buffers, inverters   [llength $buffers]"
puts $summary "macros               [llength $macros]"
puts $summary [format "standard cell area   %.1f um2" [expr {$total_area - $macro_area}]]
puts $summary [format "macro area           %.1f um2" $macro_area]
puts $summary [format "estimated slack      %.1f ps" $estimated_slack]
puts $summary [format "unbuffered slack     %.1f ps" [worst_slack -max]]
close $summary
