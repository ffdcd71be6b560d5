# Hold buffers whose string starts at an input port, by port bus
# (investigation, not a check)
#
#   DATABASE=build/rop_part/5_1_grt.odb openroad -no_init -exit scripts/hold_ports.tcl
#
# A hold buffer is one that repair named hold*. Each one is followed back
# through buffers to the net that feeds its string; it counts for a port
# when that net is a port's.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set count 0
set ports {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set current $inst
  for {set step 0} {$step < 64} {incr step} {
    set net [[$current findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      incr count
      dict incr ports [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set current [$driver getInst]
  }
}
puts "hold buffers behind an input port: $count on [dict size $ports] ports"
set buses {}
dict for {port buffers} $ports {
  regsub {\[.*} $port {} bus
  dict incr buses $bus $buffers
}
foreach bus [lsort [dict keys $buses]] {
  puts [format "  %-16s %6d" $bus [dict get $buses $bus]]
}
