# Clock branch trim of the routed top, first session: measure the branches
#
# The branches are balanced on global-route parasitics, but extraction after
# detailed routing speeds the wire-heavy free registers' tree more than the
# gated branches, whose delay is mostly in their strings of delay buffers.
# In run 37 the read data gate's registers came out 39.3 ps behind the free
# registers at SS, where they had been 19.1 ps on global-route parasitics.
# This session measures every gated branch at SS on extracted parasitics and
# lists, for each one outside a third of the plan, how many delay buffers to
# take out of its string (late) or to add at its root (early).
# flow/rop_top/clock_trim_apply.tcl makes the change and routes the touched
# nets again.

set ::env(CORNER) slow
source flow/rop_top/setup.tcl
source flow/rop_top/balance.tcl
source scripts/clock_plan.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/5_trim.spef
read_spef build/$level/5_trim.spef

# a delay buffer of the balancing, BUFx4 with one load, at SS
set step 23.5
set tolerance [expr {$plan(GATE_OFFSET_PS) / 3.0}]

set means [branch_arrivals clk [part_latency]]
set block [ord::get_db_block]
set free_root [[[$block findNet clk_regs] getFirstOutput] getInst]
set free [lindex [dict get $means [$free_root getName]/A] 0]

set file [open build/$level/5_trim_branches.txt w]
set worst 0.0
set worst_root ""
set changes 0
dict for {root figures} $means {
  lassign $figures mean count
  if {![string match */CLK $root]} {
    continue
  }
  set offset [expr {$mean - $free}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_root $root
  }
  if {abs($offset) <= $tolerance} {
    continue
  }
  # positive: buffers to take out of a late branch
  set buffers [expr {int(floor(abs($offset) / $step + 0.5)) * ($offset > 0 ? 1 : -1)}]
  if {$buffers == 0} {
    continue
  }
  puts $file [list $root $buffers [format %.1f $offset]]
  utl::info FLW 185 [format "clock trim: %s %+.1f ps from the free registers (%d registers), %d buffers %s" \
    $root $offset $count [expr {abs($buffers)}] [expr {$buffers > 0 ? "out" : "in"}]]
  incr changes
}
close $file
utl::info FLW 184 [format "clock trim: free registers at %.1f ps at SS, worst gated branch %+.1f ps (%s), %d branches to change" \
  $free $worst $worst_root $changes]

file delete build/$level/5_trim.odb
exec env LEVEL=$level PART_VIEWS=$part_views openroad -no_init -exit flow/rop_top/clock_trim_apply.tcl >@ stdout 2>@ stderr
