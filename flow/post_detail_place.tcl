# Spare and tie cells stay where detailed placement put them

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
if {$fixed == 0} {
  error "No spare cells found after detailed placement."
}
utl::info FLW 952 "$fixed spare and tie cells fixed in place."
