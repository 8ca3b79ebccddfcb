# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_in A
set buffer_out Y

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A buffer next to each scan port, so that every switching port has one
proc port_buffer {block master name inst_location} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$inst_location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  return [list $x $y]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "Only $count scan flops for $chains chains."
}

# Chains take bands of equal flop count from south to north, and each runs
# east along the lower half of its band and back west along the upper half,
# so that it starts and ends near its pins on the west edge. SDFH has QN
# alone, so the data is inverted at every flop of a chain; the shift test
# must expect that. Only scan flops are stitched, so the reset synchronizer's
# first stage is on no chain.
set flops [lsort -integer -index 2 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend order [list $chain {*}[pin_location $block "scan_in\[$chain\]"]]
}
set order [lsort -integer -index 2 $order]

set lengths {}
for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $order $band 0]
  set first [expr {$band * $count / $chains}]
  set last [expr {($band + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set members [concat $outward $inward]

  set scan_in [port_net $block "scan_in\[$chain\]"]
  set buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain" [pin_location $block "scan_in\[$chain\]"]]
  [$buffer findITerm $buffer_in] connect $scan_in
  set previous [output_net $block $buffer $buffer_out]

  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst QN]
  }

  # The port net loses its old driver (a tie cell or a buffer of one).
  set scan_out [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" [pin_location $block "scan_out\[$chain\]"]]
  [$buffer findITerm $buffer_in] connect $previous
  [$buffer findITerm $buffer_out] connect $scan_out
  lappend lengths [llength $members]
}

# Scan enable tree: the buffers that placement put on scan_en go, the loads
# are split by location into groups of at most 24, each behind a buffer at
# its centre, and those buffers the same way up to one at the port.
proc split_by_location {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set members [lsort -integer -index $index $members]
  set half [expr {[llength $members] / 2}]
  return [concat [split_by_location [lrange $members 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $members $half end] $limit]]
}

set enable_net [port_net $block scan_en]
set enable_loads {}
set old_buffers {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
      lappend old_buffers $inst
      set flip [expr {$kind eq "INV" || $kind eq "CKINV"}]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
    } elseif {$inverted} {
      error "Scan enable reaches [$inst getName] inverted."
    } else {
      lappend enable_loads [list $iterm {*}[center $inst]]
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}

set enable_master [$db findMaster BUFx4_ASAP7_75t_L]
set tree_cells {}
set tree_nets {}
set level 0
while {[llength $enable_loads] > 1 || $level == 0} {
  set buffers {}
  set group_index 0
  foreach group [split_by_location $enable_loads 24] {
    set x [expr {round([::tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group]))}]
    set name "scan_enable_${level}_$group_index"
    set buffer [odb::dbInst_create $block $enable_master "${name}_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend tree_cells $buffer
    lappend tree_nets $net
    lappend buffers [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  set enable_loads $buffers
  incr level
}

# Timing repair must leave the tree as built, or it merges the groups again.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

global_connect

# drivers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(TIE|BUF|INV)} [$master getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}

utl::info FLW 931 "Scan chains: $chains stitched, [join $lengths { }] flops, $removed unloaded drivers removed."
