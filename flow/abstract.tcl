# Layout and timing views of a level, one corner a session

source flow/$::env(LEVEL)/setup.tcl
set timing_view 1

# From a placed database the clocks are ideal. From one with its tree they
# are propagated, so each view carries the latency inside. The routed level
# (STAGE=6_final) is timed with its extracted parasitics.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
# The final views carry each input's driver slew but not its delay
# (flow/lib/view_inputs.tcl). The early views (STAGE=4_cts) keep the
# drivers: the top's floorplan, placement, tree and routing were built on
# them, and from the clock trim stage on the top reads the final views.
if {$stage eq "6_final"} {
  source flow/lib/view_inputs.tcl
  set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/$level"}]
  read_without_input_drivers $views/${level}_$::env(CORNER).slews.tcl {
    load_stage $stage
  }
} else {
  load_stage $stage
}
if {$stage eq "6_final"} {
  read_spef build/$level/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# The views go to build/LEVEL, or to the folder VIEWS names (the early views
# that the top is built on).
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/$level"}]
file mkdir $views
set corner $::env(CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # mean clock latency of the registers, for the top's branch balancing
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  set latency_file [open $views/${level}_slow.latency w]
  puts $latency_file [format %.1f [expr {$sum / $count}]]
  close $latency_file
}
