# Scan chain stitching by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Order cells along a serpentine of horizontal strips, from the south.
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst other} {
  lassign [location $other] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_at_port {inst name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Chain k runs from port IN[k] through its flops to port OUT[k]. The first
# flop's SI gets a port buffer, and the last flop's QN drives the output port
# through one, which replaces the tie cell that held it low.
proc stitch_chain {in_port out_port index flops} {
  set input [odb::dbInst_create $::block $::port_buffer scan_in_buffer_$index]
  [$input findITerm A] connect [port_net "$in_port\[$index\]"]
  set net [odb::dbNet_create $::block scan_in_net_$index]
  [$input findITerm Y] connect $net
  place_at_port $input "$in_port\[$index\]"

  foreach flop $flops {
    set si [$flop findITerm SI]
    if {$si eq "NULL"} {
      set si [$flop findITerm D]
    }
    $si disconnect
    $si connect $net
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block scan_lockup_net_$index]
      $output connect $net
    }
  }

  set out_net [port_net "$out_port\[$index\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]] && [[$tie findITerm [[$iterm getMTerm] getName]] getNet] eq "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
  set output [odb::dbInst_create $::block $::port_buffer scan_out_buffer_$index]
  [$output findITerm A] connect $net
  [$output findITerm Y] connect $out_net
  place_at_port $output "$out_port\[$index\]"
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {clock members} $flops {
  utl::info FLW 120 "scan: [llength $members] flops on $clock"
}

# Chains run in strips eight rows high, and each level's flops are cut into
# four chains of equal length. A synchronizer's first stage never ends a
# chain, since its output must reach only the second stage.
set strip [ord::microns_to_dbu 2.16]

proc chain_cut {order count} {
  set total [llength $order]
  set chains {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($total * ($k + 1)) / $count}]
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

proc keep_synchronizer_inside {chain} {
  set last [lindex $chain end]
  if {[string match *sync*meta* [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

if {$level eq "rop_part"} {
  set chains [chain_cut [serpentine [dict get $flops clk] $strip] 4]
  foreach k {0 1 2 3} chain $chains {
    stitch_chain scan_in scan_out $k [keep_synchronizer_inside $chain]
    utl::info FLW 121 "scan chain $k: [llength $chain] flops"
  }
} else {
  # The pclk flops head chain 16, and a lockup latch open while pclk is low
  # hands their last bit to the clk flops half a cycle later, whatever the
  # skew between the two trees.
  set slow_flops [serpentine [dict get $flops pclk] $strip]
  set core_flops [serpentine [dict get $flops clk] $strip]
  set total [expr {[llength $slow_flops] + [llength $core_flops]}]
  set first_length [expr {$total / 4 - [llength $slow_flops]}]
  set chains [list [lrange $core_flops 0 [expr {$first_length - 1}]]]
  lappend chains {*}[chain_cut [lrange $core_flops $first_length end] 3]

  set last_slow [lindex $slow_flops end]
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
  [$lockup findITerm CLK] connect [[$last_slow findITerm CLK] getNet]
  place_near $lockup $last_slow

  foreach k {0 1 2 3} chain $chains {
    set chain [keep_synchronizer_inside $chain]
    if {$k == 0} {
      set chain [list {*}$slow_flops $lockup {*}$chain]
    }
    set index [expr {16 + $k}]
    stitch_chain tst_scan_in tst_scan_out $index $chain
    utl::info FLW 209 "scan chain $index: [llength $chain] cells"
  }
}
