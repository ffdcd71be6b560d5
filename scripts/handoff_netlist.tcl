# Verilog netlist of one level's final database, without fill and taps

read_db $::env(DATABASE)
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $::env(NETLIST)
