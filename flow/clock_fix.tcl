# Clock slew ECO on the routed level, first session: find the slow leaves
#
# Sign-off holds every register clock pin to 60 ps of slew at the typical
# corner. A few leaf nets of the tree reach sinks spread too far for one
# buffer; a faster flavour of the same buffer does not help (the wire
# dominates). This session, at the typical corner alone and on extracted
# parasitics, lists each clock net with a register clock pin above the
# target; flow/clock_fix_apply.tcl then gives each such net a second driver,
# a copy of the first on the same input net, and splits the sinks between
# the two. Extraction drops the router's patches, so this session writes
# nothing but the list.

set ::env(CORNER) typical
source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]
load_stage $routed
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/5_2_clock_typical.spef
read_spef build/$level/5_2_clock_typical.spef

# 5 ps under the sign-off limit, for the rerouted wires
set target 55.0
set nets {}
set worst 0.0
set over 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $target} {
    continue
  }
  incr over
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set nets [$net getName] 1
}
utl::info FLW 211 [format "clock fix: worst register clock slew %.1f ps at TT, %d pins over %.0f ps on %d nets" \
  $worst $over $target [dict size $nets]]

set file [open build/$level/5_2_clock_nets.txt w]
foreach name [dict keys $nets] {
  puts $file [list $name]
}
close $file
file delete build/$level/5_2_clock.odb
exec env LEVEL=$level openroad -no_init -exit flow/clock_fix_apply.tcl >@ stdout 2>@ stderr
