# Metal fix CFG_IGNORED on the routed 1.1 layout: the new logic on spare cells

set start [clock seconds]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_margin $::env(FIX_HOLD_MARGIN)
set setup_margin $::env(FIX_SETUP_MARGIN)

proc um {value} {
  expr {double($value) / $::dbu}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "The base layout has no instance $name."
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin."
  }
  return $iterm
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_pins {net} {
  lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue; set iterm }
}

# fix logic, as synthesis mapped it onto the spare types
set file [open $::env(FIX_NETLIST)]
set text [read $file]
close $file
set gates {}
foreach {all master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {all pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
    dict set pins $pin [string trim $signal]
  }
  dict set gates $name [dict create master $master pins $pins]
}
puts "FIX: [dict size $gates] gates in $::env(FIX_NETLIST)"

# Inputs of the fix logic. Each names a pin whose net carries the signal in
# the polarity that the logic takes. A gate may also take the signal from
# any net of the same polarity in the buffer and inverter tree that the net
# drives, whichever lies nearest.
set inputs {}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set inputs config_addr_n\[$bit\] [list "u_ana_rx.beat_data\[[expr {16 + $bit}]\]\$_DFF_P_" QN]
}
dict set inputs config_valid_n {u_ana_rx.config_valid$_SDFF_PP0_ QN}
dict set inputs start_valid_n {u_ana_rx.frame_start$_SDFF_PP0_ QN}
dict set inputs reset_n {u_reset_sync.second_stage$_DFF_P_ QN}
dict set inputs copy\[0\] {u_config.g_slot[0].u_header_gate.u_icg ENA}
dict set inputs copy\[1\] {u_config.g_slot[1].u_header_gate.u_icg ENA}
dict set inputs frame_slot_n {u_equalizer.u_equ_rx.frame_slot$_SDFFE_PP0P_ QN}
dict set inputs trailer_hold {u_equalizer.u_equ_rx.trailer_word[22]$_DFFE_PP_ D}

# T0 bit 22 held its value as the gate "Q and not trailer_build" before its
# D pin. trailer_build is that gate's other input.
set trailer_flop {u_equalizer.u_equ_rx.trailer_word[22]$_DFFE_PP_}
set hold_net [[find_iterm $trailer_flop D] getNet]
set hold_gate [[$hold_net getFirstOutput] getInst]
set own_qn [[find_iterm $trailer_flop QN] getNet]
set build_pin {}
foreach iterm [$hold_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $own_qn} {
    lappend build_pin $iterm
  }
}
if {[llength $build_pin] != 1 || [[$hold_gate getMaster] getName] ni {NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL}} {
  error "The hold gate of $trailer_flop is [[$hold_gate getMaster] getName], not the expected NOR2."
}
dict set inputs trailer_build [list [[lindex $build_pin 0] getInst] [[[lindex $build_pin 0] getMTerm] getName] object]

# New registers on spare flops, as the RTL names them, with the fix
# logic's signals for their D and QN
set registers {
  u_config.ignored_pending {ignored_pending_next ignored_pending_n}
  u_config.g_slot[0].cfg_ignored {cfg_ignored_next[0] cfg_ignored_n[0]}
  u_config.g_slot[1].cfg_ignored {cfg_ignored_next[1] cfg_ignored_n[1]}
}

# outputs into pins of the base
set outputs [dict create trailer_bit_next [list $trailer_flop D]]

# tap nets of each input, with their polarity against the named net
proc tree_nets {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current polarity
    foreach iterm [signal_pins $current] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![string match BUF* $name] && ![string match INV* $name]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [list [$output getNet] [expr {$polarity ^ [string match INV* $name]}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

set taps {}
dict for {signal where} $inputs {
  lassign $where inst_name pin kind
  if {$kind eq "object"} {
    set iterm [$inst_name findITerm $pin]
  } else {
    set iterm [find_iterm $inst_name $pin]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin has no net."
  }
  # the D net of T0 bit 22 loses its pin, so it is taken as it is
  set candidates [expr {$signal eq "trailer_hold" ? [list [list $net 0]] : [tree_nets $net]}]
  dict set taps $signal [lmap item $candidates { if {[lindex $item 1] != 0} continue; lindex $item 0 }]
}

proc nearest_tap {signal xy} {
  set best {}
  set best_distance Inf
  foreach net [dict get $::taps $signal] {
    foreach iterm [signal_pins $net] {
      set point [iterm_xy $iterm]
      set d [distance $point $xy]
      if {$d < $best_distance} {
        set best_distance $d
        set best [list $net $d $point]
      }
    }
  }
  return $best
}

# spares still idle: every input on its island's tie net
proc idle_spares {} {
  set idle {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$} $name -> column row type]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low_* [[$iterm getNet] getName]])} {
        set tied 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tied 0
      }
    }
    if {$tied} {
      dict set idle $name [list [[$inst getMaster] getName] [iterm_xy [lindex [$inst getITerms] 0]] ${column}_$row]
    }
  }
  return $idle
}
set idle [idle_spares]
puts "FIX: [dict size $idle] idle spares"

# Nodes to map: the gates and the new registers. Each starts at the core's
# centre and moves, round by round, to the mean of the base pins and the
# other nodes that it joins.
set nodes {}
dict for {name gate} $gates {
  dict set nodes $name [dict create master [dict get $gate master] pins [dict get $gate pins]]
}
dict for {register signals} $registers {
  lassign $signals d qn
  dict set nodes $register [dict create master SDFHx1_ASAP7_75t_L pins [dict create D $d QN $qn]]
}

proc fixed_points {signal xy} {
  set points {}
  if {[dict exists $::taps $signal]} {
    lappend points [lindex [nearest_tap $signal $xy] 2]
  }
  if {[dict exists $::outputs $signal]} {
    lappend points [iterm_xy [find_iterm {*}[dict get $::outputs $signal]]]
  }
  return $points
}

set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places {}
dict for {name node} $nodes {
  dict set places $name $centre
}
set assigned {}
proc settle {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name node} $::nodes {
      if {[dict exists $::assigned $name]} {
        continue
      }
      set points {}
      dict for {pin signal} [dict get $node pins] {
        lappend points {*}[fixed_points $signal [dict get $::places $name]]
        dict for {other other_node} $::nodes {
          if {$other ne $name && $signal in [dict values [dict get $other_node pins]]} {
            lappend points [dict get $::places $other]
          }
        }
      }
      if {[llength $points] > 0} {
        set x [expr {([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]]) / [llength $points]}]
        set y [expr {([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]]) / [llength $points]}]
        dict set ::places $name [list $x $y]
      }
    }
  }
}
settle 30

# Greedy choice: the node whose nearest idle spare of its type lies nearest
# takes it, and the others settle again around it.
set taken {}
while {[dict size $assigned] < [dict size $nodes]} {
  set best {}
  set best_distance Inf
  dict for {name node} $nodes {
    if {[dict exists $assigned $name]} {
      continue
    }
    dict for {spare info} $idle {
      lassign $info master xy island
      if {$master ne [dict get $node master] || [dict exists $taken $spare]} {
        continue
      }
      set d [distance $xy [dict get $places $name]]
      if {$d < $best_distance} {
        set best_distance $d
        set best [list $name $spare]
      }
    }
  }
  if {$best eq ""} {
    set waiting [lmap name [dict keys $nodes] { if {[dict exists $assigned $name]} continue; dict get $nodes $name master }]
    error "No idle spare is left for the fix's [join [lsort -unique $waiting] {, }]."
  }
  lassign $best name spare
  dict set assigned $name [list $spare $best_distance [dict get $places $name]]
  dict set taken $spare $name
  dict set places $name [lindex [dict get $idle $spare] 1]
  settle 10
}

# routing of the touched nets
set round_log {}
proc route_touched {label} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  set ::touched {}
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_fix_${label}_congestion.rpt

  set_thread_count $::env(FIX_ROUTE_THREADS)
  set drc_report $::env(REPORTS_DIR)/6_fix_${label}_drc.rpt
  set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    # A pin without an access point (DRT-1231) can stop the route on a net
    # that the fix did not touch. Routing every signal net again from its
    # guides gets past it.
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "FIX: $message; every signal net is routed again"
    foreach net [$::block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$violations > 0} {
    error "The fix's route ($label) leaves $violations violations; see $drc_report."
  }
  if {![design_is_routed]} {
    error "The fix's route ($label) leaves unrouted nets."
  }
  puts "FIX: $label, $count nets routed again"
}

# Extracted timing, as the post-route ECO reads it: each corner reads the
# same extraction, and the SDC follows the parasitics.
proc read_parasitics {label} {
  set spef $::env(OBJECTS_DIR)/6_fix_$label.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
}

# the fix's endpoints: the new registers' D and SI, the SI of the flops
# behind them in the chains, and D of T0 bit 22
proc fix_endpoints {} {
  set pins {}
  foreach row $::taken_rows {
    lassign $row spare info role
    if {[dict exists $::registers $role]} {
      lappend pins [list $spare D] [list $spare SI]
    }
  }
  foreach row $::scan_rows {
    lappend pins [list [lindex $row 3] SI]
  }
  lappend pins [list $::trailer_flop D]
  return $pins
}

proc sta_pin {pin} {
  lassign $pin inst_name pin_name
  get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin_name
}

proc pin_slack {pin kind corner} {
  set paths [find_timing_paths -to [sta_pin $pin] -path_delay $kind -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "No [expr {$kind eq "min" ? "hold" : "setup"}] path ends at $pin at the $corner corner."
  }
  get_property [lindex $paths 0] slack
}

proc worst_slacks {} {
  set figures {}
  foreach {kind corner} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack -group_path_count 1] 0]
    dict set figures $kind [get_property $path slack]
  }
  return $figures
}

# timing of the base, for the report
read_parasitics base
set base_slacks [worst_slacks]

# nets of the fix
# The router follows the edits from here, and routes the touched nets again.
global_route -start_incremental

proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# Nets that the base holds dont_touch (scan enables, clock leaves, ties)
# are opened for the one edit and closed again.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep
  touch $net
}

set internal {}
proc fix_net {signal xy} {
  if {[dict exists $::taps $signal]} {
    return [lindex [nearest_tap $signal $xy] 0]
  }
  if {![dict exists $::internal $signal]} {
    set name cfg_ignored_fix_[string trim [regsub -all {[^A-Za-z0-9]+} $signal _] _]
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      error "Net $name could not be made."
    }
    dict set ::internal $signal $net
  }
  dict get $::internal $signal
}

set taken_rows {}
dict for {name assignment} $assigned {
  lassign $assignment spare spare_distance target
  set inst [find_inst $spare]
  release $inst
  set xy [lindex [dict get $idle $spare] 1]
  dict for {pin signal} [dict get $nodes $name pins] {
    reconnect [$inst findITerm $pin] [fix_net $signal $xy]
  }
  set role $name
  if {![dict exists $registers $name]} {
    set role "drives [dict get $nodes $name pins Y]"
  }
  lappend taken_rows [list $spare [dict get $idle $spare] $role [um $spare_distance]]
}
dict for {signal where} $outputs {
  reconnect [find_iterm {*}$where] [fix_net $signal {0 0}]
}
dict for {signal net} $internal {
  if {[llength [signal_pins $net]] < 2} {
    error "Fix net [$net getName] ($signal) has fewer than two pins."
  }
}

# Clocks of the new registers: the nearest leaf net of the clock tree that
# no clock gate lies on, counted to its nearest register clock pin.
proc clock_pin {iterm} {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]}
}
set clock_port [$block findBTerm clk]
set leaves {}
set queue [list [$clock_port getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set sinks {}
  foreach iterm [signal_pins $net] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[clock_pin $iterm] && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 0} {
    dict set leaves [$net getName] [lmap iterm $sinks { iterm_xy $iterm }]
  }
}
puts "FIX: [dict size $leaves] ungated leaf nets of the clock tree"

proc nearest_leaf {xy} {
  set best {}
  set best_distance Inf
  dict for {name points} $::leaves {
    foreach point $points {
      set d [distance $point $xy]
      if {$d < $best_distance} {
        set best_distance $d
        set best $name
      }
    }
  }
  list $best $best_distance
}

# Scan: each new register goes into the chain just ahead of the nearest
# functional scan flop, and takes that flop's scan enable.
proc scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

set scan_rows {}
set clock_rows {}
dict for {register assignment} $assigned {
  if {![dict exists $registers $register]} {
    continue
  }
  set spare [lindex $assignment 0]
  set inst [find_inst $spare]
  set xy [lindex [dict get $idle $spare] 1]

  lassign [nearest_leaf $xy] leaf leaf_distance
  reconnect [$inst findITerm CLK] [$block findNet $leaf]
  lappend clock_rows [list $register $spare $leaf [um $leaf_distance]]

  set next {}
  set next_distance Inf
  foreach other [$block getInsts] {
    if {![scan_flop $other]} {
      continue
    }
    set si [$other findITerm SI]
    if {[$si getNet] eq "NULL" || [[$si getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set d [distance [iterm_xy $si] $xy]
    if {$d < $next_distance} {
      set next_distance $d
      set next $other
    }
  }
  set scan_in [[$next findITerm SI] getNet]
  reconnect [$inst findITerm SE] [[$next findITerm SE] getNet]
  reconnect [$inst findITerm SI] $scan_in
  reconnect [$next findITerm SI] [[$inst findITerm QN] getNet]
  lappend scan_rows [list $register $spare [[[$scan_in getFirstOutput] getInst] getName] [$next getName] [um $next_distance]]
}

# Every pin of the taken spares is now on a net of the fix.
foreach row $taken_rows {
  set inst [find_inst [lindex $row 0]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [string match spare_*_low_* [[$iterm getNet] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left on its tie."
    }
  }
}

route_touched connect
read_parasitics connect
set before_hold {}
foreach pin [fix_endpoints] {
  dict set before_hold $pin [pin_slack $pin min fast]
}

# Hold: a spare buffer ahead of each endpoint under the margin, the nearest
# idle one, until every endpoint meets it or four rounds have passed.
set padding {}
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach pin [fix_endpoints] {
    set slack [pin_slack $pin min fast]
    if {$slack < $hold_margin} {
      lappend short $pin $slack
    }
  }
  lappend round_log [list $round [expr {[llength $short] / 2}]]
  if {[llength $short] == 0} {
    break
  }
  global_route -start_incremental
  foreach {pin slack} $short {
    set iterm [find_iterm {*}$pin]
    set xy [iterm_xy $iterm]
    set best {}
    set best_distance Inf
    dict for {spare info} $idle {
      lassign $info master point island
      if {$master ne "BUFx4_ASAP7_75t_L" || [dict exists $taken $spare]} {
        continue
      }
      set d [distance $point $xy]
      if {$d < $best_distance} {
        set best_distance $d
        set best $spare
      }
    }
    if {$best eq ""} {
      error "No idle BUFx4 spare is left for hold at $pin."
    }
    set buffer [find_inst $best]
    release $buffer
    set source [$iterm getNet]
    set net [odb::dbNet_create $block cfg_ignored_fix_hold_[expr {[dict size $padding] + 1}]]
    reconnect $iterm $net
    reconnect [$buffer findITerm A] $source
    reconnect [$buffer findITerm Y] $net
    dict set taken $best hold
    lappend taken_rows [list $best [dict get $idle $best] "hold buffer at [string map {\\ {}} [join $pin /]]" [um $best_distance]]
    dict set padding $best [list $pin $slack]
    puts [format "FIX: round %d, %s ahead of %s at %.1f ps of hold slack" $round $best [join $pin /] $slack]
  }
  route_touched hold_$round
  read_parasitics hold_$round
}

# the fix's endpoints after the last round
set results {}
set missed {}
foreach pin [fix_endpoints] {
  set setup [pin_slack $pin max slow]
  set hold [pin_slack $pin min fast]
  lappend results [list $pin $setup $hold]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    lappend missed [join $pin /]
  }
}
set after_slacks [worst_slacks]

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_fix_antennas.log]
if {$antennas > 0} {
  error "The fix's route leaves $antennas antenna violations."
}
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# new registers and the spares that hold them, for the equivalence check
set file [open $::env(FIX_REGISTERS) w]
dict for {name assignment} $assigned {
  if {[dict exists $registers $name]} {
    puts $file "[lindex $assignment 0] $name"
  }
}
close $file

# spares taken, for the spare check
set file [open $::env(FIX_TAKEN) w]
puts $file [join {instance master island role distance_um} \t]
foreach row $taken_rows {
  lassign $row spare info role spare_distance
  lassign $info master xy island
  puts $file [join [list $spare $master $island $role [format %.1f $spare_distance]] \t]
}
close $file

# report
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  um [$wire getLength]
}

set file [open $::env(FIX_REPORT) w]
puts $file "Spares taken (distance from the place that the fix's signals ask for)"
puts $file [format "  %-26s %-20s %-7s %8s  %s" spare master island "um" role]
foreach row $taken_rows {
  lassign $row spare info role spare_distance
  lassign $info master xy island
  puts $file [format "  %-26s %-20s %-7s %8.1f  %s" $spare $master $island $spare_distance $role]
}
puts $file ""
puts $file "Inputs taken from the base (net, distance from the spare's pin to the net's nearest pin)"
dict for {name assignment} $assigned {
  set spare [lindex $assignment 0]
  set inst [find_inst $spare]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match cfg_ignored_fix_* [[$iterm getNet] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set near Inf
    foreach other [signal_pins $net] {
      if {$other ne $iterm} {
        set near [expr {min($near, [distance [iterm_xy $other] [iterm_xy $iterm]])}]
      }
    }
    puts $file [format "  %-26s %-4s %-40s %8.1f" $spare [[$iterm getMTerm] getName] [$net getName] [um $near]]
  }
}
puts $file ""
puts $file "Clocks of the new registers (ungated leaf net, distance to its nearest register clock pin)"
foreach row $clock_rows {
  puts $file [format "  %-32s %-26s %-20s %8.1f" {*}$row]
}
puts $file ""
puts $file "Scan (register, spare, flop ahead of it, flop behind it, distance to the flop behind)"
foreach row $scan_rows {
  puts $file [string map {\\ {}} [format "  %-32s %-26s %s -> %s %8.1f" {*}$row]]
}
puts $file ""
puts $file "Nets of the fix, routed length"
set total 0.0
foreach net [lsort [lmap net [$block getNets] { if {![string match cfg_ignored_fix_* [$net getName]]} continue; $net getName }]] {
  set length [wire_length [$block findNet $net]]
  set total [expr {$total + $length}]
  puts $file [format "  %-44s %8.1f um" $net $length]
}
puts $file [format "  %-44s %8.1f um" total $total]
puts $file ""
puts $file "Hold rounds (endpoints under $hold_margin ps at the start of each round)"
foreach row $round_log {
  puts $file [format "  round %d: %d" {*}$row]
}
puts $file ""
puts $file "Endpoints of the fix, func mode, extracted: setup at SS, hold at FF (before padding, after)"
foreach row $results {
  lassign $row pin setup hold
  puts $file [format "  %-58s %8.1f %8.1f %8.1f ps" [string map {\\ {}} [join $pin /]] $setup [dict get $before_hold $pin] $hold]
}
puts $file ""
puts $file [format "Worst slack of the layout: setup %.1f ps before, %.1f after; hold %.1f before, %.1f after" \
  [dict get $base_slacks max] [dict get $after_slacks max] [dict get $base_slacks min] [dict get $after_slacks min]]
close $file

puts "FIX: run time [expr {[clock seconds] - $start}] s"
if {[llength $missed] > 0} {
  error "The fix misses its margins at [join $missed {, }]."
}
