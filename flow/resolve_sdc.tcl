# Mode SDC with its port budgets resolved to numbers, for the hand-off views
# usage: tclsh resolve_sdc.tcl MODE.sdc SLOW_REFERENCE FAST_REFERENCE OUT.sdc

lassign $argv mode_sdc slow_file fast_file out_sdc

# Each reference file holds the register that the port budgets count from
# and its early and late clock arrival, at one corner.
proc reference {path} {
  set handle [open $path]
  set words [string trim [read $handle]]
  close $handle
  if {[llength $words] != 3 || ![string is double -strict [lindex $words 1]]
      || ![string is double -strict [lindex $words 2]]} {
    error "$path holds no register with its early and late arrival"
  }
  return $words
}
lassign [reference $slow_file] slow_pin slow_early slow_late
lassign [reference $fast_file] fast_pin fast_early fast_late

# The SDC runs in an interpreter of its own. Object queries come back as their
# own text, every other SDC command is written out with its arguments, and the
# helper's reference register is a marker that set_input_delay and
# set_output_delay replace by a number.
set query_mark \x01
set reference_mark REFERENCE_REGISTER
set emitted {}

interp create sdc
sdc eval [list set reference_mark $reference_mark]
sdc eval {
  proc source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} {
      error "sources $path, which the resolved SDC would need beside it"
    }
  }
  proc at_mean_arrival {clock} {
    global reference_mark
    return [list -clock $clock -reference_pin $reference_mark]
  }
  proc mean_clock_arrival {args} {
    error "mean_clock_arrival differs by corner and has no single number"
  }
}

proc quote {word} {
  global query_mark
  if {[string index $word 0] eq $query_mark} {
    return [string range $word 1 end]
  }
  set word [regsub -all {\s+} [string trim $word] " "]
  if {$word ne "" && [regexp {^[^\s\[\]{}$"\\;]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc query {name args} {
  global query_mark
  return "$query_mark\[[join [concat $name [lmap word $args {quote $word}]]]\]"
}
foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
              all_inputs all_outputs all_clocks all_registers} {
  interp alias sdc $name {} query $name
}

proc emit {command args} {
  global emitted
  lappend emitted [join [concat $command [lmap word $args {quote $word}]]]
}

# A port delay counts from the clock edge at the port once the reference
# register's arrival is added (inputs) or taken off (outputs). That arrival
# is the one the timer would take for the check that the bound serves: setup
# at the slow corner for -max, hold at the fast one for -min. A delay with
# neither bound is written once for each.
proc port_delay {command args} {
  global reference_mark slow_early slow_late fast_early fast_late
  set at [lsearch -exact $args $reference_mark]
  if {$at < 0} {
    emit $command {*}$args
    return
  }
  set args [lreplace $args $at-1 $at]
  set options {}
  set values {}
  set bounds {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-max -min}} {
      lappend bounds $word
    } elseif {$word eq "-clock"} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend values $word
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "$command $args: expected a delay and a port list"
  }
  lassign $values delay ports
  if {![llength $bounds]} {
    set bounds {-max -min}
  }
  foreach bound $bounds {
    if {$command eq "set_input_delay"} {
      set resolved [expr {$delay + ($bound eq "-max" ? $slow_late : $fast_early)}]
    } else {
      set resolved [expr {$delay - ($bound eq "-max" ? $slow_early : $fast_late)}]
    }
    emit $command {*}$options $bound [format %.2f $resolved] $ports
  }
}

interp alias sdc set_input_delay {} port_delay set_input_delay
interp alias sdc set_output_delay {} port_delay set_output_delay
interp alias sdc emit {} emit
sdc eval {
  proc unknown {args} {
    emit {*}$args
  }
}

# Paragraphs keep their comments only where their commands write something,
# so the lines about the helper and the file's title drop out.
set handle [open $mode_sdc]
set text [read $handle]
close $handle

set mode [file rootname [file tail $mode_sdc]]
set lines [list \
  "# Mode $mode of [file tail $mode_sdc] with every value resolved, written by flow/resolve_sdc.tcl (times in ps, loads in fF)" \
  "# Port delays count from the clock edge at clk. Each adds to its budget the clock arrival at the register that" \
  "# the budgets count from, as the timer takes it with the tree built: late at the slow corner for input -max," \
  "# early at the fast corner for input -min, and for outputs early (slow) for -max and late (fast) for -min." \
  "#   slow: [format {%.2f %.2f} $slow_early $slow_late] at $slow_pin" \
  "#   fast: [format {%.2f %.2f} $fast_early $fast_late] at $fast_pin" \
  "# Inputs time as with the mode's own SDC. Outputs time stricter by the clock reconvergence credit, which a" \
  "# number cannot carry. At a single corner the other corner's bound is off by the difference in arrival."]
set paragraph {}
set written 0
set command ""
foreach line [concat [split $text \n] {{}}] {
  if {$command eq "" && [string trim $line] eq ""} {
    if {$written} {
      lappend lines "" {*}$paragraph
    }
    set paragraph {}
    set written 0
    continue
  }
  if {$command eq "" && [string index [string trim $line] 0] eq "#"} {
    lappend paragraph $line
    continue
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set emitted {}
  if {[catch {sdc eval $command} message]} {
    puts stderr "$mode_sdc: $message"
    exit 1
  }
  set command ""
  lappend paragraph {*}$emitted
  incr written [llength $emitted]
}
if {$command ne ""} {
  puts stderr "$mode_sdc: incomplete command at the end"
  exit 1
}

set handle [open $out_sdc w]
puts $handle [join $lines \n]
close $handle
