# rop_top floorplan: L-shaped outline, partitions, pins, taps and power grid

source flow/rop_top/setup.tcl

read_platform $macro_lefs
read_verilog build/$level/1_synth.v
link_design $level
read_constraints
set_parasitics
set_flow_dont_use
report_stage 1_synth

source flow/scan.tcl

# outline
# Partition columns either side of the spine stand on the foot. The depth
# unit's notch, the east third of the foot, is cut out of the die polygon,
# so it gets no rows.
set site_width 0.054
set row_height 0.270
set part_master [[ord::get_db] findMaster rop_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set spine [expr {556 * $site_width}]
set foot [expr {82 * $row_height}]
set margin [expr {4 * $row_height}]

# The partitions' M4 pins must land on our M4 tracks (offset 0.012 um, pitch
# 0.048 um): the upright row sits on a whole pitch, the mirrored one (MX,
# R180) where its flipped pins fall on a track. The channel takes what is
# left up to 10 um.
set track_pitch 0.048
set mirror_offset [expr {fmod(fmod(0.024 - $part_height, $track_pitch) + $track_pitch, $track_pitch)}]
set south_y [expr {ceil(($margin + $foot - $mirror_offset) / $track_pitch) * $track_pitch + $mirror_offset}]
set north_y [expr {floor(($south_y + $part_height + 10.0) / $track_pitch) * $track_pitch}]
set channel [expr {$north_y - $south_y - $part_height}]

set core_width [expr {2 * $part_width + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set core_top [expr {$margin + ceil(($north_y + $part_height - $margin) / $row_height) * $row_height}]
set die_height [expr {$core_top + $margin}]
set notch_x [expr {$margin + round(2.0 * $core_width / 3 / $site_width) * $site_width}]
set notch_y $south_y
# The outline is fixed at RTL freeze (doc/spec.rst, "Outline at RTL freeze"):
# 252.072 x 319.68 um, from the partition's fixed die of 109.944 x
# 142.56 um. The construction above must give it again.
foreach {figure value fixed} [list "partition width" $part_width 109.944 \
    "partition height" $part_height 142.56 "die width" $die_width 252.072 "die height" $die_height 319.68] {
  if {abs($value - $fixed) > 0.0005} {
    utl::error FLW 208 [format "%s %.3f um, the outline fixed at RTL freeze needs %.3f um" $figure $value $fixed]
  }
}
utl::info FLW 207 [format "die %.2f x %.2f um, spine %.2f, foot %.2f, channel %.2f, notch from x %.2f" \
  $die_width $die_height $spine [expr {$south_y - $margin}] $channel $notch_x]

set die_right [expr {$die_width - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$notch_x + $margin}] 0 [expr {$notch_x + $margin}] [expr {$notch_y - $margin}] \
    $die_width [expr {$notch_y - $margin}] $die_width $die_height 0 $die_height] \
  -core_area [list $margin $margin $notch_x $margin $notch_x $notch_y \
    $die_right $notch_y $die_right $core_top $margin $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# partitions
# Every partition has its pins on its west edge in R0, so each copy is turned
# to face the spine: the west column mirrored (MY, and R180 below), the east
# one as drawn (R0, and MX below).
set east_x [expr {$margin + $part_width + $spine}]
set part_places [dict create \
  nw [list $margin $north_y MY] \
  ne [list $east_x $north_y R0] \
  sw [list $margin $south_y R180] \
  se [list $east_x $south_y MX]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $part_master} {
    continue
  }
  regexp {_(nw|ne|sw|se)$} [$inst getName] -> quarter
  lassign [dict get $part_places $quarter] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# taps
tapcell -distance 25 -halo_width_x 2 -halo_width_y 2 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid
# M1 and M2 rails with M5 and M6 straps serve the spine, channels and foot,
# as in a partition. M7 straps run over everything and meet the partitions'
# M6 supply pins. M8 and M9 carry power only, with our supply pins on M9.
# Each partition draws its 30 mW through its M6 pins, so M7 is twice as
# dense as the spine needs and M8 and M9 carry one strap per rail every
# 10.8 um, under bumps 32.4 um apart (see the specification, Bump pitch).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays stand closer than the cut spacing rule
# allows, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition supply pins
define_pdn_grid -name partitions -macro -cells rop_part -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# pins
# The pin placer does not take a polygon die, so each group is spread evenly
# along its edge segment on free tracks, after the grid is in place. Each pin
# lies just inside the die, on the side of the edge given by the interior.
# Track positions along an edge segment on one layer, away from that layer's
# supply straps. A pin under a strap of its own layer cannot leave the edge,
# so the router fails on it.
proc pin_slots {layer edge from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set across [expr {$edge in {north south}}]
  set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]

  set keep [ord::microns_to_dbu 0.2]
  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer} {
          continue
        }
        if {$across} {
          lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        }
      }
    }
  }

  set low [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
  set slots {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [ord::dbu_to_microns $track]
    }
  }
  return $slots
}

# Pins alternate between two layers, and each layer's pins are spread evenly
# over that layer's free tracks.
proc place_pin_row {ports edge position from to layers} {
  foreach layer $layers {
    dict set slots $layer [pin_slots $layer $edge $from $to]
  }
  foreach port $ports index [lsearch -all $ports *] {
    dict lappend members [lindex $layers [expr {$index % 2}]] $port
  }
  dict for {layer layer_ports} $members {
    set free [dict get $slots $layer]
    if {[llength $free] < [llength $layer_ports]} {
      utl::error FLW 150 "$edge edge: [llength $layer_ports] pins on $layer but only [llength $free] free tracks"
    }
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set length [expr {4 * $width}]
    foreach port $layer_ports index [lsearch -all $layer_ports *] {
      set along [lindex $free [expr {int(($index + 0.5) * [llength $free] / [llength $layer_ports])}]]
      switch $edge {
        north { set location [list $along [expr {$position - $length / 2}]] }
        south { set location [list $along [expr {$position + $length / 2}]] }
        west { set location [list [expr {$position + $length / 2}] $along] }
        east { set location [list [expr {$position - $length / 2}] $along] }
      }
      if {$edge in {north south}} {
        set size [list $width $length]
      } else {
        set size [list $length $width]
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    }
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Fragments enter on the north edge, centered on the spine.
set spine_center [expr {$margin + $part_width + $spine / 2}]
place_pin_row [port_names {frag_valid frag_ready frag_data*}] north $die_height \
  [expr {$spine_center - 13}] [expr {$spine_center + 13}] {M5 M7}

# AXI on the south edge west of the notch, read channels west of the spine
# and write channels east of it, with the clock and core reset at the spine.
place_pin_row [port_names {axi_ar* axi_r*}] south 0 [expr {$margin + 2}] [expr {$spine_center - 2}] {M5 M7}
place_pin_row [port_names {clk rst_n}] south 0 [expr {$spine_center - 1}] [expr {$spine_center + 1}] {M5 M7}
place_pin_row [port_names {axi_aw* axi_w* axi_b*}] south 0 [expr {$spine_center + 2}] [expr {$notch_x - 1}] {M5 M7}

# The kill mask enters on the notch's west edge, next to the inner corner.
set notch_edge [expr {$notch_x + $margin}]
place_pin_row [port_names {kill_valid kill_ready kill_mask*}] east $notch_edge \
  [expr {$notch_y - $margin - 8}] [expr {$notch_y - $margin - 0.5}] {M4 M6}

# APB and test pins on the west edge of the foot
place_pin_row [port_names {tst_* pclk presetn apb_*}] west 0 1 [expr {$notch_y + 2}] {M4 M6}

save_stage 2_floorplan
