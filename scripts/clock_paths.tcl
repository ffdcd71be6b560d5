# Clock paths of a top database at one corner (investigation, not a check)
#
# For each pin named in PINS (a file, one pin a line, as the timer names it),
# prints the clock path from the port: each buffer or gate with its master,
# location and the arrival at its output. Then, for every register and for
# each partition's clock pin, it writes to OUTPUT the arrival and the delay
# through balancing buffers on the way (the tree builder's delaybuf_* and the
# flow's clkbal_*), so that the arrival without them can be read.
#
#   CORNER=slow STAGE=6_final PINS=pins.txt OUTPUT=arrivals.txt \
#     LEVEL=rop_top openroad -no_init -exit scripts/clock_paths.tcl
#
# STAGE 6_final reads the final SPEF; another stage uses placement estimates
# (PART_VIEWS names the partition views it was built on).

source flow/rop_top/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set ::clock_tree_built 1
load_stage $stage
if {$stage eq "6_final"} {
  read_spef build/rop_top/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the clock input of a cell on the clock path
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival {inst iterm} {
  return [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# the drivers from a sink pin back to the port, as {inst output_iterm}
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $drivers] < 100} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend drivers [list $inst $driver]
    set input [clock_input $inst]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $drivers
}

if {[info exists ::env(PINS)]} {
  set file [open $::env(PINS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 229 "clock paths: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    puts [format "== %s arrival %.1f ps" $name [get_property $pin arrival_max_rise]]
    foreach driver [clock_drivers $iterm] {
      lassign $driver inst out
      lassign [$inst getLocation] x y
      puts [format "  %-44s %-22s (%6.1f, %6.1f) %7.1f ps" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [pin_arrival $inst $out]]
    }
  }
  close $file
}

if {[info exists ::env(OUTPUT)]} {
  set out [open $::env(OUTPUT) w]
  puts $out "# sink arrival_ps balancing_ps balancing_buffers first_gate"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[string match SDF* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set balancing 0.0
    set count 0
    set gate free
    foreach driver [clock_drivers $iterm] {
      lassign $driver driver_inst driver_out
      set name [$driver_inst getName]
      set input [clock_input $driver_inst]
      if {$input eq ""} {
        continue
      }
      if {[string match ICG* [[$driver_inst getMaster] getName]] && $gate eq "free"} {
        set gate $name
      }
      if {[regexp {(^|/)(delaybuf|clkbal)_} $name]} {
        set balancing [expr {$balancing + [pin_arrival $driver_inst $driver_out] - [pin_arrival $driver_inst $input]}]
        incr count
      }
    }
    set sink [$inst getName]/[[$iterm getMTerm] getName]
    puts $out [format "%s %.1f %.1f %d %s" $sink [pin_arrival $inst $iterm] $balancing $count $gate]
  }
  close $out
}
