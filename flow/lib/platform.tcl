# ASAP7 views, corners and wire parasitics

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM

# technology, cells and macro abstracts
proc read_platform {macro_lefs} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Liberty of one kit corner (SS, TT or FF) in every flavour
proc cell_libs {kit_corner} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $::nldm_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $::nldm_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      $::nldm_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $::nldm_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib \
      $::nldm_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  return $libs
}

# Corners come as {name kit_corner ...} and macro Liberty as
# {name {corner file ...} ...}.
proc read_corners {corners macro_libs} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    foreach lib [cell_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
    dict for {macro libs} $macro_libs {
      read_liberty -corner $corner [dict get $libs $corner]
    }
  }
}

# parasitics
# The kit's clock wire estimate is 51 ohm/um, near M3. Our trees are routed
# on M5 (19 ohm/um), so clock nets are estimated on that layer.
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Cells the resizer may not pick: the kit's weak cells, scan flops and clock
# gates (only scan insertion and the RTL place them), and DFFHQx4, which has
# no scan twin.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}
