# Bad timing for the macro slack check: 300 fF of extra wire on one write
# data bit of bank 2.
set pin [get_pins [get_full_name [get_cells -filter "ref_name == fakeram7_256x32" {u_cache/g_bank[2]*}]]/wd_in[5]]
set_load 300 [get_nets -of_objects $pin]
