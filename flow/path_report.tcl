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

# Stream registers and their pins: the registers that an input pin reaches,
# or that reach an output pin, through gates and buffers alone, and their
# distance from that pin along the axes
proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stream_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen {}
  set registers {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers $inst
      } elseif {![$master isBlock] && ![$master isSequential]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" &&
              ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

# clock arrival at a register, midway between early and late, as the port
# budgets take it
proc clock_middle {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "No clock arrival at [$inst getName]."
  }
  return [expr {($early + $late) / 2}]
}

puts $summary ""
puts $summary [format "stream registers and their pins (um, along the axes), and their clock against the\
  registers' mean arrival of %.1f ps" [mean_clock_arrival clk]]
set dbu [$block getDbUnitsPerMicron]
set mean [mean_clock_arrival clk]
foreach {group pattern} {s_ana {^s_ana_} s_equ {^s_equ_} m_out {^m_out_t(data|valid|last|user|id)} m_out_tready {^m_out_tready$}} {
  set distances {}
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lassign [pin_center $bterm] px py
    foreach inst [stream_registers $bterm] {
      lassign [$inst getLocation] x y
      lappend distances [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      dict set registers [$inst getName] 1
    }
  }
  if {[llength $distances] == 0} {
    error "No register found behind the $group pins."
  }
  set clocks [lmap name [dict keys $registers] {expr {[clock_middle [$block findInst $name]] - $mean}}]
  puts $summary [format "  %-12s %5d registers  distance mean %6.1f  largest %6.1f  clock %+.1f to %+.1f ps" \
    $group [dict size $registers] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
    [tcl::mathfunc::max {*}$distances] [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks]]
}
close $summary
