# SRAM placement from the floorplan plan, macros found by master and instance name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# Each role takes the macro of its master whose name matches the pattern.
# Until the names are settled, a role whose pattern matches nothing takes the
# first free macro of its master in name order.
set plan_file [open $::env(FLOORPLAN_DIR)/macros.txt]
set roles {}
foreach line [split [read $plan_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend roles $line
}
close $plan_file

set taken {}
set placed {}
foreach pass {pattern order} {
  foreach line $roles {
    lassign $line role master pattern x y orient
    if {[dict exists $placed $role]} {
      continue
    }
    foreach inst $macros {
      if {[lsearch -exact $taken $inst] >= 0 || [[$inst getMaster] getName] ne $master} {
        continue
      }
      if {$pass eq "pattern" && ![string match $pattern [string map {\\ {}} [$inst getName]]]} {
        continue
      }
      if {$pass eq "order"} {
        utl::warn FLW 911 "Macro role $role matched by order: [$inst getName]"
      }
      lappend taken $inst
      dict set placed $role $inst
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      break
    }
    if {$pass eq "order" && ![dict exists $placed $role]} {
      error "No $master left for the macro role $role."
    }
  }
}

if {[llength $taken] != [llength $macros]} {
  error "The design holds [llength $macros] macros, the plan places [llength $taken]."
}

# legality: inside the core, R0 or MY, no overlap
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Macro $name lies outside the core."
  }
  if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    error "Macro $name has orientation [$inst getOrient]; its pins need R0 or MY."
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "Macros $name and [$other getName] overlap."
    }
  }
  $inst setPlacementStatus FIRM
}

# soft blockages over channels that their pins need for routing
set blockage_file [open $::env(FLOORPLAN_DIR)/blockages.txt]
foreach line [split [read $blockage_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  utl::info FLW 912 "Soft placement blockage over channel $channel."
}
close $blockage_file
