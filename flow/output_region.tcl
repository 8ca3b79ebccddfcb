# Output stage in a fence over its pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The fence spans the m_out pins that place_pins.tcl put on the south edge
# from the pin plan, and rises from the core's south edge.
set west Inf
set east -Inf
foreach bterm [$block getBTerms] {
  if {![string match m_out_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
  }
}
if {$west == Inf} {
  error "No m_out pin is placed."
}

# Members: the stage's registers, and the gates whose every load is a
# member, found backwards from the registers until nothing more joins.
set ::output_members {}
foreach inst [$block getInsts] {
  if {[string match $::env(OUTPUT_STAGE) [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict set ::output_members [$inst getName] $inst
  }
}
if {[dict size $::output_members] == 0} {
  error "No register matches $::env(OUTPUT_STAGE)."
}
set registers [dict size $::output_members]

proc private_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [dict exists $::output_members [$inst getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        if {![dict exists $::output_members [[$load getInst] getName]]} {
          return 0
        }
        incr loads
      }
    }
  }
  return [expr {$loads > 0}]
}

set frontier [dict values $::output_members]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set gate [$driver getInst]
      if {[private_gate $gate]} {
        dict set ::output_members [$gate getName] $gate
        lappend next $gate
      }
    }
  }
  set frontier $next
}

set area 0
foreach inst [dict values $::output_members] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

# The fence is sized for the members at the given density, on whole rows.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set width [expr {$east - $west}]
set rows [expr {int(ceil($area / $::env(OUTPUT_STAGE_DENSITY) / $width / $row_height))}]
set south [$core yMin]
set north [expr {$south + $rows * $row_height}]
set west [expr {max($west, [$core xMin])}]
set east [expr {min($east, [$core xMax])}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $east && [$box xMax] > $west && [$box yMin] < $north + 2 * $row_height} {
    error "The output stage's fence reaches macro [$inst getName]."
  }
}

set region [odb::dbRegion_create $block output_stage]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $south $east $north
set group [odb::dbGroup_create $region output_stage]
foreach inst [dict values $::output_members] {
  $group addInst $inst
}
utl::info FLW 961 [format "Output stage: %d registers and %d gates (%.1f um2) fenced in %.2f to %.2f um by %.2f um." \
  $registers [expr {[dict size $::output_members] - $registers}] [expr {$area / $dbu / $dbu}] \
  [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($north - $south) / $dbu}]]
