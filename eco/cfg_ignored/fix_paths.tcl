# Paths of the metal fix at one corner in one mode, on the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(FIX_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIX_PATHS_SPEF)

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set kind [expr {$corner eq "fast" ? "min" : "max"}]

proc sta_pin {inst_name pin_name} {
  get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin_name
}

# spares that the fix took
set file [open $::env(FIX_TAKEN)]
set taken {}
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] name master island role
  dict set taken $name $role
}
close $file
if {[dict size $taken] == 0} {
  error "$::env(FIX_TAKEN) lists no spare."
}

# Endpoints: the register inputs that a taken spare drives, and the inputs
# of the taken flops.
set endpoints {}
dict for {name role} $taken {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "The layout has no spare $name."
  }
  if {[[$inst getMaster] isSequential]} {
    foreach pin {D SI} {
      dict set endpoints [list $name $pin] 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        dict set endpoints [list [[$load getInst] getName] [[$load getMTerm] getName]] 1
      }
    }
  }
}

# clock arrival at a register's clock pin, late at SS and early at FF
proc clock_arrival {inst_name} {
  set pin [sta_pin $inst_name CLK]
  if {[llength $pin] != 1} {
    return ""
  }
  get_property $pin arrival_${::kind}_rise
}

set out [open $::env(FIX_PATHS_OUT) w]
puts $out "Clock arrival at the launching and the capturing register's clock pin, [expr {$kind eq "min" ? "early" : "late"}]"
puts $out [format "%-56s %-52s %8s %8s %8s" endpoint startpoint slack launch capture]
set worst Inf
foreach key [lsort [dict keys $endpoints]] {
  lassign $key inst_name pin_name
  set paths [find_timing_paths -to [sta_pin $inst_name $pin_name] -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    error "No path ends at $inst_name/$pin_name."
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  set start [get_full_name [get_property $path startpoint]]
  set launch ""
  if {![catch {get_cells -of_objects [get_property $path startpoint]} start_cell] && [llength $start_cell] == 1} {
    set launch [clock_arrival [get_name $start_cell]]
  }
  set capture [clock_arrival $inst_name]
  set launch [expr {$launch eq "" ? "-" : [format %.1f $launch]}]
  set capture [expr {$capture eq "" ? "-" : [format %.1f $capture]}]
  puts $out [format "%-56s %-52s %8.1f %8s %8s" [string map {\\ {}} $inst_name/$pin_name] $start $slack $launch $capture]
}
puts $out [format "worst %s slack %.1f ps over %d endpoints" [expr {$kind eq "min" ? "hold" : "setup"}] $worst [dict size $endpoints]]
close $out
