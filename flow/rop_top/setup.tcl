# rop_top: libraries, corners and constraints

set level rop_top
# The top's detailed routing runs beside the partition's (8 threads) on 15
# cores, so the top is pinned at 7: results repeat exactly at a fixed count.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 7}]

source flow/lib/platform.tcl
source flow/lib/stage.tcl

# corners
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER) [dict get {slow SS typical TT fast FF} $::env(CORNER)]]
}

# The partitions come as their abstract, with a timing view per corner.
# The top is floorplanned, placed, clocked and routed on the views written
# from the partition's clock tree (PART_VIEWS=build/rop_part/early), so that
# both levels route side by side; its clock slew stage, ECO, final stage and
# sign-off read the views of the routed partition (build/rop_part).
set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/rop_part"}]
set fakeram_lib $nldm_dir/fakeram7_256x32.lib
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef $part_views/rop_part.lef]
read_corners $corners [dict create \
  fakeram7_256x32 [dict create slow $fakeram_lib typical $fakeram_lib fast $fakeram_lib] \
  rop_part [dict create slow $part_views/rop_part_slow.lib typical $part_views/rop_part_typical.lib \
    fast $part_views/rop_part_fast.lib]]

set sdc constraints/rop_top/func.sdc
set scan_enable_port tst_scan_en

# Chain 16 enters at pclk flops, so with scan enable free the 1 ns bound on
# clk and pclk crossings would time the scan input at the core period. Shift
# timing is the shift mode's, so the flow leaves that setup alone.
rename read_constraints read_level_constraints
proc read_constraints {} {
  read_level_constraints
  set_false_path -setup -from [get_ports tst_scan_in*]
}

# placement
set place_density 0.60

# routing
set route_top M7

# Hold repair at the top keeps 5 ps of margin and may add as many buffers as
# it needs. Every scan hop and every port flop here sits on a tree that
# spans the whole L, about 20 ps wide at the fast corner, so with the
# partition's 15 ps margin nearly every one of them would take buffers, and
# the default cap of a fifth of the instances stops the repair.
rename repair_timing repair_level_timing
proc repair_timing {args} {
  if {"-hold" in $args} {
    set args {-hold -hold_margin 5 -max_buffer_percent 100}
  }
  repair_level_timing {*}$args
}

# A buffer that the clock slew ECO adds or moves can take the access point of
# a pin beside it, and the router then stops (DRT-1231, first seen on a FIFO
# flop of the AXI arbiter beside a split leaf) on a net that the ECO did not
# touch. So before detailed routing the nets of every cell within 3 um of a
# split buffer or its original lose their wires too and are routed again.
# Without split buffers (the main routing stage) nothing changes.
rename detailed_route detailed_route_level
proc detailed_route {args} {
  set block [ord::get_db_block]
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *_split $name]} {
      continue
    }
    foreach buffer [list $inst [$block findInst [string range $name 0 end-6]]] {
      if {$buffer eq "NULL"} {
        continue
      }
      set box [$buffer getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  if {[llength $boxes] > 0} {
    set nets {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
    set count 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    utl::info FLW 176 "clock fix: $count nets beside [llength $boxes] split or moved buffers routed again"
  }
  detailed_route_level {*}$args
}
