# Deliberately broken copy of a placed partition for the floorplan check:
# one bank of the outer column turned to MY.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
read_db $::env(DATABASE)

set outer {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set outer $inst
  }
}
# The flow locks the banks in place, so release this one first.
$outer setPlacementStatus PLACED
lassign [$outer getLocation] x y
$outer setOrient MY
$outer setLocation $x $y
write_db $::env(BROKEN)
