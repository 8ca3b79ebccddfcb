# Setup slack at SS by path group: register paths by unit, each stream's
# ports, and the paths below the flow's repair margin

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GAP_REPORT_DB)

# Before the tree the clocks are ideal and the port budgets count from the
# clock edge. Wires are estimated from placement until they are extracted.
set built $::env(GAP_REPORT_TREE)
set ::clock_tree_built $built
read_sdc $::env(GAP_REPORT_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
set spef [expr {[info exists ::env(GAP_REPORT_SPEF)] ? $::env(GAP_REPORT_SPEF) : ""}]
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

set margin $::env(GAP_REPORT_MARGIN)
set limit 300

# unit of a register: its top-level instance, and the equalizer's own units
proc unit_of {name} {
  set parts [split [string map {\\. |} $name] .]
  set top [lindex $parts 0]
  if {$top eq "u_equalizer" && [llength $parts] > 2} {
    return [regsub {_(even|odd)$} "$top.[lindex $parts 1]" ""]
  }
  if {[llength $parts] == 1} {
    return top
  }
  return [regsub {_(even|odd)$} $top ""]
}

proc endpoint_name {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  get_full_name [get_property $pin instance]
}

set groups {}
proc add_group {name paths} {
  global groups margin
  set worst ""
  set below 0
  set failing 0
  set start ""
  set end ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
    if {$slack < $margin} {
      incr below
    }
    if {$slack < 0} {
      incr failing
    }
  }
  dict set groups $name [list $worst $failing $below $start $end]
}

# register to register, worst path to each endpoint, grouped by the
# endpoint's unit
set register_paths [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -corner slow \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set by_unit {}
foreach path $register_paths {
  dict lappend by_unit [unit_of [endpoint_name $path]] $path
}
foreach unit [lsort [dict keys $by_unit]] {
  add_group "registers $unit" [dict get $by_unit $unit]
}

# ports
foreach {name from to} {
  "m_out_tready into the output stage" {m_out_tready} {}
  "s_equ inputs" {s_equ_*} {}
  "s_ana inputs" {s_ana_*} {}
  "m_out outputs" {} {m_out_t*}
  "s_ana_tready, s_equ_tready" {} {s_*_tready}
} {
  set arguments {}
  if {$from ne ""} {
    lappend arguments -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend arguments -to [get_ports $to]
  }
  add_group $name [find_timing_paths {*}$arguments -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit]
}

set report [open $::env(GAP_REPORT_OUT) w]
puts $report [format "setup at SS, clocks %s, wires %s; endpoints within %d ps" \
  [expr {$built ? "propagated" : "ideal"}] [expr {$spef eq "" ? "estimated from placement" : "extracted"}] $limit]
puts $report [format "%-40s %9s %8s %10s  %s" group "WNS (ps)" failing "< $margin ps" "worst path"]
dict for {name figures} $groups {
  lassign $figures worst failing below start end
  if {$worst eq ""} {
    puts $report [format "%-40s %9s %8s %10s" $name - 0 0]
  } else {
    puts $report [format "%-40s %9.1f %8d %10d  %s -> %s" $name $worst $failing $below $start $end]
  }
}
close $report
puts [exec cat $::env(GAP_REPORT_OUT)]
