# Broken copy of the top for the floorplan check: u_part_nw moved 2 um
# north, which widens the west channel to about 12 um.
source flow/lib/platform.tcl
read_platform [list $platform_dir/lef/fakeram7_256x32.lef {*}$::env(EXTRA_LEF)]
read_db $::env(DATABASE)

set partition [[ord::get_db_block] findInst u_part_nw]
# The flow locks the partitions in place, so release this one first.
$partition setPlacementStatus PLACED
lassign [$partition getLocation] x y
$partition setLocation $x [expr {$y + [ord::microns_to_dbu 2.0]}]
write_db $::env(BROKEN)
