# Constraint checks: every SDC name matches an object, every endpoint is timed

# The SDC is read once more with queries that check each of their patterns.
proc check_patterns {query arguments} {
  set flags {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-of_objects -filter -hsc}} {
      lappend flags $word [lindex $arguments [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $flags || "-of_objects" in $flags} {
    return
  }
  foreach pattern $patterns {
    if {[llength [sdc_$query -quiet {*}$flags $pattern]] == 0} {
      lappend ::sdc_misses "$query $pattern"
    }
  }
}

set ::sdc_misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    check_patterns QUERY $args
    return [sdc_QUERY {*}$args]
  }]
}
source $::env(DESIGN_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}
if {[llength $::sdc_misses] > 0} {
  error "SDC names that match nothing: [join $::sdc_misses {; }]"
}

# unconstrained endpoints, as the timer counts them
with_output_to_variable report {check_setup -unconstrained_endpoints}
if {[regexp {(\d+) unconstrained endpoints} $report -> count] && $count > 0} {
  error "$count unconstrained endpoints."
}
