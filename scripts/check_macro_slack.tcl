# Functional slack into and out of every SRAM macro of the partition, one corner a session.
# Usage: openroad -no_init -exit scripts/check_macro_slack.tcl with env(DATABASE), env(CORNER) (slow or fast),
# and optionally env(SPEF) (default: the database's name with .spef) and env(EXTRA_SDC)

source flow/lib/platform.tcl
read_platform [list $platform_dir/lef/fakeram7_256x32.lef]
read_db $::env(DATABASE)

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit_corner [dict get {slow SS fast FF} $corner]
set fakeram_lib $nldm_dir/fakeram7_256x32.lib
read_corners [list $corner $kit_corner] [dict create fakeram7_256x32 [dict create $corner $fakeram_lib]]

# parasitics
# The flow writes the SPEF beside its database.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $::env(DATABASE)].spef"}]
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted from $spef"
} else {
  set_parasitics
  estimate_parasitics -placement
  set wires "estimated from placement ($spef is missing)"
}

# constraints
# The port budgets count from the tree's mean arrival, which the SDC finds
# only once it knows that the tree is built.
set block [ord::get_db_block]
set clock_tree 0
foreach net [$block getNets] {
  if {[string match clknet* [$net getName]]} {
    set clock_tree 1
    break
  }
}
set ::clock_tree_built $clock_tree
read_sdc constraints/rop_part/func.sdc
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
puts "$corner corner, func mode, [expr {$clock_tree ? "propagated" : "ideal"}] clocks, wires $wires"

set setup_limit 50.0
set hold_limit 0.0
set period [get_property [get_clocks clk] period]
set failures 0

proc judge {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Worst path of one kind to or through a pin: {slack note}, with an empty
# slack when no constrained path exists or an exception changes it. A
# single-cycle setup check captures one period after launch, and a hold
# check on the launch edge.
proc pin_path {pin kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set direction [get_property $pin direction]
  set where [expr {$direction eq "input" ? "-to" : "-through"}]
  set path_end [find_timing_paths $where $pin -path_delay $delay -group_path_count 1]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    return [list {} "no constrained $kind path"]
  }
  if {[$path_end is_path_delay]} {
    return [list {} "set_max_delay or set_min_delay on the $kind path"]
  }

  # The next report frees the path end.
  set slack [sta::time_sta_ui [$path_end slack]]
  sta::redirect_string_begin
  report_checks $where $pin -path_delay $delay -format full -digits 2
  set report [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $report]
  if {[llength $edges] < 4} {
    return [list {} "no clock edges in the $kind report"]
  }
  set cycle [expr {[lindex $edges 3] - [lindex $edges 1]}]
  set expected [expr {$kind eq "setup" ? $::period : 0.0}]
  if {abs($cycle - $expected) > 0.01} {
    return [list {} "$kind captured [format %.0f $cycle] ps after launch, not $expected (an exception)"]
  }
  return [list $slack ""]
}

set macros [get_cells -filter "ref_name == fakeram7_256x32"]
judge "macros" [expr {[llength $macros] == 4}] "[llength $macros] SRAM macros (4 per partition)"

foreach macro $macros {
  set name [get_full_name $macro]
  set worst [dict create]
  set faults {}
  foreach pin [get_pins -of_objects $macro] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "clk"} {
      continue
    }
    set side [expr {[get_property $pin direction] eq "input" ? "into" : "out of"}]
    foreach kind {setup hold} {
      lassign [pin_path $pin $kind] slack note
      if {$slack eq ""} {
        lappend faults "$pin_name $note"
        continue
      }
      set key [list $kind $side]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $pin_name]
      }
    }
  }

  judge "exceptions $name" [expr {[llength $faults] == 0}] \
    "[llength $faults] pins without a plain single-cycle path[expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]"
  foreach {kind limit} [list setup $setup_limit hold $hold_limit] {
    set texts {}
    set ok 1
    foreach side {into {out of}} {
      if {![dict exists $worst [list $kind $side]]} {
        set ok 0
        lappend texts "$side: none"
        continue
      }
      lassign [dict get $worst [list $kind $side]] slack pin_name
      if {$slack < $limit} {
        set ok 0
      }
      lappend texts [format "%s %.1f ps at %s" $side $slack $pin_name]
    }
    judge "$kind $name" $ok "[join $texts {, }] (at least [format %.0f $limit] ps)"
  }
}

puts "macro slack check $corner: [expr {$failures == 0 ? "PASS" : "FAIL"}] ($failures failed)"
if {$failures > 0} {
  exit 1
}
