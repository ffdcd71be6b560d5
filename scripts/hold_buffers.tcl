# Hold buffer count of a database by path class: scan hop, functional, port
#
# DATABASE names the .odb. A hold buffer is one that repair named hold*; its
# class comes from where its string of hold buffers ends.

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc end_class {inst} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return unloaded
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set next ""
    set classes {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_hold $sink]} {
        set next $sink
        continue
      }
      set master [$sink getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend classes [expr {[string match *scan_in* $pin] ? "scan hop" : "macro or partition"}]
      } elseif {$pin eq "SI"} {
        lappend classes "scan hop"
      } else {
        lappend classes functional
      }
    }
    if {[llength $classes] > 0} {
      return [lindex [lsort -unique $classes] 0]
    }
    if {$next eq ""} {
      return unloaded
    }
    set inst $next
  }
  return unresolved
}

set counts {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[is_hold $inst]} {
    dict incr counts [end_class $inst]
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts [format "hold buffers %d of %d standard cells (%.1f%%)" $total $cells [expr {100.0 * $total / max(1, $cells)}]]
dict for {class count} $counts {
  puts [format "  %-20s %6d" $class $count]
}
