# Hold buffer ECO of the routed top, first session: pick the endpoints
#
# Scan hops between branches of the top's tree that end far apart come out
# of detailed routing up to 13 ps short of hold at FF, on hold buffers that
# are already the slowest flavour, so flavour swaps cannot mend them. Each
# such endpoint gets delay buffers in front of its pin, on a net of its own,
# so no other path changes. This session decides on extracted parasitics;
# flow/rop_top/hold_fix_apply.tcl inserts the buffers on the routed database
# and routes the level again on its guides.

source flow/rop_top/setup.tcl
set ::clock_tree_built 1
load_stage 5_trim
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/5_hold.spef
read_spef build/$level/5_hold.spef

# The stage reads the routed partition's views. A BUFx2 of the slow flavour
# adds about 11 ps at FF and 20 ps at SS.
set target 6.0
set step {fast 10.0 slow 18.0}
set setup_cost 25.0

set counts {}
foreach corner {fast slow} {
  set paths [find_timing_paths -path_delay min -corner $corner -slack_max $target \
    -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= $target} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set count [expr {int(ceil(($target - $slack) / [dict get $step $corner]))}]
    if {![dict exists $counts $end] || [dict get $counts $end] < $count} {
      dict set counts $end $count
    }
  }
}

# Scan outputs whose repeater chain has an input over 300 ps at SS get the
# chain placed by the spine (flow/rop_top/scan_out_path.tcl).
set slew_limit 300.0
set scan_out {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match tst_scan_out* [$bterm getName]]} {
    continue
  }
  set inst ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set slew [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] slew_max]
    if {$slew > $slew_limit} {
      utl::warn FLW 206 [format "scan-out path: %s has %.1f ps of slew at %s" [$bterm getName] $slew [$inst getName]]
      lappend scan_out [$bterm getName]
      break
    }
    set inst ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
}
set file [open build/$level/5_hold_scan_out.txt w]
puts $file $scan_out
close $file

# Flat timing, one session a mode and corner, adds the paths that the views
# hide (flow/rop_top/hold_flat.tcl).
write_verilog build/$level/5_hold.v
set sessions {}
foreach {mode corner} {func FF shift FF mbist FF func SS} {
  set listing build/$level/5_hold_flat_${mode}_$corner.txt
  file delete $listing
  lappend sessions [list $mode $corner $listing [open "| env FLAT_MODE=$mode FLAT_CORNER=$corner \
    FLAT_OUTPUT=build/$level/flat_${mode}_$corner FLAT_TOP_NETLIST=build/$level/5_hold.v \
    FLAT_TOP_SPEF=build/$level/5_hold.spef FLAT_PART_NETLIST=build/rop_part/6_final.v \
    FLAT_PART_SPEF=build/rop_part/6_final.spef HOLD_TARGET=$target HOLD_OUTPUT=$listing \
    sta -no_init -no_splash -exit flow/rop_top/hold_flat.tcl 2>@1" r]]
}
set block [ord::get_db_block]
set flat_paths 0
foreach session $sessions {
  lassign $session mode corner listing channel
  set log [read $channel]
  if {[catch {close $channel} message]} {
    puts $log
    utl::error FLW 197 "hold fix: flat timing in $mode at $corner failed: $message"
  }
  foreach line [split $log "\n"] {
    if {[string match "hold flat:*" $line]} {
      puts $line
    }
  }
  if {![file readable $listing]} {
    utl::error FLW 198 "hold fix: flat timing in $mode at $corner wrote no list"
  }
  set file [open $listing]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set kind [dict get {FF fast SS slow} $corner]
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line driver copy end slack
    set count [expr {int(ceil(($target - $slack) / [dict get $step $kind]))}]
    set pins {}
    if {$copy eq "top"} {
      set pins [list $end]
    } else {
      # the copy's pins on the net that the top's driver feeds
      set iterm [sta::sta_to_db_pin [get_pins $driver]]
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getInst] getName] eq $copy} {
          lappend pins "$copy/[[$load getMTerm] getName]"
        }
      }
      if {![llength $pins]} {
        utl::error FLW 199 "hold fix: no pin of $copy on the net of $driver (flat path to $end)"
      }
    }
    foreach pin $pins {
      if {![dict exists $counts $pin] || [dict get $counts $pin] < $count} {
        dict set counts $pin $count
      }
    }
    incr flat_paths
  }
}
utl::info FLW 196 "hold fix: $flat_paths flat paths under $target ps"

# Setup at the endpoint pays for every buffer at SS.
set file [open build/$level/5_hold_pins.txt w]
set buffers 0
set short 0
dict for {end count} $counts {
  set setup [get_property [get_pins $end] slack_max]
  # A scan port's path has no setup check, so its slack is infinite.
  set allowed $count
  if {$setup < 1e6} {
    set allowed [expr {int(floor(($setup - 5.0) / $setup_cost))}]
  }
  if {$allowed < $count} {
    utl::warn FLW 181 [format "hold fix: %s needs %d buffers, setup %.1f ps allows %d" $end $count $setup $allowed]
    incr short
    set count [expr {max(0, $allowed)}]
  }
  if {$count > 0} {
    puts $file [list $end $count]
    incr buffers $count
  }
}
close $file
utl::info FLW 180 [format "hold fix: %d endpoints, %d buffers, %d limited by setup" [dict size $counts] $buffers $short]

file delete build/$level/5_hold.odb
exec env LEVEL=$level PART_VIEWS=$part_views openroad -no_init -exit flow/rop_top/hold_fix_apply.tcl >@ stdout 2>@ stderr
