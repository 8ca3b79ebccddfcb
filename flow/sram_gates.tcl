# SRAM clock gates fixed beside their SRAM clock pins, ahead of global placement

# Each SRAM clock pin is driven by a clock gate of its own. The gate takes
# the place of the strong buffer that used to sit beside the pin, so that
# the 25 fF pin sees a short wire, and it is fixed there before global
# placement, so that the flop driving its enable is pulled next to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sram_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# the boxes of the cells already placed: taps, end caps and the gates
set occupied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_site {occupied x0 y0 x1 y1} {
  foreach box $occupied {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The nearest free place on the rows to the point (x, y), for the cell's
# centre, as the lower left corner, the orientation of its row and the
# distance. Rows more than rows_apart rows away are not searched.
proc nearest_free_place {block occupied width height x y rows_apart} {
  set best {}
  set best_distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y + $height / 2 - $y) > $rows_apart * $height} {
      continue
    }
    set pitch [$row getSpacing]
    set first [$box xMin]
    set last [expr {[$box xMax] - $width}]
    if {$last < $first} {
      continue
    }
    set step [expr {round(double($x - $width / 2 - $first) / $pitch)}]
    set step [expr {max(0, min($step, ($last - $first) / $pitch))}]
    for {set offset 0} {$offset <= 200} {incr offset} {
      set found 0
      foreach site [list [expr {$step - $offset}] [expr {$step + $offset}]] {
        set left [expr {$first + $site * $pitch}]
        if {$left < $first || $left > $last} {
          continue
        }
        if {![free_site $occupied $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
          continue
        }
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $left $row_y [$row getOrient]]
        }
        set found 1
      }
      if {$found} {
        break
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [concat $best $best_distance]
}

set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [sram_gate $iterm]
    if {$gate eq "NULL"} {
      error "SRAM clock pin [$inst getName]/$pin is not driven by a clock gate."
    }

    # A point 1.5 um in front of the pin edge and 1 um below the pin, as the
    # strong buffer had.
    set box [$iterm getBBox]
    set side [expr {[$inst getOrient] eq "R0" ? -1.5 : 1.5}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + round($side * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $dbu}]
    set master [$gate getMaster]
    set place [nearest_free_place $block $occupied [$master getWidth] [$master getHeight] $x $y 12]
    if {$place eq ""} {
      error "No free place on the rows near [$inst getName]/$pin for its clock gate [$gate getName]."
    }
    lassign $place left bottom orient distance
    $gate setOrient $orient
    $gate setLocation $left $bottom
    $gate setPlacementStatus FIRM
    set box [$gate getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    utl::info FLW 961 [format "Clock gate %s fixed %.2f um from its place beside %s/%s." \
      [$gate getName] [expr {double($distance) / $dbu}] [$inst getName] $pin]
    incr gates
  }
}
if {$gates == 0} {
  error "No SRAM clock gate found."
}
global_connect
utl::info FLW 962 "$gates SRAM clock gates fixed beside their SRAM clock pins."
