# Functional models of the ASAP7 cells from the Liberty, for gate-level simulation
yosys -import

set nldm_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(OUTPUT)

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $nldm_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] {
      read_liberty -ignore_miss_func $file
    }
  }
}

# Hand-written in tests/gate/cells.v. The clock gates are left out anyway,
# because their Liberty function is a state table.
delete SDFH* DLL*

write_verilog -noattr $output
