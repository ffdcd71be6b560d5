# Detailed routing beside split clock buffers
#
# A buffer that the clock slew ECO adds or moves can take the access point of
# a pin beside it, and the router then stops (DRT-1231, first seen on a FIFO
# flop of the AXI arbiter beside a split leaf, and in the partition's release
# 1.1 build) on a net that the ECO did not touch. So before detailed routing
# the nets of every cell within 3 um of a split buffer or its original lose
# their wires too and are routed again. Without split buffers (the main
# routing stage) nothing changes. A level may source this more than once.
if {[info procs detailed_route_level] eq ""} {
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
}
