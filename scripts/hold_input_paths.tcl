# Hold paths from input ports of a top database with its hold buffers taken
# out, clock paths expanded (investigation, not a check)
#
# STAGE names the top's stage database (default 5_1_grt), PART_VIEWS the
# partition views that it was built on, PORTS the input ports to report
# (default two of frag_data and axi_rdata and one of kill_mask). Like
# scripts/hold_causes.tcl, every cell that repair named hold* is removed and
# the wires are placement estimates. The constraints are read before the
# parasitics are set, so the register that the port budgets refer to (the
# one nearest the mean clock arrival) is chosen on the clock tree's cells
# and pins without wire parasitics; the chosen register is printed.

source flow/rop_top/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]
set ports [expr {[info exists ::env(PORTS)] ? $::env(PORTS) :
  {frag_data[5] frag_data[70] axi_rdata[3] axi_rdata[200] kill_mask[2]}}]
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
utl::info FLW 241 "hold input paths: [llength $names] hold buffers removed from $stage"
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
estimate_parasitics -placement
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "reference $key"
}
foreach port $ports {
  set pin [get_ports $port]
  if {[llength $pin] != 1} {
    utl::error FLW 242 "hold input paths: no input port $port"
  }
  puts "=== $port"
  report_checks -path_delay min -from $pin -format full_clock_expanded -digits 1 -fields {slew cap}
}
