# Block pins from the pin plan: streams on the south edge, scan on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

proc on_track {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# plan order, west to east
set plan {}
set plan_file [open $::env(PIN_PLAN)]
foreach line [split [read $plan_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[$block findBTerm $line] eq "NULL"} {
    error "Pin plan names $line, which the design does not have."
  }
  lappend plan $line
}
close $plan_file

set clock_index [lsearch -exact $plan clk]
set reset_index [lsearch -exact $plan rst_n]
if {$clock_index < 0 || $reset_index != $clock_index + 1} {
  error "Pin plan must hold clk and rst_n next to each other."
}

# The clock enters at the middle of the south edge, so the pins ahead of it
# fill the west half and those after rst_n the east half.
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set gap 2.0
set west_pins [lrange $plan 0 [expr {$clock_index - 1}]]
set east_pins [lrange $plan [expr {$reset_index + 1}] end]
set spans [list \
  [list $west_pins [expr {$core_x0 + $gap}] [expr {$middle - $gap}]] \
  [list {clk rst_n} [expr {$middle - 0.5}] [expr {$middle + 0.5}]] \
  [list $east_pins [expr {$middle + $gap}] [expr {$core_x1 - $gap}]]]

set south_layer M5
set south_offset 0.012
set south_pitch 0.048
foreach span $spans {
  lassign $span names start end
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$start + $index * $step}] $south_offset $south_pitch]
    place_pin -pin_name $name -layer $south_layer -location [list $x $die_y0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

# Scan pins go on the west edge where no macro sits flush with it, south to
# north: scan_en, then scan_in and scan_out of each chain side by side.
set scan_pins {scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set clearance 2.16
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) <= $core_x0 + $clearance} {
    lappend taken [list [expr {[$box yMin] / double($dbu) - $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
  }
}

set free {}
set y [expr {$core_y0 + $clearance}]
foreach span [lsort -real -index 0 $taken] {
  lassign $span low high
  if {$low > $y} {
    lappend free [list $y $low]
  }
  set y [expr {max($y, $high)}]
}
if {$core_y1 - $clearance > $y} {
  lappend free [list $y [expr {$core_y1 - $clearance}]]
}

set free_length 0.0
foreach span $free {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
set step [expr {$free_length / ([llength $scan_pins] + 1)}]
set west_layer M4
set west_offset 0.012
set west_pitch 0.048
set distance $step
foreach name $scan_pins {
  set walked 0.0
  foreach span $free {
    lassign $span low high
    if {$distance <= $walked + $high - $low} {
      set y [on_track [expr {$low + $distance - $walked}] $west_offset $west_pitch]
      break
    }
    set walked [expr {$walked + $high - $low}]
  }
  place_pin -pin_name $name -layer $west_layer -location [list $die_x0 $y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  set distance [expr {$distance + $step}]
}

# every pin must be placed by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Pins without a place in the plan: [join $unplaced { }]"
}
