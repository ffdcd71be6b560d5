# rop_top clock trees

source flow/rop_top/setup.tcl
load_stage 3_place

# The partitions' clock pins are sinks like our own flops; their views carry
# the latency inside each partition, which the tree builder balances against.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# branch balancing
# A partition's pin counts with the mean latency of its registers, which its
# slow view was written with.
source flow/lib/balance.tcl
set latency_file [open build/rop_part/rop_part_slow.latency]
set part_latency [string trim [read $latency_file]]
close $latency_file
balance_clock_branches clk BUFx4_ASAP7_75t_L 10.0 [dict create rop_part $part_latency]

# Port budgets count from the trees' mean arrival, so the constraints are
# read again now that the trees exist.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_timing -setup -setup_margin 10
repair_timing -hold
detailed_placement
check_placement
estimate_parasitics -placement
save_stage 4_cts
