# Detailed routing of one level

source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$route_top -clock M4-$route_top

detailed_route -output_drc build/$level/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Wires to the antenna repair's diodes are routed again.
if {[repair_antennas -ratio_margin 10]} {
  detailed_route -output_drc build/$level/reports/5_route_drc.rpt -verbose 1
}
check_antennas -report_file build/$level/reports/5_route_antennas.txt
save_stage 5_route
