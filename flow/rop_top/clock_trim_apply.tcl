# Clock branch trim of the routed top, second session: edit and route
#
# For each branch in build/rop_top/5_trim_branches.txt (written by
# flow/rop_top/clock_trim.tcl) a late branch loses delay buffers from the
# string in front of its gate, nearest the gate first, and an early one gets
# more at the gate's clock pin. Only new buffers move in legalization. The
# touched nets lose their wires and get new guides, and the hold buffer
# stage, which routes the whole level again on its guides, routes them
# (an incremental detailed route here stopped on a pin without access
# point, DRT-1231, on a net that was not touched). With an empty list the
# routed database is written unchanged.

source flow/rop_top/setup.tcl
source flow/lib/clock_split.tcl
source flow/rop_top/balance.tcl
read_db build/$level/5_route.odb
set block [ord::get_db_block]

set file [open build/$level/5_trim_branches.txt]
set requests {}
foreach line [split [string trim [read $file]] "\n"] {
  if {$line ne ""} {
    lappend requests $line
  }
}
close $file

if {[llength $requests] == 0} {
  utl::info FLW 186 "clock trim: every gated branch is within the plan, the routed database is kept"
  write_db build/$level/5_trim.odb
  exit
}

set_routing_layers -signal M2-$route_top -clock M4-$route_top
set_global_routing_layer_adjustment M2-$route_top 0.25
global_route -start_incremental

# A buffer of the string can go if it is one of the balancing's, drives
# only the next stage, and no port.
proc removable_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match clkbal* [file tail [$inst getName]]]} {
    return ""
  }
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    return ""
  }
  return $inst
}

set touched {}
set movable {}
set removed 0
set added 0
set ::balance_prefix clktrim
foreach request $requests {
  lassign $request root buffers offset
  set inst_name [file dirname $root]
  set iterm [[$block findInst $inst_name] findITerm [file tail $root]]
  if {$buffers > 0} {
    for {set k 0} {$k < $buffers} {incr k} {
      set net [$iterm getNet]
      set buffer [removable_driver $net]
      if {$buffer eq ""} {
        utl::warn FLW 187 "clock trim: $root has no more delay buffers to take out"
        break
      }
      set input [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      lappend touched [$input getName]
      incr removed
    }
  } else {
    for {set k 0} {$k < -$buffers} {incr k} {
      # insert_buffer puts the buffer in the load's hierarchy and makes its
      # name unique, so the buffer is found by the name that it returns
      set made [delay_pin $root BUFx4_ASAP7_75t_L]
      set buffer [$block findInst [get_full_name $made]]
      if {$buffer eq "NULL"} {
        utl::error FLW 240 "clock trim: the delay buffer at $root was not found after its insertion"
      }
      lappend movable $buffer
      lappend touched [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
      incr added
    }
  }
}
utl::info FLW 188 "clock trim: $removed delay buffers taken out, $added added, on [llength $requests] branches"
global_connect
clock_split_legalize $movable

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db build/$level/5_trim.odb
