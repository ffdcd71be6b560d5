# SLVT share of the standard cells of a level, counted from master names.
# Usage: openroad -no_init -exit scripts/check_vt.tcl with env(DATABASE), env(EXTRA_LEF) at the top

source flow/lib/platform.tcl
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef]
if {[info exists ::env(EXTRA_LEF)]} {
  lappend macro_lefs {*}$::env(EXTRA_LEF)
}
read_platform $macro_lefs
read_db $::env(DATABASE)

set block [ord::get_db_block]
set level [$block getName]
set limit 35.0

# Every instance in a row counts, clock buffers, clock gates and tie cells
# included. Taps, fill and decap cells (LEF class CORE WELLTAP and CORE
# SPACER) are physical only and are left out, as are macros and partitions.
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set skipped [dict create macro 0 tap 0 fill 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr skipped macro
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    dict incr skipped tap
    continue
  }
  if {[$master isFiller]} {
    dict incr skipped fill
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# clock tree cells, from the clock ports through repeaters and clock gates
set queue {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
set tree [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $name] && [[$iterm getMTerm] getName] in {A CLK}} {
      dict set tree [$inst getName] $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set clock_vt [dict create L 0 R 0 SL 0]
foreach name [dict values $tree] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr clock_vt $vt
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts "$level: $total standard cells counted, [dict size $tree] of them clock buffers and gates\
  (L [dict get $clock_vt L], R [dict get $clock_vt R], SL [dict get $clock_vt SL])"
puts "left out: [dict get $skipped tap] taps, [dict get $skipped fill] fill and decap cells,\
  [dict get $skipped macro] macros and partitions"
foreach vt {L R SL} {
  puts [format "  %-3s %7d cells %5.1f%%  %9.1f um2 %5.1f%%" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / max(1, $total)}] [dict get $areas $vt] \
    [expr {100.0 * [dict get $areas $vt] / max(1.0, $total_area)}]]
}

set failures 0
if {[llength $unknown] > 0} {
  puts "FAIL threshold voltage: [llength $unknown] cells with no Vt in their name ([join [lrange $unknown 0 2] {, }])"
  incr failures
}
if {$total == 0} {
  puts "FAIL SLVT share: no standard cells in $::env(DATABASE)"
  incr failures
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s SLVT share: %.1f%% of %d standard cells (at most %.0f%%)" $verdict $share $total $limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

puts "Vt check $level: [expr {$failures == 0 ? "PASS" : "FAIL"}] ($failures failed)"
if {$failures > 0} {
  exit 1
}
