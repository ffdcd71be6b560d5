# The top's tree builder alone, from its placed database, and the branches'
# mean arrivals at SS on placement parasitics before any balancing
# (investigation, not a check)
#
#   CTS_EXTRA="-no_insertion_delay" LEVEL=rop_top PART_VIEWS=build/rop_part/early \
#     openroad -no_init -exit scripts/clock_tree_probe.tcl
#
# CTS_EXTRA adds options to the flow's clock_tree_synthesis call. Writes no
# database. Prints one line a branch (BR mean_ps registers root) and the
# number of the tree builder's delay buffers.

source flow/rop_top/setup.tcl
load_stage 3_place
source flow/lib/clock_split.tcl
source flow/rop_top/balance.tcl
place_clock_gates
set extra [expr {[info exists ::env(CTS_EXTRA)] ? $::env(CTS_EXTRA) : ""}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels {*}$extra
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set rows {}
dict for {root figures} [branch_arrivals clk [part_latency]] {
  lappend rows [list [lindex $figures 0] [lindex $figures 1] $root]
}
foreach row [lsort -real -index 0 $rows] {
  puts [format "BR %7.1f %5d %s" {*}$row]
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|/)delaybuf_} [$inst getName]]} {
    incr count
  }
}
puts "delay buffers of the tree builder: $count"
