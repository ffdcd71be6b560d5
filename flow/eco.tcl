# Setup ECO on the routed level: flavour swaps along the worst paths
#
# Extraction drops the router's patches from the database (the short M2 and
# M3 extensions that detailed routing adds for via enclosure and corner
# spacing), so this session only decides the swaps, on extracted parasitics,
# and reports the timing they give. flow/eco_apply.tcl then makes them on the
# routed database as the router left it and writes 5_eco.

source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_clock
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/5_eco.spef
read_spef build/$level/5_eco.spef

# A cell of another flavour has the same footprint and pins, so a swap needs
# no routing and keeps the parasitics. Each round takes the worst path at the
# slow corner and moves its slowest logic cell one flavour faster (RVT to
# LVT, LVT to SLVT) until the path has the level's margin to spare: 5 ps in
# the partition, whose release 1.1 build reads +12.1 ps at sign-off without
# a swap, and 20 ps at the top, so that the top keeps release 1.0's sign-off
# margin of +16.3 ps at SS (the first release 1.1 top read +6.1 ps here on
# one path, the core reset synchronizer to frag_ready).
set margin [expr {$level eq "rop_part" ? 5.0 : 20.0}]
set faster {R L L SL}
set swaps {}
for {set round 1} {$round <= 40} {incr round} {
  # one path per group, sorted, so the first is the worst of all groups
  # (unsorted, the first was the max_delay group's, whose slack is hundreds
  # of ps, and the loop ended at once)
  set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  if {$slack >= $margin} {
    break
  }

  set best ""
  set best_delay 0.0
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous_arrival}]
    set previous_arrival $arrival
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [string match *DFF* $base] || [string match SDF* $base]} {
      continue
    }
    if {$delay > $best_delay} {
      set best $inst
      set best_delay $delay
      set best_master ${base}_ASAP7_75t_[dict get $faster $vt]
    }
  }
  # A path into a clock gate's enable whose logic is all SLVT: the gate
  # itself moves a flavour faster, which shortens its setup time (ICGx1 at
  # SS: 63.8 ps RVT, 44.9 LVT, 36.1 SLVT) and moves its branch a little
  # earlier; the gate trim after this ECO judges the branch again.
  if {$best eq ""} {
    set end [get_property $path endpoint]
    set gate [get_cells -of_objects $end]
    if {[regexp {^(ICG.*)_ASAP7_75t_(R|L)$} [get_property $gate ref_name] -> base vt]} {
      set best $gate
      set best_master ${base}_ASAP7_75t_[dict get $faster $vt]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 160 "ECO: nothing left to swap on a path with [format %.1f $slack] ps"
    break
  }
  replace_cell $best [lindex [get_lib_cells */$best_master] 0]
  lappend swaps [list [[sta::sta_to_db_inst $best] getName] $best_master]
  utl::info FLW 161 [format "ECO round %d: slack %.1f ps, %s to %s" $round $slack [get_full_name $best] $best_master]
}
utl::info FLW 162 "ECO: [llength $swaps] flavour swaps"

# slew
# A driver whose output is over its slew limit moves one flavour faster,
# which keeps its footprint and wires.
for {set round 1} {$round <= 2} {incr round} {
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
  set made 0
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [string match *DFF* $base] \
      || [string match SDF* $base] || [string match ICG* $base]} {
      continue
    }
    set new ${base}_ASAP7_75t_[dict get $faster $vt]
    replace_cell $inst [lindex [get_lib_cells */$new] 0]
    lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $new]
    incr made
  }
  utl::info FLW 163 [format "ECO slew round %d: %d drivers over the limit, %d swaps, %d slew violations left" \
    $round [dict size $drivers] $made [sta::max_slew_violation_count]]
  if {!$made} {
    break
  }
}

set file [open build/$level/5_eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
report_stage 5_eco
file delete build/$level/5_eco.odb
exec env LEVEL=$level openroad -no_init -exit flow/eco_apply.tcl >@ stdout 2>@ stderr
