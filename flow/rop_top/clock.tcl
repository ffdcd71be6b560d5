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

# The tree builder clocks the partitions' pins from a macro tree of their
# own, which branch_root doesn't reach from the register tree, so without
# this each partition was left out of the balancing and its registers came
# about 120 ps ahead of the top's at SS. A partition's pin is a branch of
# its own wherever it hangs, and its delay buffers stand at the pin rather
# than at the partition's corner.
rename branch_root branch_root_registers
proc branch_root {iterm clock} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]/[[$iterm getMTerm] getName]
  }
  return [branch_root_registers $iterm $clock]
}

rename delay_pin delay_pin_registers
proc delay_pin {pin_name buffer_cell} {
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {![[$inst getMaster] isBlock]} {
    return [delay_pin_registers $pin_name $buffer_cell]
  }
  set box [[$inst findITerm [file tail $pin_name]] getBBox]
  incr ::balance_index
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name clkbal_$::balance_index -net_name clkbal_net_$::balance_index
}
set latency_file [open $part_views/rop_part_slow.latency]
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
