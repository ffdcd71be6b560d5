# rop_part at-speed memory BIST (ps, fF)

source constraints/rop_part/func.sdc

# BIST owns the banks for the whole run, so the collars' functional inputs
# are not timed in this mode.
set_case_analysis 1 [get_ports bist_en]
