# Last slew pass of the top, on its final database and extraction
#
# The slew ECO after the hold ECO routes the whole level again when it
# resizes a driver, and that reroute can leave another driver just over its
# limit (the release 1.1 build: place4382/Y at 320.3 ps against 320). A
# driver over its limit in the final extraction moves one flavour faster,
# which keeps its footprint and wires, so the extraction stands; a swap that
# takes the worst hold slack below what it was, or the worst setup slack
# below the level's floor, is undone. With nothing over its limit the final
# files stay as they are; otherwise the database, DEF and netlist are
# written again (the database as read, with the router's patches, since
# this session extracts nothing).

# Each corner in a session of its own, slow first: with both corners
# loaded the fast corner's slews came out wrong (flow/slew_fix.tcl).
if {![info exists ::env(SLEW_CORNER)]} {
  foreach corner {slow fast} {
    exec env LEVEL=$::env(LEVEL) SLEW_CORNER=$corner openroad -no_init -exit flow/rop_top/final_slew.tcl >@ stdout 2>@ stderr
  }
  exit
}
set corner $::env(SLEW_CORNER)
set ::env(CORNER) $corner
source flow/rop_top/setup.tcl
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
read_spef build/$level/6_final.spef

set faster {R L L SL}
set hold_floor [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_floor [expr {min(17.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set before [sta::max_slew_violation_count]
set swaps 0
for {set round 1} {$round <= 2 && [sta::max_slew_violation_count] > 0} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [string match *DFF* $base] \
      || [string match SDF* $base] || [string match ICG* $base]} {
      continue
    }
    set new ${base}_ASAP7_75t_[dict get $faster $vt]
    replace_cell $inst [lindex [get_lib_cells */$new] 0]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$hold < $hold_floor || $setup < $setup_floor} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      utl::info FLW 255 [format "final slew: %s to %s undone (setup %.1f ps, hold %.1f ps)" $name $new $setup $hold]
      continue
    }
    utl::info FLW 256 "final slew: $name $master to $new"
    incr swaps
  }
}
utl::info FLW 257 [format "final slew at the %s corner: %d slew violations before, %d swaps, %d left, setup WNS %.1f ps, hold WNS %.1f ps" \
  $corner $before $swaps [sta::max_slew_violation_count] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$swaps > 0} {
  write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} build/$level/6_final.v
  write_def build/$level/6_final.def
  write_db build/$level/6_final.odb
  report_stage 6_final
}
