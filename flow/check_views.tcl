# Worst port paths of one corner, for flow/check_views.py

set folder $::env(VIEW_OUT)
file mkdir $folder

foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# Parasitics go in ahead of the SDC, whose reference register is chosen as it
# is read, and again after it, so that its output loads count.
set spef $::env(VIEW_SPEF)
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Drivers without parasitics are fine only where their net has no load.
if {$spef ne ""} {
  read_spef $spef
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set counts [regexp -all -inline {Found (\d+) } $annotation]
  set loaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
      incr loaded
    }
  }
  set handle [open $folder/spef.txt w]
  puts $handle "[lindex $counts 1] [lindex $counts 3] $loaded"
  close $handle
}

check_setup -verbose -no_input_delay -no_output_delay -no_clock -generated_clocks

# one report a group and bound, as JSON and as text
foreach {name direction patterns} $::env(VIEW_GROUPS) {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach bound {max min} {
    report_checks $side $ports -path_delay $bound -format json > $folder/$name.$bound.json
    report_checks $side $ports -path_delay $bound -digits 3 -no_line_splits > $folder/$name.$bound.rpt
  }
}
report_clock_latency -include_internal_latency -digits 3 > $folder/clock_latency.rpt

# worst setup and hold slack at every port of the groups
set handle [open $folder/ports.txt w]
foreach {name direction patterns} $::env(VIEW_GROUPS) {
  foreach port [get_ports $patterns] {
    puts $handle [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
}
close $handle
