# Routes the signal nets that the top's clock slew stage left without wires
#
# The signal slew ECO before that stage (flow/slew_fix.tcl with SLEW_ROUTE=0)
# takes the wires off the nets that it edits and leaves them to the clock
# slew stage's reroute of the whole level, which runs once a clock net is
# split. Where that stage splits nothing, it writes its database unchanged,
# and this routes the nets without wires (incrementally, since no split
# buffer stands). With every net routed it leaves the database as it is.

source flow/rop_top/setup.tcl
read_db build/$level/5_2_clock.odb
set block [ord::get_db_block]
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend open [$net getName]
}
if {[llength $open] == 0} {
  utl::info FLW 253 "route open: every signal net of 5_2_clock has wires"
  exit
}
utl::info FLW 254 "route open: [llength $open] signal nets without wires ([lrange $open 0 9]), routed"

# A driver that the slew ECO sized up can take the access point of a pin
# beside it, and the incremental router then stops on a pin without access
# point (DRT-1231) on a net that it did not touch. The make then runs this
# again with ROUTE_OPEN_ALL=1, and every signal wire goes and the level is
# routed again on its guides, as the hold stage does after its edits.
if {[info exists ::env(ROUTE_OPEN_ALL)] && $::env(ROUTE_OPEN_ALL)} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 263 "route open: all $count signal nets are routed again on their guides"
}
set_routing_layers -signal M2-$route_top -clock M4-$route_top
detailed_route -output_drc build/$level/reports/5_2_clock_open_drc.rpt -verbose 1
write_db build/$level/5_2_clock.odb
