# Clock slew ECO on the routed level, second session: split the slow leaves
#
# For each net in build/LEVEL/5_2_clock_nets.txt (written by
# flow/clock_fix.tcl) the sinks are halved across the longer side of their
# bounding box. A copy of the driving buffer, on the same input net, takes
# the far half, and each of the two buffers moves to the middle of its half.
# Only those buffers may move when the rows are legalized. The touched nets
# lose their wires and are routed again, incrementally, on the routed
# database as the router left it. With an empty list the database is written
# unchanged.

source flow/$::env(LEVEL)/setup.tcl
# ROUTED_STAGE names the routed database (the top's is 5_hold).
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]
read_db build/$level/$routed.odb
set block [ord::get_db_block]

set file [open build/$level/5_2_clock_nets.txt]
set names {}
foreach line [split [string trim [read $file]] "\n"] {
  if {$line ne ""} {
    lappend names [lindex $line 0]
  }
}
close $file

if {[llength $names] == 0} {
  utl::info FLW 171 "clock fix: no clock net to split"
  write_db build/$level/5_2_clock.odb
  exit
}

# middle of a list of iterms
proc centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set_routing_layers -signal M2-$route_top -clock M4-$route_top
set_global_routing_layer_adjustment M2-$route_top 0.25
global_route -start_incremental

set touched {}
set movable {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 172 "clock fix: no net $name"
  }
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$master isSequential]} {
    utl::warn FLW 173 "clock fix: $name is driven by [$master getName], which is not a buffer; left as it is"
    continue
  }
  set parent [$input getNet]

  # sinks, halved across the longer side of their box
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $sinks] < 2} {
    utl::warn FLW 174 "clock fix: $name has [llength $sinks] sink; left as it is"
    continue
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near {}
  foreach sink [lrange $sinks 0 [expr {$half - 1}]] {
    lappend near [lindex $sink 0]
  }
  set far {}
  foreach sink [lrange $sinks $half end] {
    lappend far [lindex $sink 0]
  }

  # the copy and its net
  set copy [odb::dbInst_create $block $master "[$buffer getName]_split"]
  set copy_net [odb::dbNet_create $block "${name}_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [centre $near] x y
  $buffer setLocation $x $y
  lassign [centre $far] x y
  $copy setLocation $x $y
  $copy setOrient [$buffer getOrient]
  $copy setPlacementStatus PLACED
  $buffer setPlacementStatus PLACED
  lappend movable $buffer $copy
  lappend touched $net $copy_net $parent
  utl::info FLW 175 "clock fix: $name split, [llength $near] sinks stay on [$master getName] [$buffer getName], [llength $far] go to its copy"
}
global_connect

# Only the split buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc build/$level/reports/5_2_clock_drc.rpt -verbose 1
write_db build/$level/5_2_clock.odb
