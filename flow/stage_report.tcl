# Cells, Vt mix and slack by path group into STAGE_SUMMARY

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(STAGE_SUMMARY) w]

# cells, taps and fill apart
set cells 0
set cell_area 0.0
set slvt 0
set macro_area 0.0
set tap_area 0.0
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
puts $report [format "utilization        %.1f%% (cells, taps and macros)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "SLVT cells         %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]

# slack by path class: setup at the slow corner, hold at the fast one
set srams [get_cells -filter "is_memory == 1"]
set classes [list \
  all {} \
  input [list -from [all_inputs]] \
  output [list -to [all_outputs]] \
  into_sram [list -to $srams] \
  from_sram [list -from $srams]]

proc class_slack {report classes check corner delay} {
  puts $report ""
  puts $report [format "%-10s %10s %12s %10s   %s at the %s corner" paths "WNS (ps)" "TNS (ps)" failing $check $corner]
  foreach {class filter} $classes {
    set paths [find_timing_paths {*}$filter -corner $corner -path_delay $delay -sort_by_slack \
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
      puts $report [format "%-10s %10s %12s %10s" $class - - -]
    } else {
      puts $report [format "%-10s %10.1f %12.1f %10d" $class $worst $total $failing]
    }
  }
}
class_slack $report $classes setup slow max
class_slack $report $classes hold fast min
close $report
puts [exec cat $::env(STAGE_SUMMARY)]
