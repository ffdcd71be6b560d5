# Global routing and repair of one level, run as: LEVEL=rop_part openroad -exit flow/route.tcl

source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$route_top -clock M4-$route_top
set_global_routing_layer_adjustment M2-$route_top 0.25

# global route
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file build/$level/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_unrepaired

# A level may balance its clock again on these parasitics (the top does).
if {[info procs route_clock_balance] ne ""} {
  route_clock_balance
  estimate_parasitics -global_routing
  report_stage 5_1_grt_balanced
}

# repair
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10
# Hold repair may use the HB delay cells, which the platform's list bars with
# every other weak cell. An HB4xp67 gives 34 ps at FF where the BUFx2 that
# repair took before gives 13, so a path needs fewer cells (runs/019). They
# stay barred for every other repair.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 15
set_dont_use {HB*xp67_ASAP7*}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_repair.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
save_stage 5_1_grt
