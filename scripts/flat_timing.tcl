# Flat timing of the top with its partitions, one mode and corner a session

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

proc read_input {what command args} {
  if {[catch {uplevel #0 [list $command {*}$args]} message]} {
    stop "$what: $message"
  }
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top [setting FLAT_TOP rop_top]
set part [setting FLAT_PART rop_part]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/rop_top/layout/final.v]
set part_netlist [setting FLAT_PART_NETLIST build/signoff/rop_part/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff/rop_top/parasitics/$corner.spef]
set part_spef [setting FLAT_PART_SPEF build/signoff/rop_part/parasitics/$corner.spef]
set sdc [setting FLAT_SDC constraints/$top/$mode.sdc]
set sram_lib [setting FLAT_SRAM_LIB $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib]
set no_spef [setting NO_SPEF 0]
set max_unannotated [setting FLAT_MAX_UNANNOTATED 10]
set output [setting FLAT_OUTPUT build/flat]
set path_count [setting FLAT_PATHS 10]
set started [clock seconds]

if {$corner ni {SS FF}} {
  stop "corner $corner: use SS or FF"
}
file mkdir $output

proc progress {step} {
  puts [format "flat %-6s %s %4d s  %s" $::mode $::corner [expr {[clock seconds] - $::started}] $step]
}

set lines {}
proc note {line} {
  puts $line
  lappend ::lines $line
}

# cell libraries, one kit corner
# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1,
# and shift holds SE at 1, so the gates' clock arcs are read without their
# when condition.
source flow/lib/platform.tcl
file mkdir $output/liberty
foreach lib [cell_libs $corner] {
  if {[string match *_SEQ_* $lib]} {
    set fixed $output/liberty/[file tail $lib]
    if {![file exists $fixed] || [file mtime $fixed] < [file mtime $lib]} {
      # Each session writes its own temporary copy and renames it in one
      # step, so that sessions of one corner started together don't write
      # into the same file.
      set temp $fixed.[pid].new
      set in [open $lib]
      set text [read $in]
      close $in
      set out [open $temp w]
      puts -nonewline $out [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $out
      file rename -force $temp $fixed
    }
    set lib $fixed
  }
  read_input "cell Liberty" read_liberty $lib
}

# The SRAM has a typical view only, which the SDC derates by 10% either way.
read_input "SRAM Liberty" read_liberty $sram_lib

# netlists
foreach netlist [list $part_netlist $top_netlist] {
  if {![file readable $netlist]} {
    stop "netlist $netlist can't be read"
  }
}
read_input "partition netlist" read_verilog $part_netlist
read_input "top netlist" read_verilog $top_netlist
read_input "link" link_design $top

# A module missing from the netlists is linked as an empty black box, so
# every leaf cell must have a Liberty view. Taps, fill and decap have none.
set physical 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set cell [[$inst cell] name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
  } else {
    dict lappend missing $cell [sta::get_full_name $inst]
  }
}
if {[dict size $missing]} {
  dict for {cell insts} $missing {
    puts "unlinked cell $cell: [llength $insts] instances, first [lindex $insts 0]"
  }
  stop "[dict size $missing] cells have no Liberty view"
}

# partition copies
set copies {}
foreach inst [sta::network_leaf_instances] {
  set parent [$inst parent]
  while {$parent ne "NULL" && [$parent parent] ne "NULL"} {
    if {[[$parent cell] name] eq $part} {
      dict set copies [sta::get_full_name $parent] 1
      break
    }
    set parent [$parent parent]
  }
}
set copies [lsort [dict keys $copies]]
if {![llength $copies]} {
  stop "no instance of $part under $top"
}

proc region {pin} {
  set name [sta::get_full_name $pin]
  foreach copy $::copies {
    if {[string first $copy/ $name] == 0} {
      return $copy
    }
  }
  if {[$pin is_top_level_port]} {
    return port
  }
  return top
}
progress "linked [sta::network_leaf_instance_count] cells, $part as [join $copies {, }]"

# parasitics
# A net that crosses into a partition carries both levels' parts, and
# reading the top's file again drops the partition's, so both are always
# read together.
proc read_parasitics {} {
  read_input "top SPEF" read_spef $::top_spef
  foreach copy $::copies {
    read_input "partition SPEF for $copy" read_spef -path $copy $::part_spef
  }
  progress "read parasitics"
}

if {$no_spef} {
  set parasitics "none read (NO_SPEF=1), wire delays are zero"
} else {
  foreach spef [list $top_spef $part_spef] {
    if {![file readable $spef]} {
      stop "SPEF $spef can't be read (NO_SPEF=1 runs without parasitics)"
    }
  }
  read_parasitics
  set parasitics "$top_spef, $part_spef"
}

# constraints
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the partitions are macros. The
# partitions' flops are kept out of that mean while the SDC is read.
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers {args} {
  set found {}
  foreach object [sta::all_registers_flat {*}$args] {
    if {[region $object] ni $::copies} {
      lappend found $object
    }
  }
  return $found
}
set ::clock_tree_built 1
read_input "SDC" source $sdc
rename sta::all_registers {}
rename sta::all_registers_flat sta::all_registers

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load that the SDC sets reaches the net's reduced model only when the
# parasitics are read again.
if {!$no_spef} {
  read_parasitics
}
progress "constrained by $sdc"

# annotation
# Drivers whose net has no load, such as the tree's dummy loads and unused
# port bits, have no parasitics and are not counted.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

set unannotated 0
set dangling 0
set unannotated_names {}
if {!$no_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [split [sta::redirect_string_end] \n]

  # Drivers are listed with one leading space, and the loads that a
  # partly annotated driver misses with two.
  foreach line $listing {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[loaded $name]} {
      lappend unannotated_names $name
    } else {
      incr dangling
    }
  }
  set unannotated [llength $unannotated_names]
}

# untimed registers and endpoints
set no_clock 0
set unconstrained 0
set unconstrained_names {}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set count [expr {[llength $problem] - 1}]
  if {[string match *unclocked* [lindex $problem 0]]} {
    set no_clock $count
  } elseif {[string match *unconstrained* [lindex $problem 0]]} {
    set unconstrained $count
    set unconstrained_names [lrange $problem 1 10]
  }
}
progress "annotation and checks"

# The clock report stops here and measures the assembled trees.
if {[info exists ::flat_load_only]} {
  return
}

# slack
# An endpoint can end paths of several groups, so it is counted once. A
# later search frees the path ends, so they are counted first.
proc figures {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set endpoints {}
  foreach end $ends {
    dict set endpoints [sta::get_full_name [$end pin]] 1
  }
  set count [dict size $endpoints]
  return [list [worst_slack -$side] [total_negative_slack -$side] $count]
}

lassign [figures max] setup_worst setup_total setup_count
progress "setup figures"
lassign [figures min] hold_worst hold_total hold_count
progress "hold figures"

set failures {}
if {$setup_worst < 0} {
  lappend failures [format "setup %.1f ps, TNS %.1f ps, %d endpoints" $setup_worst $setup_total $setup_count]
}
if {$hold_worst < 0} {
  lappend failures [format "hold %.1f ps, TNS %.1f ps, %d endpoints" $hold_worst $hold_total $hold_count]
}
if {$unannotated > $max_unannotated} {
  lappend failures "$unannotated nets without parasitics (at most $max_unannotated)"
}
if {$no_clock} {
  lappend failures "$no_clock register clock pins without a clock"
}

note "flat timing $top, mode $mode, corner $corner"
note "netlists      $top_netlist, $part_netlist ($part as [join $copies {, }])"
note "parasitics    $parasitics"
note "constraints   $sdc"
note "cells         [sta::network_leaf_instance_count] ($physical without timing: taps, fill, decap)"
if {$no_spef} {
  note "annotation    not judged without parasitics"
} else {
  note "annotation    $unannotated nets with loads but without parasitics (at most $max_unannotated), $dangling drivers without loads"
  foreach name [lrange $unannotated_names 0 9] {
    note "  $name"
  }
}
note "untimed       $no_clock register clock pins without a clock, $unconstrained unconstrained endpoints"
foreach name $unconstrained_names {
  note "  $name"
}
note ""
note [format "%-6s %10s %12s %10s" check "worst ps" "TNS ps" violating]
note [format "%-6s %10.1f %12.1f %10d" setup $setup_worst $setup_total $setup_count]
note [format "%-6s %10.1f %12.1f %10d" hold $hold_worst $hold_total $hold_count]
note ""

set paths {}
foreach side {max min} check {setup hold} {
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
  note "worst $check paths"
  note [format "  %9s  %-10s %-10s %s" "slack ps" from to "startpoint -> endpoint"]
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [$end pin]
    note [format "  %9.1f  %-10s %-10s %s -> %s" [sta::time_sta_ui [$end slack]] [region $start] \
      [region $finish] [sta::get_full_name $start] [sta::get_full_name $finish]]
  }
  note ""
  sta::redirect_string_begin
  sta::report_path_ends $ends
  lappend paths [sta::redirect_string_end]
}

set elapsed [expr {[clock seconds] - $started}]
note "run time      $elapsed s"
if {[llength $failures]} {
  note "FAIL flat $mode $corner: [join $failures {, }]"
} else {
  note "PASS flat $mode $corner"
}
set report [open $output/${mode}_$corner.txt w]
puts $report [join $lines \n]
puts $report ""
puts $report [join $paths \n]
close $report

set row [open $output/${mode}_$corner.row w]
puts $row [format "%-6s %-6s %9.1f %11.1f %6d %9.1f %11.1f %6d %7s %6d %s" $mode $corner \
  $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count \
  [expr {$no_spef ? "-" : $unannotated}] $elapsed [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $row

exit [expr {[llength $failures] ? 1 : 0}]
