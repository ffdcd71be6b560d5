# Netlist and estimated parasitics of one level's stage database

source flow/lib/platform.tcl

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set output $::env(OUTPUT)
file mkdir $output

# The wire estimate needs the cells' pin capacitance, at any one corner.
set macro_libs [dict create fakeram7_256x32 [dict create slow $nldm_dir/fakeram7_256x32.lib]]
if {$level eq "rop_top"} {
  dict set macro_libs rop_part [dict create slow build/rop_part/rop_part_slow.lib]
}
read_corners {slow SS} $macro_libs
read_db build/$level/$stage.odb
write_verilog $output/$level.v

# Placement estimates stand in for extraction until the routed level exists.
# They come from the flow's own wire model.
set_parasitics
estimate_parasitics -placement -spef_file $output/$level.spef
