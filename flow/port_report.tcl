# scan_en loads and the rst_n bound of the final layout, at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_REPORT_DB)

set ::clock_tree_built 1
read_sdc $::env(PORT_REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_REPORT_SPEF)

set out $::env(PORT_REPORT_OUT)
set corner [lindex $::env(CORNERS) 0]
set handle [open $out.txt w]
puts $handle "corner $corner, SDC [file tail $::env(PORT_REPORT_SDC)]"

proc worst {values kind} {
  if {![llength $values]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::$kind {*}$values]
}

# clock at the registers, as the port budgets count from it
set clock_pins [all_registers -edge_triggered -clock_pins]
set arrivals {}
foreach pin $clock_pins {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fake* $cell] || [string match ICG* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && ![string match -nocase *inf* $arrival]} {
    lappend arrivals $arrival
  }
}
puts $handle [format "clk at the registers: %s to %s, %d pins" [worst $arrivals min] [worst $arrivals max] \
  [llength $arrivals]]

# scan_en loads: the scan flops' scan enables and the clock gates' test enables
set port [get_ports scan_en]
set loads [get_fanout -from $port -endpoints_only -flat]
if {[get_property $port arrival_max_rise] eq ""} {
  puts $handle "scan_en: no arrival, the port is not timed in this mode"
  set loads {}
}
set classes {}
foreach pin $loads {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_property [get_property $pin instance] ref_name]
  set class [expr {[string match ICG* $cell] ? "clock gate [get_property $pin lib_pin_name]" :
                   "[regsub {x.*} $cell {}] [get_property $pin lib_pin_name]"}]
  dict lappend classes $class $pin
}
if {[dict size $classes]} {
  set start_late [get_property $port arrival_max_rise]
  set start_early [get_property $port arrival_min_rise]
  puts $handle "scan_en at the pin: late $start_late, early $start_early (input delay and driving cell)"
  puts $handle [format "%-22s %7s %20s %20s %10s %10s" load count "tree late (min/max)" "tree early (min/max)" \
    "setup" "hold"]
  set all_setup {}
  set all_hold {}
  dict for {class pins} $classes {
    set late {}
    set early {}
    set setup {}
    set hold {}
    foreach pin $pins {
      foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value]} {
          lappend late [expr {$value - $start_late}]
        }
        set value [get_property $pin arrival_min_$edge]
        if {[string is double -strict $value]} {
          lappend early [expr {$value - $start_early}]
        }
      }
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} {
        lappend setup $value
      }
      set value [get_property $pin slack_min]
      if {[string is double -strict $value]} {
        lappend hold $value
      }
    }
    lappend all_setup {*}$setup
    lappend all_hold {*}$hold
    puts $handle [format "%-22s %7d %20s %20s %10s %10s" $class [llength $pins] \
      "[worst $late min]/[worst $late max]" "[worst $early min]/[worst $early max]" [worst $setup min] [worst $hold min]]
  }
  puts $handle [format "scan_en worst setup %s, worst hold %s; timed loads %d setup, %d hold" \
    [worst $all_setup min] [worst $all_hold min] [llength $all_setup] [llength $all_hold]]

  # The window around a clk edge, both counted at the pins with their driving
  # cells: scan_en settles this long before the edge and holds this long after.
  set period [get_property [get_clocks clk] period]
  puts $handle [format "scan_en window at the pins: settles %.1f before a clk edge, holds %.1f after it" \
    [expr {$period - $start_late - [worst $all_setup min]}] [expr {$start_early - [worst $all_hold min]}]]
  report_checks -from $port -path_delay max -format full_clock_expanded -digits 1 > $out.scan_en_max.rpt
  report_checks -from $port -path_delay min -format full_clock_expanded -digits 1 > $out.scan_en_min.rpt
}

# rst_n: its bound to the synchronizer's first stage, and the clock at that stage
set port [get_ports rst_n]
if {[get_property $port arrival_max_rise] ne ""} {
  set paths [find_timing_paths -from $port -path_delay max]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set points [get_property $path points]
    set end [lindex $points end]
    set stage [get_property [get_property $end pin] instance]
    set clock_pin [get_pins [get_full_name $stage]/CLK]
    puts $handle [format "rst_n: slack %.1f, data arrival %.1f, required %.1f at %s" [get_property $path slack] \
      [get_property $end arrival] [get_property $end required] [get_full_name [get_property $end pin]]]
    puts $handle [format "rst_n: arrival at the pin %.1f, so data delay %.1f" \
      [get_property [lindex $points 0] arrival] \
      [expr {[get_property $end arrival] - [get_property [lindex $points 0] arrival]}]]
    puts $handle [format "clk at %s: %.1f late, %.1f early; clk at its pin %.1f (driving cell)" \
      [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] \
      [get_property [get_ports clk] arrival_max_rise]]
    report_checks -from $port -path_delay max -format full_clock_expanded -digits 3 > $out.rst_n.rpt
  }
}
close $handle
