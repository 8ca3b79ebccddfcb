# Spare cells: one island at each point of a lattice over the placed logic

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The lattice holds the points (i, j) of a square grid whose i + j is even,
# so that no place on the rows is farther from a point than one pitch,
# counted along the axes. A point on the rows takes its island there. A
# point inside a macro or its halo takes it at the nearest logic cell, if
# one lies within half a pitch, so that logic along the macros' edges is
# served too.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {[$core dx] / $pitch + 1}]
set lines [expr {[$core dy] / $pitch + 1}]

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  lappend logic [$inst getLocation]
}

proc on_rows {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Each island starts at its place in two rows and is legalized with the
# rest of the design. Every input is tied low: the
# gates through one tie cell, the flop through another of its own, so that
# its clock pin shares no net with a gate that a fix takes into use.
set spare_masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "Spare cell $name is not in the libraries."
  }
  lappend spare_masters $master
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set per_row [expr {([llength $spare_masters] + 3) / 2}]

proc spare_type {master} {
  string tolower [lindex [split [$master getName] _] 0]
}

proc island_place {core x y pitch row_height site_width} {
  set x [expr {min($x, [$core xMax] - 4 * $pitch / 10)}]
  set y [expr {min($y, [$core yMax] - 2 * $row_height)}]
  set y [expr {[$core yMin] + $row_height * round(double($y - [$core yMin]) / $row_height)}]
  set x [expr {[$core xMin] + $site_width * round(double($x - [$core xMin]) / $site_width)}]
  return [list $x $y]
}

# The placement repair can move logic out of the islands' reach. After it,
# the islands built stand in for the lattice, each at its gate tie cell,
# only the cover step below runs again, and the new islands are legalized
# and fixed here.
set again [expr {[info exists ::spares_after_repair] && $::spares_after_repair}]
set places {}
if {$again} {
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_tie_gates$} [$inst getName] -> i j]} {
      dict set places "[scan $i %d] [scan $j %d]" [$inst getLocation]
    }
  }
  if {[dict size $places] == 0} {
    error "No spare islands found to extend."
  }
} else {
  set nearest {}
  for {set i 0} {$i <= $columns} {incr i} {
    for {set j [expr {$i % 2}]} {$j <= $lines} {incr j 2} {
      set x [expr {$x0 + $i * $pitch}]
      set y [expr {$y0 + $j * $pitch}]
      set reach [expr {[on_rows $block $x $y] ? $pitch : $pitch / 2}]
      set best {}
      set best_distance Inf
      foreach location $logic {
        lassign $location cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $location
        }
      }
      if {$best_distance > $reach} {
        continue
      }
      if {$reach == $pitch} {
        set best [list $x $y]
      }
      dict set nearest "$i $j" [list $best_distance {*}$best]
    }
  }

  foreach key [lsort -dictionary [dict keys $nearest]] {
    lassign [dict get $nearest $key] distance x y
    dict set places $key [island_place $core $x $y $pitch $row_height $site_width]
  }
}
set built [dict keys $places]

# Along the SRAMs and in the channels between them the lattice leaves logic
# farther from an island than its pitch. Where the outline asks for it, an
# island goes to the logic farthest from any island, at the middle of the
# logic it would serve there, until no logic lies farther than the cover.
set cover [expr {round($::env(SPARE_COVER) * $dbu)}]

# Repair after the islands are built puts buffers on rows that held no logic
# at placement, beside the SRAMs above all. Points along every fourth row,
# one each half pitch, are covered as if they were logic, so that such a
# buffer finds a spare of each type within the reach as well.
set spots $logic
set row_step 0
foreach row [$block getRows] {
  if {[incr row_step] % 4 != 1} {
    continue
  }
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {$pitch / 2}]} {
    lappend spots [list $x [$box yMin]]
  }
}

# After the repair the islands are legalized, so a logic cell counts as
# served only with a spare of every type within the reach, as the spare
# check counts it. The spares are kept by type in squares of the reach's
# side, and only the nine squares around a cell are searched.
proc served {buckets types side reach x y} {
  set column [expr {$x / $side}]
  set line [expr {$y / $side}]
  foreach type $types {
    set found 0
    foreach dx {0 -1 1} {
      foreach dy {0 -1 1} {
        set key "$type [expr {$column + $dx}] [expr {$line + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach location [dict get $buckets $key] {
          lassign $location sx sy
          if {abs($sx - $x) + abs($sy - $y) <= $reach} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

if {$cover > 0} {
  set gaps {}
  if {$again} {
    set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
    set buckets {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_\d+_\d+_(\w+)_\d+$} [$inst getName] -> type]} {
        lassign [$inst getLocation] x y
        dict lappend buckets "$type [expr {$x / $reach}] [expr {$y / $reach}]" [list $x $y]
      }
    }
    set types [lsort -unique [lmap key [dict keys $buckets] {lindex $key 0}]]
    foreach location $spots {
      lassign $location cx cy
      lappend gaps [expr {[served $buckets $types $reach $reach $cx $cy] ? 0 : Inf}]
    }
  } else {
    foreach location $spots {
      lassign $location cx cy
      set gap Inf
      dict for {key place} $places {
        lassign $place x y
        set gap [expr {min($gap, abs($cx - $x) + abs($cy - $y))}]
      }
      lappend gaps $gap
    }
  }
  set added [llength [lsearch -all -regexp $built {^(8\d|9\d) }]]
  set first_added $added
  while {1} {
    set worst -1
    set far 0
    set index 0
    foreach gap $gaps {
      if {$gap > $far} {
        set far $gap
        set worst $index
      }
      incr index
    }
    if {$far <= $cover} {
      break
    }
    lassign [lindex $spots $worst] fx fy
    set xs {}
    set ys {}
    foreach location $spots gap $gaps {
      lassign $location cx cy
      if {$gap > $cover && abs($cx - $fx) + abs($cy - $fy) <= $cover} {
        lappend xs $cx
        lappend ys $cy
      }
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [island_place $core $x $y $pitch $row_height $site_width] x y
    dict set places "[expr {80 + $added / 100}] [expr {$added % 100}]" [list $x $y]
    set updated {}
    foreach location $spots gap $gaps {
      lassign $location cx cy
      lappend updated [expr {min($gap, abs($cx - $x) + abs($cy - $y))}]
    }
    set gaps $updated
    incr added
  }
  if {!$again} {
    utl::info FLW 953 [format "Spare cells: %d islands added where the lattice leaves logic over %.2f um away." \
      [expr {$added - $first_added}] [expr {double($cover) / $dbu}]]
  }
}

set islands 0
set spares 0
foreach key [lsort -dictionary [dict keys $places]] {
  if {$again && $key in $built} {
    continue
  }
  lassign $key i j
  lassign [dict get $places $key] x y
  set prefix [format "spare_%02d_%02d" $i $j]

  set ties {}
  foreach use {gates flop} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$use]
    set net [odb::dbNet_create $block ${prefix}_low_$use]
    [$tie findITerm $tie_pin] connect $net
    dict set ties $use [list $tie $net]
  }

  set cells [list [lindex [dict get $ties gates] 0] [lindex [dict get $ties flop] 0]]
  set count {}
  foreach master $spare_masters {
    set type [spare_type $master]
    dict incr count $type
    set inst [odb::dbInst_create $block $master ${prefix}_${type}_[dict get $count $type]]
    set sequential [expr {[$master isSequential]}]
    set net [lindex [dict get $ties [expr {$sequential ? "flop" : "gates"}]] 1]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }
    # The tree builder stops on a flop that may not be touched, so only
    # the gates are marked. The flop has no timed path to be repaired.
    if {!$sequential} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
    incr spares
  }
  dict for {use tie} $ties {
    lassign $tie inst net
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }

  # two rows, west to east
  set column 0
  set cursor $x
  set level $y
  foreach inst $cells {
    if {$column == $per_row} {
      set cursor $x
      set level [expr {$y + $row_height}]
    }
    $inst setLocation $cursor $level
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth] + $site_width}]
    incr column
  }
  incr islands
}

global_connect
if {$again} {
  utl::info FLW 954 "Spare cells: $spares in $islands islands added after the placement repair."
  if {$islands > 0} {
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
      }
    }
  }
} else {
  utl::info FLW 951 [format "Spare cells: %d in %d islands on a %.2f um lattice, %d tie cells." \
    $spares $islands [expr {double($pitch) / $dbu}] [expr {2 * $islands}]]
}
