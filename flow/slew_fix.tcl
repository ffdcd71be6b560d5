# Signal slew ECO on the routed level: drivers too small for the wires that
# routing gave them
#
# The extraction of a routed top finds a few tens of placement buffers over
# the slew limit that global-route estimates kept under it, and the setup
# ECO's slew pass (one or two flavours faster) leaves a few of them over.
# This script reads a routed database (SLEW_STAGE, default 5_eco), extracts
# it, and decides, at each corner in a session of its own (with both
# corners loaded the fast corner's slews came out wrong: 41 ps against
# 332 ps in a session of the fast corner alone and in sign-off, at the far
# scan-enable pins of the frag FIFO in the release 1.1 build), for each
# driver of a net with a pin over its limit: a buffer with 16 loads or more
# gets a copy on its input that takes the far half of them; a buffer or
# inverter with fewer gets the smallest larger size of its kind, in its flavour, that takes its net off
# the violation list, and one size more where there is one, since its wires
# are routed again; a buffer that no size mends (a wire whose resistance
# sets the slew) gets a copy on its input that takes the far half of its
# loads; any other driver gets a BUFx6f of its flavour midway between it
# and its loads. A resize that takes the worst setup slack below the
# level's floor or the worst hold slack below what it was is undone. The
# corners' edits are merged (a split before a buffer before a resize, and
# the larger resize) into build/LEVEL/SLEW_OUT_edits.txt, and
# flow/slew_fix_apply.tcl makes them on the routed database and writes
# SLEW_OUT (default SLEW_STAGE).
#
# The top runs it twice: before its clock slew stage, on the hold stage's
# database, with SLEW_ROUTE=0, so that the edited nets are routed by that
# stage's reroute (flow/rop_top/route_open.tcl routes them if that stage
# splits nothing); and after its hold ECO, as a net for what the last
# reroute and the flavour swaps leave, which routes the edited nets itself.

set level $::env(LEVEL)
set stage [expr {[info exists ::env(SLEW_STAGE)] ? $::env(SLEW_STAGE) : "5_eco"}]
set out [expr {[info exists ::env(SLEW_OUT)] ? $::env(SLEW_OUT) : $stage}]
set sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

if {![info exists ::env(SLEW_CORNER)]} {
  foreach corner {slow fast} {
    exec env LEVEL=$level SLEW_STAGE=$stage SLEW_OUT=$out SLEW_CORNER=$corner \
      openroad -no_init -exit flow/slew_fix.tcl >@ stdout 2>@ stderr
  }
  # merge: per driver, a split before a buffer before a resize, and the
  # larger of two resizes
  set rank {resize 1 insert 2 split 3}
  set merged [dict create]
  foreach corner {slow fast} {
    set file [open build/$level/${out}_edits_$corner.txt]
    foreach edit [split [string trim [read $file]] "\n"] {
      if {$edit eq ""} {
        continue
      }
      set name [lindex $edit 1]
      if {![dict exists $merged $name]} {
        dict set merged $name $edit
        continue
      }
      set old [dict get $merged $name]
      set a [dict get $rank [lindex $old 0]]
      set b [dict get $rank [lindex $edit 0]]
      if {$b > $a} {
        dict set merged $name $edit
      } elseif {$a == 1 && $b == 1} {
        regexp {^(BUF|INV)} [lindex $edit 2] -> kind
        set list [dict get $sizes $kind]
        set old_at [lsearch -exact $list [lindex [split [lindex $old 2] _] 0]]
        set new_at [lsearch -exact $list [lindex [split [lindex $edit 2] _] 0]]
        if {$new_at > $old_at} {
          dict set merged $name $edit
        }
      }
    }
    close $file
  }
  set file [open build/$level/${out}_edits.txt w]
  dict for {name edit} $merged {
    puts $file $edit
  }
  close $file
  utl::info FLW 248 "slew fix: [dict size $merged] edits over both corners"
  if {[dict size $merged] > 0} {
    # An incremental route after the edits can stop on a pin without access
    # point (DRT-1231) beside an edited cell; the edits are then made again
    # and every signal wire is routed again on its guides.
    if {[catch {exec env LEVEL=$level SLEW_STAGE=$stage SLEW_OUT=$out openroad -no_init -exit \
                  flow/slew_fix_apply.tcl >@ stdout 2>@ stderr}]} {
      utl::warn FLW 264 "slew fix: the incremental route stopped, so the whole level is routed again"
      exec env LEVEL=$level SLEW_STAGE=$stage SLEW_OUT=$out SLEW_ROUTE_ALL=1 openroad -no_init -exit \
        flow/slew_fix_apply.tcl >@ stdout 2>@ stderr
    }
  } elseif {$out ne $stage} {
    file copy -force build/$level/$stage.odb build/$level/$out.odb
  }
  exit
}

set corner $::env(SLEW_CORNER)
set ::env(CORNER) $corner
source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
# Its own extraction: a stage's SPEF can be older than its database (the
# hold stage writes its own before it inserts the hold buffers).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/${out}_slew_$corner.spef
read_spef build/$level/${out}_slew_$corner.spef

set setup_floor [expr {min($level eq "rop_part" ? 8.0 : 17.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set hold_floor [sta::time_sta_ui [sta::worst_slack_cmd min]]
# {driver instance name} for every net with a pin over its slew limit
proc slew_drivers {} {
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
      utl::warn FLW 243 "slew fix: [lindex $line 0] is over its limit and is no instance pin"
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

set before [sta::max_slew_violation_count]
set edits {}
foreach name [slew_drivers] {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set done 0
  unset -nocomplain vt dx dy
  # A buffer with many loads is split rather than sized up: the far half of
  # its loads on a copy shortens the wire at both corners, while a larger
  # driver mended the frag FIFO's scan-enable net at SS and left it over at
  # FF (BUFx10 to BUFx24 in the release 1.1 candidate; each corner is judged
  # on the database before the edit).
  set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]] -filter "direction==input"]]
  if {[string match BUF* $master] && $fanout >= 16} {
    lappend edits [list split $name]
    utl::info FLW 258 "slew fix: $name ($master) split, $fanout loads"
    continue
  }
  if {[regexp {^(BUF|INV)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
    set list [dict get $sizes $kind]
    set at [lsearch -exact $list $kind$size]
    for {set next [expr {$at + 1}]} {$at >= 0 && $next < [llength $list]} {incr next} {
      set cell [lindex $list $next]_ASAP7_75t_$vt
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      if {[lsearch -exact [slew_drivers] $name] < 0} {
        # one size more for the rerouted wires, where there is one
        if {$next + 1 < [llength $list]} {
          set cell [lindex $list [expr {$next + 1}]]_ASAP7_75t_$vt
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        }
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {$setup < $setup_floor || $hold < $hold_floor} {
          utl::info FLW 244 [format "slew fix: %s to %s undone (setup %.1f ps, hold %.1f ps)" $name $cell $setup $hold]
          break
        }
        lappend edits [list resize $name $cell]
        utl::info FLW 245 "slew fix: $name $master to $cell"
        set done 1
        break
      }
    }
    if {!$done} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
  # a buffer that no size mends, with loads to share: a copy takes the far
  # half of them
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]] -filter "direction==input"]
  if {!$done && [string match BUF* $master] && [llength $loads] >= 2} {
    lappend edits [list split $name]
    utl::info FLW 258 "slew fix: $name ($master) split, [llength $loads] loads"
    set done 1
  }
  if {!$done} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
    if {![info exists vt]} {
      set vt L
    }
    set driver [get_pins -of_objects $inst -filter "direction==output"]
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    # the database's own net: a hierarchical name that the timer gives can
    # be another alias of it
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL"} {
      utl::error FLW 262 "slew fix: no database net for [get_full_name $net]"
    }
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok dx dy
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs] || ![info exists dx]} {
      utl::error FLW 246 "slew fix: no loads or no driver position on [get_full_name $net]"
    }
    set lx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set ly [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set x [ord::dbu_to_microns [expr {round(($dx + $lx) / 2.0)}]]
    set y [ord::dbu_to_microns [expr {round(($dy + $ly) / 2.0)}]]
    set names {}
    foreach load $loads {
      lappend names [get_full_name $load]
    }
    lappend edits [list insert $name BUFx6f_ASAP7_75t_$vt $x $y $names]
    utl::info FLW 247 "slew fix: BUFx6f_ASAP7_75t_$vt at ($x, $y) for the [llength $names] loads of $name ($master)"
  }
}

set file [open build/$level/${out}_edits_$corner.txt w]
foreach edit $edits {
  puts $file $edit
}
close $file
utl::info FLW 259 [format "slew fix at the %s corner: %d slew violations before, %d edits, %d left in this timer (splits and inserted buffers not counted), setup WNS %.1f ps, hold WNS %.1f ps" \
  $corner $before [llength $edits] [sta::max_slew_violation_count] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
