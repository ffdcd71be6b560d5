# rop_part clock tree

source flow/rop_part/setup.tcl
load_stage 3_place

# SRAM clock pins
# The tree builder would give the four banks a macro tree of their own and
# clock them well ahead of their collars. We take their clock pins off the
# net while the tree is built and then hang each one on the leaf net of the
# collar flop that drives its chip enable.
set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    lappend banks $inst
    [$inst findITerm clk] disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

foreach bank $banks {
  set driver [[[$bank findITerm ce_in] getNet] getFirstOutput]
  while {![[[$driver getInst] getMaster] isSequential]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  [$bank findITerm clk] connect [[[$driver getInst] findITerm CLK] getNet]
}
set_propagated_clock [all_clocks]

# branch balancing
source flow/lib/balance.tcl
balance_clock_branches clk BUFx4_ASAP7_75t_L 10.0

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement
save_stage 4_cts
