# Clock tree set-up: clock wire values, SRAM clock gates off the net

# The platform's clock wire value is that of the thin layers. The tree is
# routed on M4 and above, so it is estimated with M5's.
set_wire_rc -clock -layer M5

# Every SRAM clock pin has a clock gate of its own beside it (sram_gates.tcl).
# The SRAMs must be clocked ahead of the registers, which the tree builder
# does not do, so the gates' clock inputs leave the net here and are hung on
# taps of the register tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate."
    }
    set gate [$driver getInst]
    lappend ::sram_gates [list $gate $iterm]
    [$gate findITerm CLK] disconnect
  }
}
utl::info FLW 921 "[llength $::sram_gates] SRAM clock gates taken off the clock net."

# options of the router's tree builder
source $::env(CTS_OPTIONS_TCL)
