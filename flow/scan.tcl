# Scan flop swap, before placement

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# OpenROAD's scan_replace crashes on ASAP7, so we swap each DFFHQN or
# DFFLQN for the SDFH or SDFL of the same drive under the same name. SI takes
# the flop's own QN, which holds it in shift until the chains are stitched
# after placement. Flops with an asynchronous reset (the reset synchronizer
# stages) have no scan twin and stay plain.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# flops left plain
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
utl::info FLW 101 "scan: $swapped flops swapped, [llength $plain] left plain"
foreach flop $plain {
  utl::info FLW 102 "  plain $flop"
}
