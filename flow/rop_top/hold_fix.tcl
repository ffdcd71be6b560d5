# Hold buffer ECO of the routed top, first session: pick the endpoints
#
# Scan hops between branches of the top's tree that end far apart come out
# of detailed routing up to 13 ps short of hold at FF, on hold buffers that
# are already the slowest flavour, so flavour swaps cannot mend them. Each
# such endpoint gets delay buffers in front of its pin, on a net of its own,
# so no other path changes. This session decides on extracted parasitics;
# flow/rop_top/hold_fix_apply.tcl inserts the buffers on the routed database
# and routes the level again on its guides.

source flow/rop_top/setup.tcl
set ::clock_tree_built 1
load_stage 5_trim
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/5_hold.spef
read_spef build/$level/5_hold.spef

# The stage reads the routed partition's views. A BUFx2 of the slow flavour
# adds about 11 ps at FF and 20 ps at SS.
set target 6.0
set step {fast 10.0 slow 18.0}
set setup_cost 25.0

set counts {}
foreach corner {fast slow} {
  set paths [find_timing_paths -path_delay min -corner $corner -slack_max $target \
    -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= $target} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set count [expr {int(ceil(($target - $slack) / [dict get $step $corner]))}]
    if {![dict exists $counts $end] || [dict get $counts $end] < $count} {
      dict set counts $end $count
    }
  }
}

# Setup at the endpoint pays for every buffer at SS.
set file [open build/$level/5_hold_pins.txt w]
set buffers 0
set short 0
dict for {end count} $counts {
  set setup [get_property [get_pins $end] slack_max]
  # A scan port's path has no setup check, so its slack is infinite.
  set allowed $count
  if {$setup < 1e6} {
    set allowed [expr {int(floor(($setup - 5.0) / $setup_cost))}]
  }
  if {$allowed < $count} {
    utl::warn FLW 181 [format "hold fix: %s needs %d buffers, setup %.1f ps allows %d" $end $count $setup $allowed]
    incr short
    set count [expr {max(0, $allowed)}]
  }
  if {$count > 0} {
    puts $file [list $end $count]
    incr buffers $count
  }
}
close $file
utl::info FLW 180 [format "hold fix: %d endpoints, %d buffers, %d limited by setup" [dict size $counts] $buffers $short]

file delete build/$level/5_hold.odb
exec env LEVEL=$level PART_VIEWS=$part_views openroad -no_init -exit flow/rop_top/hold_fix_apply.tcl >@ stdout 2>@ stderr
