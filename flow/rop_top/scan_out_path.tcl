# Scan-out repeaters over the slew limit go by the spine and the foot
#
# Design repair buffers a long net along its Steiner tree, which knows
# nothing of the partitions: chain 19 ends at a flop at the north end of the
# spine and leaves at the west end of the foot, and its repeaters went west
# along the channel and then 147 um straight down over u_part_sw, where no
# row can take a repeater, so the foot's first repeater saw 354.6 ps of
# slew at SS against the 320 ps limit (sign-off run 45; the flow's own
# extraction gives the same figure). flow/rop_top/hold_fix.tcl lists each
# scan output whose repeater chain has an input over 300 ps at SS in
# build/rop_top/5_hold_scan_out.txt. This step places that chain's repeaters
# evenly along the rows' path: from the chain's flop into the spine, down
# the spine to the foot's centre line, and along the foot to the buffer at
# the port. It is sourced by flow/rop_top/hold_fix_apply.tcl before
# legalization and returns the moved repeaters in scan_out_moved, so that
# legalization may move them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the partitions, the spine between their columns and the foot below them
set part_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rop_part"} {
    set box [$inst getBBox]
    lappend part_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $part_boxes] != 4} {
  utl::error FLW 200 "scan-out path: [llength $part_boxes] partitions found, 4 expected"
}
set west_edge [tcl::mathfunc::min {*}[lmap box $part_boxes {lindex $box 2}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $part_boxes {lindex $box 0}]]
set spine_x [expr {($west_edge + $east_edge) / 2}]
set core [$block getCoreArea]
set foot_y [expr {([$core yMin] + [tcl::mathfunc::min {*}[lmap box $part_boxes {lindex $box 1}]]) / 2}]
set foot_top [tcl::mathfunc::min {*}[lmap box $part_boxes {lindex $box 1}]]

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Length of a hop that runs over a partition, on either L of the hop.
proc hop_over_part {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set worst 0
  foreach box $::part_boxes {
    lassign $box bx1 by1 bx2 by2
    # vertical leg at x1 or x2, horizontal leg at y1 or y2
    foreach x [list $x1 $x2] {
      if {$x > $bx1 && $x < $bx2} {
        set low [expr {max(min($y1, $y2), $by1)}]
        set high [expr {min(max($y1, $y2), $by2)}]
        set worst [expr {max($worst, $high - $low)}]
      }
    }
    foreach y [list $y1 $y2] {
      if {$y > $by1 && $y < $by2} {
        set low [expr {max(min($x1, $x2), $bx1)}]
        set high [expr {min(max($x1, $x2), $bx2)}]
        set worst [expr {max($worst, $high - $low)}]
      }
    }
  }
  return $worst
}

# the single-output driver of an instance's only signal input
proc input_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  set net [[lindex $inputs 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set file [open build/$level/5_hold_scan_out.txt]
set scan_out_ports [string trim [read $file]]
close $file

set scan_out_moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $scan_out_ports} {
    continue
  }
  # port buffer, then the repeaters back to the first cell that is no buffer
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    continue
  }
  set repeaters {}
  set driver [input_driver $port_buffer]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
         [llength [[$driver getNet] getITerms]] == 2} {
    lappend repeaters [$driver getInst]
    set driver [input_driver [$driver getInst]]
  }
  if {$driver eq "" || ![llength $repeaters]} {
    utl::error FLW 204 "scan-out path: [$bterm getName] has no repeater chain to place"
  }
  set source [$driver getInst]
  # the chain from the source to the port buffer
  set chain [concat [list $source] [lreverse $repeaters] [list $port_buffer]]
  set worst 0
  for {set k 1} {$k < [llength $chain]} {incr k} {
    set worst [expr {max($worst, [hop_over_part [inst_point [lindex $chain [expr {$k - 1}]]] [inst_point [lindex $chain $k]]])}]
  }
  lassign [inst_point $source] sx sy
  lassign [inst_point $port_buffer] px py
  if {$sx < $west_edge || $sx > $east_edge || $py > $foot_top} {
    utl::error FLW 201 "scan-out path: [$bterm getName] is over the slew limit, but its flop is not in the spine or its port not at the foot"
  }
  set waypoints [list [list $sx $sy] [list $spine_x $sy] [list $spine_x $foot_y] [list $px $foot_y] [list $px $py]]
  set lengths {}
  set total 0
  for {set k 1} {$k < [llength $waypoints]} {incr k} {
    lassign [lindex $waypoints [expr {$k - 1}]] x1 y1
    lassign [lindex $waypoints $k] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set count [llength $repeaters]
  set index 0
  foreach inst [lreverse $repeaters] {
    incr index
    set along [expr {$total * $index / ($count + 1.0)}]
    set k 0
    while {$along > [lindex $lengths $k]} {
      set along [expr {$along - [lindex $lengths $k]}]
      incr k
    }
    lassign [lindex $waypoints $k] x1 y1
    lassign [lindex $waypoints [expr {$k + 1}]] x2 y2
    set fraction [expr {[lindex $lengths $k] > 0 ? $along / [lindex $lengths $k] : 0.0}]
    set x [expr {round($x1 + ($x2 - $x1) * $fraction)}]
    set y [expr {round($y1 + ($y2 - $y1) * $fraction)}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend scan_out_moved $inst
  }
  utl::info FLW 202 [format "scan-out path: %s, %d repeaters placed along %.1f um by the spine (the longest hop had run %.1f um over a partition)" \
    [$bterm getName] $count [expr {double($total) / $dbu}] [expr {double($worst) / $dbu}]]
}
if {[llength $scan_out_ports] && ![llength $scan_out_moved]} {
  utl::error FLW 205 "scan-out path: none of $scan_out_ports was found"
}
utl::info FLW 203 "scan-out path: [llength $scan_out_moved] repeaters moved"
