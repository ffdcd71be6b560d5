# rop_part floorplan: outline, banks, pins, taps and power grid

source flow/rop_part/setup.tcl

read_platform $macro_lefs
read_verilog build/$level/1_synth.v
link_design $level
read_constraints
set_parasitics
set_flow_dont_use
report_stage 1_synth

source flow/scan.tcl

# outline
# The outline is fixed at RTL freeze (doc/spec.rst, "Outline at RTL freeze"):
# core 107.784 x 140.40 um (1,996 sites by 520 rows), die 109.944 x 142.56 um.
# It came from the netlist of that freeze at 54% starting utilization, 1.3
# times as tall as wide; a later netlist does not move it. The utilization
# that the present netlist gives in it is reported.
set site_width 0.054
set row_height 0.270
set core_width [expr {1996 * $site_width}]
set core_height [expr {520 * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 110 [format "cells %.0f um2, banks %.0f um2, core %.2f x %.2f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# banks
# Two columns at the east edge, inner MY and outer R0, with their pins facing
# across one 18 um channel that holds the four collars. A gap between the two
# banks of a column lets M2 to M4 cross it.
set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel 18.0
set bank_gap [expr {24 * $row_height}]

set core_right [expr {$margin + $core_width}]
set outer_x [expr {floor(($core_right - $bank_width) / $site_width) * $site_width}]
set inner_x [expr {floor(($outer_x - $channel - $bank_width) / $site_width) * $site_width}]
set stack_height [expr {2 * $bank_height + $bank_gap}]
set south_y [expr {$margin + round(($core_height - $stack_height) / 2 / $row_height) * $row_height}]
set north_y [expr {$south_y + $bank_height + $bank_gap}]

foreach bank $banks x [list $inner_x $inner_x $outer_x $outer_x] y [list $north_y $south_y $north_y $south_y] \
    orientation {MY MY R0 R0} {
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}

# taps
tapcell -distance 25 -halo_width_x 2 -halo_width_y 2 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# All pins are on the west edge, which faces the spine in every orientation,
# grouped from north to south as the data flows: link into the queue,
# commands, fill and evict level with the collars, then BIST and scan. They
# use M4 alone, since the kit's M4 and M6 tracks cannot both line up on a
# mirrored copy (MX, R180) at the top.
#
# clk is placed by itself at the south end of the edge. At the top that end
# faces the channel between the stacked partitions in every orientation, so
# the four clock pins meet near the die's centre, where the top's clock
# trunk ends (doc/spec.rst, "Clock latency budget").
set m4_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getWidth]]
set clk_y [expr {0.012 + 0.048 * round(($margin + 1.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M4 -location [list [expr {2 * $m4_width}] $clk_y] \
  -pin_size [list [expr {4 * $m4_width}] $m4_width]
set pin_groups {
  in_*
  ctl_*
  fill_req_*
  {fill_valid fill_ready fill_data*}
  evict_*
  bist_*
  scan_*
}
# edge share by pin count, plus some room for small groups
set weights {}
foreach patterns $pin_groups {
  lappend weights [expr {[llength [get_ports $patterns]] + 20}]
}
set weight_total [tcl::mathop::+ {*}$weights]
set edge_length [expr {$core_height - 4.0}]
set edge_top [expr {$margin + $core_height - 1.0}]
foreach patterns $pin_groups weight $weights {
  set bottom [expr {$edge_top - $edge_length * $weight / $weight_total}]
  set_io_pin_constraint -pin_names [get_ports $patterns] -region [format "left:%.2f-%.2f" $bottom $edge_top]
  set edge_top $bottom
}
place_pins -hor_layers {M4} -ver_layers {M5}

# power grid
# M5 straps cross the whole core, banks included, where they take the banks'
# M4 supply pins. M2 and M6 both run east-west, so only the M5 straps join
# the rails to the M6 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The rows of the collars' channel end 2 um from the banks on both sides, 3.3
# and 5.1 um past the last regular M5 strap, so those row ends were fed from
# one side only, and the channel's clock buffers sit there: the release 1.1
# build drew its worst drop (0.59% on VDD) from three leaf buffers at the
# east end, and release 1.0 its worst cell from one at the west end. One
# more pair of M5 straps stands just inside each end of the channel.
set channel_west [expr {$inner_x + $bank_width + 2.0 + 0.3}]
set channel_east [expr {$outer_x - 2.0 - 0.3 - 0.312}]
foreach x [list $channel_west $channel_east] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [format %.3f [expr {$x - $margin}]] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name banks -macro -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

save_stage 2_floorplan
