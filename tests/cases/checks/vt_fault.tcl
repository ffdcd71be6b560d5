# Broken copy of a level for the Vt check: RVT cells turned to SLVT until
# SLVT is 36% of the standard cells.
source flow/lib/platform.tcl
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef]
if {[info exists ::env(EXTRA_LEF)]} {
  lappend macro_lefs {*}$::env(EXTRA_LEF)
}
read_platform $macro_lefs
read_db $::env(DATABASE)

set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set needed [expr {int(ceil(0.36 * [llength $cells])) - $slvt}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $needed} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![string match *_R $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped RVT cells turned to SLVT, $slvt SLVT before, [llength $cells] cells"
write_db $::env(BROKEN)
