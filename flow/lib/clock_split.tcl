# Clock leaf splitting, shared by the clock stage and the clock slew ECO
#
# A leaf net of the tree whose sinks lie too far apart for one buffer gets a
# second driver: a copy of its buffer on the same input net takes some of
# the sinks, and each of the two buffers moves to the middle of its sinks.
# The callers legalize the buffers that these procedures return.

# middle of a list of iterms, in database units
proc clock_split_centre {iterms} {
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

# the input sinks of a net, as iterms
proc clock_split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The buffer that drives net, or "" when the driver is not a plain buffer
# (a clock gate, a register or a port).
proc clock_split_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]] || [$buffer findITerm A] eq "NULL"} {
    return ""
  }
  return $buffer
}

# Move the sinks `moved` of net onto a copy of its driving buffer, placed at
# the middle of those sinks (or at `location`, in database units). Returns
# {copy copy_net parent_net}.
proc clock_split_clone {net moved suffix {location {}}} {
  set block [ord::get_db_block]
  set buffer [clock_split_buffer $net]
  set master [$buffer getMaster]
  set parent [[$buffer findITerm A] getNet]
  set name [$net getName]
  set copy [odb::dbInst_create $block $master "[$buffer getName]_$suffix"]
  set copy_net [odb::dbNet_create $block "${name}_$suffix"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  if {$location eq ""} {
    set location [clock_split_centre $moved]
  }
  lassign $location x y
  $copy setLocation $x $y
  $copy setOrient [$buffer getOrient]
  $copy setPlacementStatus PLACED
  return [list $copy $copy_net $parent]
}

# Halve the sinks of net across the longer side of their box; the near half
# stays on the buffer, which moves to its middle, and the far half goes to a
# copy. Returns {buffer copy touched_nets}, or "" when the net cannot be
# split (a driver that is not a buffer, or fewer than two sinks).
proc clock_split_halve {net suffix} {
  set buffer [clock_split_buffer $net]
  if {$buffer eq ""} {
    utl::warn FLW 173 "clock split: [$net getName] is not driven by a buffer; left as it is"
    return ""
  }
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [clock_split_sinks $net] {
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $sinks] < 2} {
    utl::warn FLW 174 "clock split: [$net getName] has [llength $sinks] sink; left as it is"
    return ""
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
  lassign [clock_split_clone $net $far $suffix] copy copy_net parent
  lassign [clock_split_centre $near] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 175 "clock split: [$net getName], [llength $near] sinks stay on [[$buffer getMaster] getName] [$buffer getName], [llength $far] go to its copy"
  return [list $buffer $copy [list $net $copy_net $parent]]
}

# Legalize the given instances alone: every other placed instance is locked
# for the while.
proc clock_split_legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}
