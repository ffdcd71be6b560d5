# Floorplan and scan targets of a placed level, read from its database.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with env(DATABASE)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set level [$block getName]
set failures 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc judge {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# cells and macros
set macro_area 0.0
set cell_area 0.0
set macros {}
set taps {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  # Taps, fill and decap cells hold no logic and stay out of the
  # utilization, so that it reads the same on the placed and the final level.
  if {[string match TAPCELL* $name]} {
    lappend taps $inst
    continue
  }
  if {[$master isFiller] || [$master isEndCap]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name]} {
    lappend flops $inst
  } elseif {[string match DFF* $name] && ![string match DFFASR* $name]} {
    lappend plain_flops $inst
  }
}

# pins
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc check_pin_side {patterns side {limit_x {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set box [pin_box $bterm]
    if {$box eq {}} {
      lappend bad "$name unplaced"
      continue
    }
    lassign $box x0 y0 x1 y1
    switch $side {
      west {set ok [expr {$x0 == [$die xMin]}]}
      north {set ok [expr {$y1 == [$die yMax]}]}
      south {set ok [expr {$y0 == [$die yMin]}]}
      notch {set ok [expr {$x0 > [$die xMin] && $x1 < [$die xMax] && $y1 < [$die yMax] && $y0 > [$die yMin]}]}
    }
    if {$ok && $limit_x ne {}} {
      set ok [expr {$x1 <= $limit_x}]
    }
    if {!$ok} {
      lappend bad $name
    }
  }
  judge "pins $patterns on $side edge" [expr {$count > 0 && [llength $bad] == 0}] \
    "$count pins, [llength $bad] off the edge [lrange $bad 0 4]"
}

set top_layer [expr {$level eq "rop_top" ? 7 : 6}]
set high {}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$box ne {} && [layer_number [lindex $box 4]] > $top_layer} {
    lappend high [$bterm getName]
  }
}
judge "pin layers" [expr {[llength $high] == 0}] "no signal pin above M$top_layer ([llength $high] found)"

# taps on every row
set tapped_rows 0
set rows [$block getRows]
foreach row $rows {
  set box [$row getBBox]
  set has_tap 0
  foreach tap $taps {
    lassign [$tap getLocation] x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set has_tap 1
      break
    }
  }
  incr tapped_rows $has_tap
}
judge "tap rows" [expr {$tapped_rows == [llength $rows]}] "$tapped_rows of [llength $rows] rows hold a tap"

# keep-outs around macros
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu 2.0]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
judge "macro keep-outs" [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"

# scan flops and chains
set flop_count [llength $flops]
judge "scan flops" [expr {[llength $plain_flops] == 0}] "$flop_count scan flops, [llength $plain_flops] plain flops outside the reset synchronizers"
set chain_length [expr {($flop_count + 3) / 4}]
judge "chain length" [expr {$chain_length <= 2000}] "four balanced chains of at most $chain_length flops (limit 2000)"

if {$level eq "rop_part"} {
  # outline and starting utilization
  set ratio [expr {$core_height / $core_width}]
  judge "aspect" [expr {abs($ratio - 1.3) <= 0.03}] [format "core %.2f x %.2f um, height %.3f times width" $core_width $core_height $ratio]
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  judge "utilization" [expr {$utilization >= 0.50 && $utilization <= 0.65}] \
    [format "%.1f%% of the core in cells and banks, taps, fill and decap left out (50 to 65)" [expr {100 * $utilization}]]

  # banks
  set columns [dict create]
  foreach macro $macros {
    dict lappend columns [[$macro getBBox] xMin] $macro
  }
  set xs [lsort -integer [dict keys $columns]]
  judge "bank count" [expr {[llength $macros] == 4 && [llength $xs] == 2}] "[llength $macros] banks in [llength $xs] columns"
  if {[llength $xs] == 2} {
    set inner [dict get $columns [lindex $xs 0]]
    set outer [dict get $columns [lindex $xs 1]]
    set orientations_ok 1
    foreach macro $inner {
      if {[$macro getOrient] ne "MY"} {
        set orientations_ok 0
      }
    }
    foreach macro $outer {
      if {[$macro getOrient] ne "R0"} {
        set orientations_ok 0
      }
    }
    judge "bank orientation" $orientations_ok "inner column MY, outer column R0"
    set channel [um [expr {[[[lindex $outer 0] getBBox] xMin] - [[[lindex $inner 0] getBBox] xMax]}]]
    judge "collar channel" [expr {$channel >= 18.0}] [format "%.2f um between the bank columns (at least 18)" $channel]
    set east_gap [um [expr {[$core xMax] - [[[lindex $outer 0] getBBox] xMax]}]]
    judge "banks at east edge" [expr {$east_gap <= 2.0}] [format "outer column %.2f um from the core's east edge" $east_gap]
  }

  # M5 straps across the whole core
  set straps 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq "M5" && [$box getDY] >= 0.95 * [$core dy]} {
          incr straps
        }
      }
    }
  }
  set needed [expr {int($core_width / 5.4) * 2}]
  judge "M5 straps" [expr {$straps >= $needed}] "$straps full-height M5 straps (at least $needed)"

  check_pin_side {*} west
}

if {$level eq "rop_top"} {
  # partitions
  set expected {u_part_nw MY u_part_ne R0 u_part_sw R180 u_part_se MX}
  foreach {name orientation} $expected {
    set inst [$block findInst $name]
    judge "orientation $name" [expr {$inst ne "NULL" && [$inst getOrient] eq $orientation}] \
      "[expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}] (planned $orientation)"
  }
  foreach {upper lower} {u_part_nw u_part_sw u_part_ne u_part_se} {
    set north [[$block findInst $upper] getBBox]
    set south [[$block findInst $lower] getBBox]
    set channel [um [expr {[$north yMin] - [$south yMax]}]]
    judge "partition channel $upper $lower" [expr {$channel > 0 && $channel <= 10.0}] \
      [format "%.2f um between stacked partitions (at most 10)" $channel]
  }

  # partition pins on the spine side
  set west_edge [[[$block findInst u_part_nw] getBBox] xMax]
  set east_edge [[[$block findInst u_part_ne] getBBox] xMin]
  set spine [um [expr {$east_edge - $west_edge}]]
  foreach name {u_part_nw u_part_ne u_part_sw u_part_se} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set facing [expr {[$box xMax] <= $west_edge ? [$box xMax] : [$box xMin]}]
    set count 0
    set away {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set pin [$iterm getBBox]
      if {[$pin xMin] > $facing || [$pin xMax] < $facing} {
        lappend away [[$iterm getMTerm] getName]
      }
    }
    judge "partition pins $name" [expr {$count > 0 && [llength $away] == 0}] \
      [format "%d pins, %d off the edge facing the %.2f um spine %s" $count [llength $away] $spine [join [lrange $away 0 4] {, }]]
  }

  # L-shaped outline: the east third of the foot is outside the core
  set notch_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
  set rows_in_notch 0
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMax] > [$die xMax] - [ord::microns_to_dbu 10] && [$box yMax] <= [$south yMin]} {
      incr rows_in_notch
    }
  }
  judge "notch" [expr {$rows_in_notch == 0}] "$rows_in_notch rows in the depth unit's notch"

  check_pin_side {frag_*} north
  check_pin_side {axi_* clk rst_n} south [expr {[$die xMin] + 2 * [$die dx] / 3}]
  check_pin_side {kill_*} notch
  check_pin_side {apb_* pclk presetn tst_*} west
}

puts "floorplan check $level: [expr {$failures == 0 ? "PASS" : "FAIL"}] ($failures failed)"
if {$failures > 0} {
  exit 1
}
