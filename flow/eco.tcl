# Post-route ECO on the extracted layout

set start [clock seconds]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed $::env(RESULTS_DIR)/5_3_fillcell.odb
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/dont_use.tcl
source $::env(ECO_OPTIONS_TCL)
set block [ord::get_db_block]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set corner_names {slow SS fast FF}

# The platform's rules hold one model, so every corner reads the same
# extraction, each by its own read_spef. The SDC is read after the
# parasitics, as in sign-off, so that the port budgets count from the clock
# arrivals on the extracted wires.
proc read_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]

  # Drivers without parasitics are allowed only on nets with no load (the
  # unused carry outputs of adders).
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "The parasitic annotation report of $spef could not be read."
  }
  set loaded {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s*$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$::block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      error "The parasitic annotation report names $inst_name, which the design does not have."
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $inst_name/$pin_name
    }
  }
  if {[llength $loaded] > 0} {
    error "[llength $loaded] loaded drivers have no parasitics in $spef, such as [lindex $loaded 0]."
  }
}

# Endpoints under the margins at either corner, worst slack at each corner,
# and the electrical limits broken at any corner
proc measure {} {
  set figures {}
  foreach {class delay margin} [list setup max $::setup_margin hold min $::hold_margin] {
    set failing {}
    foreach corner $::env(CORNERS) {
      set worst {}
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "No $class path could be found at the $corner corner."
      }
      dict set figures $class-$corner $worst
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < $margin} {
          lappend failing [get_full_name [get_property $path endpoint]]
        }
      }
    }
    dict set figures $class [llength [lsort -unique $failing]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc log_figures {stage figures} {
  set counts [lmap class $::classes { format "%s %d" $class [dict get $figures $class] }]
  puts "ECO: $stage, [join $counts {, }]"
  set slacks {}
  foreach class {setup hold} {
    foreach corner $::env(CORNERS) {
      lappend slacks [format "%s %+.1f ps at %s" $class [dict get $figures $class-$corner] \
        [dict get $::corner_names $corner]]
    }
  }
  puts "ECO: $stage, worst slack [join $slacks {, }]"
}

# Placement and pins of every net, to find those that the repair touched
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set classes {setup hold slew capacitance fanout}
puts "ECO: setup margin $setup_margin ps, hold margin $hold_margin ps past the SDC's uncertainty"
read_parasitics $::env(OBJECTS_DIR)/5_4_eco_before.spef
set before [measure]
log_figures before $before

# Each round repairs on the extraction of the round before. A round routes
# its buffers only after the repair has timed them, which once left input
# port paths 8 ps under the hold margin. Another round then repairs what is
# left, while the rounds leave fewer endpoints open.
proc open_count {figures} {
  tcl::mathop::+ {*}[lmap class $::classes { dict get $figures $class }]
}

set after $before
set round 0
if {[open_count $before] == 0} {
  puts "ECO: nothing to repair"
  file copy -force $routed $::env(RESULTS_DIR)/5_4_eco.odb
}
while {[open_count $after] > 0 && $round < $::env(ECO_ROUNDS)} {
  incr round
  set current $after
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [net_pins]

  # Limits first, then setup, then hold, each on what the one before left.
  # Logic keeps its form, so that only sizes, Vt and buffers change.
  global_route -start_incremental
  set now $current
  if {[dict get $now slew] + [dict get $now capacitance] + [dict get $now fanout] > 0} {
    repair_design
    set now [measure]
  }
  if {[dict get $now setup] > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    set now [measure]
  }
  if {[dict get $now hold] > 0} {
    set guard {}
    if {$::env(ECO_HOLD_SETUP_GUARD) > 0} {
      set guard [list -setup_margin $::env(ECO_HOLD_SETUP_GUARD)]
    }
    repair_timing -hold -hold_margin $hold_margin {*}$guard {*}$::env(ECO_HOLD_ARGS)
  }

  # Only new, resized and moved cells are legalized. The others are locked
  # meanwhile, so that their wires stay as routed.
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] &&
        [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement

  # wires of the touched nets
  set touched 0
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  puts "ECO: $added cells added, $touched nets to route again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

  set_thread_count $::env(ECO_ROUTE_THREADS)
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    # A pin left without an access point (DRT-1231) can stop the route on a
    # net that the repair did not touch. Routing every net again from its
    # guides gets past it.
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "ECO: $message; every signal net is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }

  # routing checks
  if {![file readable $drc_report]} {
    error "The router wrote no violation report ($drc_report)."
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
  if {$violations > 0 || $antennas > 0} {
    error "The ECO's route leaves $violations violations and $antennas antenna violations; see $drc_report."
  }
  if {![design_is_routed]} {
    error "The ECO's route leaves unrouted nets."
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/5_4_eco.odb

  read_parasitics $::env(OBJECTS_DIR)/5_4_eco_round$round.spef
  set after [measure]
  log_figures "after round $round" $after

  if {[open_count $after] >= [open_count $current]} {
    break
  }
}

# summary, and the classes that got worse
set summary [open $::env(REPORTS_DIR)/5_4_eco_summary.txt w]
puts $summary [format "%-12s %8s %8s   %s" class before after "under the margin or over the limit"]
set worse {}
foreach class $classes {
  puts $summary [format "%-12s %8d %8d" $class [dict get $before $class] [dict get $after $class]]
  if {[dict get $after $class] > [dict get $before $class]} {
    lappend worse $class
  }
}
puts $summary ""
puts $summary [format "%-12s %8s %8s   %s" "slack" before after "worst, in ps"]
foreach class {setup hold} {
  foreach corner $::env(CORNERS) {
    puts $summary [format "%-12s %8.1f %8.1f" "$class [dict get $corner_names $corner]" \
      [dict get $before $class-$corner] [dict get $after $class-$corner]]
  }
}
puts $summary ""
puts $summary "margins: setup $setup_margin ps, hold $hold_margin ps past the SDC's uncertainty"
close $summary

puts "ECO: run time [expr {[clock seconds] - $start}] s"
if {[llength $worse] > 0} {
  error "The ECO left more violations than it found: [join $worse {, }]."
}
