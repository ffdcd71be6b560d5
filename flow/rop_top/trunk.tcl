# rop_top clock trunk: a repeated spine from the clock port to the
# partitions' clk pins, and a centre buffer for the top's own trees
#
# Without it the tree builder reaches each branch through a string of delay
# buffers of its own, straight from the clock port, so two branches share
# only the port and the derates count their whole latency against each other
# on every path between them. Here the port drives one root buffer and a
# spine of repeaters up to the partitions' pins. The spine stage nearest the
# top's registers also drives a centre buffer, which drives two roots side by
# side: the clock gates' inputs (clk_core) and the free registers
# (clk_regs). Balancing puts the delay that meets the partitions' inner
# latency at the highest buffer that the branches needing it share.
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
  # Two roots for the tree builder: the free registers (clk_regs) and the
  # clock gates (clk_core), each at the middle of its sinks, below a centre
  # buffer at their middle.
  set free_root [trunk_buffer $buffer_cell $free [trunk_location $free] ${clock}_free_root ${clock}_regs]
  set core_root [trunk_buffer $buffer_cell $gates [trunk_location $gates] ${clock}_core_root ${clock}_core]
  set roots [list [$free_root findITerm A] [$core_root findITerm A]]
  set centre_inst [trunk_buffer $buffer_cell $roots [trunk_location $roots] ${clock}_centre ${clock}_centre_net]

  # The partitions' registers are the latest branch, so their four pins get
  # the shortest way from the port: the spine, repeated every trunk_spacing
  # um or less, ends in one BUFx16f at the middle of the pins, which meet at
  # the channel end of the spine. The tree builder gets none of them, since
  # it moves a net's driver beside the root buffer it makes (run 52 lost its
  # partitions' root 120 um north so). The centre buffer hangs from the
  # spine stage nearest to it, a stage below the partitions, because the
  # top's own trees come out earlier and are balanced up to them anyway
  # (runs/019).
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
  set part_end [lindex $spine end]
  $part_end swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set root [trunk_buffer $buffer_cell [list [[lindex $spine 0] findITerm A] [$centre_inst findITerm A]] \
    [list $port_x $port_y] ${clock}_root ${clock}_root_net]
  lassign [trunk_location [list [$centre_inst findITerm A]]] centre_x centre_y
  set feed $root
  set feed_distance 1e9
  foreach inst [concat [list $root] [lrange $spine 0 end-1]] {
    lassign [trunk_location [list [$inst findITerm Y]]] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $feed_distance} {
      set feed $inst
      set feed_distance $distance
    }
  }
  if {$feed ne $root} {
    set centre_input [$centre_inst findITerm A]
    $centre_input disconnect
    $centre_input connect [[$feed findITerm Y] getNet]
  }
  utl::info FLW 232 [format "clock trunk: partition pins within %.1f um of (%.1f, %.1f), %d spine stages, centre fed by %s" \
    $spread $parts_x $parts_y [llength $spine] [$feed getName]]
  set movable [concat [list $root] $spine [list $centre_inst $free_root $core_root]]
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
  set nets [list ${clock}_core ${clock}_regs]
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
