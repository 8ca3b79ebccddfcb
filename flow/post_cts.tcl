# SRAM clock pins on the register tree, then timing repair with the port
# budgets taken from the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# Each SRAM is clocked ahead of the registers' mean late arrival at SS by
# about this much, which covers the 50 ps hold of its inputs at FF without
# delay chains. Paths into the SRAMs had more setup slack at placement than
# the paths out of them, so they pay for it.
set sram_offset 75
set offset_tolerance 10

# Each SRAM gets two buffers of its own: one at the tap, so that the
# register tree sees one small pin load, and a strong one beside the SRAM
# for a sharp edge at its 25 fF clock pin.
set ::tap_buffer BUFx8_ASAP7_75t_L
set sram_buffer BUFx12f_ASAP7_75t_L

# Taps are the nets of the tree ahead of every clock gate, found from the
# clock port through buffers alone.
set clock_net [[$block findBTerm clk] getNet]
set taps {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend taps $output
    lappend pending $output
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![get_property [$pin instance] is_memory] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set target [expr {$sum / $count - $sram_offset}]
utl::info FLW 931 [format "Registers are clocked at %.1f ps on average at SS, SRAMs aim at %.1f ps." \
  [expr {$sum / $count}] $target]

proc tap_arrival {net} {
  set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
  return [get_property $driver arrival_max_rise]
}

# distance from the point to the nearest cell on the net, and that cell's place
proc tap_nearest {net x y} {
  set distance Inf
  set place {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set here [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$here < $distance} {
      set distance $here
      set place [list $ix $iy]
    }
  }
  return [list $distance $place]
}

# Hangs the clock pins on a tap through a buffer beside them, and one at the
# tap if tap_buffer names a cell, and returns their mean arrival.
proc hang {iterms tap tap_location location near_buffer tap_buffer name} {
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $tap
    set cell [get_cells [[$iterm getInst] getName]]
    lappend load_pins [get_pins -of_objects $cell -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
  }
  set near [insert_buffer -buffer_cell $near_buffer -load_pins $load_pins -location $location \
    -buffer_name ${name}_clkbuf -net_name ${name}_clk]
  if {$tap_buffer ne ""} {
    set input [get_pins -of_objects $near -filter "direction == input"]
    insert_buffer -buffer_cell $tap_buffer -load_pins [list $input] -location $tap_location \
      -buffer_name ${name}_clktap -net_name ${name}_clktap
  }
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $load_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $load_pins]}]
}

# the buffers and nets that hang added, from the pins up to the tap
proc hung_cells {iterms tap_buffer} {
  set near_net [[lindex $iterms 0] getNet]
  set near [[$near_net getFirstOutput] getInst]
  set cells [list $near $near_net]
  if {$tap_buffer ne ""} {
    set tap_net [[$near findITerm A] getNet]
    lappend cells [[$tap_net getFirstOutput] getInst] $tap_net
  }
  return $cells
}

proc unhang {iterms tap_buffer} {
  set cells [hung_cells $iterms $tap_buffer]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach {inst net} $cells {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Clocks the pins from the tap and near buffer that bring them closest to
# the target. near_buffers pairs each cell that may drive the pins with a
# rough delay of the buffers that hang them. Taps are ranked by a rough
# forecast (that delay and 0.25 ps per um of wire to the pins), each tap
# serving three groups at most, and the twelve best are tried until one
# comes within the tolerance. Only taps within reach um of the pins are
# tried. Returns the arrival, its error, the tap, the length and the cell.
proc clock_from_tap {iterms location near_buffers tap_buffer name target tolerance reach} {
  global taps tap_uses
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $location x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set ranked {}
  foreach tap $taps {
    if {[llength [lsearch -all -exact $tap_uses $tap]] >= 3} {
      continue
    }
    lassign [tap_nearest $tap $x $y] distance place
    set length [expr {$distance / double($dbu)}]
    if {$length > $reach} {
      continue
    }
    set tap_location [lmap coordinate $place {expr {double($coordinate) / $dbu}}]
    foreach {near_buffer buffer_delay} $near_buffers {
      set forecast [expr {[tap_arrival $tap] + $buffer_delay + 0.25 * $length}]
      lappend ranked [list $forecast $tap $tap_location $length $near_buffer]
    }
  }
  if {[llength $ranked] == 0} {
    error "No clock tap lies within $reach um of $name."
  }
  set best {}
  set best_error Inf
  foreach candidate [lrange [lsort -real -index 0 [lmap candidate $ranked {
    linsert $candidate 0 [expr {abs([lindex $candidate 0] - $target)}]
  }]] 0 11] {
    lassign $candidate forecast_error forecast tap tap_location length near_buffer
    set arrival [hang $iterms $tap $tap_location $location $near_buffer $tap_buffer $name]
    unhang $iterms $tap_buffer
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best [list $forecast $tap $tap_location $length $near_buffer]
      set best_error $error
    }
    if {$error <= $tolerance} {
      break
    }
  }
  lassign $best forecast tap tap_location length near_buffer
  set arrival [hang $iterms $tap $tap_location $location $near_buffer $tap_buffer $name]
  lappend tap_uses $tap
  foreach {inst net} [hung_cells $iterms $tap_buffer] {
    $net setSigType CLOCK
    set_dont_touch [get_cells [$inst getName]]
  }
  return [list $arrival [expr {$arrival - $target}] $tap $length $near_buffer]
}

set ::taps $taps
set ::tap_uses {}

# SRAMs
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst pin
  dict lappend sram_pins $inst [$inst findITerm $pin]
}
dict for {inst iterms} $sram_pins {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$inst getOrient] eq "R0" ? -1.5 : 1.5}]
  set location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu - 1.0}]]
  lassign [clock_from_tap $iterms $location [list $sram_buffer 50] $::tap_buffer sram \
    $target $offset_tolerance Inf] arrival error tap length
  utl::info FLW 932 [format "%s clocked from %s at %.1f ps, %.1f ps from the aim, over %.0f um." \
    [$inst getName] [$tap getName] $arrival $error $length]
}

# scan chains along the built tree, ahead of hold repair
source $::env(FLOW_DIR)/scan_order.tcl

# timing repair against the port budgets of the built tree
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source $::env(REPAIR_OPTIONS_TCL)
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement

estimate_parasitics -placement
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.txt
source $::env(FLOW_DIR)/clock_report.tcl

set ::env(STAGE_SUMMARY) $::env(REPORTS_DIR)/4_cts_summary.txt
source $::env(FLOW_DIR)/stage_report.tcl
