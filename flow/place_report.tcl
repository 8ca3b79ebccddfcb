# Placed design: cells, utilization and slack by path group, then the DEF

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# cells, taps and fill apart
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $report [format "placed cells       %d (taps and fill excluded)" $cells]
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "macro area         %.1f um2" $macro_area]
puts $report [format "core area          %.1f um2" $core_area]
puts $report [format "utilization        %.1f%% (cells and macros), %.1f%% with taps" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "SLVT cells         %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]

# path groups at the slow corner
set srams [get_cells -filter "ref_name =~ fake*"]
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name into_sram -to $srams
group_path -name from_sram -from $srams

puts $report ""
puts $report [format "%-10s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
foreach group {clk input output into_sram from_sram} {
  set paths [find_timing_paths -path_group $group -corner slow -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-10s %10s %12s %10s" $group - - -]
    continue
  }
  puts $report [format "%-10s %10.1f %12.1f %10d" $group $worst $total $failing]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]

write_def $::env(RESULTS_DIR)/3_place.def

source $::env(FLOW_DIR)/check_supplies.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
