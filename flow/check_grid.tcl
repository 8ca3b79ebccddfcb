# Supply and tap checks on the finished grid

set block [ord::get_db_block]

foreach net {VDD VSS} {
  check_power_grid -net $net
}

source $::env(FLOW_DIR)/check_supplies.tcl

# every row segment holds a tap cell
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set untapped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend untapped [$row getName]
  }
}
if {[llength $untapped] > 0} {
  error "[llength $untapped] rows hold no tap cell, such as [lindex $untapped 0]."
}
