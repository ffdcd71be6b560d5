# rop_part clock tree

source flow/rop_part/setup.tcl
load_stage 3_place

# SRAM clock pins
# The tree builder would give the four banks a macro tree of their own and
# clock them well ahead of their collars. We take their clock pins off the
# net while the tree is built and then hang each one on the leaf net of the
# collar flop that drives its chip enable.
set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    lappend banks $inst
    [$inst findITerm clk] disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# tree builder's delay buffers
# Its own latency balancing puts delay buffers in front of the free
# registers' root and of some clock gates, and overshoots: the tag store's
# gates came out latest at 411 ps at SS, 10 ps behind the latest branch
# without them (runs/019). Branch balancing below does the same work from
# measured arrivals, so they are taken out first. remove_buffers with no
# name would strip every buffer, so it runs only on a list.
set delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
utl::info FLW 230 "clock tree: [llength $delay_buffers] delay buffers of the tree builder removed"

# Each bank's clock pin then gets a buffer of its own, a copy of that leaf's
# buffer on the same input net, placed at the pin: the leaf itself stays
# among the collar's registers and does not reach across the macro.
source flow/lib/clock_split.tcl
set movable {}
foreach bank $banks {
  set driver [[[$bank findITerm ce_in] getNet] getFirstOutput]
  while {![[[$driver getInst] getMaster] isSequential]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set leaf [[[$driver getInst] findITerm CLK] getNet]
  set clock_pin [$bank findITerm clk]
  $clock_pin connect $leaf
  if {[clock_split_buffer $leaf] eq ""} {
    utl::error FLW 214 "clock split: the leaf [$leaf getName] of [$bank getName] is not driven by a buffer"
  }
  lassign [clock_split_clone $leaf [list $clock_pin] bank] copy
  lappend movable $copy
  utl::info FLW 177 "clock split: [$bank getName] clk gets [[$copy getMaster] getName] [$copy getName] on the input of [$leaf getName]"
}

# leaf splitting
# Leaves whose registers lie on both sides of a bank, or more than 20 um
# apart, are routed around the macro and reach the slew limit after routing
# (runs/009). Their sinks are halved under a copy of the buffer now, while
# the tree is still unrouted, until no leaf is that wide.
set bank_boxes {}
foreach bank $banks {
  lappend bank_boxes [$bank getBBox]
}
set reach [ord::microns_to_dbu 20.0]
for {set pass 1} {$pass <= 3} {incr pass} {
  set wide {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_split_buffer $net] eq ""} {
      continue
    }
    set sinks [clock_split_sinks $net]
    set registers 0
    set xs {}
    set ys {}
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {$registers < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set straddles 0
    foreach box $bank_boxes {
      if {$x0 < [$box xMin] && $x1 > [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
        set straddles 1
      }
    }
    if {$straddles || $x1 - $x0 > $reach || $y1 - $y0 > $reach} {
      lappend wide $net
    }
  }
  utl::info FLW 178 "clock split pass $pass: [llength $wide] leaves straddle a bank or reach more than 20 um"
  if {[llength $wide] == 0} {
    break
  }
  foreach net $wide {
    set split [clock_split_halve $net "s$pass"]
    if {$split ne ""} {
      lappend movable {*}[lrange $split 0 1]
    }
  }
}
# The copies are legalized with the tree's own buffers by the detailed
# placement at the end of this stage.
utl::info FLW 179 "clock split: [llength $movable] buffers added or moved"
set_propagated_clock [all_clocks]

# branch balancing
source flow/lib/balance.tcl
balance_clock_branches clk BUFx4_ASAP7_75t_L 10.0

# scan chains by clock leaf
source flow/lib/restitch.tcl
restitch_scan_chains {0 1 2 3}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
# The re-stitched hops that leave a leaf, and those into the scan-out
# buffers, lost the buffers that placement gave the old ones, so
# repair_design runs first. Hold is repaired after global routing only, as
# at the top: on placement parasitics this stage's repair added buffers that
# the next stage's parasitics did not need (run 47, runs/017).
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
save_stage 4_cts
