# rop_top clock trunk: a repeated spine from the clock port to the
# partitions' clk pins, with the top's own roots hanging from it
#
# Without it the tree builder reaches each branch through a string of delay
# buffers of its own, straight from the clock port, so two branches share
# only the port and the derates count their whole latency against each other
# on every path between them. Here the port drives one root buffer and a
# spine of repeaters up to the partitions' pins, and each of the top's roots
# (the free registers, and the clock gates south and north of the pins)
# hangs from the spine stage nearest to it. Balancing puts the delay that
# meets the partitions' inner latency at the highest buffer that the
# branches needing it share.
#
# The trunk's own buffers are BUFx10: the tree builder skips a net that a
# cell of its buffer list drives (CTS-0105), and then buffers none of it.

proc trunk_location {iterms} {
  lassign [clock_split_centre $iterms] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the timer's pins of a list of iterms, looked up by exact name (instance
# names hold brackets, which get_pins reads as a pattern)
proc trunk_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# A buffer in front of the given sink pins, at a location, renamed to the
# given instance and net names (insert_buffer appends numbers to them).
proc trunk_buffer {buffer_cell iterms location name net_name} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell \
    -load_pins [trunk_pins $iterms] -location $location \
    -buffer_name $name -net_name $net_name]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename $net_name
  return $inst
}

# A buffer at location "to" that drives the given sink iterms, with
# repeaters in front of it every trunk_spacing um or less on the way back to
# location "from". Returns the instances, the one nearest "from" first.
proc trunk_chain {buffer_cell sinks to from name} {
  lassign $to to_x to_y
  lassign $from from_x from_y
  set end [trunk_buffer $buffer_cell $sinks $to $name ${name}_net]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(0, int(ceil($length / $::trunk_spacing)) - 1)}]
  set chain [list $end]
  set target [$end findITerm A]
  for {set k $count} {$k >= 1} {incr k -1} {
    set f [expr {double($k) / ($count + 1)}]
    set location [list [expr {$from_x + ($to_x - $from_x) * $f}] [expr {$from_y + ($to_y - $from_y) * $f}]]
    set repeater [trunk_buffer $buffer_cell [list $target] $location ${name}_rep_$k ${name}_rep_net_$k]
    set chain [linsert $chain 0 $repeater]
    set target [$repeater findITerm A]
  }
  return $chain
}

proc build_trunk {clock buffer_cell} {
  set block [ord::get_db_block]
  set net [$block findNet $clock]
  set parts {}
  set gates {}
  set free {}
  foreach iterm [clock_split_sinks $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend parts $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }
  # The spine, repeated every trunk_spacing um or less, runs from the port
  # to the middle of the partitions' four pins, which meet at the channel
  # end of the spine, and ends in a BUFx16f for each pair of pins. The
  # partitions' registers are the latest branch, so nothing else hangs on
  # those last buffers. The tree builder gets none of the pins, since it
  # moves a net's driver beside the root buffer it makes (run 52 lost its
  # partitions' root 120 um north so).
  lassign [trunk_location $parts] parts_x parts_y
  set spread 0.0
  foreach iterm $parts {
    lassign [trunk_location [list $iterm]] x y
    set spread [expr {max($spread, abs($x - $parts_x) + abs($y - $parts_y))}]
  }
  if {$spread > $::trunk_spacing / 2} {
    utl::error FLW 233 [format "clock trunk: partition clk pins %.1f um from their middle, more than half a spacing" $spread]
  }
  set box [[$block findBTerm $clock] getBBox]
  set port_x [ord::dbu_to_microns [$box xMin]]
  set port_y [ord::dbu_to_microns [expr {[$box yMin] + 2000}]]
  set spine [trunk_chain $buffer_cell $parts [list $parts_x $parts_y] [list $port_x $port_y] ${clock}_part]
  set last [lindex $spine end]
  $last swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

  # The last stage drives the pins in two pairs, west and east, each from a
  # BUFx16f at its pair's middle on the same spine net. One BUFx16f for all
  # four pins gave them 74 ps of slew at TT after routing, over the 60 ps
  # limit, and its split at the clock slew stage cost a reroute of the
  # whole level and slowed the balancing buffer ahead of it.
  set west {}
  set east {}
  foreach iterm $parts {
    lassign [trunk_location [list $iterm]] x y
    if {$x < $parts_x} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  set pair_drivers {}
  if {[llength $west] > 0 && [llength $east] > 0} {
    set feed [[$last findITerm A] getNet]
    lassign [trunk_location $east] east_x east_y
    set east_driver [trunk_buffer BUFx16f_ASAP7_75t_L $east [list $east_x $east_y] ${clock}_part_east ${clock}_part_east_net]
    set input [$east_driver findITerm A]
    $input disconnect
    $input connect $feed
    lassign [trunk_location $west] west_x west_y
    $last setLocation [ord::microns_to_dbu $west_x] [ord::microns_to_dbu $west_y]
    lappend pair_drivers $east_driver
  }

  # Roots for the tree builder, each at the middle of its sinks: the free
  # registers in the spine (clk_regs) and in the foot below the partitions
  # (clk_regs_foot), and the clock gates in two groups, south and north of
  # the partitions' pins (clk_core_south, clk_core_north). The gates lie
  # all along the spine, from the arbiter in the foot to the fragment FIFO
  # at the north port, and one root at their middle took the arbiter's
  # clock up the spine and 150 um back down (run 58, runs/019). With one
  # root for the free registers of both arms of the L, the tree builder
  # put four buffers of the foot's leaves 120 to 150 um up the spine, 150
  # ps of wire at FF (record 023). Each root hangs from the spine stage
  # nearest to it (the port's root or a repeater), through repeaters of
  # its own where that is far.
  set foot_top 1e9
  foreach iterm $parts {
    set foot_top [expr {min($foot_top, [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]])}]
  }
  set spine_free {}
  set foot_free {}
  foreach iterm $free {
    lassign [trunk_location [list $iterm]] x y
    if {$y < $foot_top} {
      lappend foot_free $iterm
    } else {
      lappend spine_free $iterm
    }
  }
  set south {}
  set north {}
  foreach iterm $gates {
    lassign [trunk_location [list $iterm]] x y
    if {$y < $parts_y} {
      lappend south $iterm
    } else {
      lappend north $iterm
    }
  }
  set count [expr {[llength $spine] - 1}]
  set feeds [list [list $port_x $port_y]]
  for {set k 1} {$k <= $count} {incr k} {
    set f [expr {double($k) / ($count + 1)}]
    lappend feeds [list [expr {$port_x + ($parts_x - $port_x) * $f}] [expr {$port_y + ($parts_y - $port_y) * $f}]]
  }
  set groups [list regs $spine_free]
  if {[llength $foot_free] > 0} {
    lappend groups regs_foot $foot_free
  }
  if {[llength $south] > 0} {
    lappend groups core_south $south
  }
  if {[llength $north] > 0} {
    lappend groups core_north $north
  }
  set root_nets {}
  set root_chains {}
  foreach {name group} $groups {
    lassign [trunk_location $group] x y
    set best 0
    set best_distance 1e9
    foreach feed $feeds index [lsearch -all $feeds *] {
      lassign $feed feed_x feed_y
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set chain [trunk_chain $buffer_cell $group [list $x $y] [lindex $feeds $best] ${clock}_${name}_root]
    [[[lindex $chain end] findITerm Y] getNet] rename ${clock}_$name
    lappend root_nets ${clock}_$name
    lappend root_chains $best $chain
    utl::info FLW 234 [format "clock trunk: %s root at (%.1f, %.1f), %.1f um from spine stage %d, %d repeaters" \
      $name $x $y $best_distance $best [expr {[llength $chain] - 1}]]
  }

  # the port's root, then each root chain on the output of its stage
  set loads [list [[lindex $spine 0] findITerm A]]
  foreach {best chain} $root_chains {
    lappend loads [[lindex $chain 0] findITerm A]
  }
  set root [trunk_buffer $buffer_cell $loads [list $port_x $port_y] ${clock}_root ${clock}_root_net]
  set stages [concat [list $root] [lrange $spine 0 end-1]]
  set roots {}
  foreach {best chain} $root_chains {
    if {$best > 0} {
      set input [[lindex $chain 0] findITerm A]
      $input disconnect
      $input connect [[[lindex $stages $best] findITerm Y] getNet]
    }
    lappend roots {*}$chain
  }
  utl::info FLW 232 [format "clock trunk: partition pins within %.1f um of (%.1f, %.1f), %d spine stages" \
    $spread $parts_x $parts_y [llength $spine]]
  set movable [concat [list $root] $spine $pair_drivers $roots]
  clock_split_legalize $movable
  foreach inst $movable {
    set sinks [llength [clock_split_sinks [[$inst findITerm Y] getNet]]]
    lassign [$inst getLocation] x y
    utl::info FLW 228 [format "clock trunk: %s at (%.1f, %.1f) drives %d pins" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $sinks]
  }
  utl::info FLW 225 [format "clock trunk: %d partition pins, %d clock gates, %d free registers" \
    [llength $parts] [llength $gates] [llength $free]]

  # the nets that the tree builder is to buffer: the trunk's, every clock
  # gate's output, and the other clocks' port nets
  set nets $root_nets
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set out [$inst findITerm GCLK]
      if {[$out getNet] ne "NULL"} {
        lappend nets [[$out getNet] getName]
      }
    }
  }
  foreach other $::trunk_other_clocks {
    lappend nets $other
  }
  return $nets
}
