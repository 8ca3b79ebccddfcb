# Clock tree set-up: clock wire values, SRAM and input register clock pins off the net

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

# The registers that the s_ana and s_equ inputs reach leave the net too, so
# that they can be clocked from a tap close to the registers' mean arrival,
# against which the port budgets count (post_cts.tcl). Registers behind a
# clock gate stay where they are.
set ::port_register_pins {}
if {$::env(INPUT_REGISTER_TAPS)} {
  set clock_net [[$block findBTerm clk] getNet]
  set gated 0
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^s_(ana|equ)_} [$bterm getName]]} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq $clock_net} {
          lappend ::port_register_pins $clock
        } else {
          incr gated
        }
      } elseif {![$master isBlock] && ![$master isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  foreach iterm $::port_register_pins {
    $iterm disconnect
  }
  utl::info FLW 923 "[llength $::port_register_pins] input port registers taken off the clock net, $gated behind clock gates left on it."
}

# options of the router's tree builder
source $::env(CTS_OPTIONS_TCL)
