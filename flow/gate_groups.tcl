# Curve gates of the configuration: slot and pending gates of a field below one tap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_cells [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_L}]

proc tap_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc tap_is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc tap_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

proc tap_driver {net} {
  [$net getFirstOutput] getInst
}

proc tap_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# register and SRAM clock pins below a net, through buffers and gates
proc tap_register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tap_is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[tap_is_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [get_full_name [get_pins -of_objects [get_cells [$inst getName]] \
          -filter "lib_pin_name == [[$iterm getMTerm] getName]"]]
      }
    }
  }
  return $pins
}

# mean late arrival at SS, or with arrival_min_rise early arrival at FF
proc tap_arrival {pins {property arrival_max_rise}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tap_mean {pins times} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $times $pin}]] / [llength $pins]}
}

# nets from this one up to the clock port, through buffers
proc tap_ancestors {net} {
  set nets [list $net]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [tap_is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

# buffers and gates from the clock port down to the net
proc tap_depth {net} {
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[tap_is_buffer $inst] ? "A" : "CLK"}]] getNet]
    incr depth
  }
  return $depth
}

proc tap_centre {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [tcl::mathop::+ {*}[lmap inst $insts {lindex [$inst getLocation] 0}]]
  set y [tcl::mathop::+ {*}[lmap inst $insts {lindex [$inst getLocation] 1}]]
  list [expr {double($x) / [llength $insts] / $dbu}] [expr {double($y) / [llength $insts] / $dbu}]
}

proc tap_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# a clock buffer ahead of the given pins of the instances, which share a net
proc tap_insert {insts pin location name} {
  set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) end] -location $location \
    -load_pins [lmap inst $insts {get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"}] \
    -buffer_name ${name}_clkbuf -net_name ${name}_clk]
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}

# Gates of the curve fields
set slot_gates {}
set pending_gates {}
set field_of {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_config\.g_(slot|pending)\[\d+\]\.u_(start|slope|offset)_gate\.u_icg$} $name -> kind field]} {
    dict lappend ${kind}_gates $field $inst
    if {$kind eq "pending"} {
      dict set field_of [$inst getName] $field
    }
  }
}
set pending_regs {}
foreach gate [concat {*}[dict values $pending_gates]] {
  foreach pin [tap_register_pins [[$gate findITerm GCLK] getNet]] {
    dict set pending_regs $pin 1
  }
}

# the tree as built: registers below each buffer, arrivals at SS and FF
set below {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach inst [tap_loads $net] {
    if {[tap_is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      dict set below [$inst getName] [tap_register_pins $output]
      lappend nets $output
    } elseif {[tap_is_gate $inst]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set late {}
set early {}
set sram_pins {}
foreach pin [tap_register_pins [[$block findBTerm clk] getNet]] {
  dict set late $pin [get_property [get_pins $pin] arrival_max_rise]
  dict set early $pin [get_property [get_pins $pin] arrival_min_rise]
  if {[get_property [get_property [get_pins $pin] instance] is_memory]} {
    dict set sram_pins $pin 1
  }
}

# slot gates by the net that drives them, and the nets that need a tap
set touched {}
set fields_of {}
dict for {field gates} $slot_gates {
  set net [[[lindex $gates 0] findITerm CLK] getNet]
  foreach gate [lrange $gates 1 end] {
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] ne $net} {
      dict set touched [[tap_driver [$iterm getNet]] getName] 1
      tap_move $iterm $net
    }
  }
  foreach gate [dict get $pending_gates $field] {
    if {$net ni [tap_ancestors [[$gate findITerm CLK] getNet]]} {
      dict lappend fields_of [$net getName] $field
      break
    }
  }
}
set fields_of [dict map {name fields} $fields_of {lsort -unique $fields}]
dict for {field gates} $slot_gates {
  set name [[[[lindex $gates 0] findITerm CLK] getNet] getName]
  if {[dict exists $fields_of $name] && $field ni [dict get $fields_of $name]} {
    dict lappend fields_of $name $field
  }
}

# Taps
# Each tap stands beside its slot gates, on the parent net of the buffer
# that drove them, so that the slot registers keep their level in the tree.
set taps {}
set tap_of {}
set slot_pins {}
dict for {name fields} $fields_of {
  set driver [tap_driver [$block findNet $name]]
  set parent [[$driver findITerm A] getNet]
  set gates [concat {*}[lmap field $fields {dict get $slot_gates $field}]]
  foreach gate $gates {
    tap_move [$gate findITerm CLK] $parent
  }
  set tap [tap_insert $gates CLK [tap_centre $gates] config_tap_[llength $taps]]
  lappend taps $tap
  foreach field $fields {
    dict set tap_of $field $tap
  }
  dict set slot_pins $tap [concat {*}[lmap gate $gates {tap_register_pins [[$gate findITerm GCLK] getNet]}]]
  dict set touched [$driver getName] 1
  if {[$parent getFirstOutput] ne "NULL"} {
    dict set touched [[tap_driver $parent] getName] 1
  }
  foreach gate $gates {
    foreach inst [tap_loads [[$gate findITerm GCLK] getNet]] {
      if {[tap_is_buffer $inst]} {
        dict set touched [$inst getName] 1
      }
    }
  }
  utl::info FLW 943 "[$tap getName] beside the $fields slot gates, on the parent net of [$driver getName]."
}

proc tap_placed {gate tap_of field_of} {
  set tap [dict get $tap_of [dict get $field_of [$gate getName]]]
  expr {[[$tap findITerm Y] getNet] in [tap_ancestors [[$gate findITerm CLK] getNet]]}
}

# Pending gates outside their tap's branch, by leaf buffer and tap
set strays {}
dict for {field gates} $pending_gates {
  if {![dict exists $tap_of $field]} {
    continue
  }
  foreach gate $gates {
    if {![tap_placed $gate $tap_of $field_of]} {
      dict lappend strays [list [[tap_driver [[$gate findITerm CLK] getNet]] getName] [dict get $tap_of $field]] $gate
    }
  }
}

# Leaf buffers
# A leaf buffer moves below the tap as it is where at least three quarters
# of its loads are such gates. Three or more on another leaf buffer get a
# copy of it, and fewer join the nearest leaf buffer below their tap.
set hung {}
set singles {}
set pending_side {}
set leaves 0
dict for {key gates} $strays {
  lassign $key name tap
  set leaf [$block findInst $name]
  set loads [tap_loads [[$leaf findITerm Y] getNet]]
  set parent [[$leaf findITerm A] getNet]
  dict set touched $name 1
  if {4 * [llength $gates] >= 3 * [llength $loads]} {
    dict set touched [[tap_driver $parent] getName] 1
    dict lappend hung $tap [list $leaf $parent]
    dict set pending_side $name $tap
    utl::info FLW 944 "$name ([llength $gates] pending gates of [llength $loads] loads) below [$tap getName]."
  } elseif {[llength $gates] >= 3} {
    foreach gate $gates {
      tap_move [$gate findITerm CLK] [[$tap findITerm Y] getNet]
    }
    set copy [tap_insert $gates CLK [tap_centre $gates] config_leaf_$leaves]
    $copy swapMaster [$leaf getMaster]
    incr leaves
    dict lappend hung $tap [list $copy $parent]
    dict set pending_side [$copy getName] $tap
    dict set touched [$copy getName] 1
    utl::info FLW 944 "[$copy getName] for [llength $gates] pending gates of $name, below [$tap getName]."
  } else {
    lappend singles {*}$gates
  }
}

# leaf buffers from a level below the slot gates, behind one buffer per
# parent that they shared
set between {}
dict for {tap members} $hung {
  set depth [llength [tap_ancestors [[$tap findITerm A] getNet]]]
  set parents {}
  foreach member $members {
    lassign $member leaf parent
    tap_move [$leaf findITerm A] [[$tap findITerm Y] getNet]
    if {[llength [tap_ancestors $parent]] > $depth + 1} {
      dict lappend parents [$parent getName] $leaf
    }
  }
  dict for {name members} $parents {
    set buffer [tap_insert $members A [tap_centre $members] config_between_[llength $between]]
    $buffer swapMaster [[tap_driver [$block findNet $name]] getMaster]
    lappend between $buffer
    dict set pending_side [$buffer getName] $tap
  }
}

foreach gate $singles {
  set tap [dict get $tap_of [dict get $field_of [$gate getName]]]
  set homes {}
  foreach other [concat {*}[dict values $pending_gates]] {
    if {[dict exists $field_of [$other getName]] && [dict exists $tap_of [dict get $field_of [$other getName]]] &&
        [dict get $tap_of [dict get $field_of [$other getName]]] eq $tap && [tap_placed $other $tap_of $field_of]} {
      dict set homes [[tap_driver [[$other findITerm CLK] getNet]] getName] 1
    }
  }
  if {[dict size $homes] == 0} {
    utl::warn FLW 945 "[$gate getName] has no leaf buffer below its tap and stays."
    continue
  }
  set home [lindex [lsort -integer -index 0 [lmap name [dict keys $homes] {
    list [tap_distance [$block findInst $name] $gate] [$block findInst $name]
  }]] 0 1]
  tap_move [$gate findITerm CLK] [[$home findITerm Y] getNet]
  dict set touched [$home getName] 1
  dict set pending_side [$home getName] $tap
}

# tree buffers left without loads
set removed 0
foreach name [dict keys $touched] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  while {[$net getBTermCount] == 0 && [llength [tap_loads $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tap_is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    dict unset touched [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
estimate_parasitics -placement

# Sizes
# Every buffer whose loads changed is sized, nearest the root first and
# twice over, for the arrivals that its registers had at SS and FF. Its
# parent's other registers count too, since its input load moves them, and
# so does each SRAM clock pin on its own, since SRAM hold rests on its lead.
# Registers behind pending gates pay double for each ps that they come ahead
# of their slot registers at FF.
proc tap_kept {inst below} {
  set pins [tap_register_pins [[$inst findITerm Y] getNet]]
  if {![dict exists $below [$inst getName]]} {
    return $pins
  }
  set kept {}
  foreach pin [dict get $below [$inst getName]] {
    dict set kept $pin 1
  }
  lmap pin $pins {expr {[dict exists $kept $pin] ? $pin : [continue]}}
}

set sized [concat $taps $between [lmap name [dict keys $touched] {
  expr {[$block findInst $name] eq "NULL" ? [continue] : [$block findInst $name]}
}]]
set sized [lsort -integer -index 0 [lmap inst $sized {list [tap_depth [[$inst findITerm A] getNet]] $inst}]]
for {set round 0} {$round < 2} {incr round} {
  foreach entry $sized {
    set inst [lindex $entry 1]
    set groups {}
    set pins [tap_kept $inst $below]
    if {[llength $pins] == 0} {
      continue
    }
    lappend groups $pins
    set parent [[$inst findITerm A] getNet]
    if {[$parent getFirstOutput] ne "NULL" && [tap_is_buffer [tap_driver $parent]]} {
      set own {}
      foreach pin [tap_register_pins [[$inst findITerm Y] getNet]] {
        dict set own $pin 1
      }
      set others [lmap pin [tap_kept [tap_driver $parent] $below] {expr {[dict exists $own $pin] ? [continue] : $pin}}]
      if {[llength $others] > 0} {
        lappend groups $others
      }
    }
    foreach pin [concat {*}$groups] {
      if {[dict exists $sram_pins $pin]} {
        lappend groups [list $pin]
      }
    }
    set targets [lmap group $groups {list [tap_mean $group $late] [tap_mean $group $early]}]

    set launch {}
    if {[dict exists $pending_side [$inst getName]]} {
      set launch [lmap pin $pins {expr {[dict exists $pending_regs $pin] ? $pin : [continue]}}]
      set floor [tap_arrival [dict get $slot_pins [dict get $pending_side [$inst getName]]] arrival_min_rise]
    }

    set best ""
    foreach cell [concat [list [[$inst getMaster] getName]] $tap_cells] {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set cost 0.0
      foreach group $groups target $targets {
        lassign $target slow fast
        set cost [expr {$cost + abs([tap_arrival $group] - $slow) + abs([tap_arrival $group arrival_min_rise] - $fast)}]
      }
      if {[llength $launch] > 0} {
        set cost [expr {$cost + 2 * max(0.0, $floor - [tap_arrival $launch arrival_min_rise])}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $cell
        set best_cost $cost
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    if {$round == 1} {
      utl::info FLW 946 [format "%s: %s, registers at %.1f ps against %.1f ps at SS and %.1f against %.1f at FF." \
        [$inst getName] $best [tap_arrival $pins] {*}[lindex $targets 0 0] [tap_arrival $pins arrival_min_rise] \
        {*}[lindex $targets 0 1]]
    }
  }
}
foreach name [concat [lmap buffer [concat $taps $between] {$buffer getName}] [dict keys $touched]] {
  if {[string match config_* $name] && [$block findInst $name] ne "NULL"} {
    set_dont_touch [get_cells $name]
  }
}
utl::info FLW 947 "[llength $taps] taps, $leaves leaf buffers and [llength $between] buffers between added,\
  [llength $singles] pending gates moved on their own, $removed tree buffers left without loads removed."
