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
set ::sram_buffer BUFx12f_ASAP7_75t_L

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
  if {![get_property [$pin instance] is_memory]} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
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

# Hangs the SRAM's clock pins on a tap through their own buffers and
# returns their arrival.
proc hang_sram {inst pins tap tap_location sram_location} {
  set load_pins {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $tap
    lappend load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"]
  }
  set near [insert_buffer -buffer_cell $::sram_buffer -load_pins $load_pins -location $sram_location \
    -buffer_name sram_clkbuf -net_name sram_clk]
  set input [get_pins -of_objects $near -filter "direction == input"]
  insert_buffer -buffer_cell $::tap_buffer -load_pins [list $input] -location $tap_location \
    -buffer_name sram_clktap -net_name sram_clktap
  estimate_parasitics -placement
  return [get_property [lindex $load_pins 0] arrival_max_rise]
}

proc unhang_sram {inst pins} {
  set sram_net [[$inst findITerm [lindex $pins 0]] getNet]
  set near [[$sram_net getFirstOutput] getInst]
  set tap_net [[$near findITerm A] getNet]
  set far [[$tap_net getFirstOutput] getInst]
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
  }
  odb::dbInst_destroy $near
  odb::dbInst_destroy $far
  odb::dbNet_destroy $sram_net
  odb::dbNet_destroy $tap_net
}

set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst pin
  dict lappend sram_pins $inst $pin
}
set used {}
dict for {inst pins} $sram_pins {
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$inst getOrient] eq "R0" ? -1.5 : 1.5}]
  set sram_location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu - 1.0}]]

  # Taps are tried in the order of a rough forecast (50 ps for the buffers
  # and 0.25 ps per um of wire between them), each tap serving three SRAMs
  # at most.
  set ranked {}
  foreach tap $taps {
    if {[llength [lsearch -all -exact $used $tap]] >= 3} {
      continue
    }
    lassign [tap_nearest $tap $x $y] distance place
    set length [expr {$distance / double($dbu)}]
    set forecast [expr {[tap_arrival $tap] + 50 + 0.25 * $length}]
    set tap_location [lmap coordinate $place {expr {double($coordinate) / $dbu}}]
    lappend ranked [list [expr {abs($forecast - $target)}] $tap $tap_location $length]
  }
  set best {}
  set best_error Inf
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
    lassign $candidate forecast_error tap tap_location length
    set error [expr {abs([hang_sram $inst $pins $tap $tap_location $sram_location] - $target)}]
    unhang_sram $inst $pins
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
    if {$error <= $offset_tolerance} {
      break
    }
  }
  lassign $best forecast_error tap tap_location length
  set arrival [hang_sram $inst $pins $tap $tap_location $sram_location]
  lappend used $tap
  set sram_net [[$inst findITerm [lindex $pins 0]] getNet]
  set near [[$sram_net getFirstOutput] getInst]
  set tap_net [[$near findITerm A] getNet]
  foreach net [list $sram_net $tap_net] {
    $net setSigType CLOCK
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
  }
  utl::info FLW 932 [format "%s clocked from %s at %.1f ps, %.1f ps from the aim, over %.0f um." \
    [$inst getName] [$tap getName] $arrival [expr {$arrival - $target}] $length]
}

# scan chains along the built tree, ahead of hold repair
source $::env(FLOW_DIR)/scan_order.tcl

# timing repair against the port budgets of the built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.txt
source $::env(FLOW_DIR)/clock_report.tcl

set ::env(STAGE_SUMMARY) $::env(REPORTS_DIR)/4_cts_summary.txt
source $::env(FLOW_DIR)/stage_report.tcl
