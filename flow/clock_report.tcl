# Clock arrival and edge at the register and SRAM clock pins, by corner, into CLOCK_REPORT

proc early_late {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc register_arrivals {scene} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_memory]} {
      continue
    }
    set arrival [early_late $scene $pin]
    if {[llength $arrival] > 0} {
      lappend registers [get_full_name $pin] {*}$arrival
    }
  }
  return $registers
}

# every clock pin of every SRAM, the read and write clocks of the bin files
# included
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [get_pins -of_objects [get_cells [$inst getName]] \
        -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    }
  }
}

# input port registers: the loads of the buffers that post_cts.tcl added
set port_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^port_\d+_clk} [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set cell [get_cells [[$iterm getInst] getName]]
      dict set port_pins [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]] 1
    }
  }
}

set report [open $::env(CLOCK_REPORT) w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set registers [register_arrivals $scene]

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
  set port_low Inf
  set port_high -Inf
  foreach {pin early late} $registers {
    if {[dict exists $port_pins $pin]} {
      set middle [expr {($early + $late) / 2 - $mean}]
      set port_low [expr {min($port_low, $middle)}]
      set port_high [expr {max($port_high, $middle)}]
    }
  }
  puts $report [format "%-6s input port registers %d  from %+.1f to %+.1f ps against the mean" \
    $scene [dict size $port_pins] $port_low $port_high]

  # The edge is the rising transition at the pin, the slower of its early
  # and late figures.
  foreach pin $sram_pins {
    set name [get_full_name $pin]
    set arrival [early_late $scene $pin]
    with_output_to_variable text {report_slews -scenes $scene $pin}
    if {[llength $arrival] == 0 || ![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> edge]} {
      puts $report [format "%-6s SRAM %s  not clocked" $scene $name]
      continue
    }
    lassign $arrival early late
    set middle [expr {($early + $late) / 2}]
    puts $report [format "%-6s SRAM %s  latency %.1f ps  ahead of the mean by %.1f ps  edge %.1f ps" \
      $scene $name $middle [expr {$mean - $middle}] $edge]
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
