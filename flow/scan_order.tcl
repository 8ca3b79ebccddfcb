# Scan chains re-ordered along the built clock tree

# Each chain keeps its flops and its ends. Its flops are grouped by the leaf
# net that clocks them, the groups run east along the lower half of the
# band and back west along the upper half as before, and inside a group the
# flops follow in falling clock arrival. A hop inside a group then never
# captures later than it launches at SS, where the order is taken, and most
# hops need no hold buffer.

set block [ord::get_db_block]
set chains 8

# the flop whose scan input the net reaches, through the buffers and
# inverters that repair may have put on the hop
proc scan_load {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

estimate_parasitics -placement

set moved_buffers {}
set lengths {}
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findInst scan_in_buffer_$chain]
  set end [$block findInst scan_out_buffer_$chain]
  if {$start eq "NULL" || $end eq "NULL"} {
    error "Chain $chain has no port buffers."
  }

  # the chain as stitched
  set members {}
  set inst [scan_load [[$start findITerm Y] getNet]]
  while {$inst ne "NULL"} {
    lappend members $inst
    if {[llength $members] > 100000} {
      error "Chain $chain does not end."
    }
    set inst [scan_load [[$inst findITerm QN] getNet]]
  }
  if {[llength $members] == 0} {
    error "Chain $chain holds no flop."
  }

  # groups by clock leaf net, with each flop's arrival
  set groups {}
  set ys {}
  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend groups [$clock_net getName] [list $inst $arrival]
    lappend ys [lindex [center $inst] 1]
  }
  set ys [lsort -integer $ys]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]

  set outward {}
  set inward {}
  dict for {net flops} $groups {
    set x 0
    set y 0
    foreach flop $flops {
      lassign [center [lindex $flop 0]] fx fy
      incr x $fx
      incr y $fy
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]
    set ordered [lmap flop [lsort -real -decreasing -index 1 $flops] {lindex $flop 0}]
    if {$y < $middle} {
      lappend outward [list $x $ordered]
    } else {
      lappend inward [list $x $ordered]
    }
  }
  set order {}
  foreach group [concat [lsort -integer -index 0 $outward] [lsort -integer -decreasing -index 0 $inward]] {
    lappend order {*}[lindex $group 1]
  }

  # count the hops whose capture clock is later than the launch clock
  foreach list [list $members $order] counter {hops_before hops_after} {
    set previous {}
    foreach inst $list {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {$previous ne "" && $arrival > $previous + 2.0} {
        incr $counter
      }
      set previous $arrival
    }
  }

  # restitch: each SI straight onto the QN net before it
  set previous [[$start findITerm Y] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$end findITerm A]
  $out disconnect
  $out connect $previous
  lappend lengths [llength $order]
}

# buffers and inverters of the old hops that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      continue
    }
    [$inst findITerm A] disconnect
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
}

# Every scan flop but the spares must have been found on a chain, or the
# restitch has dropped some.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  error "The chains hold [tcl::mathop::+ {*}$lengths] of the $scan_flops scan flops."
}

utl::info FLW 941 "Scan chains re-ordered by clock leaf: [join $lengths { }] flops,\
  hops capturing later than launching $hops_before before and $hops_after after, $removed buffers and inverters removed."
