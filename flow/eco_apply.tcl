# Makes the setup ECO's flavour swaps (build/LEVEL/5_eco_swaps.txt, written by
# flow/eco.tcl) on the routed database, which still holds the router's
# patches, and writes 5_eco. A swapped cell has the same footprint and pins,
# so the wiring stays as routed.

set level $::env(LEVEL)
read_db build/$level/5_2_clock.odb
set db [ord::get_db]
set block [ord::get_db_block]

set file [open build/$level/5_eco_swaps.txt]
set lines [split [string trim [read $file]] "\n"]
close $file

set count 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 210 "ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
utl::info FLW 164 "ECO: $count flavour swaps made on the routed database"
write_db build/$level/5_eco.odb
