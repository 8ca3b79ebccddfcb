# SRAM clock gates on the register tree, then timing repair with the port
# budgets taken from the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates
# Each SRAM is clocked ahead of the registers' mean late arrival at SS by
# about this much, which covers the 50 ps hold of its inputs at FF without
# delay chains. Paths into the SRAMs had more setup slack at placement than
# the paths out of them, so they pay for it.
set sram_offset 75
set offset_tolerance 10

# A gate is fed from its tap through a buffer placed there, so that the
# register tree sees one small pin load, or from another gate's buffer. The
# gate itself drives the SRAM's 25 fF clock pin. Where the wire to the gate
# is long, a pair of stronger buffers keeps the edge at the gate sharp.
set buffer_chains [list BUFx8_ASAP7_75t_L [lrepeat 2 BUFx12f_ASAP7_75t_L]]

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

# The mean of the early arrivals, those at FF, ranks the taps that meet the
# aim at SS.
set sum 0.0
set early_sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![get_property [$pin instance] is_memory] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
    set sum [expr {$sum + $arrival}]
    set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
}
set target [expr {$sum / $count - $sram_offset}]
set ::early_mean [expr {$early_sum / $count}]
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

proc sta_pin {iterm} {
  get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"
}

# Hangs the gate's clock input on the tap, and returns the late and the
# early arrival at the SRAM pin that the gate drives and the edge at the
# gate's clock input. A tap of the tree gets the buffers listed, the first
# placed at the tap and the others spread evenly on the way to the gate, so
# that a long wire keeps a sharp edge. The net of another gate's buffer is
# joined directly, so that gates side by side can share one.
proc hang {gate sram_pin tap tap_location buffers} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin connect $tap
  if {![string match sram_clk* [$tap getName]]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gate_location [lmap coordinate [$gate getLocation] {expr {double($coordinate) / $dbu}}]
    set step 0
    foreach buffer $buffers {
      set location [lmap start $tap_location end $gate_location {
        expr {$start + ($end - $start) * $step / [llength $buffers]}
      }]
      insert_buffer -buffer_cell $buffer -load_pins [list [sta_pin $clock_pin]] -location $location \
        -buffer_name [expr {$step == 0 ? "sram_clktap" : "sram_clkway"}] \
        -net_name [expr {$step == 0 ? "sram_clktap" : "sram_clkway"}]
      incr step
    }
  }
  estimate_parasitics -placement
  set pin [sta_pin $sram_pin]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property [sta_pin $clock_pin] slew_max_rise]]
}

# Buffers that hang left without a load go with their nets.
proc unhang {gate} {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  $iterm disconnect
  while {[string match sram_clk* [$net getName]] && [$net getITermCount] == 1} {
    set buffer [[$net getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set next [$input getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $next
  }
}

# Trials are ranked by a slow edge, then by a miss of the tolerance, then by
# the error or, within the tolerance, by the lead at FF.
proc ranks_before {key other} {
  foreach a $key b $other {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

# Clocks the gate from a tap that brings its SRAM pin within the tolerance
# of the target at SS, or else closest to it, with an edge at the gate's
# clock input no slower than the tree's aim. Taps are ranked by a rough
# forecast: the tap's arrival, then buffer_delay for a buffer at a tap of
# the tree, gate_delay for the gate, and 0.25 ps per um of wire. Each tap
# serves four gates at most, and the 24 best are tried, with each chain of
# buffers in turn while the edge is slow. Of those within the tolerance, the
# one with the largest lead on the registers at FF is taken: a long wire to
# the gate costs more of the lead at FF than at SS, and the SRAM's input
# hold is checked at FF. Only taps within reach um of the gate are tried.
# Returns the arrival, its error, the tap, the length and the edge.
proc clock_from_tap {gate sram_pin buffer_delay gate_delay chains target tolerance reach slew} {
  global taps tap_uses
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach tap $taps {
    if {[llength [lsearch -all -exact $tap_uses $tap]] >= 4} {
      continue
    }
    lassign [tap_nearest $tap $x $y] distance place
    set length [expr {$distance / double($dbu)}]
    if {$length > $reach} {
      continue
    }
    set tap_location [lmap coordinate $place {expr {double($coordinate) / $dbu}}]
    set delay [expr {[string match sram_clk* [$tap getName]] ? $gate_delay : $buffer_delay + $gate_delay}]
    set forecast [expr {[tap_arrival $tap] + $delay + 0.25 * $length}]
    lappend ranked [list [expr {abs($forecast - $target)}] $tap $tap_location $length]
  }
  if {[llength $ranked] == 0} {
    error "No clock tap lies within $reach um of [$gate getName]."
  }

  set best {}
  set best_key {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 23] {
    lassign $candidate forecast_error tap tap_location length
    foreach buffers $chains {
      lassign [hang $gate $sram_pin $tap $tap_location $buffers] arrival early edge
      unhang $gate
      set error [expr {abs($arrival - $target)}]
      set key [list [expr {$edge > $slew}] [expr {$error > $tolerance}] \
        [expr {$error > $tolerance ? $error : $early - $::early_mean}]]
      if {$best_key eq "" || [ranks_before $key $best_key]} {
        set best [list $tap $tap_location $length $buffers]
        set best_key $key
      }
      if {$edge <= $slew || [string match sram_clk* [$tap getName]]} {
        break
      }
    }
  }
  lassign $best tap tap_location length buffers
  lassign [hang $gate $sram_pin $tap $tap_location $buffers] arrival early edge
  lappend tap_uses $tap
  set net [[$gate findITerm CLK] getNet]
  if {![string match sram_clk* [$tap getName]]} {
    lappend taps $net
    lappend tap_uses $net
  }
  foreach sram_net [list $net [$sram_pin getNet]] {
    $sram_net setSigType CLOCK
  }
  set_dont_touch [get_cells [$gate getName]]
  while {[string match sram_clk* [$net getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    $net setSigType CLOCK
    set_dont_touch [get_cells [$buffer getName]]
    set net [[$buffer findITerm A] getNet]
  }
  return [list $arrival [expr {$arrival - $target}] $tap $length $edge]
}

set ::taps $taps
set ::tap_uses {}

# Each gate picks its tap on its own, the two of a bin file too.
foreach entry $::sram_gates {
  lassign $entry gate sram_pin
  lassign [clock_from_tap $gate $sram_pin 18 37 $buffer_chains $target $offset_tolerance Inf $::env(CTS_MAX_SLEW)] \
    arrival error tap length edge
  utl::info FLW 932 [format "%s/%s clocked through %s from %s at %.1f ps, %.1f ps from the aim, over %.0f um,\
    edge %.1f ps at the gate." [[$sram_pin getInst] getName] [[$sram_pin getMTerm] getName] [$gate getName] \
    [$tap getName] $arrival $error $length $edge]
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
