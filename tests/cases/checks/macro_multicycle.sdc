# Bad constraint for the macro slack check: a two-cycle exception on the
# address of bank 1, which the functional mode must not have.
set bank [get_cells -filter "ref_name == fakeram7_256x32" {u_cache/g_bank[1]*}]
set_multicycle_path 2 -setup -to [get_pins [get_full_name $bank]/addr_in*]
set_multicycle_path 1 -hold -to [get_pins [get_full_name $bank]/addr_in*]
