# rop_top clock branch balancing: the partitions' pins as branches, the
# clock gates placed by their sinks, and the check of the clock plan
#
# Sourced by the clock stage (placement parasitics) and by the global route
# stage, which balances again on global-route parasitics.

source flow/lib/balance.tcl

# The tree builder clocks the partitions' pins from a macro tree of their
# own, which branch_root doesn't reach from the register tree, so without
# this each partition was left out of the balancing and its registers came
# about 120 ps ahead of the top's at SS. A partition's pin is a branch of
# its own wherever it hangs, and its delay buffers stand at the pin rather
# than at the partition's corner.
# The foot's free registers hang from a root of their own (clk_regs_foot),
# which is a branch like clk_regs.
rename branch_root branch_root_registers
proc branch_root {iterm clock} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]/[[$iterm getMTerm] getName]
  }
  set root [branch_root_registers $iterm $clock]
  if {$root ne ""} {
    return $root
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[$net getName] eq "${clock}_regs_foot"} {
      return [[[$net getFirstOutput] getInst] getName]/A
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

rename delay_pin delay_pin_registers
proc delay_pin {pin_name buffer_cell} {
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {![[$inst getMaster] isBlock]} {
    return [delay_pin_registers $pin_name $buffer_cell]
  }
  set box [[$inst findITerm [file tail $pin_name]] getBBox]
  incr ::balance_index
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name ${::balance_prefix}_$::balance_index -net_name ${::balance_prefix}_net_$::balance_index
}

# A partition's pin counts with the mean latency of its registers, which its
# slow view was written with.
proc part_latency {} {
  set file [open $::part_views/rop_part_slow.latency]
  set latency [string trim [read $file]]
  close $file
  return [dict create rop_part $latency]
}

# A branch that the first round leaves latest can be overtaken by one that
# its buffers slowed, and the rounds aim at the first round's latest. So
# balancing starts again, up to three times, while a gated branch stands
# more than the plan's offset from the free registers.
proc balance_top {} {
  source scripts/clock_plan.tcl
  for {set pass 1} {$pass <= 3} {incr pass} {
    balance_clock_branches clk BUFx4_ASAP7_75t_L 10.0 [part_latency]
    if {abs([gate_branch_offset]) <= $plan(GATE_OFFSET_PS)} {
      break
    }
  }
}

# Clock gates by their sinks: each gate moves to the middle of the register
# clock pins that it drives, so that its branch starts among its registers
# and not where placement left it for its enable logic. Only the gates move
# in legalization.
proc place_clock_gates {} {
  set movable {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [clock_split_sinks $net]
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [clock_split_centre $sinks] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    lappend movable $inst
  }
  utl::info FLW 143 "clock gates: [llength $movable] placed at the middle of their registers"
  clock_split_legalize $movable
}

# The clock plan (doc/spec.rst, clock tree) holds every gated branch within
# 25 ps of the free registers at SS. Returns the worst offset and reports it.
proc gate_branch_offset {} {
  estimate_parasitics {*}$::balance_parasitics
  set means [branch_arrivals clk [part_latency]]
  set free_root [[[[ord::get_db_block] findNet clk_regs] getFirstOutput] getInst]
  set free [lindex [dict get $means [$free_root getName]/A] 0]
  set worst 0.0
  set worst_root ""
  dict for {root figures} $means {
    lassign $figures mean count
    if {![string match */CLK $root]} {
      continue
    }
    set offset [expr {$mean - $free}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_root $root
    }
  }
  utl::info FLW 144 [format "clock plan: free registers at %.1f ps, worst gated branch %+.1f ps (%s)" \
    $free $worst $worst_root]
  return $worst
}
