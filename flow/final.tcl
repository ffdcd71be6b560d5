# Fill, extraction and hand-off netlists of one level

source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage 5_eco
set_propagated_clock [all_clocks]

# decap and fill
# Each row's implant follows its cells' flavour, so every flavour's fillers are offered.
set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} build/$level/6_final.v
write_def build/$level/6_final.def
write_db build/$level/6_final.odb

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/6_final.spef
read_spef build/$level/6_final.spef
report_stage 6_final
