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
source flow/lib/clock_split.tcl
source flow/lib/split_reroute.tcl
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
  utl::info FLW 212 "clock fix: no clock net to split"
  write_db build/$level/5_2_clock.odb
  exit
}

set_routing_layers -signal M2-$route_top -clock M4-$route_top
set_global_routing_layer_adjustment M2-$route_top 0.25
global_route -start_incremental

set touched {}
set movable {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 213 "clock fix: no net $name"
  }
  set split [clock_split_halve $net split]
  if {$split eq ""} {
    continue
  }
  lassign $split buffer copy nets
  lappend movable $buffer $copy
  lappend touched {*}$nets
}
global_connect

# Only the split buffers move in legalization.
clock_split_legalize $movable

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc build/$level/reports/5_2_clock_drc.rpt -verbose 1
write_db build/$level/5_2_clock.odb
