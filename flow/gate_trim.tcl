# Clock gate trim on a routed level: flavour swaps of clock gates and of
# the clock buffers below them
#
# The clock stage balances the gated branches against the free registers on
# placement estimates and rounds each branch's delay buffers down
# (flow/lib/balance.tcl), so after routing a small branch can stand more than
# the plan's offset from the free registers: in the first release 1.1 build
# two partition branches of 8 and 10 registers stood +27.5 and +28.3 ps after
# them at SS, against the plan's 25 ps, with every clock gate an RVT ICGx1.
# At the top the hold stage routes every wire again after the clock trim
# stage has judged the branches, and one branch ended 32.6 ps early
# (runs/020). A cell of another flavour has the same footprint and pins, so
# a swap needs no routing; RVT to SLVT took the two partition branches 11 ps
# earlier.
#
# This session holds the slow corner alone and reads the extracted
# parasitics of the ECO stage. It measures each branch of clk as the clock
# report does (scripts/clock_report.tcl: the mean of its registers' arrivals
# midway between early and late, with the clock port read without its
# driving cell), and for every branch that stands more than the plan's
# offset less 5 ps from the free registers it moves the gate one flavour
# toward them (R, L, SL for a late branch, the other way for an early one),
# or, where the gate has no such flavour, every clock buffer below the gate,
# in up to three rounds. A swap that takes the worst setup slack below the
# level's floor (8 ps in the partition, 17 ps at the top, or what it was if
# that was less) is undone. The swaps are added to build/LEVEL/5_eco_swaps.txt,
# and flow/eco_apply.tcl makes them all on the routed database and writes
# 5_eco again. The hold ECO runs after this and mends what a moved branch
# takes from the hold of paths around it.

set ::env(CORNER) slow
source flow/$::env(LEVEL)/setup.tcl
source scripts/clock_plan.tcl
set ::timing_view 1
set ::clock_tree_built 1
load_stage 5_eco
set_propagated_clock [all_clocks]
read_spef build/$level/5_eco.spef

set aim [expr {$plan(GATE_OFFSET_PS) - 5.0}]
set floor [expr {$level eq "rop_part" ? 8.0 : 17.0}]
set setup_floor [expr {min($floor, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set faster {R L L SL}
set slower {SL L L R}

proc trim_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0}]
}

# the clock gate above a register's clock pin, through buffers and
# inverters, or "" for a free register
proc trim_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the clock buffers below a gate, down to its registers
proc trim_buffers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst findITerm Y] eq "NULL"} {
        continue
      }
      lappend found $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

# the registers' clock pins on clk, each with its gate, read once
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
    continue
  }
  lappend sinks [list $pin [trim_gate $iterm]]
}
if {[llength $sinks] == 0} {
  utl::error FLW 236 "gate trim: no register clock pins found"
}

# mean offset of each gated branch from the free registers, as {gate offset}
proc trim_offsets {sinks} {
  set free {}
  set gated {}
  foreach sink $sinks {
    lassign $sink pin gate
    set time [trim_arrival $pin]
    if {$time eq ""} {
      continue
    }
    if {$gate eq ""} {
      lappend free $time
    } else {
      dict lappend gated $gate $time
    }
  }
  if {[llength $free] == 0} {
    utl::error FLW 237 "gate trim: no free register has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]
  set offsets {}
  dict for {gate times} $gated {
    lappend offsets $gate [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $mean}]
  }
  return $offsets
}

# one flavour step for each cell that has one that way, as {name old new}
proc trim_moves {insts steps} {
  set moves {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt] || ![dict exists $steps $vt]} {
      continue
    }
    lappend moves [list [$inst getName] $master ${base}_ASAP7_75t_[dict get $steps $vt]]
  }
  return $moves
}

# A query finds no arrival until a search has run.
sta::worst_slack_cmd max
set swaps {}
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set offsets [trim_offsets $sinks]
  set worst 0.0
  set made 0
  set out 0
  foreach {gate offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) <= $aim} {
      continue
    }
    incr out
    set name [$gate getName]
    if {[dict exists $tried $name]} {
      continue
    }
    set steps [expr {$offset > 0 ? $faster : $slower}]
    # the gate if it has a flavour that way, else the buffers below it
    set moves [trim_moves [list $gate] $steps]
    if {[llength $moves] == 0} {
      set moves [trim_moves [trim_buffers $gate] $steps]
    }
    if {[llength $moves] == 0} {
      dict set tried $name 1
      continue
    }
    foreach move $moves {
      lassign $move cell_name master new
      replace_cell [get_cells -quiet $cell_name] [lindex [get_lib_cells */$new] 0]
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
      foreach move $moves {
        lassign $move cell_name master new
        replace_cell [get_cells -quiet $cell_name] [lindex [get_lib_cells */$master] 0]
      }
      dict set tried $name 1
      continue
    }
    foreach move $moves {
      lassign $move cell_name master new
      lappend swaps [list $cell_name $new]
    }
    incr made
  }
  utl::info FLW 238 [format "gate trim round %d: worst gated branch %+.1f ps from the free registers at SS, %d beyond %.1f ps, %d branches moved" \
    $round $worst $out $aim $made]
  if {$made == 0} {
    break
  }
}
set worst 0.0
foreach {gate offset} [trim_offsets $sinks] {
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
utl::info FLW 239 [format "gate trim: %d swaps, worst gated branch %+.1f ps, setup WNS %.1f ps at SS" \
  [llength $swaps] $worst [sta::time_sta_ui [sta::worst_slack_cmd max]]]

set file [open build/$level/5_eco_swaps.txt a]
foreach swap $swaps {
  puts $file $swap
}
close $file
file delete build/$level/5_eco.odb
exec env LEVEL=$level openroad -no_init -exit flow/eco_apply.tcl >@ stdout 2>@ stderr
