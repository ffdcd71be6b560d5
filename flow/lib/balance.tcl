# Clock branch balancing after the tree is built
#
# The tree builder clocks each clock gate from a tree of its own and then
# balances those against the free registers, but it leaves the gates' inputs
# up to 90 ps apart at the slow corner, while the registers under one gate
# lie within 10 ps of each other. Scan chains and short paths that run
# between such branches then need thousands of hold buffers. We therefore
# measure the mean arrival of each branch (a clock gate's registers, the free
# registers, or a partition's registers through its insertion delay) and
# delay every early branch at its root with a string of buffers until it
# meets the latest one.

# root pin of the branch that clocks a sink pin, or "" outside the clock
proc branch_root {iterm clock} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[$net getName] eq "${clock}_regs"} {
      return [[[$net getFirstOutput] getInst] getName]/A
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock} {
        return ""
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]/CLK
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# mean slow-corner arrival of each branch's sinks, as {root {sum count}}
proc branch_arrivals {clock block_latency} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![dict exists $block_latency [$master getName]]} {
        continue
      }
      set pin_name clk
      set extra [dict get $block_latency [$master getName]]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set pin_name CLK
      set extra 0.0
    } else {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [branch_root $iterm $clock]
    if {$root eq ""} {
      continue
    }
    # A block's pin is a branch of its own.
    if {[$master isBlock]} {
      set root [$inst getName]/$pin_name
    }
    set arrival [expr {[get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise] + $extra}]
    if {[dict exists $branches $root]} {
      lassign [dict get $branches $root] sum count
      dict set branches $root [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    } else {
      dict set branches $root [list $arrival 1]
    }
  }
  set means {}
  dict for {root figures} $branches {
    lassign $figures sum count
    dict set means $root [list [expr {$sum / $count}] $count]
  }
  return $means
}

# Parasitics that the rounds measure on: placement estimates at the clock
# stage; after global routing a level sets "-global_routing" and the two
# edit hooks, which open and close an incremental global route around each
# round's insertions.
set ::balance_parasitics -placement
proc balance_begin_edit {} {}
proc balance_end_edit {} {}

# Delay each early branch by a string of buffers in front of its root pin,
# towards the latest branch of the first round. The first round assumes a
# generous step per buffer, and later rounds use the delay that the inserted
# buffers measured.
proc balance_clock_branches {clock buffer_cell tolerance {block_latency {}}} {
  set delay_step 30.0
  set previous {}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics {*}$::balance_parasitics
    set means [branch_arrivals $clock $block_latency]
    set latest 0.0
    set earliest 1e9
    dict for {root figures} $means {
      set latest [expr {max($latest, [lindex $figures 0])}]
      set earliest [expr {min($earliest, [lindex $figures 0])}]
    }
    utl::info FLW 140 [format "clock %s round %d: %d branches, mean arrivals %.1f to %.1f ps" \
      $clock $round [dict size $means] $earliest $latest]
    if {$round == 1} {
      set target $latest
    }

    # delay per buffer, from the last round's shifts
    set shift 0.0
    set buffers 0
    dict for {root inserted} $previous {
      set shift [expr {$shift + [lindex [dict get $means $root] 0] - [dict get $inserted before]}]
      incr buffers [dict get $inserted count]
    }
    # The measured mean can fall well under a buffer's own delay where the
    # buffers of one round load each other's drivers, and the next round then
    # overshoots the latest branch (18.5 ps measured and two buffers of
    # 26 ps each in run 58's third round), so it is taken no lower than
    # 25 ps, about a BUFx4 stage at SS.
    if {$buffers > 0 && $shift > 0} {
      set delay_step [expr {max(25.0, $shift / $buffers)}]
      utl::info FLW 141 [format "clock %s: %.1f ps per delay buffer" $clock $delay_step]
    }
    if {$target - $earliest <= $tolerance} {
      return
    }

    set previous {}
    set total 0
    set plan [balance_plan $clock $means $target $delay_step $tolerance]
    balance_begin_edit
    foreach {pin count roots} $plan {
      for {set step 0} {$step < $count} {incr step} {
        delay_pin $pin $buffer_cell
      }
      foreach root $roots {
        if {[dict exists $previous $root]} {
          dict set previous $root count [expr {[dict get $previous $root count] + $count}]
        } else {
          dict set previous $root [dict create before [lindex [dict get $means $root] 0] count $count]
        }
      }
      incr total $count
    }
    balance_end_edit
    utl::info FLW 142 "clock $clock round $round: $total delay buffers"
    if {$total == 0} {
      return
    }
  }
}

set ::balance_index 0
set ::balance_prefix clkbal

proc delay_pin {pin_name buffer_cell} {
  set pin [get_pins $pin_name]
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  set box [$inst getBBox]
  incr ::balance_index
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name ${::balance_prefix}_$::balance_index -net_name ${::balance_prefix}_net_$::balance_index
}

# Where the delay goes. Each branch root short of the target by S needs S
# of delay. A clock buffer whose branches all need at least M takes the
# buffers for M in front of its input, shared by every branch below it, and
# only the rest goes in front of each branch's root. Returns a flat list of
# {pin count roots}, the roots being the branches that the pin delays.
proc balance_plan {clock means target step tolerance} {
  set ::balance_need {}
  dict for {root figures} $means {
    dict set ::balance_need $root [expr {$target - [lindex $figures 0]}]
  }
  set ::balance_out {}
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  balance_walk $net 0.0 $step $tolerance
  return $::balance_out
}

# the sinks of a clock net that are branch roots or buffers to follow
proc balance_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::balance_need $name]} {
      lappend sinks [list root $name $iterm]
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend sinks [list buffer $name $iterm]
    }
  }
  return $sinks
}

# the branch roots below a clock net, with the least need among them
proc balance_below {net} {
  set roots {}
  set least 1e9
  foreach sink [balance_sinks $net] {
    lassign $sink kind name iterm
    if {$kind eq "root"} {
      lappend roots $name
      set least [expr {min($least, [dict get $::balance_need $name])}]
    } else {
      lassign [balance_below [[[$iterm getInst] findITerm Y] getNet]] below_roots below_least
      lappend roots {*}$below_roots
      set least [expr {min($least, $below_least)}]
    }
  }
  return [list $roots $least]
}

# A branch rounds its buffer count down unless it is short by more than
# three quarters of a step. Rounding to the nearest let a branch overshoot
# the latest by up to half a step (12 ps), and the next pass then aimed at
# that one, so the latency rose 20 to 30 ps over the passes (runs/019).
proc balance_walk {net above step tolerance} {
  foreach sink [balance_sinks $net] {
    lassign $sink kind name iterm
    if {$kind eq "root"} {
      set roots [list $name]
      set need [dict get $::balance_need $name]
    } else {
      lassign [balance_below [[[$iterm getInst] findITerm Y] getNet]] roots need
      if {[llength $roots] == 0} {
        continue
      }
    }
    set count 0
    if {$need - $above > $tolerance / 2} {
      set count [expr {int(floor(($need - $above) / $step + 0.25))}]
    }
    if {$count > 0} {
      lappend ::balance_out $name $count $roots
    }
    if {$kind eq "buffer"} {
      balance_walk [[[$iterm getInst] findITerm Y] getNet] [expr {$above + $count * $step}] $step $tolerance
    }
  }
}
