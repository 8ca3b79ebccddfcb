# Scan flops: every DFFHQN becomes its SDFH twin, the reset synchronizer's first stage aside

set block [ord::get_db_block]
set db [ord::get_db]

# The synchronizer's first stage is the flop that rst_n reaches through
# inverters and buffers alone. It samples an asynchronous input, so it stays
# a plain flop and off the chains. Its second stage drives the synchronized
# reset and is swapped like every other flop, so that a scan load sets the
# reset for a capture cycle.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc flops_behind {net depth} {
  set flops {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {$depth > 0 && [regexp {^(INV|BUF)x} $master]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend flops {*}[flops_behind [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $flops
}

set reset_net [[$block findBTerm rst_n] getNet]
set first_stage [flops_behind $reset_net 4]
if {[llength $first_stage] != 1} {
  error "Expected one reset synchronizer flop behind rst_n, found [llength $first_stage]."
}
set second_stage [flops_behind [[[lindex $first_stage 0] findITerm QN] getNet] 4]
if {[llength $second_stage] != 1} {
  error "Expected one flop behind the reset synchronizer's first stage, found [llength $second_stage]."
}
utl::info FLW 921 "Synchronizer first stage kept out of scan: [[lindex $first_stage 0] getName]"
utl::info FLW 923 "Synchronizer second stage swapped to a scan flop: [[lindex $second_stage 0] getName]"

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] &&
      [lsearch -exact $first_stage $inst] < 0} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    error "No scan twin SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 922 "Scan swap: $swapped flops now SDFH, [llength $first_stage] synchronizer flop kept."
