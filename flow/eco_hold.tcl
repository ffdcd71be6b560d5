# Hold ECO on the routed level: flavour swaps toward slower cells
#
# Runs after flow/eco.tcl, on its database (5_eco) and its extracted
# parasitics (5_eco.spef): a swapped cell keeps its footprint and pins, so
# the parasitics stand. Each round takes every endpoint under the margin at
# the fast corner and moves one cell of its worst path a flavour slower
# (SLVT to LVT, LVT to RVT): the data path cell whose output has the most
# setup slack at the slow corner, the launching register included. A swap
# that takes the worst setup slack below the level's floor (below) (or below what
# it was, if that was less), or adds a slew violation, is undone and the
# cell is not tried again. The swaps are added to
# build/LEVEL/5_eco_swaps.txt, and flow/eco_apply.tcl makes them all on the
# routed database and writes 5_eco again.

# The clock branches are trimmed first (flow/gate_trim.tcl, a session of its
# own at the slow corner), so that this ECO sees and mends what a moved
# branch takes from the hold of paths around it.
exec env LEVEL=$::env(LEVEL) openroad -no_init -exit flow/gate_trim.tcl >@ stdout 2>@ stderr

source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage 5_eco
set_propagated_clock [all_clocks]
read_spef build/$level/5_eco.spef

# The partition keeps release 1.0's sign-off margins (hold +9.5 ps at FF,
# setup +6.1 ps at SS): its first release 1.1 build read hold +7.0 ps here
# and +8.7 ps at sign-off, so it swaps every path under 10 ps and keeps
# setup at 8 ps or more. The top keeps release 1.0's +5.4 ps of hold at FF
# and +16.3 ps of setup at SS: the first release 1.1 top read hold +4.0 ps
# after a hold ECO to 4 ps, so it now swaps every path under 7 ps, and keeps
# setup at 17 ps or more, below the setup ECO's 20 ps.
if {$level eq "rop_part"} {
  set hold_margin 10.0
  set setup_margin 8.0
} else {
  set hold_margin 7.0
  set setup_margin 17.0
}
set slower {SL L L R}
set setup_floor [expr {min($setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set slew_violations [sta::max_slew_violation_count]
utl::info FLW 170 [format "hold ECO: setup floor %.1f ps, hold WNS %.1f ps" $setup_floor \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set swaps {}
set tried [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $paths]} {
    break
  }
  # Decide a cell for every path first: a swap retimes the design and
  # invalidates the paths that are still unread.
  set picks [dict create]
  set left 0
  # Read the paths' output pins before any slack query: a query updates the
  # search and invalidates the path objects.
  set path_pins {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
    lappend path_pins $pins
  }
  set count [llength $paths]
  unset paths
  foreach pins $path_pins {
    set best ""
    set best_slack 0.0
    foreach pin $pins {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $tried $name]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt] || [string match ICG* $base]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        set slack 1e6
      }
      if {$best eq "" || $slack > $best_slack} {
        set best $name
        set best_inst $inst
        set best_slack $slack
        set best_master $master
        set best_new ${base}_ASAP7_75t_[dict get $slower $vt]
      }
    }
    if {$best eq ""} {
      incr left
    } else {
      dict set picks $best [list $best_inst $best_master $best_new]
    }
  }
  set made 0
  dict for {name pick} $picks {
    lassign $pick inst master new
    dict set tried $name 1
    replace_cell $inst [lindex [get_lib_cells */$new] 0]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup < $setup_floor || [sta::max_slew_violation_count] > $slew_violations} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $new]
    incr made
  }
  utl::info FLW 171 [format "hold ECO round %d: %d endpoints under %.1f ps, %d swaps, %d without a cell to swap, hold WNS %.1f ps" \
    $round $count $hold_margin $made $left [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {!$made} {
    break
  }
}
utl::info FLW 172 "hold ECO: [llength $swaps] flavour swaps"

set file [open build/$level/5_eco_swaps.txt a]
foreach swap $swaps {
  puts $file $swap
}
close $file
report_stage 5_eco
file delete build/$level/5_eco.odb
exec env LEVEL=$level openroad -no_init -exit flow/eco_apply.tcl >@ stdout 2>@ stderr
