# Functional hold buffer chains traced to their registers and clock branches

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_TRACE_DB)

set ::clock_tree_built 1
read_sdc $::env(HOLD_TRACE_SDC)
set_propagated_clock [all_clocks]
# Without extracted wires the estimate takes the wire values of the
# flow's own stages, with the clock nets on M5 as at the tree.
if {$::env(HOLD_TRACE_SPEF) eq ""} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(HOLD_TRACE_SPEF)
}

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set path_count 4

# Chains and classes
# A chain runs from the first hold buffer after its source through every
# hold buffer behind it, and is classed by its far ends as path_report.tcl
# classes it.
proc hold_buffer {inst} {
  expr {$inst ne "NULL" && [string match hold* [$inst getName]]}
}

set classes {port 0 "into SRAM" 0 "from SRAM" 0 "scan hop" 0 functional 0}
set buffer_class {}
set chains {}
set seen {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst] || [dict exists $seen [$inst getName]]} {
    continue
  }

  set first $inst
  while 1 {
    set driver [[[$first findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![hold_buffer [$driver getInst]]} {
      break
    }
    set first [$driver getInst]
  }
  set source_net [[$first findITerm A] getNet]
  set source [$source_net getFirstOutput]

  set members {}
  set loads {}
  set ports [expr {[$source_net getBTermCount] > 0}]
  set pending [list $first]
  while {[llength $pending] > 0} {
    set pending [lassign $pending member]
    lappend members [$member getName]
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
  dict incr classes $class [llength $members]
  foreach member $members {
    dict set buffer_class $member $class
  }
  if {$class eq "functional"} {
    lappend chains [list [$first getName] $members [llength $loads]]
  }
}

# Clock tree
# The cells from the clock port down to a clock pin, found by walking the
# drivers back through buffers and gates, and kept for each net.
set clock_cells_of {}
proc clock_cells {net} {
  global clock_cells_of
  set name [$net getName]
  if {[dict exists $clock_cells_of $name]} {
    return [dict get $clock_cells_of $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set cells {}
  } else {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set cells [concat [clock_cells [[$inst findITerm $input] getNet]] [list [$inst getName]]]
  }
  dict set clock_cells_of $name $cells
  return $cells
}

proc cell_kind {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  if {[string match sram_clk* $name]} {
    return sram
  }
  if {[regexp {^port_\d+_clk} $name]} {
    return tap
  }
  return buffer
}

# early and late rising arrival at the output of a tree cell, or at the port
proc tree_arrival {name} {
  if {$name eq ""} {
    set pin [get_ports clk]
  } else {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc branch_text {cells} {
  set words {}
  foreach name $cells {
    switch [cell_kind $name] {
      gate {lappend words "gate [string map {\\ {}} $name]"}
      sram {lappend words "SRAM hang $name"}
      tap {lappend words "input tap $name"}
      default {lappend words $name}
    }
  }
  if {[llength $words] == 0} {
    return "(none)"
  }
  join $words " > "
}

proc gate_of {cells} {
  foreach name $cells {
    if {[cell_kind $name] eq "gate"} {
      return [string map {\\ {}} $name]
    }
  }
  return free
}

# the instance's enclosing units, as many levels as asked
proc unit_of {name {levels 1}} {
  set units [lrange [split [regsub {/[^/]*$} $name ""] .] 0 end-1]
  if {[llength $units] == 0} {
    return top
  }
  join [lrange $units 0 [expr {$levels - 1}]] .
}

proc median {values} {
  if {[llength $values] == 0} {
    return -
  }
  set sorted [lsort -real $values]
  format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Paths through each chain
# The hold paths through the chain's first buffer, worst first. Clock
# arrivals are taken at the register clock pins, and the pessimism that the
# timer removes is the early to late spread at the last common cell.
set records {}
foreach chain $chains {
  lassign $chain first members load_count
  set paths [find_timing_paths -through [get_pins $first/A] -path_delay min \
    -group_path_count $path_count -endpoint_path_count 1]
  set found {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch_pin [register_clock_pin $start]
    set capture_pin [get_property $path endpoint_clock_pin]
    set arrival [get_property $path arrival]
    set required [get_property $path required]

    # data path, and the part of it in hold buffers
    set buffer_delay 0.0
    set logic {}
    set previous ""
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_full_name [get_property $pin instance]]
        if {[string match hold* $cell]} {
          set buffer_delay [expr {$buffer_delay + $time - $previous}]
        } else {
          lappend logic [get_property [get_property $pin instance] ref_name]
        }
      }
      set previous $time
    }

    if {$launch_pin eq "" || $capture_pin eq "NULL" || $capture_pin eq ""} {
      lappend found [list [get_property $path slack] [get_full_name $start] [get_full_name $end] {} \
        $buffer_delay $logic]
      continue
    }
    set launch_iterm [[$block findInst [get_full_name [get_property $launch_pin instance]]] \
      findITerm [get_property $launch_pin name]]
    set capture_iterm [[$block findInst [get_full_name [get_property $capture_pin instance]]] \
      findITerm [get_property $capture_pin name]]
    set launch_cells [clock_cells [$launch_iterm getNet]]
    set capture_cells [clock_cells [$capture_iterm getNet]]
    set common 0
    while {$common < [llength $launch_cells] && $common < [llength $capture_cells] &&
           [lindex $launch_cells $common] eq [lindex $capture_cells $common]} {
      incr common
    }
    set common_cell [expr {$common > 0 ? [lindex $launch_cells [expr {$common - 1}]] : ""}]
    lassign [tree_arrival $common_cell] common_early common_late
    set clocks [list [get_property $launch_pin arrival_min_rise] [get_property $launch_pin arrival_max_rise] \
      [get_property $capture_pin arrival_min_rise] [get_property $capture_pin arrival_max_rise]]
    lappend found [list [get_property $path slack] [get_full_name $start] [get_full_name $end] \
      [list $clocks [expr {$common_late - $common_early}] $common_cell $common \
        [lrange $launch_cells $common end] [lrange $capture_cells $common end] \
        [expr {$arrival - [lindex $clocks 0]}] [$launch_iterm getNet] [$capture_iterm getNet] \
        [expr {$required - [lindex $clocks 3] + $common_late - $common_early}]] \
      $buffer_delay $logic]
  }
  lappend records [list $chain [lsort -real -index 0 $found]]
}

# Causes
# A chain is put down to the clock branches of its worst path: a hang of
# the flow's own on either branch first, then a clock gate on one side
# only, then the leaf nets.
proc chain_cause {clock_data start end} {
  lassign $clock_data clocks pessimism common_cell depth launch_branch capture_branch data launch_net capture_net
  if {[llength $clocks] == 0} {
    if {[llength [get_ports -quiet $start]] > 0} {
      return "launch from an input port"
    }
    if {[llength [get_ports -quiet $end]] > 0} {
      return "capture at an output port"
    }
    return "launch or capture not a register"
  }
  if {[string map {/QN "" /Q ""} $start] eq [regsub {/[^/]*$} $end ""]} {
    return "launch and capture the same register"
  }
  foreach side {launch capture} branch [list $launch_branch $capture_branch] {
    foreach name $branch {
      switch [cell_kind $name] {
        tap {return "$side on an input register tap"}
        sram {return "$side on an SRAM hang"}
      }
    }
  }
  set launch_gate [gate_of $launch_branch]
  set capture_gate [gate_of $capture_branch]
  if {$launch_gate eq "free" && $capture_gate ne "free"} {
    return "capture gated, launch free"
  }
  if {$launch_gate ne "free" && $capture_gate eq "free"} {
    return "launch gated, capture free"
  }
  if {$launch_gate ne "free"} {
    return "launch and capture behind different gates"
  }
  lassign $clocks launch_early launch_late capture_early capture_late
  set gated [expr {[gate_of [clock_cells $launch_net]] ne "free" ? "behind one gate" : "free"}]
  if {$launch_net eq $capture_net} {
    return "same leaf net, $gated"
  }
  if {$capture_early + $capture_late > $launch_early + $launch_late} {
    return "different leaves, capture later, $gated"
  }
  return "different leaves, capture earlier, $gated"
}

proc shape_of {logic} {
  switch [llength $logic] {
    0 {return direct}
    1 {return "one cell"}
    2 {return "two cells"}
    default {return logic}
  }
}

# One line per chain
set out [open $::env(HOLD_TRACE_OUT) w]
puts $out "Functional hold buffer chains, worst hold path through each (ps, fast corner,\
  [file rootname [file tail $::env(HOLD_TRACE_SDC)]])"
puts $out "clocks are early/late at the register clock pins; skew is capture late less launch early less the\
  pessimism removed at the split; hold is the hold time with the uncertainty; data runs from the launch clock\
  to the endpoint without the hold buffers; without is the slack without them"
puts $out ""

set rows {}
foreach record $records {
  lassign $record chain found
  lassign $chain first members load_count
  set row [dict create cause "no constrained path" shape "no constrained path" buffers [llength $members] \
    skew {} nominal {} pessimism {} hold {} data {} without {} launch_unit top capture_unit top \
    launch_subunit top capture_subunit top split "no register pair" gates "no register pair" \
    branches "no register pair"]
  if {[llength $found] == 0} {
    puts $out [format "%-12s buffers %2d  no constrained hold path | %s" $first [llength $members] [join $members]]
    lappend rows $row
    continue
  }

  lassign [lindex $found 0] slack start end clock_data buffer_delay logic
  set launches [llength [lsort -unique [lmap path $found {lindex $path 1}]]]
  set captures [llength [lsort -unique [lmap path $found {lindex $path 2}]]]
  set cause [chain_cause $clock_data $start $end]
  dict set row cause $cause
  dict set row shape "$cause; [shape_of $logic]"
  dict set row without [expr {$slack - $buffer_delay}]
  dict set row launch_unit [unit_of $start]
  dict set row capture_unit [unit_of $end]
  dict set row launch_subunit [unit_of $start 2]
  dict set row capture_subunit [unit_of $end 2]
  if {[llength [lindex $clock_data 0]] == 0} {
    puts $out [format "%-12s buffers %2d  paths %d  slack %6.1f  without %6.1f  | %s -> %s | %s | %s" $first \
      [llength $members] [llength $found] $slack [dict get $row without] $start $end $cause [join $members]]
    lappend rows $row
    continue
  }

  lassign $clock_data clocks pessimism common_cell depth launch_branch capture_branch data - - hold
  lassign $clocks launch_early launch_late capture_early capture_late
  set split [expr {$common_cell eq "" ? "the port" : [string map {\\ {}} $common_cell]}]
  dict set row skew [expr {$capture_late - $launch_early - $pessimism}]
  dict set row nominal [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
  dict set row pessimism $pessimism
  dict set row hold $hold
  dict set row data [expr {$data - $buffer_delay}]
  dict set row split "$split (depth $depth)"
  dict set row gates "[gate_of $launch_branch] -> [gate_of $capture_branch]"
  dict set row branches [string map {\\ {}} \
    "$split: [lindex [concat $launch_branch register] 0] / [lindex [concat $capture_branch register] 0]"]
  lappend rows $row

  puts $out [format "%-12s buffers %2d  loads %2d  paths %d (%d launch, %d capture)  slack %6.1f  without %6.1f |\
    %s -> %s | launch %.1f/%.1f  capture %.1f/%.1f  pessimism %.1f  skew %+.1f  nominal %+.1f  hold %.1f |\
    data %.1f  buffers %.1f  logic %s | %s | split after %s (depth %d) | launch: %s | capture: %s | %s" \
    $first [llength $members] $load_count [llength $found] $launches $captures $slack [dict get $row without] \
    $start $end $launch_early $launch_late $capture_early $capture_late $pessimism [dict get $row skew] \
    [dict get $row nominal] $hold [dict get $row data] $buffer_delay \
    [expr {[llength $logic] ? [join $logic ,] : "none"}] $cause $split $depth \
    [branch_text $launch_branch] [branch_text $capture_branch] [join $members]]
}

# Summary tables
# Each table groups the chains by a key and gives their buffers and the
# medians of their worst paths.
proc summary_table {out title rows key {limit 0}} {
  set groups {}
  foreach row $rows {
    dict lappend groups [join [lmap field $key {dict get $row $field}] " -> "] $row
  }
  set ranked {}
  dict for {name members} $groups {
    lappend ranked [list $name $members [tcl::mathop::+ {*}[lmap row $members {dict get $row buffers}]]]
  }
  set ranked [lsort -integer -decreasing -index 2 $ranked]
  if {$limit > 0} {
    set ranked [lrange $ranked 0 [expr {$limit - 1}]]
  }

  set columns {skew nominal pessimism hold data without}
  puts $out ""
  puts $out $title
  puts $out [format "  %-72s %6s %7s %7s %8s %10s %6s %6s %8s" "" chains buffers {*}$columns]
  foreach entry $ranked {
    lassign $entry name members buffers
    set medians [lmap column $columns {
      median [lsearch -all -inline -not -exact [lmap row $members {dict get $row $column}] {}]
    }]
    puts $out [format "  %-72s %6d %7d %7s %8s %10s %6s %6s %8s" $name [llength $members] $buffers {*}$medians]
  }
}

puts $out ""
puts $out "hold buffers by class"
dict for {class number} $classes {
  puts $out [format "  %-12s %6d" $class $number]
}
puts $out [format "functional chains %d with %d buffers; medians over the chains' worst paths in ps, as above;\
  repair aimed at +%s" [llength $rows] [tcl::mathop::+ 0 {*}[lmap row $rows {dict get $row buffers}]] $margin]
set unneeded [lmap row $rows {
  expr {[dict get $row without] ne "" && [dict get $row without] >= $margin ? $row : [continue]}
}]
puts $out [format "chains whose worst path holds by the margin without its buffers: %d, with %d buffers" \
  [llength $unneeded] [tcl::mathop::+ 0 {*}[lmap row $unneeded {dict get $row buffers}]]]

# Every buffer with its class, and its chain's cause where it is functional
set cause_of {}
foreach record $records row $rows {
  foreach member [lindex $record 0 1] {
    dict set cause_of $member [dict get $row cause]
  }
}
set table [open $::env(HOLD_TRACE_BUFFERS) w]
puts $table "buffer\tclass\tcause"
dict for {name class} $buffer_class {
  puts $table "$name\t$class\t[expr {[dict exists $cause_of $name] ? [dict get $cause_of $name] : "-"}]"
}
close $table

summary_table $out "by cause" $rows cause
summary_table $out "by cause and data path" $rows shape
summary_table $out "by clock gates, launch -> capture (20 largest)" $rows gates 20
summary_table $out "by the last common cell of the two clock paths (20 largest)" $rows split 20
summary_table $out "by split and the first cell of each branch below it, launch / capture (20 largest)" $rows \
  branches 20
summary_table $out "by unit pair, launch -> capture" $rows {launch_unit capture_unit}
summary_table $out "by sub-unit pair, launch -> capture (20 largest)" $rows {launch_subunit capture_subunit} 20

# Configuration copies
# Every copy from the pending set into a frame slot, with or without hold
# buffers, by the last cell that its two clock paths share, so that the
# margin of the copies shows on a layout that has not been padded yet.
set copies {}
set ends [get_pins -quiet {u_config.g_slot*.seg_*/D}]
foreach path [find_timing_paths -to $ends -path_delay min -group_path_count [llength $ends] -endpoint_path_count 1] {
  set launch_pin [register_clock_pin [get_property $path startpoint]]
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$launch_pin eq "" || $capture_pin eq "" || $capture_pin eq "NULL"} {
    continue
  }
  set buffer_delay 0.0
  set previous ""
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name [get_property $pin instance]]]} {
      set buffer_delay [expr {$buffer_delay + $time - $previous}]
    }
    set previous $time
  }
  set launch_iterm [[$block findInst [get_full_name [get_property $launch_pin instance]]] \
    findITerm [get_property $launch_pin name]]
  set capture_iterm [[$block findInst [get_full_name [get_property $capture_pin instance]]] \
    findITerm [get_property $capture_pin name]]
  set launch_cells [clock_cells [$launch_iterm getNet]]
  set capture_cells [clock_cells [$capture_iterm getNet]]
  set common 0
  while {$common < [llength $launch_cells] && $common < [llength $capture_cells] &&
         [lindex $launch_cells $common] eq [lindex $capture_cells $common]} {
    incr common
  }
  set split [expr {$common > 0 ? [string map {\\ {}} [lindex $launch_cells [expr {$common - 1}]]] : "the port"}]
  lassign [tree_arrival [expr {$common > 0 ? [lindex $launch_cells [expr {$common - 1}]] : ""}]] split_early split_late
  set nominal [expr {([get_property $capture_pin arrival_min_rise] + [get_property $capture_pin arrival_max_rise] -
    [get_property $launch_pin arrival_min_rise] - [get_property $launch_pin arrival_max_rise]) / 2}]
  dict lappend copies "$split (depth $common)" \
    [list [expr {[get_property $path slack] - $buffer_delay}] $nominal [expr {$split_late - $split_early}] \
      [expr {$buffer_delay > 0}]]
}
set all [concat {*}[dict values $copies]]
set without [lmap copy $all {lindex $copy 0}]
puts $out ""
puts $out [format "configuration copies %d, %d with hold buffers; without them %d hold by less than the margin,\
  least %s ps" [llength $all] [llength [lmap copy $all {expr {[lindex $copy 3] ? 1 : [continue]}}]] \
  [llength [lmap value $without {expr {$value < $margin ? 1 : [continue]}}]] \
  [expr {[llength $without] ? [format %.1f [tcl::mathfunc::min {*}$without]] : "-"}]]
puts $out [format "  %-56s %6s %8s %8s %10s %8s" "last shared clock cell" copies buffered without nominal pessimism]
foreach entry [lsort -integer -decreasing -index 1 [lmap {split members} $copies {list $split [llength $members]}]] {
  set members [dict get $copies [lindex $entry 0]]
  puts $out [format "  %-56s %6d %8d %8s %10s %8s" [lindex $entry 0] [llength $members] \
    [llength [lmap copy $members {expr {[lindex $copy 3] ? 1 : [continue]}}]] \
    [median [lmap copy $members {lindex $copy 0}]] [median [lmap copy $members {lindex $copy 1}]] \
    [median [lmap copy $members {lindex $copy 2}]]]
}
close $out
