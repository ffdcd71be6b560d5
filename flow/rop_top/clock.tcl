# rop_top clock trees

source flow/rop_top/setup.tcl
load_stage 3_place

source flow/lib/clock_split.tcl
source flow/rop_top/balance.tcl

# clock gates by their sinks, before the tree is built
place_clock_gates

# trunk and trees
# The tree builder gets the gates' and the free registers' roots at the end
# of the trunk. With balanced levels the gated branches are built with as
# many levels as the free registers' branch.
source flow/rop_top/trunk.tcl
set ::trunk_other_clocks {pclk}
set ::trunk_spacing 80.0
set trunk_nets [build_trunk clk BUFx10_ASAP7_75t_L]

# The spine's nets run at double spacing. Beside signal wires at minimum
# spacing the routed trunk reached the partitions' pins about 20 ps later
# than after global routing (record 022). Double width as well left 27
# Rect Only violations on M4 and M5 that the router did not clear
# (record 023).
create_ndr -name clk_trunk -spacing *2
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_(root_net|part_net|part_east_net|part_rep_net_[0-9]+)$} [$net getName]]} {
    assign_ndr -ndr clk_trunk -net [$net getName]
    utl::info FLW 266 "clock trunk: [$net getName] on rule clk_trunk"
  }
}
clock_tree_synthesis -clk_nets [join $trunk_nets " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# branch balancing
balance_top

# scan chains by clock leaf
source flow/lib/restitch.tcl
restitch_scan_chains {16 17 18 19}

# Port budgets count from the trees' mean arrival, so the constraints are
# read again now that the trees exist.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
# The re-stitched hops that leave a leaf, and those into the scan-out
# buffers, lost the buffers that placement gave the old ones, so
# repair_design runs first.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10
# Hold is repaired after global routing and not here: on placement
# parasitics the repair at this stage added buffers that global routing
# showed were not needed (run 47, runs/017).
detailed_placement
check_placement
estimate_parasitics -placement
save_stage 4_cts
