# Scan chains of a level, traced through its database from scan-in to scan-out.
# Usage: openroad -no_init -exit scripts/check_scan_chains.tcl with env(DATABASE), env(EXTRA_LEF) at the top

source flow/lib/platform.tcl
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef]
if {[info exists ::env(EXTRA_LEF)]} {
  lappend macro_lefs {*}$::env(EXTRA_LEF)
}
read_platform $macro_lefs
read_db $::env(DATABASE)

set block [ord::get_db_block]
set level [$block getName]
set failures 0

proc judge {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# chains of the level
# At the top, chain 4p+k runs through chain k of partition p and holds no
# flop of the top, and chains 16 to 19 hold the top's own flops.
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
if {$level eq "rop_top"} {
  set scan_in_name tst_scan_in
  set scan_out_name tst_scan_out
  set own_chains {16 17 18 19}
  set chains [concat {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} $own_chains]
} else {
  set scan_in_name scan_in
  set scan_out_name scan_out
  set own_chains {0 1 2 3}
  set chains $own_chains
}
set longest_allowed 2000

# Cells that repair_design or the stitcher may put on a chain without
# adding a shift stage
proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs reached from a net through repeaters: scan flop SI, lockup
# latch D, a partition's scan_in or a scan-out port. Each sink comes with the
# number of repeaters in front of it.
proc scan_sinks {start} {
  set sinks {}
  set queue [list [list $start 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_name*" [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] {} $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend sinks [list block $inst $pin $depth]
        }
      } elseif {[string match SDF* $master_name]} {
        if {$pin eq "SI"} {
          lappend sinks [list flop $inst {} $depth]
        }
      } elseif {[regexp {^D[HL]L} $master_name]} {
        if {$pin eq "D"} {
          lappend sinks [list latch $inst {} $depth]
        }
      } elseif {[is_repeater $master_name]} {
        lappend queue [list [output_net $inst] [expr {$depth + 1}]]
      }
    }
  }
  return $sinks
}

# Clock port behind a register's clock pin, through the tree's repeaters and
# clock gates
set clock_roots [dict create]
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set root {}
  for {set step 0} {$step < 200 && $root eq {}} {incr step} {
    if {$net eq "NULL"} {
      set root undriven
      break
    }
    if {[dict exists $::clock_roots [$net getName]]} {
      set root [dict get $::clock_roots [$net getName]]
      break
    }
    lappend path [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne {}} {
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      set root undriven
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set root "logic $master_name"
    }
  }
  foreach name $path {
    dict set ::clock_roots $name $root
  }
  return $root
}

# synchronizer first stages
# The first stage is the register that rop_sync loads from data_in, and
# its instances are found in the RTL by name.
set handle [open rtl/rop_sync.sv]
set text [read $handle]
close $handle
if {![regexp {(\w+)\s*<=\s*data_in\s*;} $text -> first_stage]} {
  puts "FAIL synchronizers: no first stage found in rtl/rop_sync.sv"
  exit 1
}
set sync_names {}
foreach file [glob rtl/*.sv] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {\mrop_sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $name
  }
}
set sync_stages [dict create]
foreach inst [$block getInsts] {
  foreach name $sync_names {
    if {[regexp [format {(^|[/.])%s\.%s(\\?\[|\$|$)} $name $first_stage] [$inst getName]]} {
      dict set sync_stages [$inst getName] 1
    }
  }
}

# scan flops of this level
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 1
  }
}

# trace
set owner [dict create]
set lengths [dict create]
foreach chain $chains {
  set name "chain $chain"
  set in_port [$block findBTerm "$scan_in_name\[$chain\]"]
  set expected_end "$scan_out_name\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $expected_end] eq "NULL"} {
    judge $name 0 "no port $scan_in_name\[$chain\] or $expected_end"
    continue
  }

  set net [$in_port getNet]
  set elements {}
  set flops 0
  set partition_segment {}
  set fault {}
  set last "$scan_in_name\[$chain\]"
  set repeaters 0
  while {$fault eq {}} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      set fault "cut after $flops flops, nothing scan-related is driven by $last"
      break
    }
    if {[llength $sinks] > 1} {
      set names [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [[lindex $sink 1] getName]}}]
      set fault "forks after $last into [llength $sinks] scan inputs ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $sinks 0] kind target pin depth
    incr repeaters $depth
    if {$kind eq "port"} {
      if {$target ne $expected_end} {
        set fault "ends at $target"
      }
      break
    }
    if {$kind eq "block"} {
      regexp {\[(\d+)\]} $pin -> index
      if {"[$target getName]/$pin" in $partition_segment} {
        set fault "loops back to [$target getName]/$pin"
        break
      }
      lappend partition_segment "[$target getName]/$pin"
      set net [[$target findITerm "scan_out\[$index\]"] getNet]
      set last "[$target getName]/scan_out\[$index\]"
      continue
    }
    set inst_name [$target getName]
    if {[dict exists $owner $inst_name]} {
      set other [dict get $owner $inst_name]
      set fault [expr {$other == $chain ? "loops back to $inst_name" : "merges into chain $other at $inst_name"}]
      break
    }
    dict set owner $inst_name $chain
    lappend elements [list $kind $target]
    if {$kind eq "flop"} {
      incr flops
    }
    set last $inst_name
    set net [output_net $target]
  }

  # partition chains at the top
  if {$fault eq {} && $chain ni $own_chains} {
    set part [lindex $partitions [expr {$chain / 4}]]
    set expected "$part/scan_in\[[expr {$chain % 4}]\]"
    if {$partition_segment ne [list $expected]} {
      set fault "passes through [expr {$partition_segment eq {} ? "no partition" : [join $partition_segment {, }]}], not $expected"
    } elseif {[llength $elements] > 0} {
      set fault "holds [llength $elements] cells of the top besides $expected"
    }
  }
  if {$fault eq {} && $chain in $own_chains && [llength $partition_segment] > 0} {
    set fault "passes through [join $partition_segment {, }]"
  }
  if {$fault ne {}} {
    judge $name 0 "$scan_in_name\[$chain\] $fault"
    continue
  }
  if {$chain ni $own_chains} {
    judge $name 1 "$scan_in_name\[$chain\] to $expected_end through [join $partition_segment]"
    continue
  }

  # lockup latches
  # A crossing between clocks needs a latch on the launching clock right
  # after the last flop of that clock.
  set domain {}
  set latch {}
  set crossings {}
  set position 0
  foreach element $elements {
    lassign $element kind inst
    set root [clock_root $inst]
    if {$kind eq "latch"} {
      set latch [list $inst $root]
      continue
    }
    incr position
    if {$domain ne {} && $root ne $domain} {
      set latched [expr {$latch ne {} && [lindex $latch 1] eq $domain}]
      lappend crossings [list $domain $root $position $latched [expr {$latched ? [[lindex $latch 0] getName] : {}}]]
    }
    set domain $root
    set latch {}
  }
  set domains [lsort -unique [lmap element $elements {clock_root [lindex $element 1]}]]
  set last_flop {}
  foreach element [lreverse $elements] {
    if {[lindex $element 0] eq "flop"} {
      set last_flop [[lindex $element 1] getName]
      break
    }
  }

  dict set lengths $chain $flops
  judge $name 1 "$flops flops from $scan_in_name\[$chain\] to $expected_end, clocks [join $domains {, }],\
    $repeaters buffers and inverters on the way"
  foreach crossing $crossings {
    lassign $crossing from to position latched latch_name
    judge "lockup chain $chain" [expr {$latched && $from eq "pclk" && $to eq "clk"}] \
      "$from to $to before flop $position, [expr {$latched ? "latch $latch_name on $from" : "no lockup latch"}]"
  }
  judge "synchronizer end chain $chain" [expr {![dict exists $sync_stages $last_flop]}] \
    "last flop [expr {$last_flop eq {} ? "none" : $last_flop}]"
}

# level totals
set unchained {}
dict for {name dummy} $scan_flops {
  if {![dict exists $owner $name]} {
    lappend unchained $name
  }
}
judge "chained flops" [expr {[llength $unchained] == 0}] \
  "[expr {[dict size $scan_flops] - [llength $unchained]}] of [dict size $scan_flops] scan flops on a chain, [llength $unchained] on none [join [lrange $unchained 0 2] {, }]"

judge "own chains" [expr {[dict size $lengths] == [llength $own_chains]}] \
  "[dict size $lengths] of [llength $own_chains] chains of this level traced"
if {[dict size $lengths] > 0} {
  set values [dict values $lengths]
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  judge "chain length" [expr {$longest <= $longest_allowed}] "longest $longest flops (at most $longest_allowed)"

  # Shift time is set by the longest chain, so we allow 1% of it as spread.
  set spread [expr {$longest - $shortest}]
  set spread_allowed [expr {max(1, $longest / 100)}]
  judge "chain balance" [expr {$spread <= $spread_allowed}] \
    "spread $spread flops ($shortest to $longest, at most $spread_allowed)"
}

set sync_report [lmap name [dict keys $sync_stages] {
  expr {[dict exists $owner $name] ? "$name on chain [dict get $owner $name]" : "$name on no chain"}
}]
puts "synchronizer first stages: [expr {$sync_report eq {} ? "none" : [join $sync_report {, }]}]"

puts "scan chain check $level: [expr {$failures == 0 ? "PASS" : "FAIL"}] ($failures failed)"
if {$failures > 0} {
  exit 1
}
