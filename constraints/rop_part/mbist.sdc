# rop_part at-speed memory BIST (ps, fF)

source constraints/rop_part/func.sdc

# bist_en is held high for the whole run. The partition registers it at the
# port, so the constant stops at that register and both inputs of the
# collars' BIST mux stay timed.
set_case_analysis 1 [get_ports bist_en]
