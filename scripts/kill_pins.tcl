# Kill-mask pin order for the depth unit's team, from the top's database.
# Usage: openroad -exit -no_init scripts/kill_pins.tcl with env(DATABASE), env(PARTITION_LEF), env(OUTPUT)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $::env(PARTITION_LEF)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set die [$block getDieArea]

# The notch's inner corner is the die polygon's vertex that lies inside its
# bounding box on both axes.
set corner {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set corner [list $x $y]
  }
}
if {$corner eq {}} {
  puts stderr "no notch corner in the die outline"
  exit 1
}
lassign $corner corner_x corner_y

set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match kill_* $name]} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    puts stderr "$name has no pin"
    exit 1
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $corner_x) <= abs($y - $corner_y)} {
    set edge "notch west"
    set offset [ord::dbu_to_microns [expr {$corner_y - $y}]]
  } else {
    set edge "notch north"
    set offset [ord::dbu_to_microns [expr {$x - $corner_x}]]
  }
  lappend rows [list $offset $name $edge [[$box getTechLayer] getName]]
}

set file [open $::env(OUTPUT) w]
puts $file "# rop_top kill port pin order, from [file tail $::env(DATABASE)]"
puts $file "# offset from the notch's inner corner in um, along the edge"
puts $file [format "%-16s %-12s %-6s %s" pin edge layer offset_um]
foreach row [lsort -real -index 0 $rows] {
  lassign $row offset name edge layer
  puts $file [format "%-16s %-12s %-6s %.3f" $name $edge $layer $offset]
}
close $file
puts "[llength $rows] kill pins written to $::env(OUTPUT)"
