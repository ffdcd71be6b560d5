# Broken copy of a stitched level for the scan chain check: flop 100 of
# chain 1 takes its SI from the net that feeds flop 100 of chain 2, so
# chain 1 is cut after 99 flops and chain 2 forks.
source flow/lib/platform.tcl
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef]
if {[info exists ::env(EXTRA_LEF)]} {
  lappend macro_lefs {*}$::env(EXTRA_LEF)
}
read_platform $macro_lefs
read_db $::env(DATABASE)

set block [ord::get_db_block]
set prefix [expr {[$block getName] eq "rop_top" ? "tst_scan_in" : "scan_in"}]
set first_chain [expr {[$block getName] eq "rop_top" ? 17 : 1}]

# scan flop SI pins behind a net, through repeaters
proc next_si {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master_name] && [$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan inputs behind [$net getName], not a stitched chain"
  }
  return [lindex $found 0]
}

# SI of the nth scan flop of the chain from a scan-in port
proc nth_si {port count} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set step 1} {$step <= $count} {incr step} {
    set si [next_si $net]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $si
}

set victim [nth_si "$prefix\[$first_chain\]" 100]
set donor [nth_si "$prefix\[[expr {$first_chain + 1}]\]" 100]
puts "reconnecting [[$victim getInst] getName]/SI to [[$donor getNet] getName]"
$victim disconnect
$victim connect [$donor getNet]
write_db $::env(BROKEN)
