# Clock arrival at the registers, SRAMs and partitions of one level or of the assembled unit

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

source scripts/clock_plan.tcl
foreach name [lsort [array names plan]] {
  set plan($name) [setting $name $plan($name)]
  if {![string is double -strict $plan($name)]} {
    stop "clock plan figure $name is '$plan($name)', not a number"
  }
}

set level [setting CLOCK_LEVEL rop_part]
set corner [setting CLOCK_CORNER SS]
set stage [setting CLOCK_STAGE 4_cts]
set clock_output [setting CLOCK_OUTPUT build/flat/clocks]
set part [setting FLAT_PART rop_part]
set sram_cell [setting CLOCK_SRAM_CELL fakeram7_256x32]
set started [clock seconds]
if {$corner ni {SS FF}} {
  stop "corner $corner: use SS or FF"
}
file mkdir $clock_output

# design and trees
# The assembled unit is loaded by the flat timing script in its functional
# mode. A level is read from its database with its own functional SDC.
# Either way the clock ports are read without the SDC's driving cell, as the
# timing views are, because that cell's slow edge would count in every
# insertion figure.
set ::timing_view 1
if {$level eq "flat"} {
  set ::flat_load_only 1
  set ::env(FLAT_MODE) func
  set ::env(FLAT_CORNER) $corner
  source scripts/flat_timing.tcl
  set source "$top_netlist, $part_netlist"
  if {!$no_spef && $unannotated > $max_unannotated} {
    stop "$unannotated nets without parasitics"
  }
} else {
  if {$level ni {rop_part rop_top}} {
    stop "level $level: use rop_part, rop_top or flat"
  }
  set copies {}
  source flow/lib/platform.tcl
  set role [dict get {SS slow FF fast} $corner]
  set macro_libs [dict create fakeram7_256x32 [dict create $role $nldm_dir/fakeram7_256x32.lib]]
  if {$level eq "rop_top"} {
    dict set macro_libs $part [dict create $role build/$part/${part}_$role.lib]
  }
  read_corners [list $role $corner] $macro_libs
  set source [setting CLOCK_DATABASE build/$level/$stage.odb]
  if {![file readable $source]} {
    stop "database $source can't be read"
  }
  read_db $source

  set spef [setting CLOCK_SPEF ""]
  if {$spef eq "" && [file exists build/$level/$stage.spef]} {
    set spef build/$level/$stage.spef
  }
  if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
      stop "SPEF $spef: $message"
    }
    set parasitics $spef
  } else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  set ::clock_tree_built 1
  if {[catch {source constraints/$level/func.sdc} message]} {
    stop "constraints/$level/func.sdc: $message"
  }
  set_propagated_clock [all_clocks]
}

# arrival
# Each figure is the rising edge's arrival midway between early and late,
# with the SDC's derates, as the port budgets count it.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0}]
}

proc where {pin} {
  set name [sta::get_full_name $pin]
  foreach copy $::copies {
    if {[string first $copy/ $name] == 0} {
      return $copy
    }
  }
  return top
}

# clock gate branches
# A register's branch is the clock gate found by walking back through the
# tree's buffers and inverters, or "ungated" when the walk ends at a port.
proc driver {net} {
  set pins [$net connected_pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {([$pin is_leaf] && [$pin is_driver]) || ([$pin is_top_level_port] && [sta::pin_direction $pin] eq "input")} {
      set found $pin
      break
    }
  }
  $pins finish
  return $found
}

proc branch {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ungated
  }
  set key [sta::get_full_name $net]
  if {[info exists ::branches($key)]} {
    return $::branches($key)
  }
  set result ungated
  set source [driver $net]
  if {$source ne "" && ![$source is_top_level_port]} {
    set inst [$source instance]
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set inputs [$inst pin_iterator]
      while {[$inputs has_next]} {
        set input [$inputs next]
        if {[sta::pin_direction $input] eq "input"} {
          set result [branch $input]
          break
        }
      }
      $inputs finish
    } elseif {$cell ne "NULL" && [string match ICG* [$cell name]]} {
      set result [sta::get_full_name $inst]
    }
  }
  set ::branches($key) $result
  return $result
}

# sinks
# The first query of an arrival finds nothing until a search has run.
worst_slack -max
set flops {}
set srams {}
set blocks {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  set cell_name [expr {$cell eq "NULL" ? "" : [$cell name]}]
  set time [arrival $pin]
  set clocks [get_property $pin clocks]
  if {$time eq "" || ![llength $clocks]} {
    lappend unclocked [sta::get_full_name $pin]
    continue
  }
  set clock [sta::get_name [lindex $clocks 0]]
  if {$cell_name eq $sram_cell} {
    lappend srams [list [sta::get_full_name [$pin instance]] [where $pin] $clock $time]
  } elseif {$cell_name eq $part} {
    continue
  } else {
    dict lappend flops $clock [list [where $pin] [branch $pin] $time]
  }
}

# partition clock pins, at the top
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell ne "NULL" && [$cell name] eq $part} {
    set pin [$inst find_pin clk]
    lappend blocks [list [sta::get_full_name $inst] [arrival $pin]]
  }
}

proc stats {times} {
  set count [llength $times]
  if {!$count} {
    return {0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
  return [list $count $low $mean $high]
}

set lines {}
set checks {}
proc note {line} {
  puts $line
  lappend ::lines $line
}

proc judge {name value limit {sense at_most}} {
  if {$sense eq "at_most"} {
    set ok [expr {$value <= $limit}]
    set text [format "%s %.1f ps, plan at most %.1f" $name $value $limit]
  } else {
    lassign $limit low high
    set ok [expr {$value >= $low && $value <= $high}]
    set text [format "%s %.1f ps, plan %.1f to %.1f" $name $value $low $high]
  }
  lappend ::checks [list [expr {$ok ? "PASS" : "FAIL"}] $text]
}

note "clock report $level, corner $corner"
note "source      $source"
note "parasitics  $parasitics"
note "arrivals    rising edge, midway between early and late, ps"
note ""

# registers of each clock, by region
set means {}
dict for {clock entries} $flops {
  set regions [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  foreach region $regions {
    set times {}
    set gated {}
    set ungated {}
    foreach entry $entries {
      lassign $entry where gate time
      if {$where ne $region} {
        continue
      }
      lappend times $time
      if {$gate eq "ungated"} {
        lappend ungated $time
      } else {
        dict lappend gated $gate $time
      }
    }
    lassign [stats $times] count low mean high
    dict set means $clock $region $mean
    set skew [expr {$high - $low}]
    set label $region
    if {$region eq "top" && $level ne "flat"} {
      set label $level
    }
    note [format "%-5s %-10s %6d registers  insertion min %6.1f  mean %6.1f  max %6.1f  skew %5.1f" \
      $clock $label $count $low $mean $high $skew]

    lassign [stats $ungated] free_count free_low free_mean free_high
    set reference [expr {$free_count ? $free_mean : $mean}]
    set worst_offset 0.0
    set worst_gate ""
    set inner 0.0
    foreach gate [dict keys $gated] {
      lassign [stats [dict get $gated $gate]] gate_count gate_low gate_mean gate_high
      set offset [expr {$gate_mean - $reference}]
      if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_gate $gate
      }
      set inner [expr {max($inner, $gate_high - $gate_low)}]
    }
    set gated_count [expr {$count - $free_count}]
    if {[dict size $gated]} {
      note [format "      ungated %6d registers, mean %6.1f, skew %5.1f" $free_count $free_mean \
        [expr {$free_high - $free_low}]]
      note [format "      gated   %6d registers behind %d gates, worst branch %+.1f from ungated (%s), widest branch %.1f" \
        $gated_count [dict size $gated] $worst_offset $worst_gate $inner]
    }

    if {$region eq "top"} {
      set skew_limit [expr {$level eq "rop_part" ? $plan(PART_SKEW_PS) : $plan(SKEW_PS)}]
      judge "$clock $label skew" $skew $skew_limit
      judge "$clock $label gated branch offset" [expr {abs($worst_offset)}] $plan(GATE_OFFSET_PS)
      if {$level ne "rop_part" && $clock eq "clk" && $corner eq "SS"} {
        judge "clk $label mean latency" $mean $plan(TOP_LATENCY_PS)
      }
      if {$level eq "rop_part" && $clock eq "clk" && $corner eq "SS"} {
        judge "clk partition mean insertion" $mean \
          [list [expr {$plan(PART_INSERTION_PS) - $plan(INSERTION_TOLERANCE_PS)}] \
            [expr {$plan(PART_INSERTION_PS) + $plan(INSERTION_TOLERANCE_PS)}]] within
      }
    } else {
      judge "clk $region skew" $skew $plan(PART_SKEW_PS)
    }
  }
}

# SRAM clock pins
if {[llength $srams]} {
  note ""
}
foreach sram $srams {
  lassign $sram name region clock time
  set reference [dict get $means $clock $region]
  set offset [expr {$time - $reference}]
  note [format "sram  %-60s %6.1f, %+6.1f from its level's registers" $name $time $offset]
  judge "SRAM $name offset" [expr {abs($offset)}] $plan(SRAM_OFFSET_PS)
}

# partition clock pins, against the top's own registers
# A pin's lead over the top's registers is the partition's insertion less
# the offset of its registers from the top's. The plan allows an insertion
# anywhere in its window and an offset of up to FLAT_OFFSET_PS either way,
# so the lead must lie in the window widened by that offset. Asking for the
# window alone failed a partition low in its window whose registers stood
# 15 ps after the top's (runs/020). The assembled unit's report checks the
# offset itself.
if {[llength $blocks]} {
  note ""
}
foreach block $blocks {
  lassign $block name time
  set lead [expr {[dict get $means clk top] - $time}]
  note [format "block %-10s clk pin %6.1f, %6.1f ahead of the top's registers" $name $time $lead]
  if {$corner eq "SS"} {
    judge "$name clk pin arrival" $time $plan(TRUNK_PS)
    judge "$name clk pin lead" $lead \
      [list [expr {$plan(PART_INSERTION_PS) - $plan(INSERTION_TOLERANCE_PS) - $plan(FLAT_OFFSET_PS)}] \
        [expr {$plan(PART_INSERTION_PS) + $plan(INSERTION_TOLERANCE_PS) + $plan(FLAT_OFFSET_PS)}]] within
  }
}

# the assembled unit
if {[llength $copies]} {
  note ""
  set all {}
  foreach entry [dict get $flops clk] {
    lappend all [lindex $entry 2]
  }
  lassign [stats $all] count low mean high
  note [format "unit  clk %6d registers, skew %5.1f over both levels" $count [expr {$high - $low}]]
  foreach copy $copies {
    set offset [expr {[dict get $means clk $copy] - [dict get $means clk top]}]

    # The partition's clk pin is a hierarchical pin here, so it is timed at
    # the first cell inside.
    set entry ""
    set pins [[get_nets $copy/clk] connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_load] && [where $pin] eq $copy} {
        set time [arrival $pin]
        if {$time ne "" && ($entry eq "" || $time < $entry)} {
          set entry $time
        }
      }
    }
    $pins finish
    set inside [expr {$entry eq "" ? "?" : [format %.1f [expr {[dict get $means clk $copy] - $entry}]]}]
    note [format "unit  %-10s registers %+6.1f from the top's own, %s after the partition's clk input" \
      $copy $offset $inside]
    judge "$copy registers against the top's" [expr {abs($offset)}] $plan(FLAT_OFFSET_PS)
  }
}

if {[llength $unclocked]} {
  lappend checks [list FAIL "[llength $unclocked] register clock pins without a clock arrival, first [lindex $unclocked 0]"]
}

note ""
foreach check $checks {
  note [join $check " "]
}
set failed [llength [lsearch -all -index 0 $checks FAIL]]
note "run time    [expr {[clock seconds] - $started}] s"
note "[expr {$failed ? "FAIL" : "PASS"}] clocks $level $corner: $failed of [llength $checks] checks outside the plan"

set report [open $clock_output/${level}_$corner.txt w]
puts $report [join $lines \n]
close $report
exit [expr {$failed ? 1 : 0}]
