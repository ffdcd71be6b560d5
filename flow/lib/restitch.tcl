# Scan chains ordered by clock leaf, after the clock tree is built

proc scan_pin {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_repeater {inst} {
  return [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match scan_*_buffer_* [$inst getName]]}]
}

# Scan inputs behind a net: SI of a scan flop, D of a latch or A of a
# scan-out buffer, also through the buffers and inverters that repair put on
# a hop.
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_out_buffer_* [$inst getName]]
          || ([string match SDF* $master] && $pin eq "SI")
          || ([regexp {^D[HL]L} $master] && $pin eq "D")} {
        lappend found $inst
      } elseif {[is_scan_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# cells of chain k between its port buffers
proc scan_chain {index} {
  set block [ord::get_db_block]
  set net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  set chain {}
  set seen {}
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 215 "restitch: chain $index has [llength $next] scan inputs after [llength $chain] cells"
    }
    set inst [lindex $next 0]
    if {[$inst getName] eq "scan_out_buffer_$index"} {
      return $chain
    }
    if {[dict exists $seen $inst]} {
      utl::error FLW 216 "restitch: chain $index loops back to [$inst getName]"
    }
    dict set seen $inst 1
    lappend chain $inst
    set net [[scan_pin $inst {QN Q}] getNet]
  }
}

# clock port behind a leaf net, through buffers, inverters and clock gates
proc leaf_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [scan_pin [$driver getInst] {A CLK}]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Nearest neighbour walk through the flops of one leaf from a position
proc leaf_path {flops position} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[scan_centre $flop]]
  }
  lassign $position x y
  set path {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set i 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $left $best] flop x y
    lappend path $flop
    set left [lreplace $left $best $best]
  }
  return $path
}

proc same_leaf_hops {chains} {
  set count 0
  foreach chain $chains {
    set previous ""
    foreach inst $chain {
      set leaf [[scan_pin $inst {CLK}] getNet]
      if {$leaf eq $previous} {
        incr count
      }
      set previous $leaf
    }
  }
  return $count
}

proc output_net {inst} {
  set output [scan_pin $inst {QN Q Y}]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_hop_[$inst getId]]
    $output connect $net
  }
  return $net
}

# Chains are taken as stitched, and the flops behind the last latch of each
# chain are pooled and laid out again: leaves in a serpentine of their
# centres, flops of one leaf in a short path, then cut to the old lengths.
# Cells up to the latch (the pclk flops of chain 16) keep their places.
proc restitch_scan_chains {indices} {
  set block [ord::get_db_block]

  # chains as stitched
  set heads {}
  set lengths {}
  set pool {}
  set before {}
  set old_chains {}
  foreach index $indices {
    set chain [scan_chain $index]
    lappend old_chains $chain
    set last_latch -1
    set i 0
    foreach inst $chain {
      if {[regexp {^D[HL]L} [[$inst getMaster] getName]]} {
        set last_latch $i
      }
      incr i
    }
    dict set heads $index [lrange $chain 0 $last_latch]
    set tail [lrange $chain [expr {$last_latch + 1}] end]
    dict set lengths $index [llength $tail]
    lappend pool {*}$tail
    set previous scan_in_buffer_$index
    foreach inst [list {*}$chain [$block findInst scan_out_buffer_$index]] {
      dict set before [$inst getName] $previous
      set previous [$inst getName]
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chained [llength [lsearch -all -glob [lmap inst [concat {*}$old_chains] {[$inst getMaster] getName}] SDF*]]
  if {$chained != $scan_flops} {
    utl::error FLW 221 "restitch: $chained of $scan_flops scan flops on chains [join $indices {, }]"
  }

  # leaves of the pooled flops
  set leaves {}
  set clocks {}
  foreach flop $pool {
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $leaves $net]} {
      dict set clocks [leaf_clock $net] 1
    }
    dict lappend leaves $net $flop
  }
  if {[dict size $clocks] != 1} {
    utl::error FLW 217 "restitch: pooled flops on clocks [dict keys $clocks], expected one"
  }

  # leaves in a loop of strips
  # The strip height is the side of a square holding one leaf on average
  # over the box of the leaf centres, so that the strips come out about as
  # long as they are many. The loop goes out on the even strips and comes
  # back on the odd ones, so the last chain ends in the strips where the
  # first one starts, near the scan ports, instead of at the far end of the
  # level (runs/019). Its last strip runs towards the last scan-out port.
  set centres {}
  dict for {net flops} $leaves {
    set xs 0
    set ys 0
    foreach flop $flops {
      lassign [scan_centre $flop] x y
      incr xs $x
      incr ys $y
    }
    dict set centres $net [list [expr {$xs / [llength $flops]}] [expr {$ys / [llength $flops]}]]
  }
  set xs [lmap {net centre} $centres {lindex $centre 0}]
  set ys [lmap {net centre} $centres {lindex $centre 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - $y0)}]
  set strip [expr {max(1, int(sqrt($area / [dict size $centres])))}]
  set rows [expr {([tcl::mathfunc::max {*}$ys] - $y0) / $strip + 1}]
  set sequence {}
  for {set row 0} {$row < $rows} {incr row 2} {
    lappend sequence $row
  }
  for {set row [expr {$rows - 1 - ($rows % 2)}]} {$row >= 1} {incr row -2} {
    lappend sequence $row
  }
  set rank {}
  foreach row $sequence index [lsearch -all $sequence *] {
    dict set rank $row $index
  }
  lassign [scan_centre [$block findInst scan_out_buffer_[lindex $indices end]]] end_x
  set last_west [expr {$end_x < ($x0 + [tcl::mathfunc::max {*}$xs]) / 2}]
  set flip [expr {(([llength $sequence] - 1) % 2 == 1) != $last_west}]
  set keyed {}
  dict for {net centre} $centres {
    lassign $centre x y
    set position [dict get $rank [expr {($y - $y0) / $strip}]]
    set westward [expr {($position % 2 == 1) != $flip}]
    lappend keyed [list $position [expr {$westward ? -$x : $x}] $net]
  }
  set leaf_order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  utl::info FLW 218 [format "restitch: %d flops on %d leaves of %s, %d strips %.1f um high" \
    [llength $pool] [dict size $leaves] [dict keys $clocks] $rows [ord::dbu_to_microns $strip]]

  # flops of a leaf in a short path
  set first [lindex $indices 0]
  set start [lindex [dict get $heads $first] end]
  if {$start eq ""} {
    set start [$block findInst scan_in_buffer_$first]
  }
  set position [scan_centre $start]
  set order {}
  foreach net $leaf_order {
    set path [leaf_path [dict get $leaves $net] $position]
    lappend order {*}$path
    set position [scan_centre [lindex $path end]]
  }

  # cut to the old lengths
  # A synchronizer's first stage never ends a chain, so the last other flop
  # moves behind it.
  set chains {}
  set offset 0
  foreach index $indices {
    set length [dict get $lengths $index]
    set tail [lrange $order $offset [expr {$offset + $length - 1}]]
    incr offset $length
    for {set i [expr {[llength $tail] - 1}]} {$i >= 0} {incr i -1} {
      if {![string match *sync*meta* [[lindex $tail $i] getName]]} {
        break
      }
    }
    if {$i >= 0} {
      set tail [list {*}[lreplace $tail $i $i] [lindex $tail $i]]
    }
    dict set chains $index [list {*}[dict get $heads $index] {*}$tail]
  }

  # reconnect the hops that changed
  set old_nets {}
  set moved 0
  foreach index $indices {
    set previous [$block findInst scan_in_buffer_$index]
    foreach inst [list {*}[dict get $chains $index] [$block findInst scan_out_buffer_$index]] {
      if {[dict get $before [$inst getName]] ne [$previous getName]} {
        set input [scan_pin $inst {SI D A}]
        dict set old_nets [$input getNet] 1
        $input disconnect
        $input connect [output_net $previous]
        incr moved
      }
      set previous $inst
    }
  }

  # nets left without loads
  # Repair buffers on the old hops go with their nets, and so does a flop
  # output that fed only a scan input.
  set removed_cells 0
  set removed_nets 0
  set queue [dict keys $old_nets]
  set destroyed {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $destroyed $net]} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_scan_repeater [$driver getInst]]} {
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed_cells
      if {$input ne "NULL"} {
        lappend queue $input
      }
    }
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr removed_nets
  }

  # chains as connected against the plan
  foreach index $indices {
    if {[scan_chain $index] ne [dict get $chains $index]} {
      utl::error FLW 219 "restitch: chain $index as connected differs from its new order"
    }
  }
  utl::info FLW 220 [format "restitch: %d hops reconnected, %d repeaters and %d nets removed, hops within one leaf %d before and %d after" \
    $moved $removed_cells $removed_nets [same_leaf_hops $old_chains] [same_leaf_hops [dict values $chains]]]
}
