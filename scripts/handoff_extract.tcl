# Parasitics of the top at one extraction corner

source flow/lib/platform.tcl
set_thread_count 2
read_db $::env(DATABASE)

# The platform's rules hold one model (index 0), which every timing corner
# shares, as in sign-off.
define_process_corner -ext_model_index $::env(RC_MODEL) $::env(RC_CORNER)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# write_spef only warns when nothing was extracted, an unrouted database for
# example, so the file is checked.
set spef $::env(SPEF)
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  utl::error FLW 222 "no parasitics extracted from $::env(DATABASE)"
}
