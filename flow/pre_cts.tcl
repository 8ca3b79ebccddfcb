# Clock tree set-up: clock wire values, SRAM clock pins off the net

# The platform's clock wire value is that of the thin layers. The tree is
# routed on M4 and above, so it is estimated with M5's.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers. Their clock pins leave the net here and are hung
# on the register tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    lappend ::sram_clock_pins [list $inst [[$iterm getMTerm] getName] $net]
    $iterm disconnect
  }
}
utl::info FLW 921 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net."

# options of the router's tree builder
source $::env(CTS_OPTIONS_TCL)
