# Every supply pin on its net
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins are not connected, such as [lindex $open_supplies 0]."
}
