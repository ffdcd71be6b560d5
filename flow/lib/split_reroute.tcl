# Detailed routing beside split clock buffers
#
# A buffer that the clock slew ECO adds or moves can take the access point of
# a pin beside it, and the incremental router then stops on a pin without
# access point (DRT-1231) on a net that the ECO did not touch: first on a FIFO
# flop of the AXI arbiter beside a split leaf at the top, then twice in the
# partition's release 1.1 build, once 70 minutes in with only the touched
# nets ripped up, and once 25 minutes in with every net within 3 um of the
# split buffers ripped up too, on a register's D pin. So once a split buffer
# stands, every signal wire goes and the router starts again on the guides,
# which only the touched nets change, as the top's hold stage does after its
# own edits. Without split buffers (the main routing stage) nothing changes.
# A level may source this more than once.
if {[info procs detailed_route_level] eq ""} {
  rename detailed_route detailed_route_level
  proc detailed_route {args} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
      if {[string match *_split [$inst getName]]} {
        incr split
      }
    }
    if {$split > 0} {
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
      utl::info FLW 176 "clock fix: $split split buffers stand, so all $count signal nets are routed again on their guides"
    }
    detailed_route_level {*}$args
  }
}
