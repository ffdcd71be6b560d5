# Where each scan chain ends against its scan-out port (investigation, not a check)
#
#   DATABASE=build/rop_top/5_1_grt.odb CHAINS="16 17 18 19" openroad -no_init -exit scripts/chain_ends.tcl

read_db $::env(DATABASE)
source flow/lib/restitch.tcl
set block [ord::get_db_block]
foreach index $::env(CHAINS) {
  set chain [scan_chain $index]
  set first [lindex $chain 0]; set last [lindex $chain end]
  lassign [scan_centre $first] fx fy; lassign [scan_centre $last] lx ly
  set out [$block findBTerm tst_scan_out\[$index\]]
  if {$out eq "NULL"} { set out [$block findBTerm scan_out\[$index\]] }
  set box [$out getBBox]
  set px [expr {([$box xMin]+[$box xMax])/2}]; set py [expr {([$box yMin]+[$box yMax])/2}]
  puts [format "chain %d: %d cells, first at (%.1f, %.1f), last at (%.1f, %.1f), its scan-out port at (%.1f, %.1f), %.1f um apart" $index [llength $chain] [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy] [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] [ord::dbu_to_microns [expr {abs($lx-$px)+abs($ly-$py)}]]]
}
