# Clock arrival at the register and SRAM clock pins, by corner, into CLOCK_REPORT

proc clock_pin_arrivals {scene} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    if {[get_property [$pin instance] is_memory]} {
      lappend srams [get_full_name $pin] $early $late
    } else {
      lappend registers [get_full_name $pin] $early $late
    }
  }
  return [list $registers $srams]
}

set report [open $::env(CLOCK_REPORT) w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  lassign [clock_pin_arrivals $scene] registers srams

  # Latency is the midpoint of early and late arrival, as sign-off takes it.
  set low Inf
  set high -Inf
  set sum 0.0
  set slowest ""
  foreach {pin early late} $registers {
    set middle [expr {($early + $late) / 2}]
    set low [expr {min($low, $middle)}]
    if {$middle > $high} {
      set high $middle
      set slowest $pin
    }
    set sum [expr {$sum + $middle}]
  }
  set count [expr {[llength $registers] / 3}]
  set mean [expr {$sum / $count}]
  puts $report [format "%-6s registers %d  latency mean %.1f ps  min %.1f  max %.1f  skew %.1f ps" \
    $scene $count $mean $low $high [expr {$high - $low}]]
  puts $report [format "%-6s latest register %s" $scene $slowest]
  foreach {pin early late} $srams {
    set middle [expr {($early + $late) / 2}]
    puts $report [format "%-6s SRAM %s  latency %.1f ps  ahead of the mean by %.1f ps" \
      $scene $pin $middle [expr {$mean - $middle}]]
  }
}

# clock pin slew at the slow corner
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
}
puts $report [format "largest slew at a register or SRAM clock pin %.1f ps" $worst]
close $report
puts [exec cat $::env(CLOCK_REPORT)]
