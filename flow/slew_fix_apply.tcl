# Signal slew ECO on the routed level, second session: make the edits
#
# Makes the edits of build/LEVEL/SLEW_OUT_edits.txt (written by
# flow/slew_fix.tcl) on the routed database SLEW_STAGE, which still holds the
# router's patches: a resized driver swaps its master, a split buffer gets a
# copy on its input that takes the far half of its loads (the clock split of
# flow/lib/clock_split.tcl), an inserted buffer takes the net's loads at the
# point given. Only these cells move when the
# rows are legalized, every net on their pins loses its wires and gets new
# guides, and, unless SLEW_ROUTE=0, detailed routing runs again (on a level
# with split clock buffers that routes every signal net again on its guides,
# flow/lib/split_reroute.tcl, since an incremental route after such edits
# went on for the whole level and did not converge). Writes SLEW_OUT.

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/clock_split.tcl
set stage $::env(SLEW_STAGE)
set out $::env(SLEW_OUT)
set route [expr {![info exists ::env(SLEW_ROUTE)] || $::env(SLEW_ROUTE)}]
read_db build/$level/$stage.odb
set db [ord::get_db]
set block [ord::get_db_block]

set file [open build/$level/${out}_edits.txt]
set edits [split [string trim [read $file]] "\n"]
close $file

set_routing_layers -signal M2-$route_top -clock M4-$route_top
set_global_routing_layer_adjustment M2-$route_top 0.25
global_route -start_incremental

set movable {}
set resized 0
set inserted 0
set split 0
foreach edit $edits {
  if {$edit eq ""} {
    continue
  }
  set kind [lindex $edit 0]
  if {$kind eq "resize"} {
    lassign $edit kind name cell
    set inst [$block findInst $name]
    set master [$db findMaster $cell]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 249 "slew fix: cannot resize $name to $cell"
    }
    $inst swapMaster $master
    lappend movable $inst
    incr resized
  } elseif {$kind eq "insert"} {
    lassign $edit kind name cell x y loads
    incr inserted
    set made [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
      -location [list $x $y] -buffer_name slewfix_$inserted -net_name slewfix_net_$inserted]
    set inst [$block findInst [get_full_name $made]]
    if {$inst eq "NULL"} {
      utl::error FLW 250 "slew fix: the buffer for $name was not found after its insertion"
    }
    lappend movable $inst
  } elseif {$kind eq "split"} {
    lassign $edit kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 260 "slew fix: no driver $name to split"
    }
    set net [[$inst findITerm Y] getNet]
    set result [clock_split_halve $net slew_split]
    if {$result eq ""} {
      utl::error FLW 261 "slew fix: [$net getName] could not be split"
    }
    lassign $result buffer copy nets
    # the clock split marks its new net a clock net; this one is a signal
    [lindex $nets 1] setSigType [$net getSigType]
    lappend movable $buffer $copy
    incr split
  } else {
    utl::error FLW 251 "slew fix: unknown edit $edit"
  }
}
global_connect

# Only the edited cells move in legalization.
clock_split_legalize $movable

set touched {}
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend touched $net
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 252 "slew fix: $resized drivers resized, $split nets split, $inserted buffers inserted, [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
if {$route && [info exists ::env(SLEW_ROUTE_ALL)] && $::env(SLEW_ROUTE_ALL)} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 265 "slew fix: all $count signal nets are routed again on their guides"
}
if {$route} {
  detailed_route -output_drc build/$level/reports/${out}_slew_drc.rpt -verbose 1
}
write_db build/$level/$out.odb
