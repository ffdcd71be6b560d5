# Placement of one level, run as: LEVEL=rop_part openroad -exit flow/place.tcl

source flow/$::env(LEVEL)/setup.tcl
load_stage 2_floorplan

# ties and port buffers
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
source flow/stitch.tcl
estimate_parasitics -placement
save_stage 3_1_global

# repair
# Without a slew margin, the long nets into partition pins were left just
# over the limit. Sizing for setup can leave a few more, which a second pass
# of repair_design mends.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10
repair_design -slew_margin 20
estimate_parasitics -placement

# detailed placement
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
save_stage 3_place
