# Worst paths of one mode at one corner, and the hold buffers by class

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATH_REPORT_DB)

set ::clock_tree_built 1
read_sdc $::env(PATH_REPORT_SDC)
set_propagated_clock [all_clocks]
if {$::env(PATH_REPORT_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PATH_REPORT_SPEF)
}

set out $::env(PATH_REPORT_OUT)
set count $::env(PATH_REPORT_COUNT)
set corner [lindex $::env(CORNERS) 0]
set kind [expr {$corner eq "fast" ? "min" : "max"}]

report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out.rpt
set paths [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1]
set summary [open $out.txt w]
puts $summary [format "%-8s %-60s %-60s" slack startpoint endpoint]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $summary [format "%8.1f %-60s %-60s" [get_property $path slack] $start $end]
}

# Hold buffers are classed by the far ends of their chain: a port on either
# end, an SRAM as load or as source, the scan input of a flop, or else a
# functional path.
set block [ord::get_db_block]
proc hold_buffer {inst} {
  expr {$inst ne "NULL" && [string match hold* [$inst getName]]}
}

set classes {port 0 "into SRAM" 0 "from SRAM" 0 "scan hop" 0 functional 0}
set seen {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst] || [dict exists $seen [$inst getName]]} {
    continue
  }

  # the chain from its source to its loads
  set first $inst
  while 1 {
    set net [[$first findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![hold_buffer [$driver getInst]]} {
      break
    }
    set first [$driver getInst]
  }
  set source_net [[$first findITerm A] getNet]
  set source [$source_net getFirstOutput]

  set chain {}
  set loads {}
  set ports [expr {[$source_net getBTermCount] > 0}]
  set pending [list $first]
  while {[llength $pending] > 0} {
    set pending [lassign $pending member]
    lappend chain $member
    dict set seen [$member getName] 1
    set net [[$member findITerm Y] getNet]
    if {[$net getBTermCount] > 0} {
      set ports 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }

  set from_macro [expr {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]}]
  set from_port [expr {$source eq "NULL" || [string match input* [[$source getInst] getName]]}]
  set into_macro 0
  set scan 0
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} {
      set into_macro 1
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      set scan 1
    }
  }
  if {$ports || $from_port || [string match output* [[[lindex $loads 0] getInst] getName]]} {
    set class port
  } elseif {$into_macro} {
    set class "into SRAM"
  } elseif {$from_macro} {
    set class "from SRAM"
  } elseif {$scan} {
    set class "scan hop"
  } else {
    set class functional
  }
  dict incr classes $class [llength $chain]
}

puts $summary ""
puts $summary "hold buffers by class"
set total 0
dict for {class number} $classes {
  puts $summary [format "  %-12s %6d" $class $number]
  incr total $number
}
puts $summary [format "  %-12s %6d" total $total]
close $summary
