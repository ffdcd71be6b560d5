# Hold buffer ECO of the routed top, second session: insert and route
#
# Each pin in build/rop_top/5_hold_pins.txt (written by
# flow/rop_top/hold_fix.tcl) gets its count of buffers in front of it, at the
# pin, and the scan outputs in build/rop_top/5_hold_scan_out.txt get their
# repeaters placed by the spine (flow/rop_top/scan_out_path.tcl). Only the
# new buffers and those repeaters may move when the rows are legalized, and
# the level is routed again on its guides. With an empty list the routed
# database is written unchanged.

source flow/rop_top/setup.tcl
read_db build/$level/5_trim.odb
set block [ord::get_db_block]

set file [open build/$level/5_hold_pins.txt]
set requests {}
foreach line [split [string trim [read $file]] "\n"] {
  if {$line ne ""} {
    lappend requests $line
  }
}
close $file

# With no pin to mend and every net wired the routed database goes on as it
# is. The clock trim leaves the nets that it touched to this stage.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
utl::info FLW 189 "hold fix: $unwired nets without wires"
set file [open build/$level/5_hold_scan_out.txt]
set slow_scan_outs [string trim [read $file]]
close $file
if {[llength $requests] == 0 && $unwired == 0 && [llength $slow_scan_outs] == 0} {
  utl::info FLW 183 "hold fix: no pin needs a buffer, the routed database is kept"
  write_db build/$level/5_hold.odb
  exit
}

set_routing_layers -signal M2-$route_top -clock M4-$route_top
set_global_routing_layer_adjustment M2-$route_top 0.25
global_route -start_incremental
source flow/rop_top/scan_out_path.tcl

set buffers {}
set index 0
foreach request $requests {
  lassign $request name count
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [$iterm getAvgXY] ok x y
  for {set k 0} {$k < $count} {incr k} {
    incr index
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name holdfix_$index -net_name holdfix_net_$index]
    lappend buffers [sta::sta_to_db_inst $buffer]
  }
}
utl::info FLW 182 "hold fix: $index buffers inserted at [llength $requests] pins"
lappend buffers {*}$scan_out_moved
global_connect

# Only the new buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# With only the touched nets' wires removed, the incremental route stopped
# after an hour on a pin without access point (DRT-1231) on a net beside
# the new buffers, so every signal wire goes and the router starts again on
# the guides, which only the touched nets change.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc build/$level/reports/5_hold_drc.rpt -verbose 1
check_antennas -report_file build/$level/reports/5_hold_antennas.txt
write_db build/$level/5_hold.odb
