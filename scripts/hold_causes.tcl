# Hold misses of a top database with its hold buffers taken out, by the
# start and end of each path (investigation, not a check)
#
# STAGE names the top's stage database (default 5_1_grt), PART_VIEWS the
# partition views that it was built on. Every cell that repair named hold*
# is removed, and each endpoint's worst hold path, at either corner, is
# classed by where it starts and ends: an input port by its prefix, a
# register by the clock branch that it hangs on (the clock gate above it, or
# "free"), a partition pin as "partition". The table gives per class the
# endpoints under zero slack (or under HOLD_BELOW) and the sum of their
# negative slack from there, the delay that hold repair has to add.

source flow/rop_top/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
utl::info FLW 224 "hold causes: [llength $names] hold buffers removed from $stage"
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
estimate_parasitics -placement

# the clock branch of a register: the first clock gate above its clock pin
proc branch_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      set seen 0
      while {$net ne "NULL" && $seen < 64} {
        incr seen
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          return free
        }
        set up [$driver getInst]
        set master [[$up getMaster] getName]
        if {[string match ICG* $master]} {
          return gate:[$up getName]
        }
        set input ""
        foreach in [$up getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            set input $in
            break
          }
        }
        if {$input eq ""} {
          return free
        }
        set net [$input getNet]
      }
      return free
    }
  }
  return unclocked
}

proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    regexp {^([a-z]+_[a-z]+)} $name -> name
    return port:$name
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return partition
  }
  set branch [branch_of $inst]
  if {$branch eq "free"} {
    return free
  }
  return gated
}

# HOLD_BELOW (ps, default 0) counts endpoints under a repair margin too.
set below [expr {[info exists ::env(HOLD_BELOW)] ? $::env(HOLD_BELOW) : 0.0}]
set ends [find_timing_paths -path_delay min -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $below]
set table {}
set total 0
set total_slack 0.0
foreach end $ends {
  set slack [expr {[get_property $end slack] - $below}]
  set from [pin_class [get_property $end startpoint]]
  set to [pin_class [get_property $end endpoint]]
  set key "$from -> $to"
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0.0}
  }
  lassign [dict get $table $key] count sum worst
  dict set table $key [list [incr count] [expr {$sum + $slack}] [expr {min($worst, $slack)}]]
  incr total
  set total_slack [expr {$total_slack + $slack}]
}
puts [format "%-40s %8s %12s %10s" "start -> end" endpoints "sum ps" "worst ps"]
foreach key [lsort [dict keys $table]] {
  lassign [dict get $table $key] count sum worst
  puts [format "%-40s %8d %12.1f %10.1f" $key $count $sum $worst]
}
puts [format "%-40s %8d %12.1f" total $total $total_slack]
report_worst_slack -min -digits 1
report_tns -min -digits 1
