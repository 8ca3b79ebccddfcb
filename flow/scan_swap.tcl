# Scan flops: every DFFHQN becomes its SDFH twin, the reset synchronizer aside

set block [ord::get_db_block]
set db [ord::get_db]

# The synchronizer's two stages are the flops that rst_n reaches through
# inverters and buffers alone, and the flops that those feed the same way.
# They stay plain flops and off the chains, since the first stage samples an
# asynchronous input.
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
set second_stage {}
foreach flop $first_stage {
  lappend second_stage {*}[flops_behind [[$flop findITerm QN] getNet] 4]
}
set synchronizer [concat $first_stage $second_stage]
if {[llength $first_stage] == 0 || [llength $second_stage] == 0} {
  error "Reset synchronizer not found behind rst_n."
}
foreach flop $synchronizer {
  utl::info FLW 921 "Synchronizer flop kept out of scan: [$flop getName]"
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] &&
      [lsearch -exact $synchronizer $inst] < 0} {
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

utl::info FLW 922 "Scan swap: $swapped flops now SDFH, [llength $synchronizer] synchronizer flops kept."
